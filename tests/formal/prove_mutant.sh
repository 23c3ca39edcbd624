#!/bin/bash
# Sequential proof of a scheduler mutant

set -u -o pipefail

# Usage: prove_mutant.sh NAME equivalent|different [--complement REGISTER=PARTNER]..
name=$1
expect=$2
shift 2
formal_dir=$(dirname "$0")
proof_dir=${PROOF_DIR:-build/proofs}/$name
lanes=${PROOF_LANES:-8}
timeout_s=${PROOF_TIMEOUT:-600}
trace_steps=${PROOF_TRACE_STEPS:-64}
start=$SECONDS

fail() {
  echo "proof $name: FAIL: $*"
  exit 1
}

# Apply the mutation to a copy of the scheduler
# patch refuses an output path through a symbolic link, and build/ is one.
rm -rf "$proof_dir"
mkdir -p "$proof_dir/reference" "$proof_dir/mutant"
echo "proof $name: applying $formal_dir/$name.patch to rtl/pcc_scheduler.sv"
patch --fuzz=0 --silent -o "$(realpath "$proof_dir")/mutant/pcc_scheduler.sv" rtl/pcc_scheduler.sv \
  "$formal_dir/$name.patch" || fail "the patch does not apply"
if cmp -s rtl/pcc_scheduler.sv "$proof_dir/mutant/pcc_scheduler.sv"; then
  fail "the patch changes nothing"
fi

# Build both netlists
for copy in reference mutant; do
  source=rtl/pcc_scheduler.sv
  [ $copy = mutant ] && source=$proof_dir/mutant/pcc_scheduler.sv
  echo "proof $name: building the $copy netlist at $lanes lanes"
  PROOF_RTL_DIR=rtl PROOF_SCHEDULER=$source PROOF_OUT_DIR=$proof_dir/$copy PROOF_LANES=$lanes \
    yosys -c "$formal_dir/scheduler_proof.tcl" > "$proof_dir/$copy/yosys.log" 2>&1 \
    || fail "Yosys failed on the $copy, see $proof_dir/$copy/yosys.log"
done
python3 "$formal_dir/name_aiger.py" "$proof_dir/reference/scheduler.aig" "$proof_dir/reference/scheduler.vmap" \
  "$proof_dir/reference.aig" || fail "the reference netlist could not be named"
python3 "$formal_dir/name_aiger.py" "$proof_dir/mutant/scheduler.aig" "$proof_dir/mutant/scheduler.vmap" \
  "$proof_dir/mutant.aig" "$@" || fail "the mutant netlist could not be named"

# Check that both netlists have the same inputs and outputs
for copy in reference mutant; do
  awk '{print $2}' "$proof_dir/$copy.symbols" | LC_ALL=C sort > "$proof_dir/$copy.names"
done
if ! diff "$proof_dir/reference.names" "$proof_dir/mutant.names" > "$proof_dir/names.diff"; then
  head -5 "$proof_dir/names.diff"
  fail "the two netlists differ in their inputs or outputs"
fi

# Prove or refute sequential equivalence
echo "proof $name: sequential equivalence (dsec), at most $timeout_s s"
timeout "$timeout_s" yosys-abc -c "dsec -v -T $timeout_s $proof_dir/reference.aig $proof_dir/mutant.aig" \
  > "$proof_dir/dsec.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "time-out after $timeout_s s"
verdict=$(grep -E '^Networks are' "$proof_dir/dsec.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict (exit $status), see $proof_dir/dsec.log"
echo "proof $name: $verdict"
case "$verdict" in
  "Networks are equivalent."*) result=equivalent ;;
  "Networks are NOT EQUIVALENT"*) result=different ;;
  *) fail "undecided, see $proof_dir/dsec.log" ;;
esac

# Find the first output that differs
# The miter pairs outputs by name and orders them as C's strcmp does, so the index counts in that order.
if [ $result = different ]; then
  timeout "$timeout_s" yosys-abc -c "miter -m $proof_dir/reference.aig $proof_dir/mutant.aig; \
    bmc3 -F $trace_steps; write_cex -n $proof_dir/trace.txt" > "$proof_dir/trace.log" 2>&1
  found=$(grep -oE 'Output [0-9]+ of miter .* was asserted in frame [0-9]+' "$proof_dir/trace.log")
  [ -n "$found" ] || fail "dsec found a difference, but no trace within $trace_steps steps"
  index=$(echo "$found" | awk '{print $2}')
  step=$(echo "$found" | awk '{print $NF}')
  output=$(grep -E '^o' "$proof_dir/reference.symbols" | awk '{print $2}' | LC_ALL=C sort | sed -n "$((index + 1))p")
  echo "proof $name: counterexample: $output differs at step $step (two steps a cycle, the reset edge at step 1)"
  echo "proof $name: trace in $proof_dir/trace.txt"
fi

# Judge
elapsed=$((SECONDS - start))
if [ $result = "$expect" ]; then
  echo "proof $name: PASS ($result as expected, $elapsed s)"
else
  fail "$result, expected $expect ($elapsed s)"
fi
