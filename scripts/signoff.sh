#!/usr/bin/env bash
# Both levels from their sources to GDS, the kit-update ECO of each, the
# sign-off command at all four levels, the project's own checks and the
# hand-off views. Independent steps run side by side, about 15 cores at most.
set -uo pipefail
cd "$(dirname "$0")/.."
if [ ! -x /usr/bin/time ]; then
  echo "signoff.sh: /usr/bin/time (GNU time) is needed to measure each step's peak memory" >&2
  exit 1
fi
out=build/signoff
mkdir -p "$out/logs"
rm -f "$out"/logs/*.status
order=()

# The largest process of a step, in GB, from GNU time's last line
peak() {
  local kb
  kb=$(tail -1 "$out/logs/$1.rss" 2>/dev/null)
  if [[ $kb =~ ^[0-9]+$ ]]; then
    awk -v kb="$kb" 'BEGIN { printf "peak %.1f GB", kb / 1048576 }'
  else
    echo "peak not measured"
  fi
}

# One step in the background: its log in build/signoff/logs, its result in a
# status file that the summary reads, with the step's peak memory
step() {
  local name=$1
  shift
  order+=("$name")
  (
    start=$SECONDS
    echo "== $name" >"$out/logs/$name.log"
    # GNU time gives the largest resident size of any one process of the step
    if /usr/bin/time -f "%M" -o "$out/logs/$name.rss" "$@" >>"$out/logs/$name.log" 2>&1; then
      echo "ok   $name ($((SECONDS - start)) s, $(peak "$name"))" | tee "$out/logs/$name.status"
    else
      echo "FAIL $name ($((SECONDS - start)) s, $(peak "$name")), log $out/logs/$name.log" \
        | tee "$out/logs/$name.status"
    fi
  ) &
}

# Only the verdict line decides, and only PASS is signed off
verdict() {
  local name=$1
  shift
  signoff run "signoff/$name.toml" -j 4 --record --out "$out/$name" "$@" >"$out/$name.log" 2>&1
  tail -1 "$out/$name.log"
  tail -1 "$out/$name.log" | grep -q "^SIGNOFF PASS"
}

# A step that needs an earlier one waits for it
after() {
  local name
  for name in "$@"; do
    grep -q "^ok " "$out/logs/$name.status" 2>/dev/null || return 1
  done
}

eco_paths=(-D start=build/srh_pipe -D eco=build/srh_pipe_eco)
eco_top_paths=(-D start=build/srh_slice -D eco=build/srh_slice_eco -D pipe=build/srh_pipe_eco
  -D pipe_signoff=build/signoff/srh_pipe_eco)

# Pipe and the updated kit
step pipe_layout make pipe-gds pipe-views kit
wait

# Pipe sign-off, top layout and pipe ECO
step pipe_signoff bash -c "$(declare -f after verdict); out=$out; after pipe_layout && verdict srh_pipe"
step top_layout bash -c "$(declare -f after); out=$out; after pipe_layout && make top-gds"
step eco_pipe bash -c "$(declare -f after); out=$out; after pipe_layout &&
  make eco-pipe-gds eco-pipe-views eco-pipe-checks"
wait

# Top sign-off, top ECO and pipe ECO sign-off. The top's ECO route is the
# heaviest step here (19.5 GB in the fourth release run), so the own checks'
# flat sessions wait for the next group.
step top_signoff bash -c "$(declare -f after verdict); out=$out; after top_layout && verdict srh_slice"
step eco_top bash -c "$(declare -f after); out=$out; after top_layout eco_pipe &&
  make eco-top-gds eco-top-checks ECO_THREADS=6"
step eco_pipe_signoff bash -c "$(declare -f after verdict); out=$out; after eco_pipe &&
  verdict srh_pipe_eco ${eco_paths[*]}"
wait

# Top ECO sign-off, own checks of both the frozen and the ECO'd levels and the hand-off views
step checks bash -c "$(declare -f after); out=$out; after top_layout &&
  make checks && make kit-selftest kit-banned kit-margins"
step eco_top_signoff bash -c "$(declare -f after verdict); out=$out; after eco_top eco_pipe_signoff &&
  verdict srh_slice_eco ${eco_top_paths[*]}"
# The ECO checks' fail-once tests edit copies of both ECO'd databases, so they
# wait for the top's ECO
step eco_checks bash -c "$(declare -f after); out=$out; after eco_top && make eco-checks eco-selftest"
step handoff bash -c "$(declare -f after); out=$out; after eco_top && make handoff handoff-compare handoff-selftest"
wait

# Summary
echo
failed=()
for name in "${order[@]}"; do
  after "$name" || failed+=("$name")
done
for name in srh_pipe srh_slice srh_pipe_eco srh_slice_eco; do
  echo "$name: $(tail -1 "$out/$name.log" 2>/dev/null || echo 'no verdict')"
done
if [ ${#failed[@]} -eq 0 ]; then
  echo "signed off: every level SIGNOFF PASS and every own check passed"
else
  echo "not signed off: ${failed[*]}"
  exit 1
fi
