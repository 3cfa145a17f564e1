#!/bin/sh
# Register copy proofs

set -u
root=$(pwd)
proofs=$root/tests/formal/copies
cells=$root/tests/formal/clock_gates
work=$root/build/formal/copies
report=$work/${1:-proofs}.log
failed=0

mkdir -p $work
: > $report

say() {
  echo "$1" | tee -a $report
}

fail() {
  say "prove_copies: FAIL ($1)"
  exit 1
}

for tool in sby yosys yosys-smtbmc yices-smt2 timeout awk sed sort comm cut cmp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
test -f $proofs/copies.txt || fail "tests/formal/copies/copies.txt not found, run from the project root"
test -f $cells/cell_open.sv || fail "tests/formal/clock_gates/cell_open.sv not found"

# Units: name, RTL files after the package, k-induction depth and time-out in seconds. A file that
# tests/formal/clock_gates holds, such as the macro stub sram_cut.sv, is taken from there. Every
# induction closes at depth 1. Depth 8 makes the base case a run of eight cycles from reset, long
# enough for the counterexamples of the mutants below.
units() {
  cat <<'UNITS'
detector|rcs_clock_gate.sv rcs_detector.sv|8|60
pilot_corr|rcs_clock_gate.sv rcs_pilot_corr.sv|8|60
ingress|rcs_clock_gate.sv sram_cut.sv rcs_ingress.sv|8|60
gold|rcs_clock_gate.sv rcs_gold.sv|8|60
egress|rcs_clock_gate.sv rcs_egress.sv|8|60
sequencer|rcs_clock_gate.sv rcs_sequencer.sv|8|60
UNITS
}

# Mutants: name, unit, RTL file and the sed expression that plants it. The first four are the
# survivors of sign-off's mutation analysis, and the others give one copy of each unit a wrong
# load or reset value. A bounded run of 40 cycles found no counterexample for a sequencer copy
# loading a wrong bit of the read, so its mutant changes a reset value instead. A copy that
# is never reset gets a reset input tied high. Without any reset the frontend would read the array
# as a memory, whose registers lose the names that the table check reads.
mutants() {
  cat <<'MUTANTS'
detector_sum_reset|detector|rcs_detector.sv|/copy the valid bit of stage 3 for the lane/,/valid_copy <= valid_at\[2\];/{s/^    always_ff @(posedge gclk or negedge rst_n) begin$/    wire lane_reset_n = rst_n || l == 2;\n    always_ff @(posedge gclk or negedge lane_reset_n) begin/;s/^      if (!rst_n) begin$/      if (!lane_reset_n) begin/}
pilot_corr_symbol_reset|pilot_corr|rcs_pilot_corr.sv|/^        symbol_valid_copy\[d\] <= 1'b0;$/d;/^      symbol_valid_copy\[0\] <= bc_valid;$/d;/^        symbol_valid_copy\[d\] <= valid_at\[d-1\];$/d;s/^  logic carrier_valid_copy \[3\];$/&\n  wire symbol_reset_n = 1'b1;\n  always_ff @(posedge gclk or negedge symbol_reset_n) begin\n    if (!symbol_reset_n) begin\n      for (int d = 0; d < 3; d++) symbol_valid_copy[d] <= 1'b0;\n    end else begin\n      symbol_valid_copy[0] <= bc_valid;\n      for (int d = 1; d < 3; d++) symbol_valid_copy[d] <= valid_at[d-1];\n    end\n  end/
pilot_corr_symbol_stuck|pilot_corr|rcs_pilot_corr.sv|s/^      symbol_valid_copy\[0\] <= bc_valid;$/      symbol_valid_copy[0] <= 1'b1;/;s/^        symbol_valid_copy\[d\] <= 1'b0;$/        symbol_valid_copy[d] <= d == 0;/
ingress_begin_invert|ingress|rcs_ingress.sv|s/^        begin_copy\[c\] <= fresh_begin_copy\[\(.*\)\];$/        begin_copy[c] <= (c == 2) ^ fresh_begin_copy[\1];/
detector_symbol_stage|detector|rcs_detector.sv|s/symbol_valid_copy\[d\] <= valid_at\[d-1\];/symbol_valid_copy[d] <= valid_at[d];/
pilot_corr_norm_stage|pilot_corr|rcs_pilot_corr.sv|s/norm_valid_copy\[k\]\[c\] <= vector_valid;/norm_valid_copy[k][c] <= phase == SWEEP;/
ingress_fresh_take|ingress|rcs_ingress.sv|s/fresh_begin_copy\[c\] <= take;/fresh_begin_copy[c] <= beat_valid \&\& beat_start;/
gold_align_bit|gold|rcs_gold.sv|s/align_copy\[c\] <= 4'(nb_prb0\[3:0\] \* 4'd3);/align_copy[c] <= 4'(nb_prb0[3:0] * 4'd3) ^ 4'(c == 5);/
egress_stage|egress|rcs_egress.sv|s/stage_valid_copy\[c\] <= stage_valid\[0\];/stage_valid_copy[c] <= stage_valid[1];/
sequencer_select_reset|sequencer|rcs_sequencer.sv|s/^        select_copy\[c\] <= 1'b0;$/        select_copy[c] <= c == 1;/
MUTANTS
}

