#!/usr/bin/env bash
# Top-level testbench: build with Verilator, run one or all runs
set -u

cd "$(dirname "$0")/.."
build=build/bench
period_ns=0.941
timeout_s=${BENCH_TIMEOUT:-300}

# Start from random state when BENCH_START_SEEDS lists Verilator seeds, in a build of its own
start_seeds=(${BENCH_START_SEEDS:-})
build_options=()
if [ ${#start_seeds[@]} -gt 0 ]; then
  build=build/bench_rand
  build_options=(--x-assign unique --x-initial unique)
fi

# Runs, with the plusargs of the sign-off configuration
declare -A plusargs=(
  [workload]="+test=workload +seed=1"
  [same_meter]="+test=same_meter +seed=2"
  [low_rate]="+test=low_rate +seed=3"
  [ops_traffic]="+test=ops_traffic +seed=4"
  [window_fill]="+test=window_fill +seed=5"
  [powerup]="+test=powerup +seed=6"
  [core_reset]="+test=core_reset +seed=7"
  [axi_reset]="+test=axi_reset +seed=8"
  [rob_full]="+test=rob_full +seed=9"
  [long_idle]="+test=long_idle +seed=10"
  [review_cases]="+test=review_cases +seed=11"
  [window_credit]="+test=window_credit +seed=12"
)
order=(workload same_meter low_rate ops_traffic window_fill powerup core_reset axi_reset rob_full long_idle review_cases
       window_credit)

if [ $# -gt 0 ]; then
  runs=("$@")
else
  runs=("${order[@]}")
fi
for name in "${runs[@]}"; do
  if [ -z "${plusargs[$name]:-}" ]; then
    echo "unknown run: $name (runs: ${order[*]})"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Package first, then every other source once
sources=(rtl/mtr_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/mtr_pkg.sv ] || sources+=("$file")
done
sources+=(tb/sram/*.v tb/cells/*.v tb/*.sv)
for file in rtl/mtr_top.sv rtl/mtr_lookup.sv rtl/mtr_meter.sv tb/mtr_tb.sv tb/mtr_tb_scoreboard.sv; do
  if [ ! -f "$file" ]; then
    echo "missing source: $file"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
done

# Build
mkdir -p "$build/obj"
echo "building the testbench (${#sources[@]} files)"
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps "${build_options[@]}" --top-module mtr_tb \
    -Mdir "$build/obj" -o mtr_tb "${sources[@]}" > "$build/obj/build.txt" 2>&1; then
  tail -n 40 "$build/obj/build.txt"
  echo "build failed, see $build/obj/build.txt"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run, once per start seed
passed=0
failed=0
total_start=$(date +%s%N)
[ ${#start_seeds[@]} -gt 0 ] || start_seeds=(none)
for name in "${runs[@]}"; do
  for start in "${start_seeds[@]}"; do
    log="$build/$name.log"
    label=$name
    start_args=""
    if [ "$start" != none ]; then
      log="$build/$name.start$start.log"
      label="$name/$start"
      start_args="+verilator+rand+reset+2 +verilator+seed+$start"
    fi
    run_start=$(date +%s%N)
    # shellcheck disable=SC2086
    timeout "$timeout_s" "$build/obj/mtr_tb" $start_args ${plusargs[$name]} +period_ns=$period_ns > "$log" 2>&1
    status=$?
    milliseconds=$(( ($(date +%s%N) - run_start) / 1000000 ))
    # Skip the report that Verilator prints after $finish
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e "BENCH FAIL" -e "%Error" "$log"; then
      verdict=PASS
      passed=$((passed + 1))
    else
      verdict=FAIL
      failed=$((failed + 1))
    fi
    figures=$(grep "^FIGURE" "$log" | grep -v "FIGURE cycles" | sed 's/^FIGURE //' | tr '\n' ' ')
    printf '%-15s %s  %3d.%02d s  %s\n' "$label" "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000 / 10)) \
      "$figures"
    if [ $verdict = FAIL ]; then
      grep -m 3 -e "BENCH FAIL" -e "%Error" "$log" | sed 's/^/    /'
      [ $status -eq 124 ] && echo "    timed out after $timeout_s s"
      if [ -f tb/pending ] && grep -q "test=$name," tb/pending; then
        echo "    listed in tb/pending"
      fi
    fi
  done
done
milliseconds=$(( ($(date +%s%N) - total_start) / 1000000 ))
printf 'runs took %d.%01d s\n' $((milliseconds / 1000)) $((milliseconds % 1000 / 100))
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
