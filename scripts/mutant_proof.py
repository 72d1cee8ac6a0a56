#!/usr/bin/env python3
# Mutant equivalence proofs

import argparse
import concurrent.futures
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
PATCHES = {
    "base": [],
    "final": ["eco/final.patch"],
    "eco1": ["eco/final.patch", "eco/eco1.patch"],
}
EQUIVALENCE = os.path.join(ROOT, "tools", "mutant_equiv.sh")

# The shortest reset at the pin keeps every unit in reset for two cycles
CLOCK = "clk"
RESET_CYCLES = 2

# The survivor's proof searches for a relation between the two netlists' registers,
# and whether and how soon it finds one depends on the thread count. With 4 or 8
# threads the base revision's search ended without an answer in 4 of 8 runs (its
# share of the budget ran out at 620 to 810 s), and with one thread it passed in every
# run; final passed with either; eco1 took 640 s with one thread and 133 to 384 s with
# four. runs/mutant-proof.rst has the runs. Each revision's search starts with its
# count below, and one that ends without an answer is run again with the other.
SEARCHES = {"base": [1, 4], "final": [1, 4], "eco1": [4, 1]}


class ProofError(Exception):
    pass


def run(command, log, cwd, limit=None, environment=None):
    """Run a tool; on time-out end it and its children and return None."""
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                   start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


# Sources

