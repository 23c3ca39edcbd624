#!/bin/bash
# Proof of the first beat's entry flags

set -u -o pipefail

# Usage: prove_first_beat.sh NAME proved|refuted LANES [PLANT]
name=$1
expect=$2
lanes=$3
plant=${4:-}
formal_dir=$(realpath "$(dirname "$0")")
rtl_dir=$(realpath rtl)
proof_dir=${PROOF_DIR:-build/first_beat}/$name
depth=${PROOF_DEPTH:-3}
timeout_s=${PROOF_TIMEOUT:-300}
start=$SECONDS

fail() {
  echo "proof $name: FAIL: $* ($((SECONDS - start)) s)"
  exit 1
}

case "$lanes" in
  8 | 4) ;;
  *) fail "lanes must be 8 or 4, not '$lanes'" ;;
esac
case "$expect" in
  proved | refuted) ;;
  *) fail "expected result must be proved or refuted, not '$expect'" ;;
esac
[ "$timeout_s" -gt 0 ] 2> /dev/null || fail "the time-out must be a positive number of seconds, not '$timeout_s'"
for tool in yosys sby yices-smt2 yosys-abc; do
  command -v $tool > /dev/null || fail "$tool is not on the path"
done

# Size the searches in slots
slot_cycles=$((64 / lanes))
reach_depth=${PROOF_REACH_DEPTH:-$((7 * slot_cycles + 8))}
frames=${PROOF_FRAMES:-$((8 * slot_cycles))}

# Plant the fault
rm -rf "$proof_dir"
mkdir -p "$proof_dir"
proof_dir=$(realpath "$proof_dir")
source_dir=$rtl_dir
modules="pcc_pkg.sv pcc_clock_gate.sv pcc_scheduler.sv pcc_palette.sv pcc_seeder.sv"
if [ -n "$plant" ]; then
  echo "proof $name: planting $plant in a copy of the RTL"
  python3 tests/plants/plant.py "$plant" "$proof_dir/plant" > "$proof_dir/plant.log" 2>&1 \
    || fail "the plant does not apply, see $proof_dir/plant.log"
  source_dir=$proof_dir/plant/rtl
  changed=$(cd "$source_dir" && for file in *.sv; do cmp -s "$file" "$rtl_dir/$file" || echo "$file"; done)
  [ -n "$changed" ] || fail "the plant changes nothing"
  for file in $changed; do
    case " $modules " in
      *" $file "*) ;;
      *) fail "the plant changes rtl/$file, which the proof does not read" ;;
    esac
  done
  echo "proof $name: changed$(printf ' rtl/%s' $changed)"
fi
names="pcc_pkg.sv icg_model.sv pcc_clock_gate.sv pcc_scheduler.sv pcc_palette.sv pcc_seeder.sv first_beat_proof.sv"

# Check the area define
# The engine's area define changes only the lanes' wiring. Should it reach the scheduler, the palette
# or the seeder, this proof no longer covers the area-recovery configuration.
mkdir -p "$proof_dir/area"
for file in $modules; do cp "$source_dir/$file" "$proof_dir/area/"; done
cp "$formal_dir/icg_model.sv" "$formal_dir/first_beat_proof.sv" "$proof_dir/area/"
for variant in plain area; do
  define=""
  [ $variant = area ] && define="-DPCC_AREA_RECOVERY"
  (cd "$proof_dir/area" && yosys -q -l $variant.log -p "read_slang -DPCC_LANES=$lanes $define $names \
    --top first_beat_proof; proc; opt_clean; write_verilog -noattr $variant.v" > /dev/null 2>&1) \
    || fail "Yosys could not read the harness, see $proof_dir/area/$variant.log"
done
cmp -s "$proof_dir/area/plain.v" "$proof_dir/area/area.v" \
  || fail "the area define changes the scheduler, the palette or the seeder, which needs a proof of its own"
echo "proof $name: the area define leaves the scheduler, the palette and the seeder unchanged"

# Write the job
# A proof runs k-induction with the strengthening invariants, then covers the checked cases so that
# no assertion holds only because its case cannot happen. A refutation checks the first-beat
# assertions alone from reset, so that its trace ends where the entries and the flags differ. The
# clock gates become flip-flop enables, so a solver step is one cycle of the free clock.
case "$expect" in
  proved)
    tasks="proof reach"
    options="proof: mode prove
proof: depth $depth
reach: mode cover
reach: depth $reach_depth"
    engines="smtbmc yices"
    reads="proof: read_slang -DPCC_LANES=$lanes -DFIRST_BEAT_INVARIANTS -I . $names --top first_beat_proof
reach: read_slang -DPCC_LANES=$lanes -DFIRST_BEAT_REACH -I . $names --top first_beat_proof"
    ;;
  refuted)
    tasks="search"
    options="mode bmc
depth $frames"
    engines="abc bmc3"
    reads="read_slang -DPCC_LANES=$lanes -I . $names --top first_beat_proof"
    ;;
