#!/bin/bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

# Threads of each group. The early checks (five) each start once their layout is
# placed (EARLY_SLOTS), each with three checks side by side, and spend most of their
# time in one single-threaded audit; with three slots the fourth waited for one until
# about 1,120 s and ended at 1,857 s, nearly last. The layout groups keep their threads
# busy only in parts of the flow, so the machine's 15 cores stay loaded without the
# budgeted proofs running out of time. The longest chain is the final layout's flow,
# eco1's change and its early check, so the final group has 4 threads; the fast
# part's flow is next, and the base's and compact groups end first.
CHECK_CORES=${CI_CHECK_CORES:-2}
RTL_CORES=${CI_RTL_CORES:-2}
BASE_CORES=${CI_BASE_CORES:-2}
FINAL_CORES=${CI_FINAL_CORES:-4}
FAST_CORES=${CI_FAST_CORES:-4}
COMPACT_CORES=${CI_COMPACT_CORES:-2}
EARLY_CORES=3
EARLY_SLOTS=5

RESULTS=build/ci/results
LOGS=build/ci/steps
rm -rf "$RESULTS" "$LOGS"
mkdir -p "$RESULTS" "$LOGS"
listing=0
CI_START=$(date +%s)

# Run one named step with its output in its own log, and record the result in the group's file
step() {
  local name=$1
  shift
  if [ "$listing" -eq 1 ]; then
    echo "$name"
    return 0
  fi
  local start
  start=$(date +%s)
  echo "ci: $name: running"
  local result=passed
  "$@" > "$LOGS/$name.log" 2>&1 || result=failed
  local end
  end=$(date +%s)
  echo "$result $name" >> "$RESULTS/$group"
  echo "$name $group $(( start - CI_START )) $(( end - CI_START )) $result" >> "$RESULTS/times.$group"
  if [ "$result" = passed ]; then
    echo "ci: $name: passed in $(( end - start )) s"
  else
    echo "ci: $name: FAILED after $(( end - start )) s"
  fi
}

# Run the sign-off command and require a verdict of PASS, OPEN or PARTIAL. Where
# --only or --early leaves checks out the verdict is PARTIAL; a failed check that
# signoff/pending does not list gives FAIL.
signoff_step() {
  local out=$1
  shift
  local config=signoff/idu.toml
  if [[ "${1:-}" == *.toml ]]; then
    config=$1
    shift
  fi
  signoff run "$config" "$@" -j "$CORES" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 40 "$out.log"
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Wait for the base's layout, which the outline checks compare against, or for its group to end
wait_for_base() {
  [ "$listing" -eq 0 ] || return 0
  echo "ci: $group group: waiting for flow-base"
  while ! grep -q ' flow-base$' "$RESULTS/base" 2> /dev/null && kill -0 "$base_pid" 2> /dev/null; do
    sleep 10
  done
}

# Run a step beside the group's next steps (an early check, which reads only the placed
# layout and its revision's RTL copy, since an early run judges no frozen start, or a
# function check, which reads only the RTL copy); the group waits for it at its end
beside() {
  if [ "$listing" -eq 1 ]; then
    step "$@"
    return 0
  fi
  step "$@" &
}

# Run an early check in one of EARLY_SLOTS slots, waiting for a free one
early_check() {
  local slot status
  while :; do
    for slot in $(seq "$EARLY_SLOTS"); do
      ( flock -n 9 || exit 200
        echo "ci: early slot $slot from $(date +%T)"
        CORES=$EARLY_CORES signoff_step "$@" ) 9> "build/ci/early-slot-$slot.lock"
      status=$?
      [ "$status" -eq 200 ] || return "$status"
    done
    sleep 5
  done
}

# Function checks of the final and eco1 RTL, in turn
final_functions() {
  step function-final signoff_step build/ci/function-final $FINAL --only design,bench,coverage
  step window-fails window_fails
  step function-eco1 signoff_step build/ci/function-eco1 $ECO1 --only design,bench,coverage
  step window-eco1 make bench-window REVISION=eco1
  step formats-final make bench-formats REVISION=final
  step formats-eco1 make bench-formats REVISION=eco1
}

# Function checks of the fast RTL, in turn
fast_functions() {
  step function-fast signoff_step build/ci/function-fast $FAST --only design,bench,coverage
  step window-fast make bench-window REVISION=fast
}

# Copy a DEF with its first placed cell moved one site to the right
move_one_cell() {
  python3 - "$1" "$2" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("\nCOMPONENTS")
match = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \)").search(text, start)
moved = f"+ PLACED ( {int(match.group(1)) + 54} {match.group(2)} )"
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
EOF
}

