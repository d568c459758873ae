#!/bin/sh
# Grid partition unit test at eight and at four banks
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${GRID_TEST_DIR:-$(mktemp -d)}
rtl=${GRID_RTL_DIR:-$root/rtl}

cat > "$work/files.f" <<LIST
$rtl/bev_pkg.sv
$rtl/clock_gate.sv
$rtl/regfile_128x64.sv
$root/model/macros/fakeregfile_128x64.sv
$root/model/cells/ICGx1_ASAP7_75t_L.sv
$rtl/bev_grid_fifo.sv
$rtl/bev_grid_arbiter.sv
$rtl/bev_grid_crossbar.sv
$rtl/bev_grid_bank.sv
$rtl/bev_grid_drain.sv
$rtl/bev_grid.sv
LIST

status=0
for banks in 8 4; do
  echo "grid: lint at $banks banks"
  if ! verilator --lint-only -Wall "$here/lint.vlt" -f "$work/files.f" --top-module bev_grid \
       -GNUM_BANKS=$banks > "$work/lint_$banks.log" 2>&1; then
    cat "$work/lint_$banks.log"
    echo "grid: lint failed at $banks banks"
    status=1
  fi

  for start in unknown random; do
    echo "grid: simulating at $banks banks, $start start state"
    log="$work/sim_${banks}_$start.log"
    options=""
    if [ $start = random ]; then
      options="--random-start $banks bev_grid"
    fi
    (cd "$work" && timeout 60 "$root/tools/simulate" -f "$work/files.f" "$here/bev_grid_tb.sv" --top bev_grid_tb --threads 1 \
         --param NUM_BANKS=$banks --seed $banks $options > "$log" 2>&1)
    result=$?
    grep -E '^(reset|latency|single|directed|conflict|random|empty|tile|ERROR)' "$log" | head -40
    if [ $result -ne 0 ] || [ "$(tail -n 20 "$log" | grep -c '^PASS$')" -ne 1 ] || grep -q '^ERROR' "$log"; then
      tail -n 20 "$log"
      echo "grid: simulation failed at $banks banks, $start start state (exit $result)"
      status=1
    fi
  done
done

if [ $status -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit $status
