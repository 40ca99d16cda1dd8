#!/usr/bin/env bash
# the whole build to GDS at both levels, the sign-off runs, slice first, and the project's own
# checks; every step runs even when an earlier one failed, and the tally line closes the run
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${NUM_THREADS:-8}
cores=${SIGNOFF_CORES:-8}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# only SIGNOFF PASS is signed off; OPEN means every miss is on the pending list
verdict() {
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF PASS'
}

signoff_step() {
  local name=$1
  shift
  mkdir -p "$build/signoff-logs"
  signoff run "$@" -j "$cores" 2>&1 | tee "$build/signoff-logs/$name.log"
  verdict "$build/signoff-logs/$name.log"
}

# layout
step slice-gds make --no-print-directory gds-slice NUM_THREADS="$threads"
step slice-abstract make --no-print-directory abstract-slice NUM_THREADS="$threads"
step top-gds make --no-print-directory gds-top NUM_THREADS="$threads"

# sign-off, the slice's run first, since the top's check of levels reads it
step slice-signoff signoff_step anomaly_slice signoff/anomaly_slice.toml
step top-signoff signoff_step anomaly_detector signoff/anomaly_detector.toml

# the project's own checks of what sign-off does not measure
step scan-flush make --no-print-directory scan-flush SCAN_FLUSH_PLACE= SCAN_FLUSH_STAGE=6_final
step reset-x make --no-print-directory reset-x
for target in $SIGNOFF_PROJECT_TARGETS; do
  step "$target" make --no-print-directory "$target" NUM_THREADS="$threads"
done

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