FINAL="-D revision=final -D design=designs/idu-final.json -D build=build/revision-final"
ECO1="-D revision=eco1 -D design=designs/idu-eco1.json -D build=build/revision-eco1"
FAST=signoff/idu-fast.toml
COMPACT=signoff/idu-compact.toml

# The fast RTL check failing on one register's changed next state
fast_rtl_equiv_fails() {
  local log=build/ci/fast-rtl-equiv-fails.log
  make fast-rtl-equiv FAST_PATCH=tests/formal/fast_bad.patch FAST_EQUIV_OUT=build/ci/fast-rtl-bad NUM_CORES="$CORES" > "$log" 2>&1
  local status=$?
  grep '^rtl equivalence' "$log"
  [ "$status" -ne 0 ] && grep -q '^rtl equivalence: DIFFERENT' "$log" && grep -q 'differs at u_window\.count\[' "$log"
}

# The fast RTL check failing on a clock gate that misses a change of its registers
fast_rtl_gate_fails() {
  local log=build/ci/fast-rtl-gate-fails.log
  make fast-rtl-equiv FAST_PATCH=tests/formal/fast_gate_bad.patch FAST_EQUIV_OUT=build/ci/fast-rtl-gate-bad NUM_CORES="$CORES" > "$log" 2>&1
  local status=$?
  grep '^rtl equivalence' "$log"
  [ "$status" -ne 0 ] && grep -q '^rtl equivalence: DIFFERENT' "$log" && grep -q 'differs at u_bundle_buffer\.slot_valid\[' "$log"
}

# The proof failing on a mutant that the testbench catches
mutant_proof_fails() {
  local log=build/ci/mutant-proof-fails.log
  make mutant-proof MUTANTS=dispersal-thread2-position3 MUTANT_JOBS=1 BUILD=build/ci/mutant-bad > "$log" 2>&1
  local status=$?
  grep '^mutant-proof' "$log"
  [ "$status" -ne 0 ] && [ "$(grep -c '^mutant-proof:   DIFFERS from reset on' "$log")" -eq 3 ]
}

# The chip-level route failing on the abstract whose obstructions cover the pins
top_route_fails() {
  make top-route TOP_ROUTE_LEF=build/final/reports/idu_blocked.lef TOP_ROUTE_OUT=build/ci/top-route-blocked \
    NUM_CORES="$CORES" > build/ci/top-route-blocked.log 2>&1
  local status=$?
  grep -E '^top-route: [0-9]+ nets,' build/ci/top-route-blocked.log
  [ "$status" -ne 0 ] && grep -q '^through_obstructions [1-9]' build/ci/top-route-blocked/reports/top_route.rpt
}

# The SLVT share check failing on the base's routed netlist with one scan flop made SLVT
slvt_share_fails() {
  local netlist=build/ci/one-slvt-flop.v
  python3 - build/final/idu.v "$netlist" << 'EOF' || return 1
import re
import sys
text = open(sys.argv[1]).read()
flop = re.compile(r"^(\s*SDFHx\d+_ASAP7_75t_)L(\s)", re.M)
text, count = flop.subn(r"\1SL\2", text, count=1)
if count != 1:
    sys.exit(f"no LVT scan flop in {sys.argv[1]}")
open(sys.argv[2], "w").write(text)
EOF
  local output status
  output=$(python3 scripts/slvt_share.py "$netlist")
  status=$?
  echo "$output"
  [ "$status" -eq 1 ] && grep -q '^slvt share: FAIL, 1 sequential SLVT cell that' <<< "$output"
}

# The full-window case failing on the final RTL
window_fails() {
  make bench-window REVISION=final > build/ci/window-final.log 2>&1
  local status=$?
  grep '^bench:' build/ci/window-final.log
  [ "$status" -ne 0 ] && grep -q '^bench: FAIL full_window' build/ci/window-final.log
}

# The instruction-format case failing on the decoder that chose each register file
# from the class and major opcode
formats_fails() {
  make bench-formats REVISION=base FORMATS_PATCH=tests/formal/renaming_by_major.patch \
    FORMATS_OUT=build/ci/formats-bad > build/ci/formats-bad.log 2>&1
  local status=$?
  grep '^bench:' build/ci/formats-bad.log | tail -n 3
  [ "$status" -ne 0 ] && grep -q '^bench: FAIL formats' build/ci/formats-bad.log
}

# The start's hash check failing on a start with one cell moved
eco_start_fails() {
  local moved=build/ci/start-moved.def
  move_one_cell build/revision-final/final/idu.def "$moved" || return 1
  python3 scripts/base_layers.py "$moved" --expect eco/eco1.start
  [ $? -eq 1 ]
}

