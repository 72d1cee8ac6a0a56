#!/usr/bin/env python3
"""Worst paths by class as reStructuredText tables."""

import argparse
import os
import re
import sys

CLASSES = [
    ("reg_to_reg", "Register to register"),
    ("in_to_reg", "Input to register"),
    ("reg_to_out", "Register to output"),
    ("into_macros", "Into the macros"),
    ("out_of_macros", "Out of the macros"),
]
SETUP_CORNER = "SS"
HOLD_CORNER = "FF"
PATHS_PER_CLASS = 3
LONG_WIRE_PS = 20.0
WIRE_SHARE = 0.25
DEEP_CONE = 20
SKEW_PS = 20.0

NUMBER = r"-?\d+\.\d+"
ROW = re.compile(rf"^\s*((?:\d+\s+)?(?:{NUMBER}\s+)*{NUMBER})\s*([\^v]\s+)?(.*)$")
PIN = re.compile(r"^(\S+) \((\S+)\)$")


class ReportError(Exception):
    pass


class Path:
    def __init__(self):
        self.start = ""
        self.start_kind = ""
        self.end = ""
        self.end_kind = ""
        self.launch = []
        self.capture = []
        self.slack = None


def read_paths(file_name):
    """Split a full report_checks report into paths of rows (numbers, text)."""
    if not os.path.isfile(file_name):
        raise ReportError(f"missing {file_name}")
    with open(file_name) as handle:
        lines = handle.read().splitlines()
    paths = []
    path = None
    part = None
    for index, line in enumerate(lines):
        if line.startswith("Startpoint: "):
            path = Path()
            paths.append(path)
            path.start, path.start_kind = header(lines, index, "Startpoint: ")
            part = None
            continue
        if path is None:
            continue
        if line.startswith("Endpoint: "):
            path.end, path.end_kind = header(lines, index, "Endpoint: ")
        elif line.startswith("-----"):
            if part is None:
                part = path.launch
            elif part is path.capture:
                part = "summary"
        elif part is path.launch or part is path.capture:
            if not line.strip():
                continue
            match = ROW.match(line)
            if not match:
                raise ReportError(f"{file_name}:{index + 1}: unread row: {line.strip()}")
            numbers = [float(word) for word in match.group(1).split()]
            text = match.group(3).strip()
            part.append((numbers, text))
            if part is path.launch and text == "data arrival time":
                part = path.capture
        elif part == "summary" and "slack (" in line:
            path.slack = float(line.split()[0])
    for path in paths:
        if path.slack is None or not path.launch or not path.capture or not path.end:
            raise ReportError(f"{file_name}: a path to {path.end or '?'} lacks its slack or rows")
    return paths


def header(lines, index, label):
    text = lines[index][len(label):].strip()
    kind = re.search(r"\((.*)\)", text)
    if kind:
        return text.split(" (")[0], kind.group(1)
    following = lines[index + 1].strip() if index + 1 < len(lines) else ""
    kind = re.fullmatch(r"\((.*)\)", following)
    if not kind:
        raise ReportError(f"no kind after '{lines[index].strip()}'")
    return text, kind.group(1)


def pin_rows(rows):
    """Rows that name a pin: (numbers, pin, cell)."""
    found = []
    for numbers, text in rows:
        match = PIN.match(text)
        if match and match.group(2) not in ("in", "out") and "/" in match.group(1):
            found.append((numbers, match.group(1), match.group(2)))
        elif match and match.group(2) in ("in", "out"):
            found.append((numbers, match.group(1), "port"))
    return found


def row_value(rows, text):
    for numbers, row_text in rows:
        if row_text == text:
            return numbers
    return None


