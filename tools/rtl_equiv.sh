#!/bin/bash
# RTL against RTL equivalence, register for register

set -u
if [ $# -ne 1 ]; then
  echo "usage: tools/rtl_equiv.sh WORK_DIR"
  echo "  environment: DESIGN_FILE, REFERENCE_RTL_FILES, RTL_FILES, SLOW_LIB_FILES, DONT_USE_CELLS, FLOW_SDC,"
  echo "  EQUIV_BUDGET_S (whole run), EQUIV_THREADS"
  exit 2
fi
work=$1
for variable in DESIGN_FILE REFERENCE_RTL_FILES RTL_FILES SLOW_LIB_FILES DONT_USE_CELLS FLOW_SDC; do
  if [ -z "${!variable:-}" ]; then
    echo "rtl equivalence: FAIL, $variable is not set"
    exit 1
  fi
done
budget=${EQUIV_BUDGET_S:-600}
threads=${EQUIV_THREADS:-4}
for command in gatesyn eqcheck python3 timeout; do
  command -v $command > /dev/null || { echo "rtl equivalence: FAIL, $command is not on PATH"; exit 1; }
done
for file in $REFERENCE_RTL_FILES $RTL_FILES; do
  [ -s "$file" ] || { echo "rtl equivalence: FAIL, no RTL file $file"; exit 1; }
done
start=$(date +%s)
script_dir=$(realpath "$(dirname "$0")")

# Take the top and every clock from the design file
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$DESIGN_FILE") || exit 1
clocks=$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' "$DESIGN_FILE") || exit 1
[ -n "$clocks" ] || { echo "rtl equivalence: FAIL, $DESIGN_FILE lists no clock"; exit 1; }
clock_options=()
for clock in $(python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' "$DESIGN_FILE"); do
  clock_options+=(--clock "$clock")
done
liberty_options=()
for lib in $SLOW_LIB_FILES; do
  liberty_options+=(--liberty "$lib")
done

# Work in the real folder, because the checker refuses a path through a symbolic link
# and inputs in its own folder
reference_rtl=()
for file in $REFERENCE_RTL_FILES; do
  reference_rtl+=("$(realpath "$file")")
done
candidate_rtl=()
for file in $RTL_FILES; do
  candidate_rtl+=("$(realpath "$file")")
done
sdc=$(realpath "$FLOW_SDC")
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work"/reference "$work"/candidate "$work"/proof-*
echo "rtl equivalence: ${#candidate_rtl[@]} RTL files of $top against ${#reference_rtl[@]} reference files, in $work"

# Left of the budget, for the next step
remaining() {
  echo $((budget - ($(date +%s) - start)))
}

# Synthesize both sides with every register kept under its name
for side in reference candidate; do
  if [ $side = reference ]; then
    files=("${reference_rtl[@]}")
  else
    files=("${candidate_rtl[@]}")
  fi
  echo "rtl equivalence: synthesizing the $side"
  mkdir -p "$work/$side"
  if ! CHECK_TOP=$top CHECK_OUT=$work/$side CHECK_RTL="${files[*]}" CHECK_SDC=$sdc CHECK_THREADS=$threads \
    timeout "$(remaining)" gatesyn --no-guess --run-record "$work/$side/run.json" "$script_dir/rtl_equiv.tcl" \
    > "$work/$side/synth.log" 2>&1; then
    grep -E 'ERROR' "$work/$side/synth.log" | head -n 5
    echo "rtl equivalence: FAIL, synthesis of the $side stopped ($work/$side/synth.log)"
    exit 1
  fi

  # Write the side's RTL as the tool reads it, unoptimised
  libs=()
  for lib in $SLOW_LIB_FILES; do
    libs+=(--lib "$lib")
  done
  if ! gatesyn ref --top "$top" "${libs[@]}" -o "$work/$side/ref.v" --findings "$work/$side/findings.txt" \
    "${files[@]}" > "$work/$side/ref.log" 2>&1; then
    tail -n 20 "$work/$side/ref.log"
    echo "rtl equivalence: FAIL, the $side's RTL was not written as a reference ($work/$side/ref.log)"
    exit 1
  fi
  grep -vE '^(wire|memory|module|file) ' "$work/$side/findings.txt" | sed "s/^/rtl equivalence: $side finding: /"
  if grep -q '^stop' "$work/$side/findings.txt"; then
    echo "rtl equivalence: FAIL, the $side's reference stopped"
    exit 1
  fi
done

# Prove one pair in its own folder: $1 name, $2 golden, $3 candidate, $4 the stages
# that guide the search, $5 the claim's job lines. Exit 0 equal, 1 a difference, 2 no
# answer.
prove() {
  local name=$1 golden=$2 candidate=$3 stages=$4 claim=$5
  local folder=$work/proof-$name
  local seconds
  seconds=$(remaining)
  if [ "$seconds" -le 0 ]; then
    echo "rtl equivalence: FAIL, the budget of $budget s ran out before $name"
    return 2
  fi
  mkdir -p "$folder/in"
  cp "$golden" "$folder/in/golden.v"
  cp "$candidate" "$folder/in/candidate.v"
  [ -f "$golden.boxes" ] && cp "$golden.boxes" "$folder/in/golden.v.boxes"
  cp -rl "$stages" "$folder/in/stages" 2> /dev/null || cp -r "$stages" "$folder/in/stages"
  {
    if [ -f "$folder/in/golden.v.boxes" ]; then
      echo "input_paths:"
      echo "  - ['in/golden.v', 'in/golden.v.boxes']"
      echo "  - ['in/candidate.v', 'in/golden.v.boxes']"
    else
      echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    fi
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(printf "'%s', " $SLOW_LIB_FILES | sed 's/, $//')]"
    printf '%s\n' "$claim"
    echo "clock: [$clocks]"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: $seconds"
    echo "threads: $threads"
    echo "report_json: 'report.json'"
    echo "log_file: 'checker.log'"
    echo "trace_vcd: 'difference.vcd'"
  } > "$folder/job.yaml"
  echo "rtl equivalence: proving $name ($seconds s left)"
  local status
  (cd "$folder" && timeout $((seconds + 60)) eqcheck --config job.yaml > checker.out 2>&1)
  status=$?
  grep -E 'Verdict:' "$folder/checker.out" | sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] //; s/^/rtl equivalence:   /'
  case $status in
    0)
      if python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "EQUIVALENT")' "$folder/report.json"; then
        python3 -c '
