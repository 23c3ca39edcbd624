#!/bin/bash
# Sequential proof of a planted cache fault

set -u -o pipefail

# Usage: prove_cache_plant.sh PLANT equivalent|different
plant=$1
expect=$2
formal_dir=$(dirname "$0")
proof_dir=${PROOF_DIR:-build/proofs/merge}/$plant
timeout_s=${PROOF_TIMEOUT:-600}
start=$SECONDS

fail() {
  echo "proof $plant: FAIL: $*"
  exit 1
}

# Plant the fault in a copy of the RTL
rm -rf "$proof_dir"
mkdir -p "$proof_dir/planted"
echo "proof $plant: planting the fault with tests/plants/plant.py"
python3 tests/plants/plant.py "$plant" "$proof_dir/copy" || fail "the plant does not apply"
changed=$(cd "$proof_dir/copy" && for file in $(find rtl -name '*.sv' | sort); do
  cmp -s "$file" "$OLDPWD/$file" || echo "$file"; done)
[ -n "$changed" ] || fail "the plant changes nothing"
for file in $changed; do
  case "$file" in
    rtl/pcc_escape_coder.sv | rtl/pcc_sram_256x64.sv) ;;
    *) fail "the plant changes $file, which the proof does not read" ;;
  esac
done
echo "proof $plant: changed $changed"

# Rename the planted modules so that both copies fit in one design
for file in pcc_escape_coder.sv pcc_sram_256x64.sv; do
  sed -E 's/\bpcc_escape_coder\b/pcc_escape_coder_planted/g; s/\bpcc_sram_256x64\b/pcc_sram_256x64_planted/g' \
    "$proof_dir/copy/rtl/$file" > "$proof_dir/planted/$file"
done
[ "$(grep -c '^module pcc_escape_coder_planted$' "$proof_dir/planted/pcc_escape_coder.sv")" -eq 1 ] \
  || fail "the planted escape coder could not be renamed"
[ "$(grep -c '^module pcc_sram_256x64_planted ' "$proof_dir/planted/pcc_sram_256x64.sv")" -eq 1 ] \
  || fail "the planted SRAM wrapper could not be renamed"

# List the sources as the job folder will hold them
sources=(
  "pcc_pkg.sv rtl/pcc_pkg.sv"
  "icg_model.sv $formal_dir/icg_model.sv"
  "pcc_clock_gate.sv rtl/pcc_clock_gate.sv"
  "pcc_quantizer.sv rtl/pcc_quantizer.sv"
  "pcc_cache_hash.sv rtl/pcc_cache_hash.sv"
  "cache_macro_model.sv $formal_dir/cache_macro_model.sv"
  "pcc_sram_256x64.sv rtl/pcc_sram_256x64.sv"
  "pcc_escape_coder.sv rtl/pcc_escape_coder.sv"
  "planted_sram_256x64.sv $proof_dir/planted/pcc_sram_256x64.sv"
  "planted_escape_coder.sv $proof_dir/planted/pcc_escape_coder.sv"
  "cache_plant_proof.sv $formal_dir/cache_plant_proof.sv"
)
names=$(for entry in "${sources[@]}"; do echo -n "${entry%% *} "; done)

# Pair the registers of both copies
# The harness is read once without the pairs to list the registers.
echo "proof $plant: listing the registers of both copies"
mkdir -p "$proof_dir/listing"
for entry in "${sources[@]}"; do cp "${entry#* }" "$proof_dir/listing/${entry%% *}"; done
: > "$proof_dir/listing/start_state.svh"
(cd "$proof_dir/listing" && yosys -q -l listing.log -p "read_slang -DPCC_WIDE_SRAMS -I . $names \
  --top cache_plant_proof; proc; opt_clean; memory_collect; write_json listing.json" > /dev/null 2>&1) \
  || fail "Yosys could not read the harness, see $proof_dir/listing/listing.log"
python3 "$formal_dir/start_state.py" "$proof_dir/listing/listing.json" cache_plant_proof reference planted \
  "$proof_dir/start_state.svh" --equality "$proof_dir/register_equality.svh" --except table_other \
  || fail "the registers could not be paired"

# Choose the method
# A proof runs k-induction with the invariants of the reference copy and the equality of every register
# but the other half-words, which the invariants cover. A refutation checks the outputs alone, keeps to
# traces of the real macros and starts both copies from all zeros, one of the paired power-up states. Its job checks the first cycle and
# writes the model, and ABC then searches deeper after signal correspondence has merged what both copies
# share, which takes seconds where a plain search of the same depth takes far longer.
case "$expect" in
  equivalent)
    mode="mode prove"
    depth=${PROOF_DEPTH:-2}
    engine="smtbmc yices"
    defines="-DPCC_WIDE_SRAMS -DCACHE_PROOF_INVARIANTS"
    start_values=""
    ;;
  different)
    mode="mode bmc"
    depth=1
    engine="abc bmc3"
    defines="-DPCC_WIDE_SRAMS -DCACHE_PROOF_REFUTATION"
    start_values="setundef -zero -init"
    ;;
  *) fail "expected equivalent or different, not $expect" ;;
esac

