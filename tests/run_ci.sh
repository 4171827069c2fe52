#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."
export TMPDIR=/tmp

passed=0
failed=0
failures=()

# run one step and keep score
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

step model python3 -m unittest discover -s model -v
step stats-unit tests/unit/run_stats_saturation.sh
step four-state make four-state
step channel-function signoff run signoff/sarod_channel.toml --only lock,design,bench,coverage,mutants
step top-function signoff run signoff/sarod_top.toml --only lock,design,bench,coverage,mutants
step channel-place make ci-place
step channel-floorplan make check-floorplan
step channel-early make early-channel
step top-early make early-top

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
