#!/usr/bin/env bash
# Area survivors through the unit tests
set -u

root=${SURVIVOR_ROOT:?set SURVIVOR_ROOT to the area project folder}
root=$(cd "$root" && pwd)
work=${SURVIVOR_DIR:-$(mktemp -d)}
mkdir -p "$work"
work=$(cd "$work" && pwd)
missed=()
listed=()

# Replace one exact piece of text in a file, and stop if it is not there once
edit() {
  python3 - "$@" <<'EDIT'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
if text.count(old) != 1:
    sys.exit(f"survivors: {old!r} found {text.count(old)} times in {path}")
open(path, "w").write(text.replace(old, new))
EDIT
}

# Copy the RTL for one mutant
copy_rtl() {
  rm -rf "${work:?}/$1"
  mkdir -p "$work/$1"
  cp -r "$root/rtl" "$work/$1/rtl"
}

# Give one lane output FIFO a parameter that selects the mutated instance
lane_output_select() {
  local rtl=$1 stream=$2 value=$3
  edit "$rtl/bev_lane_output.sv" "  parameter int DEPTH = 8
) (" "  parameter int DEPTH = 8,
  parameter int MUTANT = -1
) (" &&
  edit "$rtl/bev_lane.sv" "      .DEPTH (OUTPUT_DEPTH)
    ) u_output (" "      .DEPTH  (OUTPUT_DEPTH),
      .MUTANT (stream == $stream ? $value : -1)
    ) u_output ("
}

# Give one grid bank a parameter that selects the mutated macro
grid_bank_select() {
  local rtl=$1 bank=$2 macro=$3
  edit "$rtl/bev_grid_bank.sv" "  parameter  int NUM_BANKS = 8," "  parameter  int NUM_BANKS = 8,
  parameter  int MUTANT = -1," &&
  edit "$rtl/bev_grid.sv" "      .NUM_BANKS (NUM_BANKS)
    ) u_rmw (" "      .NUM_BANKS (NUM_BANKS),
      .MUTANT    (b == $bank ? $macro : -1)
    ) u_rmw ("
}

# Run one unit's test on a copy and count its failed simulations
run_unit() {
  local name=$1 unit=$2
  local log=$work/$name/$unit.log
  echo "survivors: running the $unit test on $name"
  if [ "$unit" = lane ]; then
    LANE_RTL_DIR=$work/$name/rtl bash "$root/tests/unit/lane/run.sh" > "$log" 2>&1
    status=$?
    failed=$(grep -c '^sim: .* FAIL$' "$log")
    errors=$(grep 'ERROR' "$log")
  elif [ "$unit" = top ]; then
    TOP_UNIT_LOG_DIR=$work/$name/top TOP_RTL_DIR=$work/$name/rtl bash "$root/tests/unit/top/run.sh" > "$log" 2>&1
    status=$?
    failed=$(grep -c '^simulate: seed [0-9]* did not end in PASS$' "$log")
    errors=$(cat "$work/$name"/top/sim_*.log 2>/dev/null | grep 'FAIL at')
  else
    mkdir -p "$work/$name/grid"
    GRID_TEST_DIR=$work/$name/grid GRID_RTL_DIR=$work/$name/rtl bash "$root/tests/unit/grid/run.sh" > "$log" 2>&1
    status=$?
    failed=$(grep -c '^grid: simulation failed' "$log")
    errors=$(cat "$work/$name"/grid/sim_*.log 2>/dev/null | grep 'ERROR')
  fi
}

# Judge one mutant. A mutant is caught when the test exits with an error and
# at least one simulation failed on a check, not on a build or lint error.
judge() {
  local name=$1 unit=$2 description=$3
  run_unit "$name" "$unit"
  echo "survivors: $name ($description): $failed simulations failed, $(echo "$errors" | grep -c .) errors"
  if [ -n "$errors" ]; then
    echo "survivors:   $(echo "$errors" | head -n 1 | sed 's/^ *//')"
  fi
  if [ "$status" -ne 0 ] && [ "$failed" -gt 0 ] && [ -n "$errors" ]; then
    echo "survivors: $name caught"
    caught=1
  else
    caught=0
  fi
}

# Expect the test to catch the mutant
expect_caught() {
  judge "$@"
  if [ "$caught" -ne 1 ]; then
    echo "survivors: $1 NOT caught (exit $status), see $work/$1"
    missed+=("$1")
  fi
}

# A mutant that changes no value a simulation can see, with the reason
expect_unseen() {
  local name=$1 reason=$4
  judge "$1" "$2" "$3"
  if [ "$caught" -eq 1 ]; then
    echo "survivors: $name caught, though listed as unseen: the list is out of date"
    missed+=("$name")
  else
    echo "survivors: $name not caught, listed: $reason"
    listed+=("$name")
  fi
}

# Check that unchanged copies pass, so that each failure below is the mutant's
for unit in lane grid top; do
  copy_rtl "unchanged_$unit"
  run_unit "unchanged_$unit" "$unit"
  if [ "$status" -ne 0 ] || [ "$failed" -ne 0 ]; then
    echo "survivors: the $unit test fails on an unchanged copy, see $work/unchanged_$unit"
    missed+=("unchanged_$unit")
  else
    echo "survivors: the $unit test passes on an unchanged copy"
  fi
done

