#!/usr/bin/env python3
"""Failing endpoints of a stage grouped by class, as reStructuredText tables."""

import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import path_classes

MACRO = "fakeram_32x46"


def unit(name):
    """Top-level unit of a pin or port name."""
    instance = name.rsplit("/", 1)[0] if "/" in name else ""
    if not instance:
        return "port"
    head = instance.split(".")[0]
    return head if head.startswith("u_") or head.startswith("gen_") else "top"


def kind(start, end):
    start_port = "/" not in start
    end_port = "/" not in end
    start_macro = ".u_macro/" in start
    end_macro = ".u_macro/" in end
    if start_port and end_port:
        return "input to output"
    if start_port:
        return "input to macro" if end_macro else "input to register"
    if end_port:
        return "macro to output" if start_macro else "register to output"
    if end_macro:
        return "into the macros"
    if start_macro:
        return "out of the macros"
    return "register to register"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with work_list.tsv and worst.rpt")
    parser.add_argument("--def", dest="def_file", help="the stage's DEF, for the spans")
    parser.add_argument("--counts", action="store_true", help="count the endpoints of each group alone")
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the endpoints and group them
    table_file = os.path.join(arguments.folder, "work_list.tsv")
    if not os.path.isfile(table_file):
        sys.exit(f"work-list: FAILED: missing {table_file}")
    with open(table_file) as handle:
        ends = list(csv.DictReader(handle, delimiter="\t"))
    groups = {}
    for end in ends:
        key = (kind(end["start"], end["end"]), unit(end["start"]), unit(end["end"]))
        groups.setdefault(key, []).append(end)
    print(f"work-list: {len(ends)} endpoints in {len(groups)} groups")
    if arguments.counts:
        write_counts(groups, arguments)
        return
    if not arguments.def_file:
        sys.exit("work-list: FAILED: --def is needed unless --counts is given")
    with open(os.path.join(arguments.folder, "clocks.txt")) as handle:
        ideal = handle.read().strip() == "ideal"

    # Measure the worst path of each group from the full report
    paths = {(path.start, path.end): path
             for path in path_classes.read_paths(os.path.join(arguments.folder, "worst.rpt"))}
    by_end = {path.end: path for path in paths.values()}
    names = set()
    for path in by_end.values():
        for _, pin, cell in path_classes.pin_rows(path.launch):
            names.add(pin if cell == "port" else pin.rsplit("/", 1)[0])
    places = path_classes.read_places(arguments.def_file, names)

    rows = []
    for key, members in sorted(groups.items(), key=lambda item: min(float(end["slack_ps"]) for end in item[1])):
        worst = min(members, key=lambda end: float(end["slack_ps"]))
        end_instance = worst["end"].rsplit("/", 1)[0] if "/" in worst["end"] else worst["end"]
        path = by_end.get(worst["end"]) or by_end.get(end_instance)
        if path is None:
            sys.exit(f"work-list: FAILED: the worst path to {worst['end']} is not in worst.rpt")
        figures = path_classes.measure(path, places, MACRO)
        skew = None if ideal else path_classes.skew_of(figures)
        if ideal:
            figures["capture"] = None
        rows.append([
            key[0], f"{key[1]} to {key[2]}", str(len(members)), f"{float(worst['slack_ps']):+.1f}",
            f"``{worst['start']}``", f"``{worst['end']}``", str(figures["depth"]), f"{figures['wire']:.0f}",
            f"{figures['span']:.0f}", "" if skew is None else f"{skew:+.0f}",
            path_classes.limit(figures, "setup")])

    header = ["Class", "Units", "Endpoints", "Worst (ps)", "Start", "End", "Cells", "Wire (ps)", "Span (um)",
              "Skew (ps)", "Limited by"]
    lines = [f".. list-table:: {arguments.title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"work-list: wrote {arguments.out}")


def write_counts(groups, arguments):
    rows = []
    for key, members in sorted(groups.items(), key=lambda item: min(float(end["slack_ps"]) for end in item[1])):
        worst = min(members, key=lambda end: float(end["slack_ps"]))
        rows.append([key[0], f"{key[1]} to {key[2]}", str(len(members)), f"{float(worst['slack_ps']):+.1f}",
                     f"``{worst['start']}``", f"``{worst['end']}``"])
    lines = [f".. list-table:: {arguments.title}", "   :header-rows: 1", ""]
    for row in [["Class", "Units", "Endpoints", "Worst (ps)", "Start", "End"]] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"work-list: wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (path_classes.ReportError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"work-list: FAILED: {error}")
