#!/usr/bin/env python3
# SLVT share of the cells

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files
import scan_chains

LIMIT_PCT = 32.0
SLVT = re.compile(r"_SL$")
ALLOWED = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "slvt_sequential.txt")
LISTED_AT_MOST = 50

# Taps, fill and decap cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(L|R|SL)$")


def read_allowed(path):
    """Read instance-name patterns, each with its reason, into (pattern, regex, reason) rows."""
    rows = []
    missing = []
    for number, line in enumerate(open(path), 1):
        pattern, _, reason = line.partition("#")
        pattern = pattern.strip()
        if not pattern:
            continue
        if not reason.strip():
            missing.append(f"line {number}: {pattern}")
        regex = re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        rows.append((pattern, regex, reason.strip()))
    return rows, missing


def main():
    parser = argparse.ArgumentParser(description="Count the SLVT cells of a netlist or DEF against the limit, "
                                     "and hold its sequential SLVT cells to the allowed list.")
    parser.add_argument("design", help="Verilog netlist or DEF")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--max-cells", type=int, help="fail above this many SLVT cells")
    parser.add_argument("--allowed", default=ALLOWED,
                        help="instance-name patterns of the sequential SLVT cells allowed, each with its reason")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.design):
        print(f"slvt share: FAIL, no file {arguments.design}")
        return 1
    if not os.path.exists(arguments.allowed):
        print(f"slvt share: FAIL, no list of allowed sequential SLVT cells {arguments.allowed}")
        return 1
    listing = os.path.relpath(arguments.allowed)
    allowed, unexplained = read_allowed(arguments.allowed)
    if unexplained:
        print(f"slvt share: FAIL, patterns without a reason in {listing}: {'; '.join(unexplained)}")
        return 1

    # Read the instances and their masters
    library = layout_files.read_lef(layout_files.kit_lefs())
    if arguments.design.endswith(".def"):
        instances = {name.replace("\\", ""): component.master
                     for name, component in layout_files.read_def(arguments.design).components.items()}
    else:
        instances = dict(scan_chains.from_verilog(arguments.design, library).masters)
    unknown = sorted({master for master in instances.values() if master not in library.macros})
    if unknown:
        print(f"slvt share: FAIL, no LEF for {' '.join(unknown[:5])}")
        return 1

    # Count the share of all standard cells
    cells = {name: master for name, master in instances.items()
             if library.macros[master].cell_class != "BLOCK" and not PHYSICAL.match(master)}
    if not cells:
        print(f"slvt share: FAIL, no standard cells in {arguments.design}")
        return 1
    slvt = {name: master for name, master in cells.items() if SLVT.search(master)}
    share = 100.0 * len(slvt) / len(cells)
    print(f"slvt share: {len(slvt)} of {len(cells)} standard cells are SLVT, {share:.1f}% "
          f"({len(instances) - len(cells)} macros and physical cells left out)")

    # Split off the sequential cells, whose masters have a clock pin in the LEF
    sequential = {name: master for name, master in slvt.items()
                  if any(pin.use == "CLOCK" for pin in library.macros[master].pins.values())}
    print(f"slvt share: {len(slvt) - len(sequential)} combinational and {len(sequential)} sequential SLVT cells "
          f"(flip-flops, scan flops, latches and clock gates)")

    # Hold the sequential ones to the allowed list
    unlisted = []
    used = set()
    for number, name in enumerate(sorted(sequential)):
        pattern = next((pattern for pattern, regex, _ in allowed if regex.match(name)), None)
        if pattern is None:
            unlisted.append(name)
        else:
            used.add(pattern)
        if number < LISTED_AT_MOST:
            verdict = f"allowed by {pattern}" if pattern else "NOT ALLOWED"
            print(f"slvt share:   {name} {sequential[name]}, {verdict}")
    if len(sequential) > LISTED_AT_MOST:
        print(f"slvt share:   and {len(sequential) - LISTED_AT_MOST} more sequential SLVT cells")
    for pattern, _, _ in allowed:
        if pattern not in used:
            print(f"slvt share: note, {pattern} of {listing} names no sequential SLVT cell here")

    failed = False
    if unlisted:
        print(f"slvt share: FAIL, {len(unlisted)} sequential SLVT {'cell' if len(unlisted) == 1 else 'cells'} "
              f"that {listing} does not name, such as {unlisted[0]}")
        failed = True
    if share > arguments.limit:
        print(f"slvt share: FAIL, {share:.1f}% is above the {arguments.limit:.0f}% limit in {arguments.design}")
        failed = True
    if arguments.max_cells is not None and len(slvt) > arguments.max_cells:
        print(f"slvt share: FAIL, {len(slvt)} SLVT cells, above the bound of {arguments.max_cells} in {arguments.design}")
        failed = True
    if failed:
        return 1
    bound = f", {len(slvt)} SLVT cells within the bound of {arguments.max_cells}," if arguments.max_cells is not None else ""
    print(f"slvt share: PASS, {share:.1f}% is within the {arguments.limit:.0f}% limit{bound} and every sequential "
          f"SLVT cell is allowed in {arguments.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