# Expand the table of one unit into lines of copy and original.
pairs() {
  awk -F'|' -v unit=$1 '
    /^#/ || NF == 0 { next }
    $1 != unit { next }
    {
      count = 1
      copy[1] = $2
      original[1] = $3
      specs = split($4, spec, " ")
      for (s = 1; s <= specs; s++) {
        split(spec[s], part, "[=:]")
        pattern = "\\[" part[1] "\\]"
        total = 0
        for (i = 1; i <= count; i++) {
          for (v = part[2]; v <= part[3]; v++) {
            total++
            next_copy[total] = copy[i]
            next_original[total] = original[i]
            gsub(pattern, "[" v "]", next_copy[total])
            gsub(pattern, "[" v "]", next_original[total])
          }
        }
        count = total
        for (i = 1; i <= count; i++) {
          copy[i] = next_copy[i]
          original[i] = next_original[i]
        }
      }
      for (i = 1; i <= count; i++) {
        print copy[i] "|" original[i]
      }
    }
  ' $proofs/copies.txt
}

# Check that the table lists every register copy of the unit, and nothing else.
# The frontend names each register cell after its variable, so an element of an unpacked array
# is a cell of its own, named like symbol_valid_copy[0]. The check also fails when a flip-flop
# drives a copy without such a name, as the names would no longer show every copy.
check_table() {
  name=$1
  rtl=$2
  files=$3
  unit_dir=$4
  sources=""
  for f in $files; do
    if [ -f $cells/$f ]; then
      sources="$sources $cells/$f"
    else
      sources="$sources $rtl/$f"
    fi
  done
  yosys -q -l $unit_dir/table.log -p "read_slang $rtl/rcs_pkg.sv $cells/cell_open.sv $sources --top rcs_$name; hierarchy -top rcs_$name; proc; flatten; select -assert-none w:*_copy* %ci1:+[Q] t:\$*ff* %i n:\$driver\$*_copy* %d; tee -q -o $unit_dir/registers.txt select -list t:\$*ff* n:\$driver\$*_copy* %i" > /dev/null 2>&1 ||
    fail "$name: elaboration for the table check failed, see $unit_dir/table.log"
  sed 's/^[^/]*\/\$driver\$//' $unit_dir/registers.txt | sort -u > $unit_dir/registers.sorted
  pairs $name | cut -d'|' -f1 | sort > $unit_dir/listed.all
  sort -u $unit_dir/listed.all > $unit_dir/listed.sorted
  test -s $unit_dir/registers.sorted || fail "$name: no register copy found in the elaborated unit"
  cmp -s $unit_dir/listed.all $unit_dir/listed.sorted || fail "$name: a copy is listed twice in copies.txt"
  missing=$(comm -23 $unit_dir/registers.sorted $unit_dir/listed.sorted | tr '\n' ' ')
  extra=$(comm -13 $unit_dir/registers.sorted $unit_dir/listed.sorted | tr '\n' ' ')
  test -z "$missing" || fail "$name: copies not in copies.txt: $missing"
  test -z "$extra" || fail "$name: copies.txt lists registers the unit does not have: $extra"
  say "prove_copies: $name has $(wc -l < $unit_dir/registers.sorted) register copies, all in the table"
}

# Write an assertion for each copy that has an original.
write_assertions() {
  pairs $1 | awk -F'|' '
    BEGIN { print "  always_comb begin" }
    $2 != "-" {
      label = $1
      gsub(/[^A-Za-z0-9]+/, "_", label)
      sub(/_$/, "", label)
      print "    " label ": assert (u_unit." $1 " == u_unit." $2 ");"
    }
    END { print "  end" }
  ' > $2
}

