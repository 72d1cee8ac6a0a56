#!/bin/bash
# Sign-off of every revision

set -u
cd "$(dirname "$0")/.."

# Lanes: the flows side by side, and the sign-off runs in lanes of their own, each
# revision once its layout is built and enough memory is free, with the outline, hash
# and hand-off checks in one more lane
FLOW_CORES=${RELEASE_FLOW_CORES:-4}
SIGNOFF_LANES=${RELEASE_SIGNOFF_LANES:-base compact|final fast|eco1}
SIGNOFF_CORES=${RELEASE_SIGNOFF_CORES:-5}
SIGNOFF_MEMORY_GB=${RELEASE_SIGNOFF_MEMORY_GB:-20}
CHECK_CORES=${RELEASE_CHECK_CORES:-3}
RELEASED_REVISIONS=${RELEASED_REVISIONS:-base final fast compact}
REVISIONS="base final eco1 fast compact"

OUT=build/signoff
PHASES=$OUT/phases.tsv
mkdir -p "$OUT"
rm -f "$PHASES" "$OUT"/status-*

# Run one phase under the meter, with its log, and keep its status
phase() {
  local name=$1
  shift
  echo "signoff-all: $name from $(date +%T)"
  python3 scripts/phase_meter.py --name "$name" --log "$PHASES" -- "$@" > "$OUT/phase-$name.log" 2>&1
  local status=$?
  echo "$status" > "$OUT/status-$name"
  echo "signoff-all: $name $([ "$status" -eq 0 ] && echo passed || echo FAILED) at $(date +%T)"
  return "$status"
}

# Wait for the flows that a revision's sign-off reads, and fail where one failed
wait_for_flows() {
  local name
  for name in "$@"; do
    while [ ! -f "$OUT/status-flow-$name" ]; do sleep 10; done
    [ "$(cat "$OUT/status-flow-$name")" = 0 ] || return 1
  done
}

# Wait until enough memory is free for one more sign-off run, which peaked at 16 GB
# with 7 threads
wait_for_memory() {
  while [ "$(free -g | awk '/^Mem/ { print $7 }')" -lt "$SIGNOFF_MEMORY_GB" ]; do sleep 30; done
}

# Sample the machine's load and memory while the run lasts
(
  echo -e "time\tload\tused_memory_gb"
  while sleep 10; do
    echo -e "$(date +%T)\t$(cut -d' ' -f1 /proc/loadavg)\t$(free -m | awk '/^Mem/ { printf "%.1f", $3 / 1024 }')"
  done
) > "$OUT/system.tsv" &
sampler=$!
trap 'kill "$sampler" 2> /dev/null' EXIT
start=$(date +%s)

# Build every layout, eco1 after the final layout that it changes
jobs_running=()
phase flow-base make --no-print-directory flow REVISION=base NUM_CORES="$FLOW_CORES" &
jobs_running+=($!)
(
  if phase flow-final make --no-print-directory flow REVISION=final NUM_CORES="$FLOW_CORES"; then
    phase flow-eco1 make --no-print-directory flow REVISION=eco1 NUM_CORES="$FLOW_CORES"
  else
    echo 1 > "$OUT/status-flow-eco1"
  fi
) &
jobs_running+=($!)
phase flow-fast make --no-print-directory flow REVISION=fast NUM_CORES="$FLOW_CORES" &
jobs_running+=($!)
phase flow-compact make --no-print-directory flow REVISION=compact NUM_CORES="$FLOW_CORES" &
jobs_running+=($!)

# Sign off each lane's revisions in turn, the sign-off command and the own checks of each
IFS='|' read -r -a lanes <<< "$SIGNOFF_LANES"
for lane in "${lanes[@]}"; do
  (
    for revision in $lane; do
      if ! wait_for_flows base "$revision"; then
        echo 1 > "$OUT/status-signoff-$revision"
        echo "signoff-all: signoff-$revision not run, a flow that it reads failed"
        continue
      fi
      wait_for_memory
      phase "signoff-$revision" make --no-print-directory signoff-revision REVISION="$revision" \
        NUM_CORES="$SIGNOFF_CORES" SIGNOFF_CORES="$SIGNOFF_CORES" \
        SIGNOFF_RELEASE="${SIGNOFF_RELEASE:-}" SIGNOFF_RECORD="${SIGNOFF_RECORD:-}"
      cp "$OUT/phase-signoff-$revision.log" "$OUT/revision-$revision.log"
    done
  ) &
  jobs_running+=($!)
done

# Outline, released hashes and hand-off views beside them, once every layout is built
(
  for revision in $REVISIONS; do
    while [ ! -f "$OUT/status-flow-$revision" ]; do sleep 10; done
  done
  echo "signoff-all: layouts built in $(( $(date +%s) - start )) s"
  phase same-outline make --no-print-directory same-outline
  for revision in $RELEASED_REVISIONS; do
    phase "released-$revision" make --no-print-directory released-layouts REVISION="$revision"
  done
  for revision in $REVISIONS; do
    phase "handoff-$revision" make --no-print-directory handoff REVISION="$revision" NUM_CORES="$CHECK_CORES"
    cp "$OUT/phase-handoff-$revision.log" "$OUT/handoff-$revision.log"
  done
) &
jobs_running+=($!)
wait "${jobs_running[@]}"
echo "signoff-all: every phase done in $(( $(date +%s) - start )) s; phases in $PHASES, load and memory in $OUT/system.tsv"
column -t "$PHASES"

# One verdict line for each revision
failed=0
outline=passed
[ "$(cat "$OUT/status-same-outline" 2> /dev/null)" = 0 ] || { outline=FAILED; failed=1; }
for revision in $REVISIONS; do
  verdict=passed
  names="flow-$revision signoff-$revision handoff-$revision"
  released=""
  if grep -qw "$revision" <<< "$RELEASED_REVISIONS"; then
    names="$names released-$revision"
    released="released layout $([ "$(cat "$OUT/status-released-$revision" 2> /dev/null)" = 0 ] && echo passed || echo FAILED); "
  fi
  for name in $names; do
    [ "$(cat "$OUT/status-$name" 2> /dev/null)" = 0 ] || verdict=FAILED
  done
  [ "$verdict" = passed ] || failed=1
  signoff=$(grep -h '^SIGNOFF ' "$OUT/idu-$revision.log" 2> /dev/null | tail -n 1)
  own=$(grep -h '^own checks:' "$OUT/own-checks-$revision.log" 2> /dev/null | tail -n 1)
  views=$(grep -h '^timing models: \(passed\|FAILED\)' "$OUT/handoff-$revision.log" 2> /dev/null | tail -n 1)
  shape="same outline and pins $outline"
  [ "$revision" != compact ] || shape="outline of its own, ports and pin order judged by the frozen check"
  echo "signoff: $revision $verdict: ${signoff:-no sign-off verdict}; ${own:-own checks: no log}; hand-off ${views:-views: no log}; $released$shape"
done
exit "$failed"
