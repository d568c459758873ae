#!/usr/bin/env bash
# Run the four-state control output check
#
# DESIGN may name other design files, which is how a faulty stand-in is tried.
set -u
cd "$(dirname "$0")/../.."

SIM=${SIM:-tools/simulate}
BUILD=${BUILD:-build/verif/xcheck}
mkdir -p "$BUILD"
log="$BUILD/xcheck.log"

if [ -z "${DESIGN:-}" ]; then
  DESIGN="rtl/bev_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/bev_pkg.sv$') model/macros/*.sv model/cells/ICGx1_ASAP7_75t_L.sv"
fi

echo "running the four-state check"
# shellcheck disable=SC2086
timeout 300 $SIM $DESIGN tests/xcheck/xcheck_tb.sv --top xcheck_tb > "$log" 2>&1
status=$?
grep -e '^xcheck' -e 'ERROR' "$log"

if [ $status -ne 0 ] || ! grep -q '^xcheck: PASS' "$log"; then
  echo "four-state check failed (exit $status), see $log"
  exit 1
fi
echo "four-state check passed"