# Prove one unit; the second argument names the run, the third is the RTL folder.
prove() {
  line=$(units | grep "^$1|") || fail "unknown unit $1"
  name=$1
  run=$2
  rtl=$3
  files=$(echo "$line" | cut -d'|' -f2)
  depth=$(echo "$line" | cut -d'|' -f3)
  limit=$(echo "$line" | cut -d'|' -f4)
  test -f $proofs/${name}_copies.sv || fail "tests/formal/copies/${name}_copies.sv not found"
  unit_dir=$work/$run
  rm -rf $unit_dir
  mkdir -p $unit_dir

  check_table $name $rtl "$files" $unit_dir
  write_assertions $name $unit_dir/pairs.svh
  checks=$(grep -c "assert (" $unit_dir/pairs.svh)

  # Drop the keep attributes, so that the clean-up cuts the unit down to the cones of the
  # assertions. The clock gate cells are held open (cell_open.sv), as the clock-gate proofs
  # cover the gates.
  sby_file=$unit_dir/copies.sby
  {
    echo "[options]"
    echo "mode prove"
    echo "depth $depth"
    echo
    echo "[engines]"
    echo "smtbmc yices"
    echo
    echo "[script]"
    echo "read_slang rcs_pkg.sv cell_open.sv $files ${name}_copies.sv --top ${name}_copies"
    echo "prep -top ${name}_copies"
    echo "setattr -unset keep"
    echo "opt_clean"
    echo "memory_map"
    echo "opt_clean"
    echo
    echo "[files]"
    echo "$rtl/rcs_pkg.sv"
    echo "$cells/cell_open.sv"
    for f in $files; do
      if [ -f $cells/$f ]; then
        echo "$cells/$f"
      else
        echo "$rtl/$f"
      fi
    done
    echo "$proofs/${name}_copies.sv"
    echo "$unit_dir/pairs.svh"
  } > $sby_file
  log=$unit_dir/sby.log
  say "prove_copies: $run, $checks assertions (k-induction, depth $depth, time-out $limit s)"
  start=$(date +%s%N)
  (cd $unit_dir && timeout $limit sby -f $sby_file) > $log 2>&1
  status=$?
  tenths=$(( ($(date +%s%N) - start) / 100000000 ))
  seconds=$(( tenths / 10 )).$(( tenths % 10 ))
  if [ $status -eq 124 ]; then
    say "prove_copies: $run UNDECIDED, time-out after $seconds s"
    failed=1
  elif grep -q "DONE (UNKNOWN" $log; then
    say "prove_copies: $run UNDECIDED after $seconds s, induction open at depth $depth, see $log"
    failed=1
  elif ! grep -q "DONE (FAIL" $log && ! tail -n 1 $log | grep -q "DONE (PASS, rc=0)"; then
    say "prove_copies: $run ERROR after $seconds s (exit $status), see $log"
    failed=1
  elif [ $status -ne 0 ] || ! tail -n 1 $log | grep -q "DONE (PASS, rc=0)"; then
    step=$(grep -v induction $log | grep -o "Checking assertions in step [0-9]*" | tail -n 1 | sed 's/.* step //')
    which=$(grep -o "Assert failed in ${name}_copies: [^ ]*" $log | head -n 1 | sed 's/.*: //')
    say "prove_copies: $run FAIL after $seconds s, counterexample at step ${step:-?} (${which:-no assertion named}), see $log"
    failed=1
  else
    say "prove_copies: $run PASS by induction at depth $depth in $seconds s"
  fi
}

# Plant a mutant in a copy of the RTL and prove its unit.
mutant() {
  line=$(mutants | grep "^$1|") || fail "unknown mutant $1"
  unit=$(printf '%s\n' "$line" | cut -d'|' -f2)
  file=$(printf '%s\n' "$line" | cut -d'|' -f3)
  expression=$(printf '%s\n' "$line" | cut -d'|' -f4-)
  faulty=$work/rtl_$1
  rm -rf $faulty
  mkdir -p $faulty
  cp $root/rtl/*.sv $faulty/
  sed -i "$expression" $faulty/$file
  cmp -s $root/rtl/$file $faulty/$file && fail "mutant $1 not planted in $file"
  say "prove_copies: mutant $1 planted in $file"
  prove $unit $1 $faulty
}

test -n "$(units)" || fail "no unit listed"

# run the units, one mutant or all mutants
# scripts/prove_copies.sh [UNIT ... | mutant NAME | mutants], from the project root
case "${1:-}" in
  "")
    for name in $(units | cut -d'|' -f1); do
      prove $name $name $root/rtl
    done
    ;;
  mutant)
    test -n "${2:-}" || fail "mutant needs a name"
    mutant $2
    ;;
  mutants)
    # Run every mutant, each of which must end in a counterexample.
    escaped=""
    for planted in $(mutants | cut -d'|' -f1); do
      failed=0
      mutant $planted
      if [ $failed -eq 0 ] || ! grep -q "prove_copies: $planted FAIL after .* counterexample" $report; then
        say "prove_copies: mutant $planted not caught"
        escaped="$escaped $planted"
      else
        say "prove_copies: mutant $planted caught"
      fi
    done
    failed=0
    if [ -n "$escaped" ]; then
      say "prove_copies: mutants not caught:$escaped"
      failed=1
    else
      say "prove_copies: every mutant caught by a counterexample"
    fi
    ;;
  *)
    for name in "$@"; do
      prove $name $name $root/rtl
    done
    ;;
esac

if [ $failed -ne 0 ]; then
  say "prove_copies: FAIL"
  exit 1
fi
say "prove_copies: PASS"
