#!/usr/bin/env bash
# Sweep-buffer read to grid write latency
set -u
cd "$(dirname "$0")/../.."

SIM=${SIM:-tools/simulate}
BUILD=${BUILD:-build/verif/latency}
LIMIT=16
mkdir -p "$BUILD"
log="$BUILD/latency.log"

# DESIGN may name other design files, which is how a slow stand-in is tried
if [ -z "${DESIGN:-}" ]; then
  DESIGN="rtl/bev_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/bev_pkg.sv$') model/macros/*.sv model/cells/ICGx1_ASAP7_75t_L.sv"
fi

echo "running the latency tiles"
# shellcheck disable=SC2086
timeout 600 $SIM $DESIGN model/bev_model_pkg.sv tb/struma_bev_tb.sv tests/latency/latency_probe.sv \
  --top struma_bev_tb --threads 1 +test=latency +seed=21 +period_ns=1.0 > "$log" 2>&1
status=$?
grep -e '^LATENCY' -e '^ERROR' -e 'BENCH' "$log" | head -20
failed=0

# Judge the run
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS$' "$log" || grep -q -e 'BENCH FAIL' -e '^ERROR' "$log"; then
  echo "latency run failed (exit $status), see $log"
  failed=1
fi

# Judge the figures
read -r free free_count < <(awk '/^LATENCY conflict_free/ {print $3, $6}' "$log")
read -r one one_count < <(awk '/^LATENCY one_read_one_bank/ {print $3, $6}' "$log")
if [ -z "${free:-}" ] || [ -z "${one:-}" ] || [ "${free_count:-0}" -eq 0 ] || [ "${one_count:-0}" -ne 8 ]; then
  echo "latency figures missing or incomplete"
  failed=1
elif [ "$free" -gt $LIMIT ]; then
  echo "conflict-free latency $free cycles exceeds $LIMIT"
  failed=1
else
  echo "conflict-free latency $free cycles, limit $LIMIT"
fi

[ $failed -eq 0 ] && echo "latency check passed"
exit $failed
