#!/usr/bin/env bash
# Lane partition unit test
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=tests/unit/lane
cd "$root" || exit 1

rtl=(
  rtl/bev_pkg.sv
  rtl/clock_gate.sv
  rtl/sram_256x64.sv
  rtl/sram_256x128.sv
  rtl/bev_lane_writer.sv
  rtl/bev_lane_reader.sv
  rtl/bev_lane_pipe.sv
  rtl/bev_lane_output.sv
  rtl/bev_lane.sv
)
models=(
  model/cells/ICGx1_ASAP7_75t_L.sv
  model/macros/fakeram_256x64.sv
  model/macros/fakeram_256x128.sv
)
failures=0

# Lint the partition
echo "lint: verilator -Wall"
if ! verilator --lint-only -Wall --top-module bev_lane "$here/lint.vlt" "${models[@]}" "${rtl[@]}"; then
  echo "lint: FAIL"
  failures=$((failures + 1))
fi

# Simulate from an unknown start and from random starts
run() {
  local name=$1
  shift
  echo "sim: $name"
  local log
  log=$(tools/simulate "${models[@]}" "${rtl[@]}" "$here/bev_lane_tb.sv" --top bev_lane_tb --threads 1 "$@" 2>&1)
  local status=$?
  echo "$log" | sed 's/^/    /'
  if [ $status -ne 0 ] || [ "$(echo "$log" | tail -n 1)" != "PASS" ]; then
    echo "sim: $name FAIL"
    failures=$((failures + 1))
  fi
}

run "four-state, seed 1" --seed 1
run "four-state, seed 2" --seed 2
run "random start, seed 3" --seed 3 --random-start 3 bev_lane
run "random start, seed 4" --seed 4 --random-start 4 bev_lane

if [ $failures -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL: $failures step(s)"
  exit 1
fi