# The released-layout check failing on a revision's layout with one cell moved: twice
# for the final layout (its released hash and eco1's start), once for the others
released_fails() {
  local revision=$1 build=build/ci/released-moved-$1 expected=1
  [ "$revision" != final ] || expected=2
  mkdir -p $build/revision-$revision/final
  move_one_cell build/revision-$revision/final/idu.def $build/revision-$revision/final/idu.def || return 1
  local output status
  output=$(make --no-print-directory released-layouts REVISION=$revision RELEASED_BUILD=$build)
  status=$?
  echo "$output"
  [ "$status" -ne 0 ] && [ "$(grep -c "^released-layouts: $revision FAILED against" <<< "$output")" -eq "$expected" ]
}

# Model, cases, the mutant proof and the base's function checks
checks_group() {
  step model-test make model-test
  step cases-check make cases-check
  step formats-base make bench-formats REVISION=base
  step formats-fails formats_fails
  beside function-base signoff_step build/ci/function-base --only lock,design,bench,coverage,mutants
  # One proof at a time: three side by side slowed the four placements from about
  # 130 s to 330 to 460 s
  step mutant-proof make mutant-proof MUTANT_JOBS=1
  step mutant-proof-fails mutant_proof_fails
  step power-audit-fails make power-audit-fails
  step tree-audit-fails make tree-audit-fails REVISION=fast
  wait
}

# The fast RTL's proofs
rtl_group() {
  step fast-rtl-equiv make fast-rtl-equiv NUM_CORES="$CORES"
  step fast-rtl-equiv-fails fast_rtl_equiv_fails
  step fast-rtl-gates make fast-rtl-equiv FAST_PATCH=tests/formal/fast_gates.patch FAST_EQUIV_OUT=build/ci/fast-rtl-gates NUM_CORES="$CORES"
  step fast-rtl-gate-fails fast_rtl_gate_fails
}

# Base, its early check beside the rest of its flow once it is placed
base_group() {
  step place-base make place NUM_CORES="$CORES"
  beside early-base early_check build/ci/early-base --early build/place/idu.def
  step flow-base make flow NUM_CORES="$CORES"
  step released-base make released-layouts REVISION=base
  step reports-base make check-reports NUM_CORES="$CORES"
  step floorplan-base make check-floorplan
  step equivalence-base make equivalence NUM_CORES="$CORES"
  step scan-shift-base make scan-shift
  step top-route-base make top-route NUM_CORES="$CORES"
  step top-route-fails top_route_fails
  step slvt-share-fails slvt_share_fails
  wait
}

# The final layout's checks, beside eco1's flow, which only reads that layout
final_checks() {
  step released-final make released-layouts REVISION=final
  step reports-final make check-reports REVISION=final NUM_CORES="$CORES"
  step floorplan-final make check-floorplan REVISION=final
  step equivalence-final make equivalence REVISION=final NUM_CORES="$CORES"
  step top-route-final make top-route REVISION=final NUM_CORES="$CORES"
  wait_for_base
  step same-outline-final make same-outline REVISION=final
}

# Eco1's checks once its flow is done, its proof beside the others
eco1_checks() {
  beside equivalence-eco1 make equivalence REVISION=eco1 NUM_CORES=6
  step eco-targets make eco-targets
  step reports-eco1 make check-reports REVISION=eco1 NUM_CORES="$CORES"
  step floorplan-eco1 make check-floorplan REVISION=eco1
  step same-outline-eco1 make same-outline REVISION=eco1
  step eco-start-fails eco_start_fails
  step released-fails released_fails final
}

# Final, then eco1 on the final layout. The RTL copies are made first, and the function
# checks and eco1's synthesis read them beside the final's flow, which finds them
# unchanged (final-rtl). Eco1's early check starts once its change is made.
final_group() {
  step final-rtl make final-rtl REVISION=final
  step eco1-rtl make final-rtl REVISION=eco1
  if [ "$listing" -eq 1 ]; then final_functions; else final_functions & fi
  beside synth-eco1 make synth REVISION=eco1
  local synth_pid=${!:-}
  step place-final make place REVISION=final NUM_CORES="$CORES"
  beside early-final early_check build/ci/early-final $FINAL --early build/revision-final/place/idu.def
  step flow-final make flow REVISION=final NUM_CORES="$CORES"
  if [ "$listing" -eq 1 ]; then final_checks; else final_checks & fi

  [ "$listing" -eq 1 ] || wait "$synth_pid"
  step eco-eco1 make eco REVISION=eco1 NUM_CORES="$CORES"
  beside early-eco1 early_check build/ci/early-eco1 $ECO1 --early build/revision-eco1/eco/idu.def
  step flow-eco1 make flow REVISION=eco1 NUM_CORES="$CORES"
  # Eco1's proof found its relation at 6 threads in 241 s and ran out of its budget at 4
  eco1_checks
  wait
}

