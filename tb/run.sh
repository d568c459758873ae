#!/usr/bin/env bash
# Testbench runs in both simulators
set -u
cd "$(dirname "$0")/.."

VERILATOR=${VERILATOR:-verilator}
SIM=${SIM:-tools/simulate}
BUILD=${BUILD:-build/verif/bench}
JOBS=${JOBS:-2}
PERIOD_NS=${PERIOD_NS:-1.0}
which_sims=${1:-all}
shift || true

runs=(
  "+test=workload"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=malformed +seed=3"
  "+test=commit +seed=4"
  "+test=reset_core +seed=5"
  "+test=reset_lite +seed=6"
  "+test=reset_both +seed=7"
  "+test=first_tile +seed=8 +verilator+rand+reset+2"
  "+test=drain_stall +seed=9"
  "+test=boundary +seed=10"
  "+test=registers +seed=11"
)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

sources=(
  rtl/bev_pkg.sv
  $(ls rtl/*.sv | grep -v '^rtl/bev_pkg.sv$')
  model/macros/*.sv
  model/cells/ICGx1_ASAP7_75t_L.sv
  model/bev_model_pkg.sv
  tb/struma_bev_tb.sv
)

mkdir -p "$BUILD"
failures=0
passes=0

# Run one bench binary over every run and judge each by its log
run_all() {
  local name=$1
  shift
  local index=0
  for plusargs in "${runs[@]}"; do
    index=$((index + 1))
    local log="$BUILD/$name.run$index.log"
    local start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 300 "$@" $plusargs +period_ns=$PERIOD_NS > "$log" 2>&1
    local status=$?
    local seconds=$(echo "$(date +%s.%N) - $start" | bc)
    local last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
      passes=$((passes + 1))
      printf '%-10s %-50s pass  %6.1f s\n' "$name" "$plusargs" "$seconds"
    else
      failures=$((failures + 1))
      printf '%-10s %-50s FAIL  %6.1f s (exit %d, %s)\n' "$name" "$plusargs" "$seconds" "$status" "$log"
      grep -m 5 -e ERROR -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
    fi
    grep -h '^FIGURE' "$log" | sed 's/^/    /'
  done
}

# Verilator
if [ "$which_sims" = all ] || [ "$which_sims" = verilator ]; then
  echo "building the bench in Verilator"
  if "$VERILATOR" --binary --timing -j "$JOBS" --top-module struma_bev_tb -Wno-fatal -Wno-lint -Wno-style \
       -Mdir "$BUILD/verilator" -o bench "${sources[@]}" > "$BUILD/verilator.build.log" 2>&1; then
    run_all verilator "$BUILD/verilator/bench"
  else
    echo "Verilator build failed, see $BUILD/verilator.build.log"
    grep -m 10 '%Error' "$BUILD/verilator.build.log"
    failures=$((failures + ${#runs[@]}))
  fi
fi

# Four-state simulator
if [ "$which_sims" = all ] || [ "$which_sims" = simulator ]; then
  if [ -z "$SIM" ]; then
    echo "SIM is not set, so the four-state runs cannot run"
    failures=$((failures + ${#runs[@]}))
  else
    echo "running the bench in $SIM"
    runs=("${runs[@]/+verilator+rand+reset+2/}")
    # shellcheck disable=SC2086
    run_all simulator $SIM "${sources[@]}" --top struma_bev_tb

    # The macro models need four states for their unknown same-edge read
    runs=("")
    # shellcheck disable=SC2086
    run_all macros $SIM rtl/sram_256x128.sv rtl/sram_256x64.sv rtl/regfile_128x64.sv model/macros/*.sv \
      tb/macro_models_tb.sv --top macro_models_tb
  fi
fi

echo "$passes passed, $failures failed"
[ $failures -eq 0 ]