# Write the job
# The escape coder's own assertions state the caller's contract. They are removed from both copies, and
# the harness assumes only what the proof needs. The clock gates become flip-flop enables, so a solver
# step is one cycle of the free clock.
cat > "$proof_dir/cache.sby" <<EOF
[options]
$mode
depth $depth

[engines]
$engine

[script]
read_slang $defines -I . $names --top cache_plant_proof
read_verilog -formal cache_proof_top.v
hierarchy -check -top cache_proof_top
chformal -remove t:\$check a:src=*escape_coder.sv* %i
prep -flatten -top cache_proof_top
memory_map
opt_expr -mux_undef
opt_clean
formalff -declockgate
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:\$dlatch
select -assert-none t:\$dff t:\$dffe %u %ci:+[CLK] w:clk %d t:* %d
select -assert-none w:clk %co1:-[CLK] t:* %i
$start_values

[files]
$(for entry in "${sources[@]}"; do echo "${entry%% *} $(realpath "${entry#* }")"; done)
start_state.svh $(realpath "$proof_dir/start_state.svh")
register_equality.svh $(realpath "$proof_dir/register_equality.svh")
escape_coder_invariants.svh $(realpath "$formal_dir/escape_coder_invariants.svh")
cache_proof_top.v $(realpath "$formal_dir/cache_proof_top.v")
EOF

# Run the job
echo "proof $plant: $mode, depth $depth, $engine, at most $timeout_s s"
(cd "$proof_dir" && timeout "$timeout_s" sby -f cache.sby > sby.log 2>&1)
status=$?
[ $status -eq 124 ] && fail "time-out after $timeout_s s"
grep -E 'summary: (engine|failed|counterexample|successful)' "$proof_dir/sby.log" | sed "s/^.*summary: /proof $plant: /"
verdict=$(grep -oE 'DONE \((PASS|FAIL|UNKNOWN|TIMEOUT|ERROR)[^)]*\)' "$proof_dir/sby.log" | tail -1)
[ -n "$verdict" ] || fail "no verdict (exit $status), see $proof_dir/sby.log"
echo "proof $plant: $verdict"
case "$verdict" in
  "DONE (PASS"*) result=equivalent ;;
  "DONE (FAIL"*) result=different ;;
  *) fail "undecided, see $proof_dir/sby.log" ;;
esac
where=$(grep -oE 'failed assertion .* at [a-z_]+\.svh?:[0-9]+' "$proof_dir/sby.log" | head -1 | awk '{print $NF}')
cycle=$(grep -oE 'failed assertion .* step [0-9]+' "$proof_dir/sby.log" | head -1 | awk '{print $NF}')

# Search deeper for a refutation
if [ $result = equivalent ] && [ "$expect" = different ]; then
  frames=${PROOF_FRAMES:-320}
  left=$((timeout_s - (SECONDS - start)))
  echo "proof $plant: no difference in the first cycle, now signal correspondence and BMC to $frames cycles"
  (cd "$proof_dir/cache" && timeout "$left" yosys-abc -c "read_aiger model/design_aiger.aig; fold; strash; \
    scorr; bmc3 -F $frames; write_cex -a deep.aiw" > ../deep.log 2>&1)
  [ $? -eq 124 ] && fail "time-out in the deep search"
  found=$(grep -oE 'Output [0-9]+ of miter .* was asserted in frame [0-9]+' "$proof_dir/deep.log")
  if [ -n "$found" ]; then
    echo "proof $plant: $found"
    result=different
    cycle=$(echo "$found" | awk '{print $NF}')
    where=$(python3 "$formal_dir/name_property.py" "$proof_dir/cache/model" "$(echo "$found" | awk '{print $2}')") \
      || fail "the difference could not be traced to an assertion"

    # Replay the trace on the whole model in the simulator
    (cd "$proof_dir/cache" && yosys-witness aiw2yw deep.aiw model/design_aiger.ywa deep.yw > ../replay.log 2>&1 \
      && yosys -q -p "read_rtlil model/design_prep.il; sim -hdlname -r deep.yw -vcd deep.vcd -w" >> ../replay.log 2>&1)
    grep -q "(${where}\.[0-9.-]*) failed" "$proof_dir/replay.log" \
      || fail "the simulator does not confirm the trace, see $proof_dir/replay.log"
    echo "proof $plant: the simulator confirms the trace, $proof_dir/cache/deep.vcd"
  else
    grep -qE 'No output asserted in [0-9]+ frames' "$proof_dir/deep.log" \
      || fail "the deep search gave no verdict, see $proof_dir/deep.log"
    echo "proof $plant: no difference within $frames cycles"
  fi
fi

# Show the first difference
if [ $result = different ]; then
  file=${where%%:*}
  line=${where##*:}
  [ -n "$file" ] && [ -n "$line" ] && [ -f "$formal_dir/$file" ] \
    || fail "a difference was found, but no assertion can be named for it"
  check=$(sed -n "${line}p" "$formal_dir/$file" | sed -E 's/^ *assert \((.*)\);/\1/')
  echo "proof $plant: counterexample: ($check) fails at cycle $cycle"
fi

# Judge
elapsed=$((SECONDS - start))
if [ $result = "$expect" ]; then
  echo "proof $plant: PASS ($result as expected, $elapsed s)"
else
  fail "$result, expected $expect ($elapsed s)"
fi
