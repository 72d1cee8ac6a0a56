#!/bin/bash
# Netlist against RTL equivalence

set -u
if [ $# -ne 2 ]; then
  echo "usage: tools/equiv.sh NETLIST WORK_DIR"
  echo "  environment: DESIGN_FILE, RTL_FILES, SLOW_LIB_FILES, SYNTH_STAGES, EQUIV_BUDGET_S, EQUIV_THREADS"
  exit 2
fi
netlist=$1
work=$2
for variable in DESIGN_FILE RTL_FILES SLOW_LIB_FILES SYNTH_STAGES; do
  if [ -z "${!variable:-}" ]; then
    echo "equivalence: $variable is not set"
    exit 1
  fi
done
budget=${EQUIV_BUDGET_S:-1200}
threads=${EQUIV_THREADS:-4}
for command in gatesyn eqcheck python3; do
  command -v $command > /dev/null || { echo "equivalence: FAIL, $command is not on PATH"; exit 1; }
done
[ -s "$netlist" ] || { echo "equivalence: FAIL, no netlist $netlist"; exit 1; }
[ -d "$SYNTH_STAGES" ] || { echo "equivalence: FAIL, no synthesis stages in $SYNTH_STAGES"; exit 1; }
start=$(date +%s)

# Take the top and every clock from the design file
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$DESIGN_FILE") || exit 1
clocks=$(python3 -c 'import json, sys; print(", ".join(repr(c["port"]) for c in json.load(open(sys.argv[1]))["clocks"]))' "$DESIGN_FILE") || exit 1
[ -n "$clocks" ] || { echo "equivalence: FAIL, $DESIGN_FILE lists no clock"; exit 1; }

# Work in the real folder, because the checker refuses a path through a symbolic link
# and inputs in its own folder
rtl=()
for file in $RTL_FILES; do
  rtl+=("$(realpath "$file")")
done
netlist=$(realpath "$netlist")
stages=$(realpath "$SYNTH_STAGES")
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/checker.log" "$work/job.yaml"
mkdir -p "$work/in"
cd "$work" || exit 1
echo "equivalence: $netlist against the RTL of $top, in $work"

# Hold scan_en low and take the scan outputs off both sides where the netlist has chains
chains=0
if grep -qE '^\s*SDF[HL]x[0-9]+_ASAP7' "$netlist"; then
  chains=1
fi
libs=()
for lib in $SLOW_LIB_FILES; do
  libs+=(--lib "$lib")
done
remove=()
[ $chains = 1 ] && remove=(--remove-port scan_out)

# Write the reference from the RTL
echo "equivalence: writing the reference"
if ! gatesyn ref --top "$top" "${libs[@]}" "${remove[@]}" -o in/ref.v --findings in/findings.txt "${rtl[@]}" > reference.log 2>&1; then
  tail -n 20 reference.log
  echo "equivalence: FAIL, the reference was not written (reference.log)"
  exit 1
fi
grep -vE '^(wire|memory|module|file) ' in/findings.txt | sed 's/^/equivalence: reference finding: /'
if grep -q '^stop' in/findings.txt; then
  echo "equivalence: FAIL, the reference stopped"
  exit 1
fi

# Copy the netlist and the synthesis stages below the working folder
python3 - "$netlist" in/net.v "$chains" << 'EOF' || { echo "equivalence: FAIL, the netlist copy could not be made"; exit 1; }
import re
import sys

source, target, chains = sys.argv[1], sys.argv[2], sys.argv[3] == "1"
text = open(source).read()
if chains:
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = header.group(1)
    kept, count = re.subn(r",\s*scan_out\b", "", ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, declared = re.subn(r"\boutput\s*(\[[^]]*\])?\s*scan_out\s*;", r"wire \1 scan_out;", text, count=1)
    if count != 1 or declared != 1:
        sys.exit("scan_out is not a port of the netlist")

# Take out the spare flops whose D is still on their group's tie cell. Such a flop
# drives only the next flop's scan input, which scan_en = 0 ignores, and left in it
# kept the search from relating the registers of the eco1 layout.
spares = []
def unused_spare(match):
    d = re.search(r"\.D\(\s*([^()\s]*)\s*\)", match.group(0))
    qn = re.search(r"\.QN\(\s*([^()\s]*)\s*\)", match.group(0))
    if d and qn and re.fullmatch(r"spare_\w+_low", d.group(1)):
        spares.append(qn.group(1))
        return ""
    return match.group(0)
text = re.sub(r"\n\s*SDF\w+ spare_\w+_flop \(.*?\);", unused_spare, text, flags=re.S)
for net in spares:
    text = re.sub(r"\(\s*" + re.escape(net) + r"\s*\)", "(1'b0)", text)
print(f"equivalence: {len(spares)} unused spare flops left out of the netlist copy")
open(target, "w").write(text)
EOF
cp -r "$stages" in/stages

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $SLOW_LIB_FILES | sed 's/, $//')]"
  echo "mode: replace"
  [ $chains = 1 ] && echo "constants: {scan_en: 0}"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $budget"
  echo "threads: $threads"
  echo "report_json: 'report.json'"
  echo "log_file: 'checker.log'"
} > job.yaml
echo "equivalence: job in $work/job.yaml (chains: $([ $chains = 1 ] && echo yes || echo no), budget $budget s)"

# Prove, with a hard stop past the budget
echo "equivalence: proving"
timeout $((budget + 300)) eqcheck --config job.yaml > checker.out 2>&1
status=$?
grep -E 'Verdict:' checker.out | sed -E 's/^\[[^]]*\] \[[a-z]+\] \[eqcheck\] //; s/^/equivalence: /'
seconds=$(( $(date +%s) - start ))
if [ $status -eq 0 ]; then
  echo "equivalence: PASS, $netlist equals the RTL ($seconds s)"
  exit 0
fi
tail -n 15 checker.out
echo "equivalence: FAIL, exit $status for $netlist ($seconds s, log $work/checker.out)"
exit 1
