#!/usr/bin/env python3
# Hand-off views of one revision

import argparse
import csv
import hashlib
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_checks
import layout_files

MANIFEST = "manifest.csv"
COLUMNS = ["file", "revision", "corner", "mode", "size", "sha256", "made"]

# Timing corners: the name in the hand-off, the flow's name and its Liberty list
CORNERS = [("SS", "slow", "SLOW_LIB_FILES"), ("TT", "typical", "TYPICAL_LIB_FILES"), ("FF", "fast", "FAST_LIB_FILES")]

# Functional clock of the revision in ps, as make exports it
FUNC_CLOCK = b"create_clock -name clk -period " + os.environ.get("IDU_PERIOD_PS", "952").encode()


class View:
    def __init__(self, name, source, corner, mode, made, signature):
        self.name = name
        self.source = source
        self.corner = corner
        self.mode = mode
        self.made = made
        self.signature = signature


def model_view(corner, flow_corner):
    return View(f"idu_{flow_corner}.lib", f"final/idu_{flow_corner}.lib", corner, "func",
                f"flow/timing_model.tcl: write_timing_model in a session with the {corner} libraries alone, "
                "on the routed database with idu.spef and idu_func_model.sdc",
                b"library (idu_" + flow_corner.encode())


# Each view with the file that the flow wrote, relative to the build folder, and the
# text that its first kilobytes must hold
VIEWS = [
    View("idu.gds", "final/idu.gds", "all", "all",
         "flow/final.tcl: the routed DEF streamed with the kit's cell layouts by flow/gds_merge.py, "
         "the 32 fakeram_32x46 macros as empty cells", b"\x00\x06\x00\x02"),
    View("idu.lef", "final/idu.lef", "all", "all",
         "flow/final.tcl: write_abstract_lef -bloat_occupied_layers on the routed database, with each signal "
         "pin and its way to the die edge opened by scripts/abstract_pins.py, clear of the rest by the layer's "
         "widest spacing, and other nets' metal inside the openings kept from write_abstract_lef -bloat_factor 0",
         b"MACRO idu"),
    View("idu.v", "final/idu.v", "all", "all",
         "flow/final.tcl: write_verilog of the routed database without taps, fill and decap cells", b"module idu"),
    View("idu.spef", "final/idu.spef", "all", "all",
         "flow/final.tcl: extract_parasitics with the kit's rcx_patterns.rules, whose single process corner "
         "serves SS, TT and FF alike", b"*SPEF"),
    *[model_view(corner, flow_corner) for corner, flow_corner, _ in CORNERS],
    View("idu_func.sdc", "final/idu.sdc", "all", "func",
         "flow/final.tcl: write_sdc after constraints/idu_func.sdc on the routed database with all three "
         "corners loaded, port delays referred to the register nearest the mean clock arrival",
         FUNC_CLOCK),
    View("idu_func_model.sdc", "final/reports/idu_model.sdc", "all", "func",
         "flow/final.tcl: idu_func.sdc without its set_driving_cell lines, as the timing models were written",
         FUNC_CLOCK),
    View("idu_shift.sdc", "handoff-sdc/idu_shift.sdc", "all", "shift",
         "flow/handoff_sdc.tcl: write_sdc after constraints/idu_shift.sdc on the routed database, "
         "loaded as for idu_func.sdc", b"create_clock -name clk -period 10000"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def collect(arguments):
    missing = [view.source for view in VIEWS if not os.path.isfile(os.path.join(arguments.build, view.source))]
    if missing:
        for source in missing:
            print(f"handoff: FAIL, {os.path.join(arguments.build, source)} is missing")
        return 1

    # Start from an empty folder, so that no view of an earlier build is left behind
    if os.path.isdir(arguments.out):
        shutil.rmtree(arguments.out)
    os.makedirs(arguments.out)

    # Copy each view and write its manifest row
    rows = []
    for view in VIEWS:
        target = os.path.join(arguments.out, view.name)
        shutil.copyfile(os.path.join(arguments.build, view.source), target)
        rows.append({"file": view.name, "revision": arguments.revision, "corner": view.corner, "mode": view.mode,
                     "size": os.path.getsize(target), "sha256": sha256(target), "made": view.made})
        print(f"handoff: {view.name:20} from {os.path.join(arguments.build, view.source)}")
    with open(os.path.join(arguments.out, MANIFEST), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff: {len(rows)} views of {arguments.revision} and {MANIFEST} in {arguments.out}")
    return 0


def check(arguments):
    faults = []

    # Every view present, not empty, and of its kind
    for view in VIEWS:
        path = os.path.join(arguments.folder, view.name)
        if not os.path.isfile(path):
            faults.append(f"{view.name} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{view.name} is empty")
        else:
            with open(path, "rb") as handle:
                head = handle.read(1 << 16)
            if view.signature not in head:
                faults.append(f"{view.name} does not hold {view.signature!r} near its start")
            else:
                print(f"handoff views: pass  {view.name:20} {os.path.getsize(path):>12,} bytes")

    # The manifest names every view once, for this revision, with its present size and sum
    path = os.path.join(arguments.folder, MANIFEST)
    rows = []
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        faults.append(f"{MANIFEST} is missing or empty")
    else:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    listed = {row.get("file"): row for row in rows}
    for view in VIEWS:
        row = listed.get(view.name)
        target = os.path.join(arguments.folder, view.name)
        if row is None:
            faults.append(f"{MANIFEST} does not list {view.name}")
        elif row["revision"] != arguments.revision:
            faults.append(f"{MANIFEST} gives {view.name} as revision {row['revision']}")
        elif os.path.isfile(target) and (int(row["size"]) != os.path.getsize(target) or row["sha256"] != sha256(target)):
            faults.append(f"{view.name} differs from its {MANIFEST} row")
    extra = sorted(set(listed) - {view.name for view in VIEWS})
    if extra or len(rows) != len(listed):
        faults.append(f"{MANIFEST} lists unknown or repeated files: {' '.join(extra)}")

    # Abstract against the routed DEF
    lef = os.path.join(arguments.folder, "idu.lef")
    routed = os.path.join(arguments.build, "final", "idu.def")
    if os.path.isfile(lef):
        found, summary = handoff_checks.check_abstract(lef, routed, layout_files.kit_lefs()[0])
        faults += [f"idu.lef: {fault}" for fault in found]
        if not found:
            print(f"handoff views: pass  idu.lef against {routed}: {summary}")

    # Each mode's constraints against the netlist at SS
    netlist = os.path.join(arguments.folder, "idu.v")
    constraints = [os.path.join(arguments.folder, view.name) for view in VIEWS if view.name.endswith(".sdc")]
    libraries = os.environ.get("SLOW_LIB_FILES", "").split()
    if not libraries:
        faults.append("SLOW_LIB_FILES is not set, so the constraints were not read")
    elif os.path.isfile(netlist) and all(os.path.isfile(path) for path in constraints):
        found = handoff_checks.check_constraints(constraints, netlist, libraries, arguments.sta)
        for path, messages in found.items():
            name = os.path.basename(path)
            faults += [f"{name}: {message}" for message in messages]
            if not messages:
                print(f"handoff views: pass  {name:20} read on idu.v at SS with no warning or error")

    for fault in faults[:handoff_checks.SHOWN]:
        print(f"handoff views: FAIL  {fault}")
    if len(faults) > handoff_checks.SHOWN:
        print(f"handoff views: FAIL  and {len(faults) - handoff_checks.SHOWN} more")
    if faults:
        print(f"handoff views: FAILED, {len(faults)} fault{'' if len(faults) == 1 else 's'} in {arguments.folder}")
        return 1
    print(f"handoff views: passed, {len(VIEWS)} views of {arguments.revision} and their {MANIFEST}, the abstract "
          f"against the routed DEF and {len(constraints)} constraint files against the netlist")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Collect the hand-off views of one revision from its build "
                                                 "folder with a manifest, or check a hand-off folder.")
    commands = parser.add_subparsers(dest="command", required=True)
    collecting = commands.add_parser("collect")
    collecting.add_argument("--revision", required=True)
    collecting.add_argument("--build", required=True)
    collecting.add_argument("--out", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("--revision", required=True)
    checking.add_argument("--build", help="build folder of the revision (default: beside the hand-off folder, "
                                          "as make handoff places it)")
    checking.add_argument("--sta", default="sta")
    checking.add_argument("folder")
    arguments = parser.parse_args()
    if arguments.command == "check" and arguments.build is None:
        root = os.path.dirname(os.path.dirname(os.path.normpath(arguments.folder)))
        arguments.build = root if arguments.revision == "base" else os.path.join(root, f"revision-{arguments.revision}")
    return collect(arguments) if arguments.command == "collect" else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
