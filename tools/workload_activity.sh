#!/bin/bash
# Workload activity of a netlist in Verilator

set -u
cd "$(dirname "$0")/.."
label=${STAGE:-workload activity}

usage() {
  echo "usage: tools/workload_activity.sh --netlist NETLIST --package PKG.sv --cases DIR --test NAME"
  echo "       --period-ps PS --out DIR"
  exit 2
}

# Read the options
netlist=""
package=""
cases=""
test_name=""
period_ps=""
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) [ $# -ge 2 ] || usage; netlist=$2; shift 2 ;;
    --package) [ $# -ge 2 ] || usage; package=$2; shift 2 ;;
    --cases) [ $# -ge 2 ] || usage; cases=$2; shift 2 ;;
    --test) [ $# -ge 2 ] || usage; test_name=$2; shift 2 ;;
    --period-ps) [ $# -ge 2 ] || usage; period_ps=$2; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out=$2; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$netlist" ] && [ -n "$package" ] && [ -n "$cases" ] && [ -n "$test_name" ] && [ -n "$period_ps" ] \
  && [ -n "$out" ] || usage
for file in "$netlist" "$package" "$cases/$test_name.cyc" "$cases/$test_name.ops"; do
  [ -s "$file" ] || { echo "$label: FAIL, no $file"; exit 1; }
done
command -v verilator > /dev/null || { echo "$label: FAIL, verilator is not on PATH"; exit 1; }
threads=${NUM_CORES:-4}
start=$(date +%s)
mkdir -p "$out"
rm -rf "$out/obj" "$out/workload.vcd" "$out/activity.saif"

# Take the PDK's models for the cells and the testbench's model for the macro. Only the
# cells' ports are traced, because their inner wires would double the build.
echo "$label: cell models for $netlist"
python3 scripts/cell_models.py "$netlist" --out "$out/cells.v" --provided tb/models/fakeram_32x46.sv || exit 1
awk '
  /^[ \t]*module[ \t]/ { print; state = 1; next }
  state == 1 && NF && !/^[ \t]*(input|output)[ \t]/ { print "/* verilator tracing_off */"; state = 2 }
  state == 2 && /^[ \t]*endmodule/ { print; print "/* verilator tracing_on */"; state = 0; next }
  { print }
' "$out/cells.v" > "$out/cells_traced.v"

# Dump the testbench and the netlist under it from the first cycle
cat > "$out/activity_top.sv" <<'EOF'
module activity_top;
  idu_tb bench ();
  string dump;
  initial begin
    if (!$value$plusargs("activity_dump=%s", dump))
      dump = "workload.vcd";
    $dumpfile(dump);
    $dumpvars(0, bench);
  end
endmodule
EOF

# Build the testbench on the netlist
echo "$label: building the testbench on the netlist, log in $out/build.log"
if ! verilator --binary --timing --trace-vcd --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps -j "$threads" --top-module activity_top -Mdir "$out/obj" -o activity \
    "$package" "$out/cells_traced.v" tb/models/fakeram_32x46.sv "$netlist" tb/idu_tb.sv \
    "$out/activity_top.sv" > "$out/build.log" 2>&1; then
  grep -E '^%Error' "$out/build.log" | head -n 20
  echo "$label: FAIL, the build stopped, see $out/build.log"
  exit 1
fi
echo "$label: built in $(( $(date +%s) - start )) s"

# Run the workload, which must pass as it does on the RTL
period_ns=$(awk -v ps="$period_ps" 'BEGIN { printf "%.3f", ps / 1000 }')
echo "$label: running $test_name from $cases at $period_ns ns, log in $out/run.log"
timeout 600 "$out/obj/activity" "+cases=$cases" "+test=$test_name" "+period_ns=$period_ns" \
  "+activity_dump=$out/workload.vcd" > "$out/run.log" 2>&1
status=$?
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|^%Error|^%Fatal' "$out/run.log"; then
  grep -E '^(MISMATCH|CASE ERROR|watchdog|%Error)' "$out/run.log" | head -n 10
  echo "$label: FAIL, the workload did not pass on the netlist (exit $status), see $out/run.log"
  exit 1
fi
grep -E '^window [0-9]+:|^FIGURE bundles_per_cycle ' "$out/run.log" | sed "s/^/$label: /"

# Count the activity over the cycles that the testbench measures
python3 tools/workload_saif.py "$out/workload.vcd" --out "$out/activity.saif" \
  --scope activity_top.bench.dut --clock activity_top.bench.clk --window activity_top.bench.measuring \
  --saif-scope idu_tb/dut --period "$period_ps" | sed "s/^/$label: /"
[ "${PIPESTATUS[0]}" -eq 0 ] || { echo "$label: FAIL, no SAIF written"; exit 1; }
rm -rf "$out/workload.vcd" "$out/obj"
echo "$label: $out/activity.saif written in $(( $(date +%s) - start )) s"
