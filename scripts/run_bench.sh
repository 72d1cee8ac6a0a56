#!/bin/bash
# Testbench runs in Verilator

set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/run_bench.sh [--revision base] [--cases DIR]"
  echo "       scripts/run_bench.sh --revision final FINAL_RTL.f [--cases DIR]"
  echo "       scripts/run_bench.sh --design DESIGN.json [--run PLUSARGS]..."
  exit 2
}

# Read the options
revision=base
rtl_list=""
cases=""
design=""
extra_runs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --revision) [ $# -ge 2 ] || usage; revision=$2; shift 2 ;;
    --cases) [ $# -ge 2 ] || usage; cases=$2; shift 2 ;;
    --design) [ $# -ge 2 ] || usage; design=$2; shift 2 ;;
    --run) [ $# -ge 2 ] || usage; extra_runs+=("$2"); shift 2 ;;
    -h|--help) usage ;;
    -*) usage ;;
    *) rtl_list=$1; shift ;;
  esac
done
if [ -n "$design" ]; then
  revision=design
fi
case "$revision" in
  base) files=(-f tb/files.f) ;;
  design)
    [ -f "$design" ] || { echo "bench: no design file $design"; exit 1; }
    mapfile -t rtl < <(python3 -c 'import json, sys; [print(name) for name in json.load(open(sys.argv[1]))["files"]]' "$design")
    files=("${rtl[@]}" tb/models/fakeram_32x46.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/idu_tb.sv) ;;
  final)
    [ -n "$rtl_list" ] || usage
    [ -f "$rtl_list" ] || { echo "bench: no file list $rtl_list"; exit 1; }
    files=(-f "$rtl_list" tb/models/fakeram_32x46.sv tb/models/ICGx2_ASAP7_75t_L.sv tb/idu_tb.sv) ;;
  *) usage ;;
esac
[ -n "$cases" ] || cases=tests/cases/$revision
cases_option=("+cases=$cases")
if [ "$revision" = design ]; then
  cases_option=()
fi
[ -n "$design" ] || design=design.json
command -v verilator >/dev/null || { echo "bench: verilator is not on PATH"; exit 1; }

# Take the runs from the sign-off design file
mapfile -t runs < <(python3 -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
[ ${#runs[@]} -gt 0 ] || { echo "bench: $design lists no bench runs"; exit 1; }
if [ ${#extra_runs[@]} -gt 0 ]; then
  runs=("${extra_runs[@]}")
fi

# Build once
build=${BENCH_BUILD:-build/bench/$revision}
[ "$revision" != design ] || [ -n "${BENCH_BUILD:-}" ] || build=build/bench/$(basename "$design" .json)
mkdir -p "$build/logs"
echo "bench: building $(basename "$build") into $build"
build_start=$(date +%s.%N)
if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module idu_tb \
    -Mdir "$build" -o idu_tb "${files[@]}" > "$build/build.log" 2>&1; then
  tail -n 30 "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  exit 1
fi
printf "bench: built in %.1f s\n" "$(echo "$(date +%s.%N) - $build_start" | bc)"

# Functional period of the revision, 952 ps unless the fast part's 869, or the design file's
period_ns=$(awk -v ps="${IDU_PERIOD_PS:-952}" 'BEGIN { printf "%.3f", ps / 1000 }')
if [ "$revision" = design ]; then
  period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
fi

# Run every test with the sign-off period last
failures=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/.*+test=//; s/ .*//')
  log=$build/logs/$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 120 "$build/idu_tb" $run "${cases_option[@]}" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)

  # Judge the log as the sign-off bench check does
  last=$(grep -v '^- ' "$log" | tail -n 1)
  result=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|^%Error|^%Fatal|Assertion failed' "$log"; then
    result=FAIL
    failures=$((failures + 1))
  fi
  cycles=$(grep -oE '^[0-9]+ cycles, ' "$log" | grep -oE '^[0-9]+' || true)
  printf "bench: %-4s %-14s %8s cycles %6.2f s\n" "$result" "$name" "${cycles:-?}" "$seconds"
  grep '^FIGURE ' "$log" | sed 's/^/bench:      /'
  if [ $result = FAIL ]; then
    grep -E '^(MISMATCH|CASE ERROR|watchdog|throughput)' "$log" | head -n 5 | sed 's/^/bench:      /'
    [ $status -eq 0 ] || echo "bench:      exit status $status"
  fi
done

# Hold the runs to the sign-off time budget
printf "bench: %d of %d runs failed, %.1f s in all\n" "$failures" "${#runs[@]}" "$total"
if [ "$(echo "$total > 40" | bc)" = 1 ]; then
  echo "bench: the runs take more than the 40 s that sign-off allows"
  failures=$((failures + 1))
fi
[ $failures -eq 0 ]