def prepare_rtl(revision, folder):
    """Copy the RTL of a revision, patched in the Makefile's order."""
    rtl = os.path.join(folder, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    for name in PATCHES[revision]:
        with open(os.path.join(ROOT, name)) as patch:
            result = subprocess.run(["patch", "-s", "-p1", "-d", folder], stdin=patch)
        if result.returncode != 0:
            raise ProofError("%s does not apply" % name)
    return rtl


def optional_defines(scope, rtl):
    """Name the optional inputs that this revision's RTL declares, in capitals.

    The harness declares such an input only under that define, so that the older
    revisions keep their netlists without a port that drives nothing.
    """
    defines = []
    for name in scope.get("optional_inputs", []):
        declaration = re.compile(r"\binput\s+logic\s+(\[[^\]]*\]\s*)?%s\b" % re.escape(name))
        for file in scope["rtl"]:
            with open(os.path.join(rtl, file)) as handle:
                if declaration.search(handle.read()):
                    defines.append(name.upper())
                    break
    return defines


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


# Netlists of both sides

# The clock gate is read as a library cell, so that equivalence takes its function
# from the Liberty. The modules are kept and not mapped by ABC, because on flat
# netlists, and on the final revision's netlists from ABC, the survivor's proof had
# no answer within its budget, while these take about 70 s. Undefined bits are tied
# to 0 on both sides, since equivalence refuses an x on a mux input.
SIDE_SCRIPT = """\
read_liberty -lib {library}
read_slang --keep-hierarchy -G MUTANT={flag}{defines} --top {scope} {files}
hierarchy -check -top {scope}
synth -noabc -top {scope}
setundef -zero
opt_clean -purge
stat
write_verilog -noattr -noexpr {side}.v
"""


def build_side(side, flag, scope, files, defines, library, folder, limit):
    script = os.path.join(folder, "%s.ys" % side)
    with open(script, "w") as handle:
        handle.write(SIDE_SCRIPT.format(library=library, flag=flag, defines="".join(" -D " + name for name in defines),
                                        scope=scope, files=" ".join(files), side=side))
    log = os.path.join(folder, "%s.log" % side)
    status = run(["yosys", "-s", script], log, folder, limit)
    if status != 0:
        raise ProofError("yosys %s on the %s side, see %s" % ("timed out" if status is None else "failed", side, log))
    with open(log) as handle:
        cells = re.findall(r"^\s+(\d+) +cells$", handle.read(), re.M)
    return os.path.join(folder, "%s.v" % side), int(cells[-1]) if cells else 0


# Proof

def prove(mutant, revision, out, library, limit, threads):
    """Prove one mutant of one revision; return whether it was proved and the lines to print."""
    lines = []
    table = load_table()
    scope = table["scopes"][mutant["scope"]]
    folder = os.path.join(out, revision, mutant["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    rtl = prepare_rtl(revision, folder)
    mutated_source = write_mutant(rtl, mutant, folder)
    harness = os.path.join(ROOT, scope["harness"])
    files = [os.path.join(rtl, name) for name in scope["rtl"]] + [harness]
    defines = optional_defines(scope, rtl)
    lines.append("mutant-proof: %s %s: %s" % (revision, mutant["name"], mutant["change"]))
    if defines:
        lines.append("mutant-proof:   free inputs of this revision: %s" % ", ".join(name.lower() for name in defines))

    # Build both sides
    start = time.time()
    original, original_cells = build_side("original", 0, mutant["scope"], files, defines, library, folder, limit)
    mutated, mutant_cells = build_side("mutant", 1, mutant["scope"], files + [mutated_source], defines, library, folder, limit)
    lines.append("mutant-proof:   netlists of %d and %d cells in %.0f s, in %s" % (original_cells, mutant_cells,
                                                                                time.time() - start, folder))

    # Prove the outputs equal from the end of the reset, both resets active low. The
    # first search takes the revision's thread count; a search that ends without an
    # answer is followed by one with the other count. A pass or a difference decides;
    # only a pass counts.
    common = dict(os.environ,
                  EQUIV_TOP=mutant["scope"],
                  EQUIV_CLOCK=CLOCK,
                  EQUIV_RESETS=" ".join("%s=0" % name for name in scope["resets"]),
                  EQUIV_RESET_CYCLES=str(RESET_CYCLES),
                  EQUIV_LIB_FILES=library,
                  EQUIV_BUDGET_S=str(limit))
    status = None
    for attempt, count in enumerate(threads, 1):
        label = "search with %d thread%s" % (count, "" if count == 1 else "s")
        lines.append("mutant-proof:   %sproving equivalence from %d reset cycles, budget %d s, %s"
                     % ("" if attempt == 1 else "no answer, so again: ", RESET_CYCLES, limit, label))
        log = os.path.join(folder, "equivalence-t%d.log" % count)
        start = time.time()
        status = run([EQUIVALENCE, original, mutated, os.path.join(folder, "equivalence-t%d" % count)], log, folder,
                     limit + 300, dict(common, EQUIV_THREADS=str(count)))
        seconds = time.time() - start
        with open(log) as handle:
            text = handle.read()
        for line in text.splitlines():
            if line.startswith("equivalence:"):
                lines.append("  " + line)
        if status == 0:
            lines.append("mutant-proof:   EQUAL from reset on in %.0f s, log in %s" % (seconds, log))
            break
        if status == 1:
            first = re.search(r"first at (.+) \(\d+ s\)$", text, re.M)
            lines.append("mutant-proof:   DIFFERS from reset on in %.0f s, first at %s, log in %s"
                         % (seconds, first.group(1) if first else "an unnamed point", log))
            break
        lines.append("mutant-proof:   NO ANSWER in %.0f s (%s), log in %s"
                     % (seconds, "time-out" if status is None else "exit %d" % status, log))
    lines.append("mutant-proof:   %s" % ("PROVED" if status == 0 else "NOT PROVED"))
    return status == 0, lines


def prove_guarded(mutant, revision, out, library, limit, threads):
    try:
        return prove(mutant, revision, out, library, limit, threads)
    except ProofError as error:
        return False, ["mutant-proof: %s %s" % (revision, mutant["name"]), "mutant-proof:   ERROR %s" % error]


def load_table():
    with open(TABLE) as handle:
        return json.load(handle)


def clock_gate_library():
    """The slow sequential library that the Makefile exports, which holds the clock gate."""
    found = [path for path in os.environ.get("SLOW_LIB_FILES", "").split() if "_SEQ_" in os.path.basename(path)]
    return found[0] if len(found) == 1 else None


def main():
    parser = argparse.ArgumentParser(description="Prove that mutants of the RTL change no output from reset on.")
    parser.add_argument("--revision", choices=sorted(PATCHES), action="append")
    parser.add_argument("--mutant", action="append", help="a mutant of tests/formal/mutants.json (default: every survivor)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutant-proof"))
    parser.add_argument("--limit", type=int, default=1200, help="wall-clock seconds for each proof")
    parser.add_argument("--threads", type=int, action="append",
                        help="threads of a search, again for each further search after no answer (default: SEARCHES)")
    parser.add_argument("--jobs", type=int, default=3, help="proofs side by side")
    parser.add_argument("--liberty", default=clock_gate_library(),
                        help="Liberty of the clock gate (default: the sequential file of SLOW_LIB_FILES)")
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
    revisions = arguments.revision or list(PATCHES)
    if not arguments.liberty or not os.path.isfile(arguments.liberty):
        print("mutant-proof: FAILED: no Liberty of the clock gate (%s)" % (arguments.liberty or "give --liberty"))
        return 1
    missing = [tool for tool in ("yosys", "patch") if shutil.which(tool) is None]
    if missing:
        print("mutant-proof: FAILED: %s not on PATH" % ", ".join(missing))
        return 1

    # Each proof runs on its own, the proofs side by side; their lines are printed
    # whole, in the order of the revisions
    failed = []
    work = [(revision, mutant) for revision in revisions for mutant in chosen]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(prove_guarded, mutant, revision, os.path.abspath(arguments.out), arguments.liberty,
                               arguments.limit, arguments.threads or SEARCHES[revision])
                   for revision, mutant in work]
        for (revision, mutant), future in zip(work, futures):
            proved, lines = future.result()
            print("\n".join(lines), flush=True)
            if not proved:
                failed.append("%s %s" % (revision, mutant["name"]))
    if failed:
        print("mutant-proof: FAILED: %s" % ", ".join(failed))
        return 1
    print("mutant-proof: every mutant proved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
