#!/bin/sh
# Clock-gate proofs: each gated unit against itself with every gate held open
#
# For a unit, the script builds two copies from the RTL: "gold" with the kit's clock gate cell
# held open (tests/formal/clock_gates/cell_open.sv: GCLK is CLK) and "gate" with the cell's latch
# model (cell_latch.sv). Every register of both copies is made an output, and SymbiYosys proves by
# k-induction that the two copies agree on every register at every step, with the clocks, resets,
# scan_en and every input free. The induction step starts from any two equal states, reachable
# or not, so the proof shows that no gate in the unit drops an edge that would change a register
# of the ungated unit. Memories stay outside: a unit whose macro is in the proof lists it below,
# and its read data become an input shared by both copies while its inputs are compared.
#
# Two kinds of gate need more than an open copy. The gate of the register file's configuration
# copy and that of a lane are load enables, and a lane's enable is one of its inputs, so the open
# copy would load registers that the unit holds. For these units references() writes the enable,
# or scan_en, into the open copy as the load enable of every register behind the gate, and the
# proof shows that the gate passes exactly the edges of that enable. It does not show that the
# enable covers every cycle in which the unit has work. A lane's macro runs on the lane's gated
# clock, so its cut records each access at its own clock edge and the records are compared. The
# CORDIC's operands, sign copies and tags load in every cycle of the open copy, and nothing reads
# them while their valid bit is low. Its proof compares them through cordic_watch.sv, which gives
# them as zero while the valid bit is low, and leaves those registers out.
#
# The sequencer's engine registers also hold while engine_busy is low. A second proof,
# "sequencer_hold", shows that the holds change nothing. A copy with the holds taken out by sed
# agrees with the unit on every register at every step, from the idle count's zero (a reset) and
# by induction over single clock steps, so the ENGINE_DRAIN idle cycles are enough for the engine
# to settle before the gate closes.
#
# Fault case: "scripts/prove_clock_gates.sh fault UNIT" gives the gated copy a cell that opens
# only in shift (GATE ignored), and must fail. "scripts/prove_clock_gates.sh enable FAULT" proves
# the unit of a fault listed in faults() from a copy of the RTL with one term of an enable
# dropped, and must fail too.
#
# Run it from the project root as scripts/prove_clock_gates.sh [UNIT ... | fault UNIT | enable FAULT].

set -u
root=$(pwd)
cells=$root/tests/formal/clock_gates
work=$root/build/formal/clock_gates
report=$work/run.log
failed=0

mkdir -p $work
: > $report

say() {
  echo "$1" | tee -a $report
}

