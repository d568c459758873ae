#!/usr/bin/env bash
# Stall tests against the two-entry output buffer
#
# The two stall runs must fail on the speed RTL with release 1.3's egress,
# whose skid buffer refuses a beat while its skid register is full.
set -u
cd "$(dirname "$0")/.."

speed=${SPEED_ROOT:-build/speed}
area=${AREA_ROOT:-build/area}
work=${STALL_FAULT_DIR:-build/speed/verif/stall_fault}
period_ns=0.833
status=0

# Copy the speed sources with the two-entry egress
rm -rf "$work" && mkdir -p "$work/copy"
cp -r "$speed/rtl" "$speed/model" "$speed/tb" "$work/copy/" || exit 1
if ! grep -q "skid_valid" "$area/rtl/bev_top_egress.sv"; then
  echo "stall fault: $area/rtl/bev_top_egress.sv is not the two-entry buffer"
  exit 1
fi
cp "$area/rtl/bev_top_egress.sv" "$work/copy/rtl/bev_top_egress.sv"
echo "stall fault: speed RTL with the two-entry egress of $area in $work/copy"

sources=(
  "$work/copy/rtl/bev_pkg.sv"
  $(ls "$work"/copy/rtl/*.sv | grep -v '/bev_pkg.sv$')
  "$work"/copy/model/macros/*.sv
  "$work/copy/model/cells/ICGx1_ASAP7_75t_L.sv"
  "$work/copy/model/bev_model_pkg.sv"
  "$work/copy/tb/struma_bev_tb.sv"
)

# Run each stall test, which must fail on the message that names the rate
run_fault() {
  local test=$1 seed=$2 message=$3
  local log="$work/$test.log"
  timeout 300 tools/simulate "${sources[@]}" --top struma_bev_tb "+test=$test" "+seed=$seed" \
    "+period_ns=$period_ns" > "$log" 2>&1
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ]; then
    echo "stall fault: $test passed on the two-entry buffer, see $log"
    status=1
  elif ! grep -q "BENCH FAIL" "$log"; then
    echo "stall fault: $test ended without a verdict, see $log"
    status=1
  elif ! grep -q -e "$message" "$log"; then
    echo "stall fault: $test failed, but not on the rate, see $log"
    grep -m 3 ERROR "$log" | sed 's/^/    /'
    status=1
  else
    echo "stall fault: $test found it: $(grep -m 1 -e "$message" "$log" | sed 's/^ *//')"
  fi
}

run_fault stall_beats 16 "tvalid low with tready high"
run_fault stall_period 17 "exceeds 660"

if [ $status -eq 0 ]; then
  echo "stall fault: both stall tests fail on the two-entry buffer"
fi
exit $status