# Lane 24: the clock of stream 1 entry 6's gate inverted. In functional mode
# the entry still loads the pushed value, half a cycle early; the scan shift
# count sees the gate's edges half a cycle out of its window.
copy_rtl lane_24
if lane_output_select "$work/lane_24/rtl" 1 6 &&
   edit "$work/lane_24/rtl/bev_lane_output.sv" "    clock_gate u_gate (
      .clk         (clk)," "    clock_gate u_gate (
      .clk         (i == MUTANT ? ~clk : clk),"; then
  expect_caught lane_24 lane "entry gate clock inverted"
else
  missed+=(lane_24)
fi

# Lane 30: every beat classed as a feature beat
copy_rtl lane_30
if edit "$work/lane_30/rtl/bev_lane_writer.sv" "assign feature_beat = beat_valid & ~tile_full & (phase != 2'd0);" \
    "assign feature_beat = beat_valid & ~tile_full & 1'b1;"; then
  expect_caught lane_30 lane "feature beat on a position beat too"
else
  missed+=(lane_30)
fi

# Lane 91: stream 0's port gate open outside reset
copy_rtl lane_91
if lane_output_select "$work/lane_91/rtl" 0 0 &&
   edit "$work/lane_91/rtl/bev_lane_output.sv" ".enable      (pop | ~reset_n)," \
    ".enable      (MUTANT == 0 ? pop | reset_n : pop | ~reset_n),"; then
  expect_caught lane_91 lane "port gate reset term inverted"
else
  missed+=(lane_91)
fi

# Lane 95, and top 99 in lane 2: the writer's clock enable left on at a tile's end
copy_rtl lane_95
if edit "$work/lane_95/rtl/bev_lane_writer.sv" "clock_enable <= 1'b0;" "clock_enable <= 1'b1;"; then
  expect_caught lane_95 lane "writer clock enable not cleared"
else
  missed+=(lane_95)
fi

# Grid 1: bank 4 macro 1 read on every stage cycle
copy_rtl grid_1
if grid_bank_select "$work/grid_1/rtl" 4 1 &&
   edit "$work/grid_1/rtl/bev_grid_bank.sv" \
    "assign read_enable = (stage_valid && macro_of(stage_slot) == SELECT_BITS'(m)) || drain_read[m];" \
    "assign read_enable = ((m == MUTANT ? 1'b1 : stage_valid) && macro_of(stage_slot) == SELECT_BITS'(m)) || drain_read[m];"; then
  expect_caught grid_1 grid "stage_valid stuck at 1 in one read enable"
else
  missed+=(grid_1)
fi

# Grid 92: the drain's sent flags set by reset
copy_rtl grid_92
if edit "$work/grid_92/rtl/bev_grid_drain.sv" "sent_valid[i] <= 1'b0;" "sent_valid[i] <= 1'b1;"; then
  expect_unseen grid_92 grid "sent flags reset to 1" \
    "the flags rewind the drain to beat 0 in the cycles after reset, while it is at beat 0 and idle"
else
  missed+=(grid_92)
fi

# Grid 94: bank 3 macro 1 read in every cycle
copy_rtl grid_94
if grid_bank_select "$work/grid_94/rtl" 3 1 &&
   edit "$work/grid_94/rtl/bev_grid_bank.sv" \
    "assign read_enable = (stage_valid && macro_of(stage_slot) == SELECT_BITS'(m)) || drain_read[m];" \
    "assign read_enable = (stage_valid && macro_of(stage_slot) == SELECT_BITS'(m)) || (m == MUTANT ? 1'b1 : drain_read[m]);"; then
  expect_caught grid_94 grid "drain read stuck at 1 in one read enable"
else
  missed+=(grid_94)
fi

# Grid 95: phase 1 not cancelled by a rewind
copy_rtl grid_95
if edit "$work/grid_95/rtl/bev_grid_drain.sv" "phase1_valid <= issue_valid && !rewind;" \
    "phase1_valid <= issue_valid && !1'b0;"; then
  expect_caught grid_95 grid "rewind ignored in phase 1"
else
  missed+=(grid_95)
fi

# Grid 108: bank 5 takes every drain beat's reads
copy_rtl grid_108
if edit "$work/grid_108/rtl/bev_grid_drain.sv" "      if (issue_valid && pair_match(issue_beat[7:0], b)) begin" \
    "      if (issue_valid && (b == 5 || pair_match(issue_beat[7:0], b))) begin" &&
   edit "$work/grid_108/rtl/bev_grid_drain.sv" "      if (phase1_valid && pair_match(phase1_beat, b)) begin" \
    "      if (phase1_valid && (b == 5 || pair_match(phase1_beat, b))) begin"; then
  expect_caught grid_108 grid "pair match stuck at 1 in bank 5's drain reads"
else
  missed+=(grid_108)
fi

# Top 8: bit 20 of the MALFORMED sum stuck at 0
copy_rtl top_8
if edit "$work/top_8/rtl/bev_top_counters.sv" "malformed <= malformed + {31'd0, tile_malformed};" \
    "malformed <= (malformed + {31'd0, tile_malformed}) & ~32'h0010_0000;"; then
  expect_caught top_8 top "MALFORMED bit 20 stuck at 0"
else
  missed+=(top_8)
fi

# Top 24: DROPPED(1) bit 29 stuck at 0
copy_rtl top_24
if edit "$work/top_24/rtl/bev_top_counters.sv" \
    "dropped[32*sweep +: 32] <= dropped[32*sweep +: 32] + {30'd0, dropped_q[2*sweep +: 2]};" \
    "dropped[32*sweep +: 32] <= (dropped[32*sweep +: 32] + {30'd0, dropped_q[2*sweep +: 2]}) & ~(sweep == 1 ? 32'h2000_0000 : 32'd0);"; then
  expect_caught top_24 top "DROPPED(1) bit 29 stuck at 0"
else
  missed+=(top_24)
fi

echo "survivors: listed as unseen: ${listed[*]:-none}"
if [ ${#missed[@]} -ne 0 ]; then
  echo "survivors: NOT caught: ${missed[*]}"
  exit 1
fi
echo "survivors: every other survivor was caught"
