#!/bin/sh
# Gold phase mutant proofs
# To see it fail, leave the shift enable free in the proof of the configuration crossing, so that
# the clock gate loads the core copy at every core_clk edge, or give the mutant a second fault, a
# stuck bit in its x2 register:
#   scripts/prove_gold_phase.sh scan
#   scripts/prove_gold_phase.sh datapath
# Run it from the project root as scripts/prove_gold_phase.sh [scan | datapath].

set -u
root=$(pwd)
proofs=tests/formal/gold_phase
work=$root/build/formal/gold_phase
report=$work/run.log
failed=0

mkdir -p $work
: > $report

say() {
  echo "$1" | tee -a $report
}

fail() {
  say "prove_gold_phase: FAIL ($1)"
  exit 1
}

for tool in sby yosys yosys-smtbmc yosys-abc yices-smt2 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
test -d $proofs || fail "$proofs not found, run from the project root"

# Run one sby task and accept only its PASS
# Arguments: name, sby file, task, time-out in seconds.
prove() {
  name=$1
  file=$2
  task=$3
  limit=$4
  log=$work/$name.log
  say "prove_gold_phase: $name ($file, task $task, time-out ${limit} s)"
  start=$(date +%s)
  (cd $proofs && timeout $limit sby -f -d $work/$name $file $task) > $log 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  grep -E "summary: (engine|successful|counterexample|  failed)|DONE" $log | sed 's/^SBY [0-9:]* //' | tee -a $report
  if [ $status -eq 124 ]; then
    say "prove_gold_phase: $name TIMEOUT after ${seconds} s"
    failed=1
  elif [ $status -ne 0 ] || ! tail -n 1 $log | grep -q "DONE (PASS, rc=0)"; then
    say "prove_gold_phase: $name FAIL after ${seconds} s (exit $status), see $log"
    failed=1
  else
    say "prove_gold_phase: $name PASS in ${seconds} s"
  fi
}

case "${1:-}" in
  "")
    prove cfg_take cfg_take.sby prove 600
    prove seq_load seq_load.sby prove 900
    prove top_start top_start.sby prove 900
    for task in run loop step; do
      prove gold_$task gold_segment.sby $task 900
    done
    ;;
  scan)
    prove cfg_take_scan cfg_take.sby scan 600
    ;;
  datapath)
    # plant the second fault in a copy of the generator proof
    sed 's/^mutate -mode const1 .*$/&\nmutate -mode const0 -module gold_segment -cell $driver$u_mutant.x2 -port Q -portbit 5/' \
      $proofs/gold_segment.sby > $proofs/gold_segment_datapath.sby
    grep -q 'u_mutant.x2' $proofs/gold_segment_datapath.sby || fail "second fault not planted"
    for task in run loop; do
      prove gold_${task}_datapath gold_segment_datapath.sby $task 900
    done
    rm -f $proofs/gold_segment_datapath.sby
    ;;
  *)
    fail "unknown argument $1"
    ;;
esac

if [ $failed -ne 0 ]; then
  say "prove_gold_phase: FAIL"
  exit 1
fi
say "prove_gold_phase: PASS"
