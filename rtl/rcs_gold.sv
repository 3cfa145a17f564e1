// DMRS Gold sequence generator
module rcs_gold (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               start,
  input  logic [6:0]                         nb_prb0,
  input  logic [9:0]                         sfn,
  input  logic [3:0]                         sfi,
  input  rcs_pkg::hyp_t [rcs_pkg::LANES-1:0] hyp,
  output logic                               done,
  output logic [rcs_pkg::LANES-1:0][35:0]    seq
);

  import rcs_pkg::*;

  // block start and identity of a lane, as sampled
  typedef struct packed {
    logic [3:0] block;
    logic [8:0] n_id;
  } key_t;

  key_t       key [LANES];
  key_t       current;
  logic [6:0] prb;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ALIGN,
    RUN
  } phase_t;

  logic              ready;
  phase_t            phase;
  logic [LANE_W-1:0] lane;
  logic [6:0]        count;
  logic [30:0]       x1;
  logic [30:0]       x2;

  // advance the registers by a number of steps, bit k of a state being x(n+k)
  function automatic logic [30:0] advance_x1(input logic [30:0] state, input int steps);
    logic [94:0] bits;
    bits = 95'(state);
    for (int n = 31; n < 31 + steps; n++) begin
      bits[n] = bits[n-28] ^ bits[n-31];
    end
    return bits[steps +: 31];
  endfunction

  function automatic logic [30:0] advance_x2(input logic [30:0] state, input int steps);
    logic [94:0] bits;
    bits = 95'(state);
    for (int n = 31; n < 31 + steps; n++) begin
      bits[n] = bits[n-28] ^ bits[n-29] ^ bits[n-30] ^ bits[n-31];
    end
    return bits[steps +: 31];
  endfunction

  // form c(n) to c(n+35) from the states at n
  function automatic logic [35:0] output_bits(input logic [30:0] state1, input logic [30:0] state2);
    logic [35:0] bits1;
    logic [35:0] bits2;
    bits1 = 36'(state1);
    bits2 = 36'(state2);
    for (int n = 31; n < 36; n++) begin
      bits1[n] = bits1[n-28] ^ bits1[n-31];
      bits2[n] = bits2[n-28] ^ bits2[n-29] ^ bits2[n-30] ^ bits2[n-31];
    end
    return bits1 ^ bits2;
  endfunction

  // sample the narrowband
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prb <= '0;
    end else if (start) begin
      prb <= nb_prb0;
    end
  end

  // sample each lane's first subframe of the DMRS block
  // (2*sfn + sfi) mod 4 needs only the low bits of both numbers.
  for (genvar i = 0; i < LANES; i++) begin : g_key
    logic [1:0] offset;
    logic [3:0] back;
    logic [3:0] block;

    assign offset = {sfn[0] ^ hyp[i].sfn0[0], 1'b0} + sfi[1:0] - hyp[i].sfi0[1:0];
    assign back = sfi - 4'(offset);
    assign block = !hyp[i].nacc4 ? sfi : sfi < 4'(offset) ? back + 4'd10 : back;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        key[i] <= '0;
      end else if (start) begin
        key[i] <= {block, hyp[i].n_id};
      end
    end
  end

  assign current = key[lane];

  // form the lane's c_init
  logic [13:0] factor;
  logic [30:0] c_init;

  assign factor = 14'(current.block + 4'd1) * 14'({current.n_id, 1'b1});
  assign c_init = {1'b0, factor, 16'd2};

  // split the start offset, 1600 + 6*nb_prb0 = 32*count + 2*align
  logic [8:0]  start_half;
  logic [3:0]  align;
  logic [30:0] x1_first;
  logic [30:0] x2_aligned;

  assign start_half = 9'(prb) * 9'd3;
  assign align = start_half[3:0];

  always_comb begin
    x1_first = 31'd1;
    x2_aligned = x2;
    if (align[0]) begin
      x1_first = advance_x1(x1_first, 2);
      x2_aligned = advance_x2(x2_aligned, 2);
    end
    if (align[1]) begin
      x1_first = advance_x1(x1_first, 4);
      x2_aligned = advance_x2(x2_aligned, 4);
    end
    if (align[2]) begin
      x1_first = advance_x1(x1_first, 8);
      x2_aligned = advance_x2(x2_aligned, 8);
    end
    if (align[3]) begin
      x1_first = advance_x1(x1_first, 16);
      x2_aligned = advance_x2(x2_aligned, 16);
    end
  end

  // step the registers, one lane after another
  // x1 does not depend on the lane, so it is loaded already aligned.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b1;
      phase <= IDLE;
      lane <= '0;
      count <= '0;
      x1 <= '0;
      x2 <= '0;
      seq <= '0;
    end else if (start) begin
      ready <= 1'b0;
      phase <= LOAD;
      lane <= '0;
    end else begin
      case (phase)
        LOAD: begin
          phase <= ALIGN;
          x1 <= x1_first;
          x2 <= c_init;
        end
        ALIGN: begin
          phase <= RUN;
          count <= 7'd50 + 7'(start_half[8:4]);
          x2 <= x2_aligned;
        end
        RUN: begin
          if (count != 0) begin
            count <= count - 7'd1;
            x1 <= advance_x1(x1, 32);
            x2 <= advance_x2(x2, 32);
          end else begin
            seq[lane] <= output_bits(x1, x2);
            if (lane == LANE_W'(LANES - 1)) begin
              phase <= IDLE;
              ready <= 1'b1;
            end else begin
              phase <= LOAD;
              lane <= lane + 1'b1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign done = ready && !start;

endmodule
