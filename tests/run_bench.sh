#!/bin/bash
# Bench runs in parallel

set -u

# Usage: run_bench.sh BINARY LOG_DIR JOBS PERIOD_NS TIMEOUT_S < plusargs, one run a line
binary=$1
log_dir=$2
jobs=$3
period_ns=$4
timeout_s=$5

mkdir -p "$log_dir"
mapfile -t runs

# Start each run, at most JOBS at a time
start=$SECONDS
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  timeout "$timeout_s" "$binary" +verilator+seed+1 $plusargs "+period_ns=$period_ns" \
    > "$log_dir/$name.log" 2>&1 &
done
wait
elapsed=$((SECONDS - start))

# Judge each run by its last bench line
passed=0
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$log_dir/$name.log
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name: ${verdict:-no verdict, see $log}"
    grep -m 3 'BENCH FAIL' "$log" | sed 's/^/  /'
  fi
done
echo "runs took ${elapsed} s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
