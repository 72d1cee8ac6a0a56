#!/bin/bash
# Continuous integration checks: the model, the function checks of the four
# revisions, the flow of base, final and fast at full size through detailed routing
# to GDS, the eco1 change on the final layout, and the checks of their layouts. Every
# step runs, and the run fails if any step failed.

set -u
cd "$(dirname "$0")/.."

CORES=${CI_CORES:-8}
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "ci: $name: running"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name: FAILED after $(( $(date +%s) - start )) s"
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
  signoff run "$config" "$@" --out "$out" > "$out.log" 2>&1
  local status=$?
  tail -n 40 "$out.log"
  [ "$status" -eq 0 ] || return 1
  tail -n 1 "$out.log" | grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

FINAL="-D revision=final -D design=designs/idu-final.json -D build=build/revision-final"
ECO1="-D revision=eco1 -D design=designs/idu-eco1.json -D build=build/revision-eco1"
FAST=signoff/idu-fast.toml
mkdir -p build/ci

# Reference model and its committed cases
step model-test make model-test
step cases-check make cases-check

# Function checks on the RTL of both revisions
step function-base signoff_step build/ci/function-base --only lock,design,bench,coverage,mutants
step final-rtl make final-rtl REVISION=final
step function-final signoff_step build/ci/function-final $FINAL --only design,bench,coverage
step eco1-rtl make final-rtl REVISION=eco1
step function-eco1 signoff_step build/ci/function-eco1 $ECO1 --only design,bench,coverage
step fast-rtl make final-rtl REVISION=fast
step function-fast signoff_step build/ci/function-fast $FAST --only design,bench,coverage

# The fast RTL against the eco1 RTL, and the check failing on one register's changed next state
step fast-rtl-equiv make fast-rtl-equiv NUM_CORES="$CORES"
fast_rtl_equiv_fails() {
  local log=build/ci/fast-rtl-equiv-fails.log
  make fast-rtl-equiv FAST_PATCH=tests/formal/fast_bad.patch FAST_EQUIV_OUT=build/ci/fast-rtl-bad NUM_CORES="$CORES" > "$log" 2>&1
  local status=$?
  grep '^rtl equivalence' "$log"
  [ "$status" -ne 0 ] && grep -q '^rtl equivalence: DIFFERENT' "$log" && grep -q 'differs at u_window\.count\[' "$log"
}
step fast-rtl-equiv-fails fast_rtl_equiv_fails

# The fast RTL check proving the gated registers of the gate patch that was tried, and
# failing on a clock gate that misses a change of its registers
step fast-rtl-gates make fast-rtl-equiv FAST_PATCH=tests/formal/fast_gates.patch FAST_EQUIV_OUT=build/ci/fast-rtl-gates NUM_CORES="$CORES"
fast_rtl_gate_fails() {
  local log=build/ci/fast-rtl-gate-fails.log
  make fast-rtl-equiv FAST_PATCH=tests/formal/fast_gate_bad.patch FAST_EQUIV_OUT=build/ci/fast-rtl-gate-bad NUM_CORES="$CORES" > "$log" 2>&1
  local status=$?
  grep '^rtl equivalence' "$log"
  [ "$status" -ne 0 ] && grep -q '^rtl equivalence: DIFFERENT' "$log" && grep -q 'differs at u_bundle_buffer\.slot_valid\[' "$log"
}
step fast-rtl-gate-fails fast_rtl_gate_fails

# The full-window case beside the locked eco1 cases, failing on the final RTL
step window-eco1 make bench-window REVISION=eco1
step window-fast make bench-window REVISION=fast
window_fails() {
  make bench-window REVISION=final > build/ci/window-final.log 2>&1
  local status=$?
  grep '^bench:' build/ci/window-final.log
  [ "$status" -ne 0 ] && grep -q '^bench: FAIL full_window' build/ci/window-final.log
}
step window-fails window_fails

