// Lane against release 1.0.1
module lane_miter (
  input logic             clk,
  input logic             rst_n,
  input logic             scan_en,
  input logic             enable,
  input logic             run,
  input logic             first,
  input logic             halve,
  input logic [3:0]       shift,
  input logic [3:0][35:0] seq,
  input logic             rotation_one,
  input logic             bc_valid,
  input logic             bc_pilot,
  input logic             bc_high,
  input logic             bc_dmrs,
  input logic [17:0]      bc_pair,
  input logic [1:0]       bc_part,
  input logic [11:0]      bc_re_i,
  input logic [11:0]      bc_re_q,
  input logic [8:0]       bc_addr,
  input logic             bc_read,
  input logic             bc_rot_select,
  input logic             bc_rot_shift,
  input logic             rot_write,
  input logic [13:0]      rot_cos,
  input logic [13:0]      rot_sin,
  input logic             drain_rd_en,
  input logic [8:0]       drain_rd_addr
);

  logic [28:0] product_i [2];
  logic [28:0] product_q [2];
  logic [15:0] sum_i [2];
  logic [15:0] sum_q [2];
  logic [63:0] drain_rd_data [2];

  rcs_lane current (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .run           (run),
    .first         (first),
    .halve         (halve),
    .shift         (shift),
    .seq           (seq),
    .rotation_one  (rotation_one),
    .bc_valid      (bc_valid),
    .bc_pilot      (bc_pilot),
    .bc_high       (bc_high),
    .bc_dmrs       (bc_dmrs),
    .bc_pair       (bc_pair),
    .bc_part       (bc_part),
    .bc_re_i       (bc_re_i),
    .bc_re_q       (bc_re_q),
    .bc_addr       (bc_addr),
    .bc_read       (bc_read),
    .bc_rot_select (bc_rot_select),
    .bc_rot_shift  (bc_rot_shift),
    .rot_write     (rot_write),
    .rot_cos       (rot_cos),
    .rot_sin       (rot_sin),
    .product_i     (product_i[0]),
    .product_q     (product_q[0]),
    .sum_i         (sum_i[0]),
    .sum_q         (sum_q[0]),
    .drain_rd_en   (drain_rd_en),
    .drain_rd_addr (drain_rd_addr),
    .drain_rd_data (drain_rd_data[0])
  );

  previous_rcs_lane previous (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .enable        (enable),
    .run           (run),
    .first         (first),
    .halve         (halve),
    .shift         (shift),
    .seq           (seq),
    .rotation_one  (rotation_one),
    .bc_valid      (bc_valid),
    .bc_pilot      (bc_pilot),
    .bc_high       (bc_high),
    .bc_dmrs       (bc_dmrs),
    .bc_pair       (bc_pair),
    .bc_part       (bc_part),
    .bc_re_i       (bc_re_i),
    .bc_re_q       (bc_re_q),
    .bc_addr       (bc_addr),
    .bc_read       (bc_read),
    .bc_rot_select (bc_rot_select),
    .bc_rot_shift  (bc_rot_shift),
    .rot_write     (rot_write),
    .rot_cos       (rot_cos),
    .rot_sin       (rot_sin),
    .product_i     (product_i[1]),
    .product_q     (product_q[1]),
    .sum_i         (sum_i[1]),
    .sum_q         (sum_q[1]),
    .drain_rd_en   (drain_rd_en),
    .drain_rd_addr (drain_rd_addr),
    .drain_rd_data (drain_rd_data[1])
  );

  // hold the reset until the first clock edge
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // share the read data of the combining memory
  // The script cuts the stub's output. The macro's inputs are compared
  // below, so both copies' macros hold the same words and give the same
  // read data.
  always_comb begin
    assume (current.u_mem.dout == previous.u_mem.dout);
  end

  // compare the outputs and the macro's inputs
  // The macro takes the address with a read or write and the data with a
  // write.
  always_comb begin
    assert (product_i[0] == product_i[1]);
    assert (product_q[0] == product_q[1]);
    assert (sum_i[0] == sum_i[1]);
    assert (sum_q[0] == sum_q[1]);
    assert (drain_rd_data[0] == drain_rd_data[1]);
    assert (current.u_mem.wen == previous.u_mem.wen);
    assert (current.u_mem.ren == previous.u_mem.ren);
    if (current.u_mem.wen || current.u_mem.ren) begin
      assert (current.u_mem.addr == previous.u_mem.addr);
    end
    if (current.u_mem.wen) begin
      assert (current.u_mem.din == previous.u_mem.din);
    end
  end

  // check the select copies of each lane
  // The current lane has eight copies of in_pilot, in_high and high3 and the
  // release five. Each copy must equal its lane's copy 0, since the index
  // expressions that pick a copy differ between the releases.
  always_comb begin
    foreach (current.in_pilot[c]) begin
      assert (current.in_pilot[c] == current.in_pilot[0]);
      assert (current.in_high[c] == current.in_high[0]);
      assert (current.high3[c] == current.high3[0]);
    end
    foreach (previous.in_pilot[c]) begin
      assert (previous.in_pilot[c] == previous.in_pilot[0]);
      assert (previous.in_high[c] == previous.in_high[0]);
      assert (previous.high3[c] == previous.high3[0]);
    end
    assert (current.in_pilot[0] == previous.in_pilot[0]);
    assert (current.in_high[0] == previous.in_high[0]);
    assert (current.high3[0] == previous.high3[0]);
  end

  // compare the settings and the broadcast
  always_comb begin
    assert (current.run_q == previous.run_q);
    assert (current.tie_mask == previous.tie_mask);
    assert (current.saturate_mask == previous.saturate_mask);
    assert (current.round_bit == previous.round_bit);
    foreach (current.first_q[c]) begin
      assert (current.first_q[c] == previous.first_q[c]);
      assert (current.halve_q[c] == previous.halve_q[c]);
      assert (current.one_q[c] == previous.one_q[c]);
      assert (current.in_rot_select[c] == previous.in_rot_select[c]);
      assert (current.write_request[c] == previous.write_request[c]);
      assert (current.pilot2[c] == previous.pilot2[c]);
    end
    foreach (current.shift_q[c]) begin
      assert (current.shift_q[c] == previous.shift_q[c]);
    end
    assert (current.in_valid == previous.in_valid);
    assert (current.in_dmrs == previous.in_dmrs);
    assert (current.in_pair == previous.in_pair);
    assert (current.in_part == previous.in_part);
    assert (current.in_re_i == previous.in_re_i);
    assert (current.in_re_q == previous.in_re_q);
    assert (current.in_addr == previous.in_addr);
    assert (current.in_read == previous.in_read);
    assert (current.in_rot_shift == previous.in_rot_shift);
  end

  // compare the read data and the rotation store
  always_comb begin
    assert (current.rd == previous.rd);
    assert (current.rot_data == previous.rot_data);
    foreach (current.store[e]) begin
      assert (current.store[e] == previous.store[e]);
    end
  end

  // compare the multiplier pipeline
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      assert (current.x_i[k] == previous.x_i[k]);
      assert (current.x_q[k] == previous.x_q[k]);
      assert (current.cs_sum[k] == previous.cs_sum[k]);
      assert (current.cs_carry[k] == previous.cs_carry[k]);
      assert (current.product[k] == previous.product[k]);
    end
    foreach (current.low_digit_i[c]) begin
      assert (current.low_digit_i[c] == previous.low_digit_i[c]);
      assert (current.low_digit_q[c] == previous.low_digit_q[c]);
    end
    foreach (current.operand_cos[c]) begin
      assert (current.operand_cos[c] == previous.operand_cos[c]);
      assert (current.operand_sin[c] == previous.operand_sin[c]);
    end
    assert (current.valid1 == previous.valid1);
    assert (current.pilot1 == previous.pilot1);
    assert (current.high1 == previous.high1);
    assert (current.addr1 == previous.addr1);
    assert (current.round_row == previous.round_row);
    assert (current.valid2 == previous.valid2);
    assert (current.high2 == previous.high2);
    assert (current.addr2 == previous.addr2);
    assert (current.valid3 == previous.valid3);
    assert (current.pilot3 == previous.pilot3);
    assert (current.addr3 == previous.addr3);
  end

endmodule