def measure(path, places, macro_cell):
    """Delay budget of one path in ps, with the placement span of its data path."""
    launch_pins = pin_rows(path.launch)
    arrival = row_value(path.launch, "data arrival time")
    if arrival is None:
        raise ReportError(f"path to {path.end} has no data arrival time")

    # Find where the data path starts: the start register's clock pin, or the input port
    start_index = None
    for index, (_, pin, cell) in enumerate(launch_pins):
        if cell == "port" and pin == path.start or pin.rsplit("/", 1)[0] == path.start:
            start_index = index
            break
    if start_index is None:
        raise ReportError(f"path from {path.start} does not pass its start point")
    start_port = launch_pins[start_index][2] == "port"
    launch_latency = launch_pins[start_index][0][-1]
    input_delay = row_value(path.launch, "input external delay")

    # Split the data path into cell and wire delays
    data = launch_pins[start_index:] if start_port else launch_pins[start_index + 1:]
    cells = []
    wires = []
    for numbers, pin, cell in data:
        delay = numbers[-2] if len(numbers) >= 2 else 0.0
        output = len(numbers) >= 4 or cell == "port" and pin == path.start
        if output:
            cells.append((delay, pin, cell))
        else:
            wires.append((delay, pin, cell))
    first_delay = cells[0][0] if cells else 0.0

    # Capture side: clock arrival at the end, setup or hold time, output delay
    capture_pins = pin_rows(path.capture)
    capture_edge = path.capture[0][0][-1]
    end_instance = data[-1][1].rsplit("/", 1)[0]
    end_clock = [numbers for numbers, pin, _ in capture_pins if pin.rsplit("/", 1)[0] == end_instance]
    capture_latency = end_clock[-1][-1] - capture_edge if end_clock else None
    check = row_value(path.capture, "library setup time") or row_value(path.capture, "library hold time")
    output_delay = row_value(path.capture, "output external delay")

    # Measure the span of the data path on the placed layout
    span = 0.0
    longest_hop = 0.0
    previous = None
    for _, pin, cell in data:
        instance = path.start if cell == "port" and pin == path.start else pin.rsplit("/", 1)[0]
        place = places.get(instance) if cell != "port" else places.get(pin)
        if place is None:
            continue
        if previous is not None:
            hop = abs(place[0] - previous[0]) + abs(place[1] - previous[1])
            span += hop
            longest_hop = max(longest_hop, hop)
        previous = place

    macro_start = data[0][2] == macro_cell
    longest_wire = max(wires, default=(0.0, "", ""))
    return {
        "slack": 1000 * path.slack,
        "start": path.start if start_port or not macro_start else data[0][1],
        "end": data[-1][1],
        "macro_start": macro_start,
        "macro_end": data[-1][2] == macro_cell,
        "launch": 1000 * (launch_latency - (input_delay[-2] if input_delay else 0.0)) if not start_port else None,
        "capture": 1000 * capture_latency if capture_latency is not None else None,
        "data": 1000 * (arrival[-1] - launch_latency),
        "first": 1000 * first_delay,
        "depth": max(0, len(cells) - 1),
        "wire": 1000 * sum(delay for delay, _, _ in wires),
        "longest_wire": 1000 * longest_wire[0],
        "check": 1000 * abs(check[-2]) if check else None,
        "input_delay": 1000 * input_delay[-2] if input_delay else None,
        "output_delay": -1000 * output_delay[-2] if output_delay else None,
        "span": span,
        "longest_hop": longest_hop,
    }


def limit(figures, side):
    """Name what sets the slack of a path, from its budget."""
    reasons = []
    if side == "setup":
        if figures["input_delay"] is not None:
            reasons.append(f"input budget ({figures['input_delay']:.0f} ps outside)")
        if figures["output_delay"] is not None:
            reasons.append(f"output budget ({figures['output_delay']:.0f} ps outside)")
        if figures["macro_start"]:
            reasons.append(f"macro read ({figures['first']:.0f} ps)")
        if figures["macro_end"] and figures["check"] is not None:
            reasons.append(f"macro setup ({figures['check']:.0f} ps)")
        if figures["longest_wire"] >= LONG_WIRE_PS or figures["wire"] >= WIRE_SHARE * figures["data"]:
            reasons.append(f"long wire ({figures['longest_wire']:.0f} ps, {figures['longest_hop']:.0f} um hop)")
        if figures["depth"] >= DEEP_CONE:
            reasons.append(f"deep cone ({figures['depth']} cells)")
        skew = skew_of(figures)
        if skew is not None and skew <= -SKEW_PS:
            reasons.append(f"capture clock {-skew:.0f} ps early")
        if not reasons:
            reasons.append(f"logic ({figures['depth']} cells, {figures['data']:.0f} ps)")
    else:
        skew = skew_of(figures)
        if skew is not None and skew >= SKEW_PS:
            reasons.append(f"capture clock {skew:.0f} ps late")
        if figures["input_delay"] is not None:
            reasons.append(f"input hold budget ({figures['input_delay']:.0f} ps outside)")
        if figures["output_delay"] is not None:
            reasons.append(f"output hold budget ({-figures['output_delay']:.0f} ps outside)")
        reasons.append(f"short path ({figures['depth']} cells, {figures['data']:.0f} ps)")
    return ", ".join(reasons)


def skew_of(figures):
    if figures["launch"] is None or figures["capture"] is None:
        return None
    return figures["capture"] - figures["launch"]