# The survivor's proof, and the proof failing on a mutant that the testbench catches
step mutant-proof make mutant-proof
mutant_proof_fails() {
  local log=build/ci/mutant-proof-fails.log
  make mutant-proof MUTANTS=dispersal-thread2-position3 BUILD=build/ci/mutant-bad > "$log" 2>&1
  local status=$?
  grep '^mutant-proof' "$log"
  [ "$status" -ne 0 ] && [ "$(grep -c '^mutant-proof:   DIFFERS from reset on' "$log")" -eq 3 ]
}
step mutant-proof-fails mutant_proof_fails

# The base at full size through detailed routing, GDS and the hand-off views
step flow-base make flow NUM_CORES="$CORES"
step reports-base make check-reports NUM_CORES="$CORES"
step floorplan-base make check-floorplan
step early-base signoff_step build/ci/early-base --early build/place/idu.def
step equivalence-base make equivalence NUM_CORES="$CORES"
step scan-shift-base make scan-shift
step top-route-base make top-route NUM_CORES="$CORES"

# The chip-level route failing on the abstract whose obstructions cover the pins
top_route_fails() {
  make top-route TOP_ROUTE_LEF=build/final/reports/idu_blocked.lef TOP_ROUTE_OUT=build/ci/top-route-blocked \
    NUM_CORES="$CORES" > build/ci/top-route-blocked.log 2>&1
  local status=$?
  grep -E '^top-route: [0-9]+ nets,' build/ci/top-route-blocked.log
  [ "$status" -ne 0 ] && grep -q '^through_obstructions [1-9]' build/ci/top-route-blocked/reports/top_route.rpt
}
step top-route-fails top_route_fails

# The final revision in the same outline
step flow-final make flow REVISION=final NUM_CORES="$CORES"
step reports-final make check-reports REVISION=final NUM_CORES="$CORES"
step floorplan-final make check-floorplan REVISION=final
step early-final signoff_step build/ci/early-final $FINAL --early build/revision-final/place/idu.def
step equivalence-final make equivalence REVISION=final NUM_CORES="$CORES"
step top-route-final make top-route REVISION=final NUM_CORES="$CORES"

# Eco1: the change on the final layout, routed, checked against its start and proved
step flow-eco1 make flow REVISION=eco1 NUM_CORES="$CORES"
step eco-targets make eco-targets
step reports-eco1 make check-reports REVISION=eco1 NUM_CORES="$CORES"
step floorplan-eco1 make check-floorplan REVISION=eco1
step early-eco1 signoff_step build/ci/early-eco1 $ECO1 --early build/revision-eco1/eco/idu.def
step equivalence-eco1 make equivalence REVISION=eco1 NUM_CORES="$CORES"

# The start's hash check, failing on a start with one cell moved
eco_start_fails() {
  local moved=build/ci/start-moved.def
  python3 - build/revision-final/final/idu.def "$moved" <<'EOF'
import re
import sys
text = open(sys.argv[1]).read()
start = text.index("\nCOMPONENTS")
match = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \)").search(text, start)
moved = f"+ PLACED ( {int(match.group(1)) + 54} {match.group(2)} )"
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
EOF
  python3 scripts/base_layers.py "$moved" --expect eco/eco1.start
  [ $? -eq 1 ]
}
step eco-start-fails eco_start_fails

# The fast part at 869 ps in the same outline
step flow-fast make flow REVISION=fast NUM_CORES="$CORES"
step reports-fast make check-reports REVISION=fast NUM_CORES="$CORES"
step floorplan-fast make check-floorplan REVISION=fast
step early-fast signoff_step build/ci/early-fast $FAST --early build/revision-fast/place/idu.def
step equivalence-fast make equivalence REVISION=fast NUM_CORES="$CORES"
step top-route-fast make top-route REVISION=fast NUM_CORES="$CORES"

# The SLVT share check, failing on the base's routed netlist with one scan flop made SLVT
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
step slvt-share-fails slvt_share_fails

# The audit's delay-cell, power and SLVT count checks failing on their bad inputs
step power-audit-fails make power-audit-fails
step same-outline make same-outline

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
