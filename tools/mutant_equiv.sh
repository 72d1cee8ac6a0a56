#!/bin/bash
# Mutant against original from reset

set -u
if [ $# -ne 3 ]; then
  echo "usage: tools/mutant_equiv.sh ORIGINAL_NETLIST MUTANT_NETLIST WORK_DIR"
  echo "  environment: EQUIV_TOP, EQUIV_CLOCK, EQUIV_RESETS (name=level ...), EQUIV_RESET_CYCLES,"
  echo "  EQUIV_LIB_FILES, EQUIV_BUDGET_S, EQUIV_THREADS"
  echo "  exit: 0 equal, 1 a difference found, 2 no answer or no run"
  exit 2
fi
original=$1
mutant=$2
work=$3
for variable in EQUIV_TOP EQUIV_CLOCK EQUIV_RESETS EQUIV_RESET_CYCLES EQUIV_LIB_FILES; do
  if [ -z "${!variable:-}" ]; then
    echo "equivalence: FAIL, $variable is not set"
    exit 2
  fi
done
budget=${EQUIV_BUDGET_S:-1200}
threads=${EQUIV_THREADS:-4}
for command in eqcheck python3 timeout; do
  command -v $command > /dev/null || { echo "equivalence: FAIL, $command is not on PATH"; exit 2; }
done
for netlist in "$original" "$mutant"; do
  [ -s "$netlist" ] || { echo "equivalence: FAIL, no netlist $netlist"; exit 2; }
done
start=$(date +%s)

# Work in the real folder, because the checker refuses a path through a symbolic link
# and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/checker.log" "$work/checker.out" "$work/difference.vcd"
mkdir -p "$work/in"
cp "$original" "$work/in/original.v" || exit 2
cp "$mutant" "$work/in/mutant.v" || exit 2
cd "$work" || exit 2

# Write the job
resets=$(printf '%s, ' $EQUIV_RESETS | sed 's/=/: /g; s/, $//')
libraries=$(printf "'%s', " $EQUIV_LIB_FILES | sed 's/, $//')
{
  echo "input_paths: ['in/original.v', 'in/mutant.v']"
  echo "verilog_design1_top: '$EQUIV_TOP'"
  echo "verilog_design2_top: '$EQUIV_TOP'"
  echo "liberty_files: [$libraries]"
  echo "mode: reset"
  echo "reset: {$resets}"
  echo "reset_cycles: $EQUIV_RESET_CYCLES"
  echo "clock: [$EQUIV_CLOCK]"
  echo "fine_cells: both"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'checker.log'"
  echo "trace_vcd: 'difference.vcd'"
} > job.yaml
echo "equivalence: job in $work/job.yaml (mode reset, $EQUIV_RESET_CYCLES cycles of $EQUIV_RESETS, budget $budget s, $threads threads)"

# Prove, with a hard stop past the budget
timeout $((budget + 120)) eqcheck --config job.yaml > checker.out 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -E 'Verdict:' checker.out | sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] //; s/^/equivalence: /'
case $status in
  0)
    if python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "EQUIVALENT")' report.json; then
      echo "equivalence: EQUAL from reset on ($seconds s)"
      exit 0
    fi
    echo "equivalence: FAIL, exit 0 without a pass in report.json"
    exit 2
    ;;
  1)
    first=$(python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
differences = report["comparison"]["differences"]
if report["verdict"] != "NOT-EQUIVALENT" or not differences:
    sys.exit(1)
print("%s, frame %s" % (differences[0]["golden"], differences[0]["frames"]))
' report.json) || { echo "equivalence: FAIL, exit 1 with no difference in report.json"; exit 2; }
    echo "equivalence: DIFFERENT, first at $first ($seconds s)"
    [ -s difference.vcd ] && echo "equivalence: trace in $work/difference.vcd"
    exit 1
    ;;
esac
tail -n 15 checker.out
echo "equivalence: FAIL, no answer, exit $status ($seconds s, log $work/checker.out)"
exit 2
