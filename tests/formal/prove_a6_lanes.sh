#!/bin/bash
# Sequential proof of a shared-copy lane group

set -u -o pipefail

# Usage: prove_a6_lanes.sh NAME proved|refuted [PLANT]
name=$1
expect=$2
plant=${3:-}
formal_dir=$(realpath "$(dirname "$0")")
rtl_dir=$(realpath rtl)
proof_dir=${PROOF_DIR:-build/a6_verify}/$name
depth=${PROOF_DEPTH:-8}
timeout_s=${PROOF_TIMEOUT:-600}
lanes=${PROOF_LANES:-8}
group=${PROOF_GROUP:-$(sed -n 's/^`define PCC_COPY_LANES \([0-9][0-9]*\)$/\1/p' rtl/pcc_engine.sv)}
start=$SECONDS

fail() {
  echo "proof $name: FAIL: $*"
  exit 1
}

[ -n "$group" ] || fail "no copy group size, neither PROOF_GROUP nor the engine's PCC_COPY_LANES"
case "$expect" in
  proved | refuted) ;;
  *) fail "expected result must be proved or refuted, not '$expect'" ;;
esac

# Plant the fault in a copy of the RTL
rm -rf "$proof_dir"
mkdir -p "$proof_dir"
proof_dir=$(realpath "$proof_dir")
recovered_dir=$rtl_dir
if [ -n "$plant" ]; then
  echo "proof $name: planting $plant in a copy of the RTL"
  python3 tests/plants/plant.py "$plant" "$proof_dir/plant" || fail "the plant does not apply"
  recovered_dir=$proof_dir/plant/rtl
fi

# Write the job
# Release 2.0's lanes are read from the RTL without the area define, the shared-copy group with it. Each
# read is flattened and renamed before the next, because both use the same module names. The scheduler
# task checks the scheduler's side of the lane proof's assumption.
sources="pcc_pkg.sv pcc_clock_gate.sv pcc_argmin.sv pcc_distance_unit.sv pcc_lane.sv"
{
  echo "[tasks]"
  echo "basecase: lanes groups"
  echo "induction: lanes groups"
  echo "function: groups"
  echo "scheduler"
  echo
  echo "[options]"
  echo "basecase: mode bmc"
  echo "~basecase: mode prove"
  echo "lanes: depth $depth"
  echo "function: depth 1"
  echo "multiclock on"
  echo
  echo "[engines]"
  echo "basecase: abc bmc3"
  echo "induction: smtbmc --induction yices"
  echo "function: smtbmc yices"
  echo "scheduler: abc pdr"
  echo
  echo "[script]"
  for side in reference recovered; do
    defines="-DPCC_LANES=$lanes"
    [ $side = recovered ] && defines="$defines -DPCC_AREA_RECOVERY"
    echo "groups: read_slang --ignore-assertions $defines -G LANES=$group" \
      "$(for f in $sources; do printf '%s/%s ' $side $f; done)icg_model.sv a6_lane_group.sv --top pcc_lane_group"
    [ $side = reference ] && echo "groups: hierarchy -top pcc_lane_group"
    echo "groups: flatten pcc_lane_group"
    echo "groups: opt_clean pcc_lane_group"
    echo "lanes: cutpoint pcc_lane_group/w:*unit.distance_next"
    echo "lanes: select -assert-count $((group * 8)) pcc_lane_group/t:\$anyseq"
    echo "function: cutpoint pcc_lane_group/w:*unit.operand pcc_lane_group/w:*unit.entry_copy"
    echo "function: select -assert-min $group pcc_lane_group/t:\$anyseq"
    echo "groups: rename pcc_lane_group lane_group_$side"
    [ $side = reference ] && echo "groups: hierarchy -top lane_group_reference"
  done
  echo "lanes: read_verilog -formal -sv a6_lane_miter.sv"
  echo "lanes: chparam -set LANES $group a6_lane_miter"
  echo "lanes: hierarchy -check -top a6_lane_miter"
  echo "function: read_verilog -formal -sv a6_distance_function.sv"
  echo "function: chparam -set LANES $group a6_distance_function"
  echo "function: hierarchy -check -top a6_distance_function"
  echo "scheduler: read_slang --ignore-assertions -DPCC_LANES=$lanes recovered/pcc_pkg.sv icg_model.sv" \
    "recovered/pcc_clock_gate.sv recovered/pcc_scheduler.sv --top pcc_scheduler"
  echo "scheduler: hierarchy -top pcc_scheduler"
  echo "scheduler: read_verilog -formal -sv a6_scheduler_relation.sv"
  echo "scheduler: hierarchy -check -top a6_scheduler_relation"
  echo "proc"
  echo "scheduler: flatten"
  echo
  echo "[files]"
  for f in $sources pcc_scheduler.sv; do
    echo "reference/$f $rtl_dir/$f"
    echo "recovered/$f $recovered_dir/$f"
  done
  for f in icg_model.sv a6_lane_group.sv a6_lane_miter.sv a6_distance_function.sv a6_scheduler_relation.sv; do
    echo "$f $formal_dir/$f"
  done
} > "$proof_dir/lanes.sby"