# Fast part at 869 ps
fast_group() {
  step fast-rtl make final-rtl REVISION=fast
  if [ "$listing" -eq 1 ]; then fast_functions; else fast_functions & fi
  step place-fast make place REVISION=fast NUM_CORES="$CORES"
  beside early-fast early_check build/ci/early-fast $FAST --early build/revision-fast/place/idu.def
  step flow-fast make flow REVISION=fast NUM_CORES="$CORES"
  step released-fast make released-layouts REVISION=fast
  step reports-fast make check-reports REVISION=fast NUM_CORES="$CORES"
  step floorplan-fast make check-floorplan REVISION=fast
  step equivalence-fast make equivalence REVISION=fast NUM_CORES="$CORES"
  step top-route-fast make top-route REVISION=fast NUM_CORES="$CORES"
  wait_for_base
  step same-outline-fast make same-outline REVISION=fast
  wait
}

# Compact part
compact_group() {
  step place-compact make place REVISION=compact NUM_CORES="$CORES"
  beside early-compact early_check build/ci/early-compact $COMPACT --early build/revision-compact/place/idu.def
  step flow-compact make flow REVISION=compact NUM_CORES="$CORES"
  step released-compact make released-layouts REVISION=compact
  step released-compact-fails released_fails compact
  step reports-compact make check-reports REVISION=compact NUM_CORES="$CORES"
  step floorplan-compact make check-floorplan REVISION=compact
  step floorplan-compact-fails make check-floorplan-fails
  step equivalence-compact make equivalence REVISION=compact NUM_CORES="$CORES"
  step top-route-compact make top-route REVISION=compact NUM_CORES="$CORES"
  wait
}

# Free disk space under build/ first: a CI run leaves about 11 GB there and writes more
# while its flows run, and with the disk full every step failed within seconds on
# write errors. Fail at once with the figures rather than in a hundred steps.
MIN_FREE_GB=${CI_MIN_FREE_GB:-20}
free_kb=$(df -Pk build/. | awk 'NR == 2 { print $4 }')
if ! [[ "$free_kb" =~ ^[0-9]+$ ]]; then
  echo "ci: disk: could not read the free space under build/"
  exit 1
fi
echo "ci: disk: $(( free_kb / 1048576 )) GB free under build/, $MIN_FREE_GB GB needed"
if [ "$free_kb" -lt $(( MIN_FREE_GB * 1048576 )) ]; then
  echo "ci: disk: too little free space to run; nothing was started"
  exit 1
fi

# List the steps first, so that a step that a crashed group never ran counts as failed
GROUP_NAMES=(checks rtl base final fast compact)
broken=()
for name in "${GROUP_NAMES[@]}"; do
  ( listing=1; CORES=0; "${name}_group" ) > "$RESULTS/$name.steps" || broken+=("$name-group")
done

# Run the groups side by side, each on its own cores
launch() {
  ( group=$1; CORES=$2; "${1}_group" ) &
}
launch base "$BASE_CORES"
base_pid=$!
launch final "$FINAL_CORES"
launch fast "$FAST_CORES"
launch compact "$COMPACT_CORES"
launch checks "$CHECK_CORES"
launch rtl "$RTL_CORES"
wait

# Show when each step ran, from the start of CI
echo "ci: step times in s from the start (step, group, start, end, result)"
sort -k3,3n "$RESULTS"/times.* 2> /dev/null | column -t
echo "ci: all groups done at $(( $(date +%s) - CI_START )) s"

# Show the output of every step
for name in "${GROUP_NAMES[@]}"; do
  while read -r step_name; do
    echo "ci: output of $step_name"
    cat "$LOGS/$step_name.log" 2> /dev/null
  done < "$RESULTS/$name.steps"
done

# Count the results, a step without one as failed
passed=0
failed=${#broken[@]}
failures=("${broken[@]}")
for name in "${GROUP_NAMES[@]}"; do
  while read -r step_name; do
    result=$(awk -v step="$step_name" '$2 == step { print $1 }' "$RESULTS/$name" 2> /dev/null)
    if [ "$result" = passed ]; then
      passed=$((passed + 1))
    else
      [ -n "$result" ] || echo "ci: $step_name: no result"
      failed=$((failed + 1))
      failures+=("$step_name")
    fi
  done < "$RESULTS/$name.steps"
done

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
