#!/bin/sh
# Proofs against release 1.0.1
#
# Each unit that changed since release 1.0.1 is proved against its own RTL at that release
# (commit e7449be), with the three later mends applied to the Gold generator, the lane and the
# ingress by tests/formal/previous/mends.patch: four DMRS parts per lane and their part select,
# N_acc 4 blocks counted on absolute subframe numbers, and ready dropped at once after a closing
# or short-symbol beat. The miter in tests/formal/previous feeds both copies the same inputs and
# asserts that every valid and control output agrees in every step and every data output in the
# steps in which its consumer takes it, together with the internal correspondences that the
# induction needs. SymbiYosys proves this by k-induction, or by PDR where a unit names it, with the
# resets, scan_en and every input free. Both copies hold their clock gate cells open (tests/formal/clock_gates/cell_open.sv), so
# the gates rest on prove_clock_gates.sh. The base case holds every reset low until the first edge
# of its clock. Registers without a reset start free in each copy, except in the register file,
# where those that have no reset in either release start from one value shared by both copies.
#
# The release's RTL is committed in tests/formal/previous/rtl, so that no git history is needed.
# "generate" writes it again from the commit, and every run checks the copies against the commit
# when the history is there. Each run applies mends.patch to work copies of them and reads those
# with every rcs_ name prefixed by previous_.
#
# A fault case plants one wrong load enable, reset or source by sed on a copy of the current
# RTL. Its proof must not pass, and a bounded run then reports the step of a counterexample.
#
# Run it from the project root as
#   scripts/prove_previous_release.sh [UNIT ... | quick | slow | fault NAME | generate].

set -u
root=$(pwd)
release=e7449be
proofs=$root/tests/formal/previous
cells=$root/tests/formal/clock_gates
work=$root/build/formal/previous
report=$work/run.log
failed=0

mkdir -p $work
: > $report

say() {
  echo "$1" | tee -a $report
}

