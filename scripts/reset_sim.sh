#!/usr/bin/env bash
# Four-state reset simulation
set -u

cd "$(dirname "$0")/.."
root=$(pwd)
build=build/reset_sim
case_name=${1:-}
timeout_s=${RESET_SIM_TIMEOUT:-300}

# Read the plusargs of a bad-input case
plusargs=()
name=reset
if [ -n "$case_name" ]; then
  case_file=tests/cases/reset/$case_name.args
  if [ ! -f "$case_file" ]; then
    echo "reset-sim: no case $case_file"
    echo "RESET FAIL"
    exit 1
  fi
  read -r -a plusargs <<< "$(grep -v '^#' "$case_file" | tr '\n' ' ')"
  name=$case_name
fi
mkdir -p "$build"

# Check the simulator; Icarus 12 cannot evaluate the CRC tap function
if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
  echo "reset-sim: iverilog or vvp is missing"
  echo "RESET FAIL"
  exit 1
fi
version=$(iverilog -V 2>&1 | sed -n '1s/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "reset-sim: $(command -v iverilog) is $(iverilog -V 2>&1 | head -n 1), version 13 or later is needed"
  echo "RESET FAIL"
  exit 1
fi

# Package first, then every other source once
sources=("$root/rtl/mtr_pkg.sv")
for file in "$root"/rtl/*.sv; do
  [ "$file" = "$root/rtl/mtr_pkg.sv" ] || sources+=("$file")
done

sources+=("$root"/tb/sram/*.v "$root"/tb/cells/*.v "$root/tb/mtr_reset_tb.sv")

# Build
echo "reset-sim: building with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$build/$name.vvp" -s mtr_reset_tb "${sources[@]}" > "$build/$name.build.log" 2>&1; then
  grep -v "sorry: constant selects" "$build/$name.build.log" | tail -n 20
  echo "reset-sim: build failed, see $build/$name.build.log"
  echo "RESET FAIL"
  exit 1
fi
# Icarus makes some always_comb blocks sensitive to whole vectors; they are only evaluated more often
sensitive=$(grep -c "sorry: constant selects" "$build/$name.build.log")
echo "reset-sim: built, $sensitive notes on always_comb sensitivity"

# Run
echo "reset-sim: running${plusargs[*]:+ with ${plusargs[*]}}, log in $build/$name.log"
timeout "$timeout_s" vvp -n "$build/$name.vvp" "${plusargs[@]}" > "$build/$name.log" 2>&1
status=$?
grep -e "^reset-tb:" -e "^FAIL" "$build/$name.log"
if [ $status -eq 0 ] && grep -q "^RESET PASS$" "$build/$name.log" && ! grep -q "^FAIL" "$build/$name.log"; then
  echo "RESET PASS"
  exit 0
fi
[ $status -eq 124 ] && echo "reset-sim: timed out after $timeout_s s"
echo "RESET FAIL"
exit 1
