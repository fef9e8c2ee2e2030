#!/usr/bin/env bash
# Every level from its sources to GDS, the sign-off command at each level, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff
log=build/signoff/make_signoff.log
: >"$log"
failed=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*" | tee -a "$log"
  if "$@" >>"$log" 2>&1; then
    echo "ok   $name ($((SECONDS - start)) s)"
  else
    failed+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
  fi
}

# The verdict line decides: only PASS is signed off, OPEN means every miss is pending
verdict() {
  local name=$1
  local out=build/signoff/$name
  signoff run "signoff/$name.toml" -j "${THREADS:-8}" --record --out "$out" >"$out.log" 2>&1
  tail -1 "$out.log"
  tail -1 "$out.log" | grep -q "^SIGNOFF PASS"
}

step pipe_layout make pipe-gds pipe-views
step pipe_signoff verdict srh_pipe
step top_layout make top-gds slice-views
step top_signoff verdict srh_slice
step checks make checks
step kit make kit kit-selftest kit-banned kit-margins

echo
for name in srh_pipe srh_slice; do
  echo "$name: $(tail -1 build/signoff/$name.log 2>/dev/null || echo 'no verdict')"
done
if [ ${#failed[@]} -eq 0 ]; then
  echo "signed off: every level SIGNOFF PASS and every own check passed"
else
  echo "not signed off: ${failed[*]}"
  exit 1
fi