fail() {
  say "prove_previous_release: FAIL ($1)"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 timeout sed cmp patch; do
  command -v $tool > /dev/null || fail "$tool not found"
done
test -f $cells/cell_open.sv || fail "$cells/cell_open.sv not found, run from the project root"
test -f $proofs/mends.patch || fail "tests/formal/previous/mends.patch not found"

# Release files that the proofs read
released="rcs_pkg.sv rcs_clock_gate.sv rcs_sync.sv rcs_reset_sync.sv rcs_cdc_cfg.sv rcs_cdc_reg.sv
rcs_irq.sv rcs_regs.sv rcs_ingress.sv rcs_egress.sv rcs_pilot_corr.sv rcs_cordic.sv rcs_detector.sv
rcs_gold.sv rcs_lane.sv"

# Units: name, RTL files after the package, k-induction depth, time-out in seconds, run by make
# ci (quick) or only by make signoff (slow), the clocking, and yosys commands run after proc and
# after prep (either may be empty). A unit on one clock takes a step per clock edge ("edge"), so
# that the depth counts cycles. The register file has two clocks, each free at every step
# ("free"), and its depth counts steps. A last field may name the engine of the proof instead of
# yices' k-induction. The Gold generator's proof uses abc pdr: each bit of a 660-step leap is the
# parity of about 15 state bits, and yices did not finish the induction step through the leaps of
# both copies within 6 minutes.
# A file that tests/formal/clock_gates holds, such as the macro stub sram_cut.sv, is taken from
# there for both copies.
units() {
  cat <<'UNITS'
cordic|rcs_clock_gate.sv rcs_cordic.sv|3|600|quick|edge||cutpoint w:current.stage_out w:previous.stage_out %u %ci1 w:* %d t:*dff* %d
detector|rcs_clock_gate.sv rcs_detector.sv|3|600|quick|edge||cutpoint w:current.tree_sum w:current.tree_carry w:previous.tree_sum w:previous.tree_carry %u %u %u %ci1 w:* %d t:*dff* %d
egress|rcs_clock_gate.sv rcs_egress.sv|3|600|quick|edge|
gold|rcs_clock_gate.sv rcs_gold.sv|3|600|quick|edge|||abc pdr
ingress|rcs_clock_gate.sv sram_cut.sv rcs_ingress.sv|3|600|quick|edge|cutpoint w:current.u_ibuf0.dout w:current.u_ibuf1.dout w:previous.u_ibuf0.dout w:previous.u_ibuf1.dout|
lane|rcs_clock_gate.sv sram_cut.sv rcs_lane.sv|3|600|quick|edge|cutpoint w:current.u_mem.dout w:previous.u_mem.dout|
pilot_corr|rcs_clock_gate.sv rcs_pilot_corr.sv|3|600|quick|edge|
regs|rcs_sync.sv rcs_reset_sync.sv rcs_clock_gate.sv rcs_cdc_cfg.sv rcs_cdc_reg.sv rcs_irq.sv rcs_regs.sv|2|600|quick|free||
UNITS
}

# Faults: name, unit, RTL file, steps of the bounded run that looks for a counterexample, and the
# sed expression that plants the fault. The last three undo a part of the mends: gold_block counts
# N_acc 4 blocks from the hypothesis's first subframe, lane_part strips every DMRS symbol with
# part 0, and ingress_short keeps ready high after a short-symbol beat.
faults() {
  cat <<'FAULTS'
cordic_tag|cordic|rcs_cordic.sv|24|s/        q.tag = tag;/        q.tag = data.tag;/
detector_energy|detector|rcs_detector.sv|24|s/if (tree_valid_copy\[b \* PAIR_SLICES \/ PAIR_W\]) begin/if (pair_valid) begin/
detector_window|detector|rcs_detector.sv|24|s/    end else if (valid_at\[3\]) begin/    end else if (valid_at[4]) begin/
detector_carrier|detector|rcs_detector.sv|24|s/carrier_valid_copy\[d\] <= valid_at\[d-1\];/carrier_valid_copy[d] <= valid_at[d];/
egress_word|egress|rcs_egress.sv|24|s/^    if (stage_valid\[2\])$/    if (stage_valid[1])/
ingress_even|ingress|rcs_ingress.sv|24|s/if (take || next_symbol || (in_symbol \&\& !re_count\[0\]))/if (next_symbol || (in_symbol \&\& !re_count[0]))/
ingress_bank|ingress|rcs_ingress.sv|24|s/assign bank_load\[0\] = read_pending \&\& !read_sel_1;/assign bank_load[0] = eng_rd_en \&\& !read_buf;/
ingress_copy|ingress|rcs_ingress.sv|24|s/begin_copy\[c\] <= fresh_begin_copy\[.*\];/begin_copy[c] <= take;/
lane_high_copy|lane|rcs_lane.sv|24|s/        in_high\[c\] <= bc_high;/        in_high[c] <= c == 5 ? bc_pilot : bc_high;/
pilot_corr_operand|pilot_corr|rcs_pilot_corr.sv|24|s/if (norm_valid_copy\[.\]\[b \* OPERAND_SLICES \/ 16\]) begin/if (vector_valid) begin/
pilot_corr_vector|pilot_corr|rcs_pilot_corr.sv|24|s/^    if (phase == SWEEP) begin$/    if (phase == SWEEP \&\& which != 2'd0) begin/
pilot_corr_sweep_end|pilot_corr|rcs_pilot_corr.sv|24|s/if (which_step_copy == 2'd2 \&\& lane_final) begin/if (which_step_copy == 2'd1 \&\& lane_final) begin/
regs_request|regs|rcs_cdc_reg.sv|24|s/    end else if (request) begin/    end else begin/
gold_load|gold|rcs_gold.sv|24|s/    if (phase != IDLE) begin/    if (phase == RUN) begin/
gold_block|gold|rcs_gold.sv|24|s/assign offset = {sfn\[0\], 1'b0} + sfi\[1:0\];/assign offset = {sfn[0] ^ hyp[i].sfn0[0], 1'b0} + sfi[1:0] - hyp[i].sfi0[1:0];/
lane_part|lane|rcs_lane.sv|24|s/chips = part_chips\[in_part\];/chips = part_chips[0];/
ingress_short|ingress|rcs_ingress.sv|24|s/ \&\& !short_ahead;$/;/
FAULTS
}

# Write the release copies from the commit.
generate() {
  git -C $root rev-parse -q --verify "$release^{commit}" > /dev/null || fail "commit $release not found"
  mkdir -p $proofs/rtl
  for file in $released; do
    {
      echo "// Generated by scripts/prove_previous_release.sh generate from rtl/$file at $release, do not edit"
      git -C $root show $release:rtl/$file
    } > $proofs/rtl/$file
    say "prove_previous_release: wrote tests/formal/previous/rtl/$file"
  done
}

# Check the release copies against the commit, when the history is there.
check_copies() {
  for file in $released; do
    test -f $proofs/rtl/$file || fail "tests/formal/previous/rtl/$file missing"
  done
  if ! git -C $root rev-parse -q --verify "$release^{commit}" > /dev/null 2>&1; then
    say "prove_previous_release: no git history, release copies not checked against $release"
    return
  fi
  for file in $released; do
    git -C $root show $release:rtl/$file > $work/released.sv
    tail -n +2 $proofs/rtl/$file | cmp -s - $work/released.sv ||
      fail "tests/formal/previous/rtl/$file differs from rtl/$file at $release"
  done
  say "prove_previous_release: release copies equal rtl/ at $release"
}

# Mend work copies of the release and rename them for reading beside the current RTL.
# The patch must apply without fuzz, so that a changed release copy stops the run.
rename_release() {
  mended=$work/mended
  rm -rf $mended
  mkdir -p $mended $work/previous
  for file in $released; do
    cp $proofs/rtl/$file $mended/$file
  done
  patch -p1 -F0 --no-backup-if-mismatch -d $mended < $proofs/mends.patch > $work/patch.log 2>&1 ||
    fail "tests/formal/previous/mends.patch does not apply to the release copies, see $work/patch.log"
  say "prove_previous_release: mends.patch applied to $(grep -c '^patching file' $work/patch.log) release copies"
  for file in $released; do
    tail -n +2 $mended/$file | sed -E 's/\brcs_/previous_rcs_/g' > $work/previous/$file.new
    mv $work/previous/$file.new $work/previous/$file
  done
  sed -E 's/\brcs_/previous_rcs_/g' $cells/sram_cut.sv > $work/previous/sram_cut.sv.new
  mv $work/previous/sram_cut.sv.new $work/previous/sram_cut.sv
}

# Prove one unit; the second argument tags the run, the third is the current RTL folder
# (default rtl). A fourth argument gives a bounded run of that many steps instead of the proof.
prove() {
  line=$(units | grep "^$1|") || fail "unknown unit $1"
  name=$1
  tag=$2
  rtl=${3:-$root/rtl}
  bound=${4:-}
  files=$(echo "$line" | cut -d'|' -f2)
  depth=$(echo "$line" | cut -d'|' -f3)
  limit=$(echo "$line" | cut -d'|' -f4)
  clocking=$(echo "$line" | cut -d'|' -f6)
  early=$(echo "$line" | cut -d'|' -f7)
  extra=$(echo "$line" | cut -d'|' -f8)
  engine=$(echo "$line" | cut -d'|' -f9)
  test -n "$engine" || engine="smtbmc yices"
  test -f $proofs/${name}_miter.sv || fail "tests/formal/previous/${name}_miter.sv not found"
  mode=prove
  if [ -n "$bound" ]; then
    mode=bmc
    depth=$bound
    tag=${tag}_bmc
    engine="smtbmc yices"
  fi
  sby_file=$work/$name$tag.sby
  {
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    test $clocking = free && echo "multiclock on"
    echo
    echo "[engines]"
    echo "$engine"
    echo
    echo "[script]"
    echo -n "read_slang rcs_pkg.sv previous/rcs_pkg.sv cell_open.sv $files"
    for f in $files; do
      echo -n " previous/$f"
    done
    echo " ${name}_miter.sv --top ${name}_miter"
    echo "hierarchy -top ${name}_miter"
    echo "proc"
    test -n "$early" && echo "$early"
    echo "prep -top ${name}_miter"
    test -n "$extra" && echo "$extra"
    echo "memory_map"
    echo "opt_clean"
    echo
    echo "[files]"
    echo "$rtl/rcs_pkg.sv"
    for f in $files; do
      if [ -f $cells/$f ]; then
        echo "$cells/$f"
      else
        echo "$rtl/$f"
      fi
      echo "previous/$f $work/previous/$f"
    done
    echo "previous/rcs_pkg.sv $work/previous/rcs_pkg.sv"
    echo "$cells/cell_open.sv"
    echo "$proofs/${name}_miter.sv"
  } > $sby_file
  log=$work/$name$tag.log
  case "$engine" in
    smtbmc*) say "prove_previous_release: $name$tag ($mode, depth $depth, time-out ${limit} s)" ;;
    *) say "prove_previous_release: $name$tag ($mode, $engine, time-out ${limit} s)" ;;
  esac
  start=$(date +%s)
  (cd $work && timeout $limit sby -f $sby_file) > $log 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "summary: (engine|successful|counterexample|  failed)|DONE" $log | sed 's/^SBY [0-9:]* //' | tee -a $report
  if [ $status -eq 124 ]; then
    say "prove_previous_release: $name$tag UNDECIDED, time-out after ${seconds} s"
    failed=1
  elif [ $mode = bmc ] && tail -n 1 $log | grep -q "DONE (PASS, rc=0)"; then
    say "prove_previous_release: $name$tag BOUNDED depth $depth in ${seconds} s, no counterexample"
    failed=1
  elif [ $mode = bmc ] && grep -q "DONE (FAIL" $log; then
    step=$(grep -v induction $log | grep -o "Checking assertions in step [0-9]*" | tail -n 1 | sed 's/.* step //')
    say "prove_previous_release: $name$tag FAIL after ${seconds} s, counterexample at step ${step:-?}, see $log"
    failed=1
  elif grep -q "DONE (UNKNOWN" $log; then
    say "prove_previous_release: $name$tag UNDECIDED after ${seconds} s, induction open at depth $depth, see $log"
    failed=1
  elif [ $status -ne 0 ] || ! tail -n 1 $log | grep -q "DONE (PASS, rc=0)"; then
    step=$(grep -v induction $log | grep -o "Checking assertions in step [0-9]*" | tail -n 1 | sed 's/.* step //')
    say "prove_previous_release: $name$tag FAIL after ${seconds} s (exit $status), counterexample at step ${step:-?}, see $log"
    failed=1
  elif [ "$engine" != "smtbmc yices" ]; then
    say "prove_previous_release: $name$tag PASS by $engine in ${seconds} s"
  else
    say "prove_previous_release: $name$tag PASS by induction at depth $depth in ${seconds} s"
  fi
}