fail() {
  say "prove_clock_gates: FAIL ($1)"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 timeout python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
test -f $cells/cell_open.sv || fail "$cells/cell_open.sv not found, run from the project root"

# Units: name, top module, RTL files after the package, k-induction depth, time-out in seconds,
# extra yosys commands run on each copy after flattening (one line, may be empty) and the
# registers left out of the comparison (selections, may be empty). A file that
# tests/formal/clock_gates holds, such as the macro stub sram_cut.sv, is taken from there.
# The ingress and egress map their register arrays with memory_map, so that expose compares every
# entry and the base case starts them at zero like every other register, and so do the pilot
# correlator and the detector for their arrays without reset. The squarer trees of the detector,
# the multiplier trees of the lane and the Gold generator's 660-step leaps of x1 and x2 become
# inputs shared by both copies: they are the same function of registers that the proof compares.
# With them in place the detector's induction step does not finish, the lane's proof took 116 s at
# depth 2 against 16 s at depth 4 without, and the Gold generator's took 194 s.
units() {
  cat <<'UNITS'
regs|rcs_regs|rcs_sync.sv rcs_reset_sync.sv rcs_clock_gate.sv rcs_cdc_cfg.sv rcs_cdc_reg.sv rcs_irq.sv rcs_regs.sv|4|600||
ingress|rcs_ingress|rcs_clock_gate.sv sram_cut.sv rcs_ingress.sv|4|300|memory_map; expose -input w:u_ibuf0.dout w:u_ibuf1.dout; expose w:u_ibuf0.wen w:u_ibuf0.ren w:u_ibuf0.addr w:u_ibuf0.din w:u_ibuf1.wen w:u_ibuf1.ren w:u_ibuf1.addr w:u_ibuf1.din
egress|rcs_egress|rcs_clock_gate.sv rcs_egress.sv|4|300|memory_map
pilot_corr|rcs_pilot_corr|rcs_clock_gate.sv rcs_pilot_corr.sv|2|300|memory_map; opt_clean
detector|rcs_detector|rcs_clock_gate.sv rcs_detector.sv|2|300|memory_map; expose -input w:tree_sum w:tree_carry; opt_clean
sequencer|rcs_sequencer|rcs_clock_gate.sv rcs_sequencer.sv|4|300|memory_map
gold|rcs_gold|rcs_clock_gate.sv rcs_gold.sv|6|300|memory_map; expose -input w:x1_leaped w:x2_leaped; opt_clean
lane|rcs_lane|rcs_clock_gate.sv sram_access.sv rcs_lane.sv|4|300|select -assert-count 1 w:u_mem.access; expose -input w:u_mem.dout w:tree_sum w:tree_carry|
cordic|rcs_cordic|rcs_clock_gate.sv rcs_cordic.sv cordic_watch.sv|2|300|select -assert-count 3 w:u_watch.stages w:u_watch.signs w:u_watch.results; delete -port w:out_angle w:out_cos w:out_sin w:out_tag; expose w:u_watch.stages w:u_watch.signs w:u_watch.results|w:g_stage*.g_register.data w:g_stage*.g_register.tag w:g_stage*_bit w:out_angle w:out_cos w:out_sin w:out_tag w:u_watch.*
UNITS
}

# Load enables: unit, RTL file and the sed expression that writes the enable into the open copy.
references() {
  cat <<'REFERENCES'
regs|rcs_cdc_cfg.sv|s/^      cfg <= block;$/      cfg <= (take_block || scan_en) ? block : cfg;/
lane|rcs_lane.sv|/always_ff @(posedge gclk/,/^  end$/{s/^    end else begin$/    end else if (enable || scan_en) begin/;s/^    end else if (store_shift) begin$/    end else if ((enable || scan_en) \&\& store_shift) begin/};s/\.wen  (mem_wen)/.wen  (mem_wen \&\& (enable || scan_en))/;s/\.ren  (mem_ren)/.ren  (mem_ren \&\& (enable || scan_en))/
REFERENCES
}

# Enable faults: name, unit, RTL file and the sed expression that drops one term of an enable.
# sequencer_drain shortens the sequencer's drain to two idle cycles, too few for its read
# pipeline, and is judged by the hold proof. A lane's enable is a single input, so lane_shift
# drops scan_en from its gate instead.
faults() {
  cat <<'FAULTS'
regs_clear|regs|rcs_cdc_cfg.sv|s/\.enable  (write || clear || acknowledge)/.enable  (write || acknowledge)/
regs_reply|regs|rcs_regs.sv|s/\.enable  (accept || state == DATA || reply)/.enable  (accept || state == DATA)/
regs_event|regs|rcs_irq.sv|s/\.enable  (access || events != '0)/.enable  (access)/
ingress_done|ingress|rcs_ingress.sv|s/ || eng_start || eng_done),/ || eng_start),/
egress_beat|egress|rcs_egress.sv|s/ || drain_done != '0 || beat_out),/ || drain_done != '0),/
corr_result|pilot_corr|rcs_pilot_corr.sv|s/busy = bc_valid || cordic_out_valid || /busy = bc_valid || /
detector_decide|detector|rcs_detector.sv|s/pair_clear || decide || det_done/pair_clear || det_done/
sequencer_engine|sequencer|rcs_sequencer.sv|s/\.enable  (engine_busy)/.enable  (state != IDLE)/
sequencer_drain|sequencer_hold|rcs_sequencer.sv|s/ENGINE_DRAIN = 4'd8;/ENGINE_DRAIN = 4'd2;/
gold_start|gold|rcs_gold.sv|s/assign active = phase != IDLE || start;/assign active = phase != IDLE;/
regs_take|regs|rcs_cdc_cfg.sv|s/\.enable  (take_block)/.enable  (cfg_take)/
lane_shift|lane|rcs_lane.sv|s/\.scan_en (scan_en)/.scan_en (1'b0)/
cordic_output|cordic|rcs_cordic.sv|s/assign busy\[CORDIC_LATENCY\] = out_valid;/assign busy[CORDIC_LATENCY] = 1'b0;/
FAULTS
}

# Prove one unit; the latch model of the gated copy is the second argument, the RTL folder the
# fourth (default rtl).
prove() {
  line=$(units | grep "^$1|") || fail "unknown unit $1"
  name=$1
  latch=$2
  tag=$3
  top=$(echo "$line" | cut -d'|' -f2)
  files=$(echo "$line" | cut -d'|' -f3)
  depth=$(echo "$line" | cut -d'|' -f4)
  limit=$(echo "$line" | cut -d'|' -f5)
  extra=$(echo "$line" | cut -d'|' -f6)
  unchecked=$(echo "$line" | cut -d'|' -f7)
  rtl=${4:-$root/rtl}

  # write the load enable into the open copy
  reference=""
  open_files=$files
  if entry=$(references | grep "^$name|"); then
    reference_file=$(echo "$entry" | cut -d'|' -f2)
    expression=$(echo "$entry" | cut -d'|' -f3-)
    reference=$work/reference_$name$tag
    rm -rf $reference
    mkdir -p $reference
    cp $rtl/$reference_file $reference/$reference_file
    sed -i "$expression" $reference/$reference_file
    cmp -s $rtl/$reference_file $reference/$reference_file && fail "no load enable written into $reference_file"
    open_files=$(echo "$files" | sed "s|$reference_file|reference/$reference_file|")
  fi
  sby_file=$work/$name$tag.sby
  {
    echo "[options]"
    echo "mode prove"
    echo "depth $depth"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang rcs_pkg.sv cell_open.sv $open_files --top $top"
    echo "prep -top $top"
    echo "flatten"
    test -n "$extra" && echo "$extra"
    echo "rename $top gold"
    echo "design -stash gold"
    echo "read_slang rcs_pkg.sv $latch $files --top $top"
    echo "prep -top $top"
    echo "flatten"
    test -n "$extra" && echo "$extra"
    echo "rename $top gate"
    # The latch starts open, as the open copy does; from the first low phase it follows GATE or SCE.
    echo "setattr -set init 1'1 w:*u_cell.enable"
    echo "design -stash gate"
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    if [ -n "$unchecked" ]; then
      echo "expose -dff -shared gold gate %u$(for u in $unchecked; do printf ' %s %%d' "$u"; done)"
    else
      echo "expose -dff -shared gold gate"
    fi
    echo "miter -equiv -flatten -make_assert gold gate miter"
    echo "hierarchy -top miter"
    echo "setundef -init -zero"
    echo
    echo "[files]"
    echo "$rtl/rcs_pkg.sv"
    test -n "$reference" && echo "reference/$reference_file $reference/$reference_file"
    for f in $files; do
      if [ -f $cells/$f ]; then
        echo "$cells/$f"
      else
        echo "$rtl/$f"
      fi
    done
    echo "$cells/cell_open.sv"
    echo "$cells/$latch"
  } > $sby_file
  log=$work/$name$tag.log
  say "prove_clock_gates: $name$tag ($top, depth $depth, time-out ${limit} s)"
  start=$(date +%s)
  (cd $work && timeout $limit sby -f $sby_file) > $log 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "summary: (engine|successful|counterexample|  failed)|DONE" $log | sed 's/^SBY [0-9:]* //' | tee -a $report
  if [ $status -eq 124 ]; then
    say "prove_clock_gates: $name$tag TIMEOUT after ${seconds} s"
    failed=1
  elif [ $status -ne 0 ] || ! tail -n 1 $log | grep -q "DONE (PASS, rc=0)"; then
    say "prove_clock_gates: $name$tag FAIL after ${seconds} s (exit $status), see $log"
    failed=1
  else
    say "prove_clock_gates: $name$tag PASS in ${seconds} s"
  fi
}

# Run the sby file of a proof and accept only its PASS; the arguments are the proof's name and
# its time-out in seconds.
run() {
  log=$work/$1.log
  start=$(date +%s)
  (cd $work && timeout $2 sby -f $work/$1.sby) > $log 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "summary: (engine|successful|counterexample|  failed)|DONE" $log | sed 's/^SBY [0-9:]* //' | tee -a $report
  if [ $status -eq 124 ]; then
    say "prove_clock_gates: $1 TIMEOUT after ${seconds} s"
    failed=1
  elif [ $status -ne 0 ] || ! tail -n 1 $log | grep -q "DONE (PASS, rc=0)"; then
    say "prove_clock_gates: $1 FAIL after ${seconds} s (exit $status), see $log"
    failed=1
  else
    say "prove_clock_gates: $1 PASS in ${seconds} s"
  fi
}

# Prove that the sequencer's holds change nothing, against a copy without them.
prove_hold() {
  tag=$1
  source=${2:-$root/rtl}
  loose=$work/sequencer_loose
  mkdir -p $loose
  cp $source/rcs_clock_gate.sv $loose/rcs_clock_gate.sv
  sed -e 's/end else if (engine_busy) begin/end else begin/' \
      -e 's/end else if (engine_busy \&\& run_load) begin/end else if (run_load) begin/' \
      -e 's/if (engine_busy \&\& read_back.valid/if (read_back.valid/' \
      -e 's/^      if (engine_busy) begin$/      begin/' \
      $source/rcs_sequencer.sv > $loose/rcs_sequencer.sv
  grep -q "if (engine_busy" $source/rcs_sequencer.sv || fail "no hold on engine_busy found"
  grep -q "if (engine_busy" $loose/rcs_sequencer.sv && fail "holds not all taken out"
  # Nothing reads held.low and held.high. Prep removes them from the loose copy, and only their
  # hold loop keeps them in the unit, so they are taken out of the unit too and tied to zero in
  # both.
  sby_file=$work/sequencer_hold$tag.sby
  {
    echo "[options]"
    echo "mode prove"
    echo "depth 12"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang rcs_pkg.sv cell_open.sv loose/rcs_clock_gate.sv loose/rcs_sequencer.sv --top rcs_sequencer"
    echo "prep -top rcs_sequencer"
    echo "flatten"
    echo "memory_map"
    echo "setundef -undriven -zero"
    echo "rename rcs_sequencer gold"
    echo "design -stash gold"
    echo "read_slang rcs_pkg.sv cell_open.sv rcs_clock_gate.sv rcs_sequencer.sv --top rcs_sequencer"
    echo "prep -top rcs_sequencer"
    echo "flatten"
    echo "memory_map"
    echo "delete n:\$driver\$held.low n:\$driver\$held.high"
    echo "setundef -undriven -zero"
    echo "rename rcs_sequencer gate"
    echo "design -stash gate"
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "expose -dff -shared gold gate"
    echo "miter -equiv -flatten -make_assert gold gate miter"
    echo "hierarchy -top miter"
    echo "setundef -init -zero"
    echo
    echo "[files]"
    echo "$root/rtl/rcs_pkg.sv"
    echo "$source/rcs_clock_gate.sv"
    echo "$source/rcs_sequencer.sv"
    echo "loose/rcs_clock_gate.sv $loose/rcs_clock_gate.sv"
    echo "loose/rcs_sequencer.sv $loose/rcs_sequencer.sv"
    echo "$cells/cell_open.sv"
  } > $sby_file
  say "prove_clock_gates: sequencer_hold$tag (rcs_sequencer without its holds, depth 12, time-out 300 s)"
  run sequencer_hold$tag 300
}

test -n "$(units)" || fail "no unit listed"

case "${1:-}" in
  "")
    for name in $(units | cut -d'|' -f1); do
      prove $name cell_latch.sv ""
    done
    prove_hold ""
    ;;
  fault)
    test -n "${2:-}" || fail "fault needs a unit"
    prove $2 cell_fault.sv _fault
    ;;
  enable)
    test -n "${2:-}" || fail "enable needs a fault"
    line=$(faults | grep "^$2|") || fail "unknown enable fault $2"
    unit=$(echo "$line" | cut -d'|' -f2)
    file=$(echo "$line" | cut -d'|' -f3)
    expression=$(echo "$line" | cut -d'|' -f4-)

    # plant the fault in a copy of the RTL
    faulty=$work/rtl_$2
    rm -rf $faulty
    mkdir -p $faulty
    cp $root/rtl/*.sv $faulty/
    sed -i "$expression" $faulty/$file
    cmp -s $root/rtl/$file $faulty/$file && fail "fault $2 not planted in $file"
    say "prove_clock_gates: fault $2 planted in $file"
    if [ $unit = sequencer_hold ]; then
      prove_hold _${2#sequencer_} $faulty
    else
      prove $unit cell_latch.sv _${2#${unit}_} $faulty
    fi
    ;;
  *)
    for name in "$@"; do
      prove $name cell_latch.sv ""
      test $name = sequencer && prove_hold ""
    done
    ;;
esac

if [ $failed -ne 0 ]; then
  say "prove_clock_gates: FAIL"
  exit 1
fi
say "prove_clock_gates: PASS"
