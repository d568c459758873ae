#!/usr/bin/env bash
# Top unit test
set -u
cd "$(dirname "$0")/../../.."

here=tests/unit/top
sim=tools/simulate
random_start="--random-start 4 struma_bev"
log_dir=${TOP_UNIT_LOG_DIR:-build/top/unit}
mkdir -p "$log_dir"
status=0

echo "lint: verilator -Wall"
if ! verilator --lint-only -Wall --top-module struma_bev "$here/lint.vlt" \
    rtl/reset_sync.sv rtl/clock_gate.sv model/cells/ICGx1_ASAP7_75t_L.sv \
    rtl/bev_top_ingress.sv rtl/bev_top_sequencer.sv rtl/bev_top_egress.sv \
    rtl/bev_top_counters.sv rtl/bev_top_lite.sv rtl/struma_bev.sv \
    "$here/top_unit_pkg.sv" "$here/bev_lane.sv" "$here/bev_grid.sv" > "$log_dir/lint.log" 2>&1; then
  echo "lint: failed, see $log_dir/lint.log"
  status=1
fi

for seed in 1 2 3 4; do
  start_state=""
  if [ "$seed" -eq 4 ]; then
    start_state=$random_start
    echo "simulate: seed $seed, random start state"
  else
    echo "simulate: seed $seed, unknown start state"
  fi
  # shellcheck disable=SC2086
  if ! timeout 60 $sim -f "$here/files.f" --top struma_bev_unit_tb --seed "$seed" --threads 2 \
      $start_state > "$log_dir/sim_$seed.log" 2>&1; then
    echo "simulate: seed $seed exited with an error"
    status=1
  fi
  grep -E "^(FAIL|  tile|PASS)" "$log_dir/sim_$seed.log" | sed 's/^/  /'
  if [ "$(tail -n 5 "$log_dir/sim_$seed.log" | grep -c '^PASS$')" -ne 1 ]; then
    echo "simulate: seed $seed did not end in PASS"
    status=1
  fi
done

if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"