test -n "$(units)" || fail "no unit listed"

case "${1:-}" in
  generate)
    generate
    exit 0
    ;;
esac

check_copies
rename_release

case "${1:-}" in
  "")
    for name in $(units | cut -d'|' -f1); do
      prove $name ""
    done
    ;;
  quick | slow)
    for name in $(units | grep "^[^|]*|[^|]*|[^|]*|[^|]*|$1|" | cut -d'|' -f1); do
      prove $name ""
    done
    ;;
  fault)
    test -n "${2:-}" || fail "fault needs a name"
    line=$(faults | grep "^$2|") || fail "unknown fault $2"
    unit=$(echo "$line" | cut -d'|' -f2)
    file=$(echo "$line" | cut -d'|' -f3)
    steps=$(echo "$line" | cut -d'|' -f4)
    expression=$(echo "$line" | cut -d'|' -f5-)

    # plant the fault in a copy of the RTL
    faulty=$work/rtl_$2
    rm -rf $faulty
    mkdir -p $faulty
    cp $root/rtl/*.sv $faulty/
    sed -i "$expression" $faulty/$file
    cmp -s $root/rtl/$file $faulty/$file && fail "fault $2 not planted in $file"
    say "prove_previous_release: fault $2 planted in $file"
    prove $unit _${2#${unit}_} $faulty
    prove $unit _${2#${unit}_} $faulty $steps
    ;;
  *)
    for name in "$@"; do
      prove $name ""
    done
    ;;
esac

if [ $failed -ne 0 ]; then
  say "prove_previous_release: FAIL"
  exit 1
fi
say "prove_previous_release: PASS"
