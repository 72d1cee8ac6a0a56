#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
TABLE = os.path.join(ROOT, "tests", "formal", "mutants.json")
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "models", "ICGx2_ASAP7_75t_L.sv")
FINAL_PATCH = os.path.join(ROOT, "eco", "final.patch")

# The shortest reset at the pin keeps every unit in reset for two cycles. The
# step needs only two steps of induction: one reset cycle from any state already
# leaves every window start at 0.
RESET_CYCLES = 2
DEPTH = 2

# A step that fails induction is searched for a trace this many cycles deep.
SEARCH_DEPTH = 16


class ProofError(Exception):
    pass


def run(command, log, cwd, limit=None):
    """Run a tool; on time-out end it and its solvers and return None."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


# Sources

def prepare_rtl(revision, folder):
    """Copy the RTL of a revision, the final one patched as the Makefile does."""
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    if revision == "final":
        with open(FINAL_PATCH) as patch:
            result = subprocess.run(["patch", "-s", "-p1", "-d", folder], stdin=patch)
        if result.returncode != 0:
            raise ProofError("eco/final.patch does not apply")
    return rtl


def write_mutant(rtl, mutant, folder):
    """Write the mutated module under the name <module>_mutant."""
    with open(os.path.join(rtl, mutant["file"])) as handle:
        text = handle.read()
    found = text.count(mutant["original"])
    if found != 1:
        raise ProofError("the original text of %s occurs %d times in %s" % (mutant["name"], found, mutant["file"]))
    text = text.replace(mutant["original"], mutant["mutated"])
    header = "module %s\n" % mutant["module"]
    if text.count(header) != 1:
        raise ProofError("module %s is not declared once in %s" % (mutant["module"], mutant["file"]))
    text = text.replace(header, "module %s_mutant\n" % mutant["module"])
    path = os.path.join(folder, "%s_mutant.sv" % mutant["module"])
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Both sides of the miter

SIDE_SCRIPT = """\
read_slang -G MUTANT={flag} --top {scope} {files}
hierarchy -top {scope}
proc
flatten
opt_clean
formalff -declockgate
opt_clean
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$_DLATCH_* t:$_DLATCHSR_*
memory -nomap
memory_map
opt_clean
select -assert-none t:$mem* t:$aldff* t:$adff* t:$dffsr*
write_json {side}_flops.json
dffunmap
select -assert-none t:$dffe t:$sdff* t:$aldff* t:$adff* t:$dffsr* t:$ff
rename {scope} {side}
opt_clean -purge
expose -dff -evert-dff {side}
opt_clean -purge
select -assert-none t:$dff
write_rtlil {side}.il
write_json {side}.json
"""


def check_one_clock(path, side):
    """Every flip-flop must be clocked by clk once the clock gates are folded into enables."""
    with open(path) as handle:
        design = json.load(handle)
    for module in design["modules"].values():
        clock = module["netnames"].get("clk", {}).get("bits")
        for name, cell in module["cells"].items():
            if "CLK" in cell["connections"] and cell["connections"]["CLK"] != clock:
                raise ProofError("%s: flip-flop %s is not clocked by clk" % (side, name))


def build_side(side, flag, scope, files, folder):
    script = os.path.join(folder, "%s.ys" % side)
    with open(script, "w") as handle:
        handle.write(SIDE_SCRIPT.format(flag=flag, scope=scope, files=" ".join(files), side=side))
    status = run(["yosys", "-q", "-s", script], os.path.join(folder, "%s.log" % side), folder)
    if status != 0:
        raise ProofError("yosys failed on the %s side, see %s/%s.log" % (side, folder, side))
    check_one_clock(os.path.join(folder, "%s_flops.json" % side), side)
    with open(os.path.join(folder, "%s.json" % side)) as handle:
        module = json.load(handle)["modules"][side]
    return {name: (port["direction"], len(port["bits"])) for name, port in module["ports"].items()}


# Miter

def escaped(name):
    return "\\%s " % name


def write_miter(ports, resets, path):
    """Write the miter of the two sides, with the registers held outside them.

    The registers of the original side feed both sides from the third cycle on,
    so that the mutated side is judged in every state that the original design
    reaches. Until then the mutated side runs on its own registers, which start
    equal to the original ones, so that the reset itself is checked too.
    """
    registers = sorted(name[:-2] for name, (direction, _) in ports.items() if direction == "input" and name.endswith(".q"))
    inputs = sorted(name for name, (direction, _) in ports.items()
                    if direction == "input" and not name.endswith(".q") and name not in ("clk", "check_invariants"))
    outputs = sorted(name for name, (direction, _) in ports.items() if direction == "output" and not name.endswith((".d", ".c")))
    for name in registers:
        if ports.get(name + ".d", ("", 0))[0] != "output":
            raise ProofError("register %s has no next-state output" % name)
    missing = [name for name in resets if name not in inputs]
    if missing:
        raise ProofError("reset inputs %s are not inputs of the scope" % ", ".join(missing))

    lines = ["// Mutant miter, written by scripts/mutant_proof.py", ""]
    lines.append("// The reset task runs the mutated side on its own registers through the reset.")
    lines.append("// The step task runs it on the original registers in every cycle.")
    lines.append("module mutant_miter (")
    lines.append("  input clk%s" % ("," if inputs else ""))
    for index, name in enumerate(inputs):
        width = ports[name][1]
        lines.append("  input [%d:0] %s%s" % (width - 1, escaped(name), "," if index < len(inputs) - 1 else ""))
    lines.append(");")
    lines.append("")
    lines.append("  reg [1:0] cycles = 2'd0;")
    lines.append("  wire checked = (cycles >= 2'd%d);" % RESET_CYCLES)
    lines.append("  always @(posedge clk) if (cycles != 2'd3) cycles <= cycles + 2'd1;")
    lines.append("`ifdef STEP")
    lines.append("  wire shared = 1'b1;")
    lines.append("`else")
    lines.append("  wire shared = checked;")
    lines.append("`endif")
    lines.append("")
    for name in registers:
        width = ports[name + ".q"][1]
        lines.append("  reg [%d:0] %s;" % (width - 1, escaped("original." + name)))
        lines.append("  reg [%d:0] %s;" % (width - 1, escaped("mutant." + name)))
        lines.append("  wire [%d:0] %s;" % (width - 1, escaped("original_next." + name)))
        lines.append("  wire [%d:0] %s;" % (width - 1, escaped("mutant_next." + name)))
        lines.append("  always @(posedge clk) %s <= %s;" % (escaped("original." + name), escaped("original_next." + name)))
        lines.append("  always @(posedge clk) %s <= %s;" % (escaped("mutant." + name), escaped("mutant_next." + name)))
    for name in outputs:
        width = ports[name][1]
        lines.append("  wire [%d:0] %s;" % (width - 1, escaped("original_out." + name)))
        lines.append("  wire [%d:0] %s;" % (width - 1, escaped("mutant_out." + name)))
    lines.append("")
    for side in ("original", "mutant"):
        connections = [".clk(clk)", ".check_invariants(checked)"]
        connections += [".%s(%s)" % (escaped(name), escaped(name)) for name in inputs]
        for name in registers:
            if side == "original":
                state = escaped("original." + name)
            else:
                state = "(shared ? %s : %s)" % (escaped("original." + name), escaped("mutant." + name))
            connections.append(".%s(%s)" % (escaped(name + ".q"), state))
            connections.append(".%s(%s)" % (escaped(name + ".d"), escaped(side + "_next." + name)))
        connections += [".%s(%s)" % (escaped(name), escaped(side + "_out." + name)) for name in outputs]
        lines.append("  %s u_%s (" % (side, side))
        lines.append("    " + ",\n    ".join(connections))
        lines.append("  );")
        lines.append("")

    # Start from one state, hold the resets low, then compare
    lines.append("  always @* begin")
    lines.append("    if (cycles == 2'd0) begin")
    for name in registers:
        lines.append("      assume (%s == %s);" % (escaped("mutant." + name), escaped("original." + name)))
    lines.append("    end")
    lines.append("    if (!checked) begin")
    for name in resets:
        lines.append("      assume (%s == 1'b0);" % escaped(name))
    lines.append("    end")
    lines.append("    if (cycles == 2'd%d) begin" % RESET_CYCLES)
    for name in registers:
        lines.append("      assert (%s == %s);  // register %s after the reset" % (escaped("mutant." + name), escaped("original." + name), name))
    lines.append("    end")
    lines.append("    if (checked) begin")
    for name in outputs:
        lines.append("      assert (%s == %s);  // output %s" % (escaped("mutant_out." + name), escaped("original_out." + name), name))
    for name in registers:
        lines.append("      assert (%s == %s);  // next state of register %s" % (escaped("mutant_next." + name), escaped("original_next." + name), name))
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    checks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if "assert" in line and "//" in line:
                checks[number] = line.split("//", 1)[1].strip()
    return registers, outputs, checks


SBY_FILE = """\
[tasks]
reset
step
search