def read_places(def_file, names):
    """Origin in um of each named component and pin of a DEF."""
    if not os.path.isfile(def_file):
        raise ReportError(f"missing {def_file}")
    places = {}
    units = 1000.0
    section = None
    name = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) > 3:
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
            elif section:
                # A pin statement spans lines, and its PLACED line follows the name
                if words[0] == "-":
                    name = words[1].replace("\\", "")
                if name not in names or name in places:
                    continue
                match = re.search(r"\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[name] = (int(match.group(1)) / units, int(match.group(2)) / units)
    return places


def table(rows, title):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    header_row = ["Class", "Slack (ps)", "Start", "End", "Cells", "Wire (ps)", "Span (um)", "Limited by"]
    for row in [header_row] + rows:
        lines.append(f"   * - {row[0]}".rstrip())
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def literal(name):
    return f"``{name}``"


def summary(folder, corner):
    file_name = os.path.join(folder, corner, "summary.tsv")
    if not os.path.isfile(file_name):
        raise ReportError(f"missing {file_name}")
    worst = {}
    classes = {}
    with open(file_name) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[0] == "worst" and len(words) == 4:
                worst[words[1]] = (1000 * float(words[2]), 1000 * float(words[3]))
            elif words[0] == "class" and len(words) == 4:
                classes[(words[1], words[2])] = 1000 * float(words[3])
            else:
                raise ReportError(f"{file_name}: unread line: {line.strip()}")
    if set(worst) != {"setup", "hold"}:
        raise ReportError(f"{file_name} lacks the worst setup or hold slack")
    return worst, classes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--signoff", required=True, help="the sign-off command's output folder")
    parser.add_argument("--paths", required=True, help="folder with the timer's reports by corner")
    parser.add_argument("--macro", default="fakeram_32x46")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Read the reports of both corners
    print(f"path-classes: reading the reports in {arguments.paths}")
    reports = {}
    for key, _ in CLASSES:
        reports[("setup", key)] = read_paths(os.path.join(arguments.paths, SETUP_CORNER, f"setup.{key}.rpt"))
        reports[("hold", key)] = read_paths(os.path.join(arguments.paths, HOLD_CORNER, f"hold.{key}.rpt"))
    reports[("hold", "all")] = read_paths(os.path.join(arguments.paths, HOLD_CORNER, "hold.all.rpt"))
    for (side, key), paths in reports.items():
        if not paths:
            raise ReportError(f"no {side} path in class {key}")
        if len(paths) > PATHS_PER_CLASS:
            raise ReportError(f"{len(paths)} {side} paths in class {key}, more than {PATHS_PER_CLASS}")
    setup_worst, setup_classes = summary(arguments.paths, SETUP_CORNER)
    hold_worst, hold_classes = summary(arguments.paths, HOLD_CORNER)
    for key, _ in CLASSES:
        if abs(setup_classes[("setup", key)] - 1000 * reports[("setup", key)][0].slack) > 0.1:
            raise ReportError(f"setup class {key}: the report and the summary disagree")

    # Place the instances on the sign-off layout
    names = set()
    for paths in reports.values():
        for path in paths:
            for _, pin, cell in pin_rows(path.launch):
                names.add(pin if cell == "port" else pin.rsplit("/", 1)[0])
    def_file = os.path.join(arguments.signoff, "layout", "final.def")
    print(f"path-classes: placing {len(names)} instances and ports from {def_file}")
    places = read_places(def_file, names)

    # Tabulate setup by class, then the worst hold paths
    setup_rows = []
    for key, label in CLASSES:
        for rank, path in enumerate(reports[("setup", key)]):
            figures = measure(path, places, arguments.macro)
            setup_rows.append(row(label if rank == 0 else "", figures, "setup"))
    hold_rows = []
    class_of = {}
    for key, label in CLASSES:
        for path in reports[("hold", key)]:
            class_of[(path.start, path.end)] = label
    for path in reports[("hold", "all")]:
        figures = measure(path, places, arguments.macro)
        hold_rows.append(row(class_of.get((path.start, path.end), "Other"), figures, "hold"))

    text = [
        f"Worst setup slack at {SETUP_CORNER}: {setup_worst['setup'][0]:+.1f} ps here, "
        f"{setup_worst['setup'][1]:+.1f} ps in the sign-off run. Worst hold slack at {HOLD_CORNER}: "
        f"{hold_worst['hold'][0]:+.1f} ps here, {hold_worst['hold'][1]:+.1f} ps in the sign-off run.",
        "",
        table(setup_rows, f"Worst setup paths of each class at {SETUP_CORNER}, {arguments.revision} revision"),
        "",
        table(hold_rows, f"Worst hold paths at {HOLD_CORNER}, {arguments.revision} revision"),
        "",
        "Worst hold slack of each class at " + HOLD_CORNER + ": " + ", ".join(
            f"{label.lower()} {hold_classes[('hold', key)]:+.1f} ps" for key, label in CLASSES) + ".",
        "",
    ]
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text))
    print("\n".join(text))
    print(f"path-classes: wrote {arguments.out}")


def row(label, figures, side):
    return [
        label,
        f"{figures['slack']:+.1f}",
        literal(figures["start"]),
        literal(figures["end"]),
        str(figures["depth"]),
        f"{figures['wire']:.0f}",
        f"{figures['span']:.0f}",
        limit(figures, side),
    ]


if __name__ == "__main__":
    try:
        main()
    except (ReportError, ValueError, KeyError, IndexError) as error:
        sys.exit(f"path-classes: FAILED: {error}")
