#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# Run one step and keep its result
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    echo "=== $name passed in $((SECONDS - start)) s"
    echo "passed $name" >> "$logs/results"
  else
    echo "=== $name FAILED in $((SECONDS - start)) s"
    echo "failed $name" >> "$logs/results"
  fi
}

# Run the three lanes side by side, each on four to eight cores: the model, units and partition bench; the top's
# bench; and the partition's flow through placement with the early checks
lane_channel() {
  step model python3 -m unittest discover -s model -v
  step stats-unit tests/unit/run_stats_saturation.sh
  step four-state make four-state
  step channel-function signoff run signoff/sarod_channel.toml -j 4 --only lock,design,bench,coverage,mutants
}
lane_top() {
  step top-function signoff run signoff/sarod_top.toml -j 4 --only lock,design,bench,coverage,mutants
}
lane_flow() {
  step channel-place make ci-place
  step channel-floorplan make check-floorplan
  step channel-early make early-channel
  step top-early make early-top
}
lane_channel > "$logs/channel.log" 2>&1 &
lane_top > "$logs/top.log" 2>&1 &
lane_flow > "$logs/flow.log" 2>&1 &
wait

# Print each lane's output, then the score
for lane in channel top flow; do
  echo "##### lane $lane"
  cat "$logs/$lane.log"
done
passed=$(grep -c '^passed ' "$logs/results")
failed=$(grep -c '^failed ' "$logs/results")
grep '^failed ' "$logs/results" | sed 's/^failed /failed: /'
echo "$passed passed, $failed failed"
[ "$passed" -eq 9 ] && [ "$failed" -eq 0 ]