# Run each task
# The base case runs on ABC's bounded check, which reaches the depth in about two minutes where the SMT
# solver stalls at the third step. The induction step at the same depth and the function check run on the
# SMT solver, the scheduler on ABC's property-directed reachability.
tasks="basecase induction function scheduler"
# A refutation stops at the first counterexample, trying the quick tasks first.
[ "$expect" = refuted ] && tasks="scheduler function basecase"
declare -A status
for task in $tasks; do
  case $task in
    basecase | induction) bound="depth $depth" ;;
    function) bound="depth 1" ;;
    scheduler) bound="unbounded" ;;
  esac
  echo "proof $name: $task on a group of $group lanes at $lanes lanes, $bound, at most $timeout_s s"
  task_start=$SECONDS
  (cd "$proof_dir" && timeout "$timeout_s" sby -f lanes.sby "$task") > "$proof_dir/$task.log" 2>&1
  code=$?
  elapsed=$((SECONDS - task_start))
  if [ $code -eq 124 ]; then
    status[$task]=TIMEOUT
  elif [ $task = induction ]; then
    # The job has no base case of its own, so sby ends it undecided. Take the engine's induction verdict.
    verdict=$(sed -n 's/.*Status returned by engine for induction: \([a-zA-Z]*\).*/\1/p' "$proof_dir/$task.log" | tail -1)
    case "$verdict" in
      pass) status[$task]=PASS ;;
      FAIL | fail) status[$task]=FAIL ;;
      *) status[$task]=UNKNOWN ;;
    esac
  elif [ -f "$proof_dir/lanes_$task/status" ]; then
    status[$task]=$(awk '{print $1; exit}' "$proof_dir/lanes_$task/status")
  else
    status[$task]=ERROR
  fi

  # Take a bounded pass only where every frame was decided
  if [ $task = basecase ] && [ "${status[$task]}" = PASS ]; then
    if ! grep -q "No output asserted in $depth frames" "$proof_dir/$task.log" \
      || ! grep -qE 'UNDEC = 0\.0 sec' "$proof_dir/$task.log"; then
      status[$task]=UNKNOWN
    fi
  fi
  if grep -q 'Resizing cell port' "$proof_dir/lanes_$task/model/design.log" 2>/dev/null; then
    fail "$task: a port of the miter and the lanes differ in width, see $proof_dir/lanes_$task/model/design.log"
  fi

  engine=$(sed -n "s/.*summary: engine_0 (\(.*\)) returned.*/\1/p" "$proof_dir/$task.log" | head -1)
  echo "proof $name: $task: ${status[$task]} (${engine:-no engine result}, $elapsed s)"
  grep -E 'DONE \(|Assert failed|Trying induction|Temporal induction|No output asserted|was asserted|Proved output' \
    "$proof_dir/$task.log" | sed "s/^/  /" | head -8
  [ "$expect" = refuted ] && [ "${status[$task]}" = FAIL ] && break
done

# Report each counterexample
refuted=no
for task in scheduler function basecase; do
  [ "${status[$task]:-}" = FAIL ] || continue
  assertion=$(grep -m 1 -oE 'Assert failed in a6_[a-z_]*: [^ ]*' "$proof_dir/$task.log")
  step=$(grep -m 1 -oE 'asserted in frame [0-9]+' "$proof_dir/$task.log" | awk '{print $NF}')
  [ -n "$step" ] || step=$(sed -n '/Assert failed/q; s/.*Checking assertions in step \([0-9]*\).*/\1/p' \
    "$proof_dir/$task.log" | tail -1)
  trace=$(grep -m 1 -oE 'engine_0/trace[^ ]*\.vcd' "$proof_dir/$task.log")
  [ -n "$assertion" ] && [ -n "$trace" ] || continue
  refuted=yes
  file=$(echo "$assertion" | sed -n 's/.*: \([a-z0-9_]*\.sv\):.*/\1/p')
  line=$(echo "$assertion" | sed -n 's/.*\.sv:\([0-9]*\)\..*/\1/p')
  echo "proof $name: counterexample: $assertion at step ${step:-?} (two steps a cycle)"
  echo "proof $name: failed check: $(sed -n "${line}p" "$formal_dir/$file" | sed 's/^ *//')"
  echo "proof $name: trace in $proof_dir/lanes_$task/$trace"
done

# Judge
elapsed=$((SECONDS - start))
if [ "$expect" = proved ]; then
  for task in $tasks; do
    [ "${status[$task]}" = PASS ] || fail "$task ended ${status[$task]}, see $proof_dir/$task.log ($elapsed s)"
  done
  echo "proof $name: PASS (proved: the base case to $depth steps, the induction step, the distance function" \
    "and the scheduler's enables, $elapsed s)"
else
  for task in "${!status[@]}"; do
    case "${status[$task]}" in
      PASS | FAIL) ;;
      *) fail "$task ended ${status[$task]}, see $proof_dir/$task.log ($elapsed s)" ;;
    esac
  done
  [ $refuted = yes ] || fail "no counterexample ($elapsed s)"
  echo "proof $name: PASS (refuted as expected, $elapsed s)"
fi
