#!/usr/bin/env bash
# Landing checks

cd "$(dirname "$0")/.."
passed=0
failed=0
missed=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "=== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Read a sign-off verdict: PARTIAL is the best that --only and --early can give
verdict() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && grep -qE '^SIGNOFF (PASS|PARTIAL|OPEN)' "$log"
}

mkdir -p build/ci

step model python3 -m pytest -q tests
step lock signoff lock
step channel-bench verdict build/ci/channel_bench.log signoff/qdrc_channel.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/channel_bench
step top-bench verdict build/ci/top_bench.log signoff/kinnow_qdrc.toml --only lock,design,bench,coverage,mutants -j 8 --out build/ci/top_bench
step channel-gpl make gpl-channel
step channel-floorplan make check-floorplan-channel
step channel-equivalence make lec-channel
step channel-early verdict build/ci/channel_early.log signoff/qdrc_channel.toml --early build/qdrc_channel/6_place_global.def --out build/ci/channel_early
# The top is synthesized against the views of the placed partition, since CI
# does not build the routed one.
step top-synth make synth-top TOP_PARTITION_LEF=build/kinnow_qdrc/partition/qdrc_channel.lef \
  TOP_PARTITION_LIB=build/kinnow_qdrc/partition/qdrc_channel_slow.lib
# The partition's Liberty views come from its routed database, which CI does
# not build, so this early run leaves the paths through the partitions out.
step top-early verdict build/ci/top_early.log signoff/kinnow_qdrc.toml --early build/kinnow_qdrc/synth/kinnow_qdrc.v --out build/ci/top_early

echo
if [ "$failed" -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