esac
{
  echo "[tasks]"
  for task in $tasks; do echo "$task"; done
  echo
  echo "[options]"
  echo "$options"
  echo
  echo "[engines]"
  echo "$engines"
  echo
  echo "[script]"
  echo "$reads"
  echo "prep -flatten -top first_beat_proof"
  echo "opt_expr -mux_undef"
  echo "opt_clean"
  echo "formalff -declockgate"
  echo "opt_clean"
  echo "formalff -declockgate"
  echo "opt_clean"
  echo "select -assert-none t:\$dlatch"
  echo "select -assert-none t:\$dff t:\$dffe %u %ci:+[CLK] w:clk %d t:* %d"
  echo
  echo "[files]"
  for file in $modules; do echo "$file $source_dir/$file"; done
  for file in icg_model.sv first_beat_proof.sv first_beat_invariants.svh; do echo "$file $formal_dir/$file"; done
} > "$proof_dir/first_beat.sby"

# Run each task
declare -A status
for task in $tasks; do
  case $task in
    proof) bound="k-induction at depth $depth" ;;
    reach) bound="covers to $reach_depth steps" ;;
    search) bound="bounded search to $frames steps" ;;
  esac
  echo "proof $name: $task at $lanes lanes, $bound, at most $timeout_s s"
  task_start=$SECONDS
  (cd "$proof_dir" && timeout "$timeout_s" sby -f first_beat.sby "$task") > "$proof_dir/$task.log" 2>&1
  code=$?
  elapsed=$((SECONDS - task_start))
  verdict=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)' "$proof_dir/$task.log" | tail -1 | sed 's/DONE (//')
  if [ $code -eq 124 ]; then
    status[$task]=TIMEOUT
  else
    status[$task]=${verdict:-ERROR}
  fi

  # Accept only a whole induction
  if [ $task = proof ] && [ "${status[$task]}" = PASS ]; then
    grep -q 'Status returned by engine for basecase: pass' "$proof_dir/$task.log" \
      && grep -q 'Status returned by engine for induction: pass' "$proof_dir/$task.log" \
      && grep -q 'successful proof by k-induction' "$proof_dir/$task.log" \
      || status[$task]=UNKNOWN
  fi
  echo "proof $name: $task: ${status[$task]} ($elapsed s)"
  case $task in
    proof)
      count=$(grep -c 'yosys-smt2-assert ' "$proof_dir/first_beat_proof/model/design_smt2.smt2" 2>/dev/null)
      echo "proof $name: ${count:-0} assertions"
      grep -E 'engine for (basecase|induction)|failed assertion|Temporal induction|Induction step failed' \
        "$proof_dir/$task.log" | sed 's/^.*\] /  /' | head -6
      ;;
    reach)
      grep -oE 'reached cover statement .* step [0-9]+|Unreached cover statement .*' "$proof_dir/$task.log" \
        | sed -E 's/first_beat_proof\.\\?//; s/ at [^ ]* / /; s/ at first_beat_proof: / /; s/^/  /'
      ;;
    search)
      grep -oE 'failed assertion .* step [0-9]+' "$proof_dir/$task.log" \
        | sed -E 's/first_beat_proof\.\\?//; s/ at [^ ]* / /; s/^/  /'
      ;;
  esac
  [ "${status[$task]}" = PASS ] || [ "${status[$task]}" = FAIL ] || break
  [ $task = proof ] && [ "${status[$task]}" != PASS ] && break
done

# Summarize a counterexample
refuted=no
if [ "${status[search]:-}" = FAIL ]; then
  step=$(grep -oE 'failed assertion .*first_beat_flags.* step [0-9]+' "$proof_dir/search.log" | head -1 | awk '{print $NF}')
  trace=$proof_dir/first_beat_search/engine_0/trace.vcd
  if [ -n "$step" ] && [ -f "$trace" ]; then
    refuted=yes
    echo "proof $name: counterexample at step $step (one step a cycle, the reset edge after step 0)"
    python3 "$formal_dir/first_beat_trace.py" "$trace" --rows $((slot_cycles + 3)) | sed "s/^/  /" \
      || fail "the trace could not be read, see $trace"
    echo "proof $name: trace in $trace"
  fi
fi

# Judge
elapsed=$((SECONDS - start))
if [ "$expect" = proved ]; then
  for task in $tasks; do
    case "${status[$task]:-}" in
      PASS) ;;
      "") fail "$task did not run after an earlier task failed" ;;
      FAIL) [ $task = reach ] && fail "a checked case was not reached, see $proof_dir/$task.log"
        fail "$task ended FAIL, refuted, see $proof_dir/$task.log" ;;
      UNKNOWN) fail "$task ended UNKNOWN, undecided, see $proof_dir/$task.log" ;;
      *) fail "$task ended ${status[$task]}, see $proof_dir/$task.log" ;;
    esac
  done
  echo "proof $name: PASS (proved for all depths at $lanes lanes by k-induction, every case reached, $elapsed s)"
else
  case "${status[search]}" in
    FAIL) [ $refuted = yes ] || fail "the search failed on no first-beat assertion, see $proof_dir/search.log" ;;
    PASS) fail "no counterexample within $frames steps" ;;
    *) fail "search ended ${status[search]}, see $proof_dir/search.log" ;;
  esac
  echo "proof $name: PASS (refuted as expected at $lanes lanes, $elapsed s)"
fi
