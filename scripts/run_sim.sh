#!/bin/bash
# Testbench runs in the four-state simulator

set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/run_sim.sh [--revision base] [--cases DIR]"
  echo "       scripts/run_sim.sh --revision final FINAL_RTL.f [--cases DIR]"
  exit 2
}

# Read the options
revision=base
rtl_list=""
cases=""
while [ $# -gt 0 ]; do
  case "$1" in
    --revision) [ $# -ge 2 ] || usage; revision=$2; shift 2 ;;
    --cases) [ $# -ge 2 ] || usage; cases=$2; shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) rtl_list=$1; shift ;;
  esac
done
case "$revision" in
  base) files=(-f tb/files.f) ;;
  final)
    [ -n "$rtl_list" ] || usage
    [ -f "$rtl_list" ] || { echo "sim: no file list $rtl_list"; exit 1; }
    files=(-f "$rtl_list" tb/models/fakeram_32x46.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/idu_tb.sv) ;;
  *) usage ;;
esac
[ -n "$cases" ] || cases=tests/cases/$revision

# Take the runs from the sign-off design file
mapfile -t runs < <(python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]')
[ ${#runs[@]} -gt 0 ] || { echo "sim: design.json lists no bench runs"; exit 1; }

# Functional period of the revision, 952 ps unless the fast part's 869
period_ns=$(awk -v ps="${IDU_PERIOD_PS:-952}" 'BEGIN { printf "%.3f", ps / 1000 }')

# Run every test, each compiled by the simulator itself
build=build/bench/sim-$revision
mkdir -p "$build/logs"
failures=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+test=//; s/ .*//')
  log=$build/logs/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 tools/sim_bench.sh "$build/cache" "${files[@]}" -- $run "+cases=$cases" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # Judge the log
  last=$(tail -n 1 "$log")
  result=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|[Ee]rror:|Assertion failed' "$log"; then
    result=FAIL
    failures=$((failures + 1))
  fi
  cycles=$(grep -oE '^[0-9]+ cycles, ' "$log" | grep -oE '^[0-9]+' || true)
  printf "sim: %-4s %-14s %8s cycles %6.2f s\n" "$result" "$name" "${cycles:-?}" "$seconds"
  grep '^FIGURE ' "$log" | sed 's/^/sim:      /'
  if [ $result = FAIL ]; then
    grep -E '^(MISMATCH|CASE ERROR|watchdog|throughput)|rror:' "$log" | head -n 5 | sed 's/^/sim:      /'
    [ $status -eq 0 ] || echo "sim:      exit status $status"
  fi
done

printf "sim: %d of %d runs failed, %.1f s in all\n" "$failures" "${#runs[@]}" "$total"
[ $failures -eq 0 ]