import json, sys
counted = json.load(open(sys.argv[1]))["counted"]
print("rtl equivalence:   %d outputs, %d macro pins and %d flip-flops and clock gates a side compared" % (
    counted["outputs_compared"], counted["box_pins_compared"], counted["stores"][0]))
' "$folder/report.json"
        return 0
      fi
      echo "rtl equivalence:   exit 0 without a pass in $folder/report.json"
      return 2
      ;;
    1)
      if python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
differences = report["comparison"]["differences"]
if report["verdict"] != "NOT-EQUIVALENT" or not differences:
    sys.exit(1)
for difference in differences[:5]:
    print("rtl equivalence:   differs at %s" % difference["golden"])
' "$folder/report.json"; then
        [ -s "$folder/difference.vcd" ] && echo "rtl equivalence:   trace in $folder/difference.vcd"
        return 1
      fi
      echo "rtl equivalence:   exit 1 with no difference in $folder/report.json"
      return 2
      ;;
  esac
  tail -n 5 "$folder/checker.out"
  return 2
}

# Tie each netlist to its own RTL, then pair the two netlists register by register. The
# reference written from RTL names no registers, so only the netlists can be paired.
against_rtl=$(printf '%s\n' 'mode: replace' 'golden_x: free' 'coarse_cells: true')
outcome=0
prove reference-netlist "$work/reference/ref.v" "$work/reference/$top.v" "$work/reference/stages" \
  "$against_rtl" || outcome=$?
if [ $outcome -eq 0 ]; then
  prove candidate-netlist "$work/candidate/ref.v" "$work/candidate/$top.v" "$work/candidate/stages" \
    "$against_rtl" || outcome=$?
fi

# Put every flip-flop behind a clock gate on the root clock with the gate's enable as a
# hold multiplexer, on both sides, so that a gate that one side adds is compared by its
# effect on the register's next state (unfold_clock_gates.py gives the reasoning)
if [ $outcome -eq 0 ]; then
  for side in reference candidate; do
    echo "rtl equivalence: unfolding the clock gates of the $side"
    if ! python3 "$script_dir/unfold_clock_gates.py" "${liberty_options[@]}" "${clock_options[@]}" \
      "$work/$side/$top.v" "$work/$side/unfolded.v" > "$work/$side/unfold.log" 2>&1; then
      tail -n 3 "$work/$side/unfold.log"
      echo "rtl equivalence: FAIL, the clock gates of the $side were not unfolded"
      outcome=2
      break
    fi
    sed "s/^/rtl equivalence:   /" "$work/$side/unfold.log"
  done
fi

# Give every flip-flop the same tag ($_DFF_) in place of the kind that synthesis
# inferred ($_DFF_P_, $_DFFE_PP_), because a restructured enable can change the kind
# and the checker pairs registers by their whole name
if [ $outcome -eq 0 ]; then
  for side in reference candidate; do
    python3 - "$work/$side/unfolded.v" "$work/$side/paired.v" << 'EOF' || outcome=2
import re
import sys

text = open(sys.argv[1]).read()
instance = re.compile(r"^(\s*\S+\s+\\?\S+?)\$_[A-Z]+_[A-Z0-9]+_(\s+\()", re.M)
names = [match.group(1).split()[-1] for match in instance.finditer(text)]
if not names or len(set(names)) != len(names):
    sys.exit(f"rtl equivalence: FAIL, {len(names) - len(set(names))} flip-flops of {sys.argv[1]} share a name without their kind")
open(sys.argv[2], "w").write(instance.sub(r"\1$_DFF_\2", text))
print(f"rtl equivalence: {len(names)} flip-flops of {sys.argv[1]} renamed for pairing")
EOF
  done
fi

# Hold scan_en low, because the fast part must equal eco1 with scan enable low, and a
# register that a new gate writes with data alone takes that data while scan_en opens
# the gate
if [ $outcome -eq 0 ]; then
  prove registers "$work/reference/paired.v" "$work/candidate/paired.v" "$work/candidate/stages" \
    "$(printf '%s\n' 'registers: paired' 'constants: {scan_en: 0}')" || outcome=$?
fi

seconds=$(( $(date +%s) - start ))
case $outcome in
  0)
    echo "rtl equivalence: PASS, the RTL equals the reference register for register ($seconds s)"
    exit 0
    ;;
  1)
    echo "rtl equivalence: DIFFERENT, the RTL does not equal the reference ($seconds s, logs in $work)"
    ;;
  *)
    echo "rtl equivalence: FAIL, no answer ($seconds s, logs in $work)"
    ;;
esac
exit 1
