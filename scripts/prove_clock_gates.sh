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
# The sequencer's engine registers also hold while engine_busy is low. A second proof,
# "sequencer_hold", shows that the holds change nothing. A copy with the holds taken out by sed
# agrees with the unit on every register at every step, from the idle count's zero (a reset) and
# by induction over single clock steps, so the ENGINE_DRAIN idle cycles are enough for the engine
# to settle before the gate closes.
#
# Fault case: "scripts/prove_clock_gates.sh fault UNIT" gives the gated copy a cell that opens
# only in shift (GATE ignored), and must fail. Three unit faults, planted by sed in a copy of the
# RTL, must fail as well:
#   engine  the sequencer's engine gate opens only outside IDLE, without the drain and the entry
#   drain   the sequencer drains for two idle cycles, too few for the read pipeline
#   start   the Gold generator's gate opens only outside IDLE, so start from IDLE finds it closed
#
# Run it from the project root as
# scripts/prove_clock_gates.sh [UNIT ... | fault UNIT | engine | drain | start].

set -u
root=$(pwd)
source=$root/rtl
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

# The configuration copy's gate in rcs_cdc_cfg is its load enable, not a saving on an enable that
# the ungated copy has, so it is not listed: the proof of its take is in tests/formal/gold_phase.
# Units: name, top module, RTL files after the package, k-induction depth, time-out in seconds
# and extra yosys commands run on each copy after flattening (one line, may be empty).
units() {
  cat <<'UNITS'
sequencer|rcs_sequencer|rcs_clock_gate.sv rcs_sequencer.sv|4|300|memory_map
gold|rcs_gold|rcs_clock_gate.sv rcs_gold.sv|6|300|memory_map
UNITS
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

# Prove one unit; the latch model of the gated copy is the second argument.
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
    echo "read_slang rcs_pkg.sv cell_open.sv $files --top $top"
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
    echo "expose -dff -shared gold gate"
    echo "miter -equiv -flatten -make_assert gold gate miter"
    echo "hierarchy -top miter"
    echo "setundef -init -zero"
    echo
    echo "[files]"
    echo "$root/rtl/rcs_pkg.sv"
    for f in $files; do
      echo "$source/$f"
    done
    echo "$cells/cell_open.sv"
    echo "$cells/$latch"
  } > $sby_file
  say "prove_clock_gates: $name$tag ($top, depth $depth, time-out ${limit} s)"
  run $name$tag $limit
}

# Prove that the sequencer's holds change nothing, against a copy without them.
prove_hold() {
  tag=$1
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

# Copy a unit's RTL and plant a fault in one file; the arguments are the unit, the file and a
# sed expression.
plant() {
  line=$(units | grep "^$1|") || fail "unknown unit $1"
  source=$work/$1_rtl
  mkdir -p $source
  for f in $(echo "$line" | cut -d'|' -f3); do
    cp $root/rtl/$f $source/$f
  done
  sed -i "$3" $source/$2
  cmp -s $root/rtl/$2 $source/$2 && fail "fault not planted in $2"
  say "prove_clock_gates: fault planted in $2: $3"
}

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
  engine)
    plant sequencer rcs_sequencer.sv 's/\.enable  (engine_busy)/.enable  (state != IDLE)/'
    prove sequencer cell_latch.sv _engine
    ;;
  drain)
    plant sequencer rcs_sequencer.sv "s/ENGINE_DRAIN = 4'd8;/ENGINE_DRAIN = 4'd2;/"
    prove_hold _drain
    ;;
  start)
    plant gold rcs_gold.sv 's/assign active = phase != IDLE || start;/assign active = phase != IDLE;/'
    prove gold cell_latch.sv _start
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
