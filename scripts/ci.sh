#!/usr/bin/env bash
# Landing checks; each step's log is under build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines:"
    tail -15 "build/ci/$name.log"
  fi
}

# Verdict lines of a signoff run: PARTIAL is the best a partial run gives
signoff_partial() {
  local log=build/ci/$1.log
  shift
  signoff run "$@" >"$log.run" 2>&1
  local status=$?
  cat "$log.run"
  [ $status -eq 0 ] && tail -1 "$log.run" | grep -q "^SIGNOFF \(PARTIAL\|PASS\|OPEN\)"
}

step lock signoff lock
step model python3 -m pytest -q model
step cases_current bash -c 'python3 model/gen_cases.py --out build/ci/cases && diff -r build/ci/cases tests/cases'
step pipe_function signoff_partial pipe_function signoff/srh_pipe.toml --only lock,design,bench,mutants --out build/ci/signoff_pipe
step slice_function signoff_partial slice_function signoff/srh_slice.toml --only lock,design,bench,mutants --out build/ci/signoff_slice
step pipe_place make pipe-place
step pipe_floorplan_check python3 scripts/check_floorplan.py build/srh_pipe/3_place.odb
step pipe_early signoff_partial pipe_early signoff/srh_pipe.toml --early build/srh_pipe/3_place.odb --out build/ci/early_pipe
step top_synth make top-synth
step slice_early signoff_partial slice_early signoff/srh_slice.toml --early build/srh_slice/1_synth.v --out build/ci/early_slice

echo
[ $failed -eq 0 ] || echo "failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
