#!/usr/bin/env bash
# each step runs even when an earlier one failed, and the tally line closes the run
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
threads=${NUM_THREADS:-8}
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

verdict() {
  # signoff's last line is its verdict; --only and --early give PARTIAL at best
  local log=$1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

signoff_step() {
  local log=$build/ci/$1.log
  shift
  mkdir -p "$build/ci"
  signoff run "$@" 2>&1 | tee "$log"
  verdict "$log"
}

step tools command -v openroad yosys verilator sta python3 signoff

step model-tests python3 -m unittest model.test_model
step reset-x make --no-print-directory reset-x
step reset-x-self-test make --no-print-directory reset-x-self-test
step latency-self-test make --no-print-directory latency-self-test

step slice-function signoff_step slice-function signoff/anomaly_slice.toml -j "$threads" \
  --only lock,design,bench,mutants,coverage --out "$build/ci/slice-function"
step top-function signoff_step top-function signoff/anomaly_detector.toml -j "$threads" \
  --only lock,design,bench,mutants,coverage --out "$build/ci/top-function"

step slice-gplace make --no-print-directory gplace-slice NUM_THREADS="$threads"
step slice-floorplan-check openroad -exit -no_init -python scripts/check_floorplan.py \
  --level anomaly_slice --odb "$build/anomaly_slice/3_gplace.odb"
step slice-floorplan-self-test openroad -exit -no_init -python scripts/check_floorplan.py \
  --level anomaly_slice --odb "$build/anomaly_slice/3_gplace.odb" --self-test
step slice-early signoff_step slice-early signoff/anomaly_slice.toml -j "$threads" \
  --early "$build/anomaly_slice/3_gplace.odb" --out "$build/ci/slice-early"

step top-synth make --no-print-directory synth-top NUM_THREADS="$threads"
step top-early signoff_step top-early signoff/anomaly_detector.toml -j "$threads" \
  --early "$build/anomaly_detector/1_synth.v" --out "$build/ci/top-early"

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