[options]
reset: mode bmc
reset: depth {reset_depth}
step: mode prove
step: depth {depth}
search: mode bmc
search: depth {search_depth}

[engines]
reset: smtbmc yices
step: {engine}
search: smtbmc yices

[script]
read_rtlil original.il
read_rtlil mutant.il
reset: read_verilog -formal mutant_miter.v
step: read_verilog -formal -DSTEP mutant_miter.v
search: read_verilog -formal -DSTEP mutant_miter.v
prep -flatten -top mutant_miter
opt_merge -share_all
opt -keepdc -fast

[files]
original.il
mutant.il
mutant_miter.v
"""


def prove(mutant, revision, out, limit, engine):
    table = load_table()
    scope = table["scopes"][mutant["scope"]]
    folder = os.path.join(out, revision, mutant["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    rtl = prepare_rtl(revision, folder)
    mutated = write_mutant(rtl, mutant, folder)
    harness = os.path.join(ROOT, scope["harness"])
    files = [os.path.join(rtl, name) for name in scope["rtl"]] + [CLOCK_GATE_MODEL, harness]
    print("mutant-proof: %s %s: %s" % (revision, mutant["name"], mutant["change"]), flush=True)

    original_ports = build_side("original", 0, mutant["scope"], files, folder)
    mutant_ports = build_side("mutant", 1, mutant["scope"], files + [mutated], folder)
    if original_ports != mutant_ports:
        differing = sorted(set(original_ports.items()) ^ set(mutant_ports.items()))
        raise ProofError("the two sides differ in registers or ports: %s" % ", ".join(name for name, _ in differing[:10]))
    registers, outputs, checks = write_miter(original_ports, scope["resets"], os.path.join(folder, "mutant_miter.v"))
    bits = sum(original_ports[name + ".q"][1] for name in registers)
    print("mutant-proof:   miter of %d registers (%d bits) and %d outputs, induction depth %d"
          % (len(registers), bits, len(outputs), DEPTH), flush=True)

    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write(SBY_FILE.format(reset_depth=RESET_CYCLES + 1, depth=DEPTH, search_depth=SEARCH_DEPTH, engine=engine))

    # Check the reset, then the step from every state after it
    proved = True
    for task in ("reset", "step", "search"):
        if task == "search" and proved:
            break
        log_path = os.path.join(folder, "proof_%s.log" % task)
        start = time.time()
        status = run(["sby", "-f", "proof.sby", task], log_path, folder, limit)
        seconds = time.time() - start
        with open(log_path) as handle:
            log = handle.read()
        verdict = re.search(r"DONE \((\w+), rc=\d+\)", log)
        verdict = verdict.group(1) if verdict else ("TIMEOUT" if status is None else "ERROR")
        # Name the checks that a trace breaks; an induction failure alone is no trace
        if task != "step":
            for line, step in re.findall(r"failed assertion \S+ at mutant_miter\.v:(\d+)\.\S+ step (\d+)", log):
                print("mutant-proof:   cycle %s differs: %s" % (step, checks.get(int(line), "line %s" % line)))
            for source, line, step in re.findall(r"failed assertion \S+ at (\S+\.sv):(\d+)\S* step (\d+)", log):
                print("mutant-proof:   cycle %s breaks the assertion at %s line %s" % (step, os.path.basename(source), line))
            for trace in re.findall(r"counterexample trace[^:]*: (\S+)", log):
                print("mutant-proof:   trace in %s" % os.path.join(folder, trace))
        if task == "search":
            found = "a trace" if verdict == "FAIL" else "no trace within %d cycles" % SEARCH_DEPTH
            print("mutant-proof:   search found %s in %.0f s, log in %s" % (found, seconds, log_path), flush=True)
            break
        passed = status == 0 and verdict == "PASS"
        print("mutant-proof:   %-5s %s in %.0f s (%s), log in %s" % (task, "passed" if passed else "FAILED", seconds,
                                                                   verdict, log_path), flush=True)
        if not passed:
            proved = False
            if task == "reset":
                break
    print("mutant-proof:   %s" % ("PROVED" if proved else "NOT PROVED"), flush=True)
    return proved


def load_table():
    with open(TABLE) as handle:
        return json.load(handle)


def main():
    parser = argparse.ArgumentParser(description="Prove that mutants of the RTL change no output from reset on.")
    parser.add_argument("--revision", choices=("base", "final"), action="append")
    parser.add_argument("--mutant", action="append", help="a mutant of tests/formal/mutants.json (default: every survivor)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutant-proof"))
    parser.add_argument("--limit", type=int, default=1200, help="seconds for each proof")
    parser.add_argument("--engine", default="smtbmc yices", help="engine line of the step task")
    arguments = parser.parse_args()

    table = load_table()
    known = {mutant["name"]: mutant for mutant in table["mutants"]}
    if arguments.mutant:
        unknown = [name for name in arguments.mutant if name not in known]
        if unknown:
            parser.error("unknown mutants: %s" % ", ".join(unknown))
        chosen = [known[name] for name in arguments.mutant]
    else:
        chosen = [mutant for mutant in table["mutants"] if mutant["survivor"]]
    revisions = arguments.revision or ["base", "final"]
    missing = [tool for tool in ("yosys", "sby", "yosys-smtbmc", "yices-smt2", "patch") if shutil.which(tool) is None]
    if missing:
        print("mutant-proof: FAILED: %s not on PATH" % ", ".join(missing))
        return 1

    failed = []
    for revision in revisions:
        for mutant in chosen:
            try:
                proved = prove(mutant, revision, os.path.abspath(arguments.out), arguments.limit, arguments.engine)
            except ProofError as error:
                print("mutant-proof:   ERROR %s" % error)
                proved = False
            if not proved:
                failed.append("%s %s" % (revision, mutant["name"]))
    if failed:
        print("mutant-proof: FAILED: %s" % ", ".join(failed))
        return 1
    print("mutant-proof: every mutant proved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
