#!/usr/bin/env python3
# Clock tree audit tables

import argparse
import csv
import json
import math
import os
import re
import statistics
import sys
import textwrap
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_audit

MILLI = 1e3
MICRO = 1e6
FEMTO = 1e-15
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
PARTS = ["above and beside the gates", "below the gates", "macro branch"]
PATH_CLASSES = ["reg_to_reg", "in_to_reg", "reg_to_out", "into_macros", "out_of_macros", "other", "no path"]
CLASS_LABELS = {"reg_to_reg": "register to register (gate enables included)", "in_to_reg": "input to register",
                "reg_to_out": "register to output", "into_macros": "into the macros",
                "out_of_macros": "out of the macros", "other": "other", "no path": "no timed path"}
SKEW_BINS = [(-1e9, -30), (-30, -15), (-15, -5), (-5, 5), (5, 15), (15, 30), (30, 1e9)]
DRIVE = re.compile(r"^BUFx(\d+)")

# Rectilinear Steiner length of n random points in a box is about this share of
# sqrt(n * area), which stands in for a subtree built for its own sinks
STEINER_FACTOR = 0.75


class TreeAuditError(Exception):
    pass


def say(message):
    print(f"tree audit: {message}", flush=True)


def read_table(path, columns):
    """Read a tab-separated table whose header holds the columns named, every line complete."""
    if not os.path.isfile(path):
        raise TreeAuditError(f"missing {path}")
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    if not lines:
        raise TreeAuditError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        raise TreeAuditError(f"{path} lacks the columns {' '.join(missing)}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or any(field == "" for field in fields):
            raise TreeAuditError(f"{path} line {number} is not read: {line[:80]}")
        rows.append(dict(zip(header, fields)))
    if not rows:
        raise TreeAuditError(f"{path} has no rows")
    return rows


def number(text, path, name):
    try:
        return float(text)
    except ValueError:
        raise TreeAuditError(f"{path}: {name} is not a number: {text}")


def optional(text):
    return None if text == "-" else float(text)


def drive(master):
    match = DRIVE.match(master)
    if not match:
        raise TreeAuditError(f"no drive strength in the clock buffer master {master}")
    return int(match.group(1))


def table(title, header, rows):
    return power_audit.list_table(title, header, rows)


def mw(watts, digits=3):
    return f"{watts * MILLI:.{digits}f}"


def paragraph(text):
    return textwrap.fill(text, 90, break_on_hyphens=False, break_long_words=False) + "\n"


def bin_label(low, high):
    if low < -1e8:
        return f"under {high} ps"
    if high > 1e8:
        return f"{low} ps and over"
    return f"{low} to {high} ps"


# Tree as built
class Tree:
    def __init__(self, folder):
        self.folder = folder
        path = os.path.join(folder, "tree_nets.tsv")
        columns = ["net", "driver", "driver_master", "level", "gate", "fanout", "pin_cap_ff", "wire_cap_ff", "wire_um",
                   "worst_sink_slew_ps"] + LAYERS
        self.nets = {}
        for row in read_table(path, columns):
            for name in columns[3:]:
                if name != "gate":
                    row[name] = number(row[name], path, name)
            self.nets[row["net"]] = row
        path = os.path.join(folder, "tree_cells.tsv")
        self.cells = {}
        for row in read_table(path, ["instance", "master", "kind", "level", "gate", "x_um", "y_um", "input_net",
                                     "output_net"]):
            for name in ("level", "x_um", "y_um"):
                row[name] = number(row[name], path, name)
            self.cells[row["instance"]] = row
        path = os.path.join(folder, "tree_sinks.tsv")
        self.sinks = read_table(path, ["net", "instance", "master", "pin", "kind", "x_um", "y_um", "pin_cap_ff",
                                       "slew_ps", "early_ps", "late_ps"])
        for row in self.sinks:
            for name in ("x_um", "y_um", "pin_cap_ff", "slew_ps"):
                row[name] = number(row[name], path, name)
            if row["net"] not in self.nets:
                raise TreeAuditError(f"{path}: the sink {row['instance']} hangs on {row['net']}, which no net row names")
        path = os.path.join(folder, "tree_settings.tsv")
        self.settings = {row["name"]: row["value"] for row in read_table(path, ["name", "value"])}
        for name in ("clock_slew_limit_ps", "clock_slew_corner", "clock_buffers", "clock_period_ps"):
            if name not in self.settings:
                raise TreeAuditError(f"{path} lacks {name}")
        path = os.path.join(folder, "tree_masters.tsv")
        self.input_caps = {row["master"]: number(row["input_cap_ff"], path, "input_cap_ff")
                           for row in read_table(path, ["master", "input_cap_ff"])}

        # Sinks by net, and each net's part of the tree
        self.loads = defaultdict(list)
        for row in self.sinks:
            self.loads[row["net"]].append(row)
        for name, net in self.nets.items():
            if len(self.loads[name]) != net["fanout"]:
                raise TreeAuditError(f"{name} has {net['fanout']:.0f} loads in the net table and "
                                     f"{len(self.loads[name])} in the sink table")
        self.driven = {cell["output_net"]: cell for cell in self.cells.values()}
        self.reach = {}
        for name in self.nets:
            self.kinds_below(name)
        for name, net in self.nets.items():
            if net["gate"] != "none":
                net["part"] = PARTS[1]
            elif self.reach[name] == {"macro"}:
                net["part"] = PARTS[2]
            else:
                net["part"] = PARTS[0]

    def kinds_below(self, name):
        """Kinds of the end sinks that a net reaches through buffers and gates."""
        if name in self.reach:
            return self.reach[name]
        kinds = set()
        for load in self.loads[name]:
            if load["kind"] in ("buffer", "gate"):
                cell = self.cells[load["instance"]]
                kinds |= self.kinds_below(cell["output_net"])
            else:
                kinds.add(load["kind"])
        self.reach[name] = kinds
        return kinds


def read_activity(path):
    try:
        return power_audit.read_activity(path)
    except power_audit.AuditError as error:
        raise TreeAuditError(str(error))


def read_power(path):
    try:
        return power_audit.read_power(path)
    except power_audit.AuditError as error:
        raise TreeAuditError(str(error))


def read_flow_power(path):
    """Classes of the flow's power report: class to (cells, internal, switching, leakage, total) in mW."""
    if not os.path.isfile(path):
        raise TreeAuditError(f"missing {path}")
    classes = {}
    section = False
    for line in open(path):
        words = line.split()
        if words[:2] == ["class", "cells"]:
            section = True
            continue
        if section and not words:
            break
        if section:
            if len(words) == 6:
                classes[words[0]] = [float(word) for word in words[1:]]
            elif len(words) == 5 and words[0] == "outside_macros":
                classes[words[0]] = [0.0] + [float(word) for word in words[1:]]
            else:
                raise TreeAuditError(f"{path}: unread line in the class table: {line.strip()}")
    for name in ("clock_buffers", "clock_gates", "macros", "outside_macros"):
        if name not in classes:
            raise TreeAuditError(f"{path} has no {name} row")
    return classes


def main():
    parser = argparse.ArgumentParser(description="Clock tree audit of a routed layout.")
    parser.add_argument("--tables", required=True, help="folder of the tables that flow/tree_audit.tcl writes")
    parser.add_argument("--power", required=True, help="the sign-off command's power/instances.tsv")
    parser.add_argument("--activity", required=True, help="the sign-off command's activity/activity.tcl")
    parser.add_argument("--report", required=True, help="the sign-off command's report.json")
    parser.add_argument("--flow-power", help="the flow's power.rpt on the same layout")
    parser.add_argument("--vdd", type=float, default=0.7)
    parser.add_argument("--tolerance", type=float, default=0.01, help="share by which totals may differ")
    parser.add_argument("--margin-ps", type=float, default=4.0)
    parser.add_argument("--new-margin-ps", type=float, default=7.0)
    parser.add_argument("--run", required=True, help="the run that made the tables, for their titles")
    parser.add_argument("--out", required=True, help="the reStructuredText tables")
    arguments = parser.parse_args()
    try:
        audit(arguments)
    except TreeAuditError as error:
        say(f"FAIL, {error}")
        return 1
    return 0


def audit(arguments):
    tree = Tree(arguments.tables)
    say(f"{len(tree.nets)} clock nets, {len(tree.cells)} clock cells and {len(tree.sinks)} sink pins "
        f"in {arguments.tables}")
    power = read_power(arguments.power)
    activity = read_activity(arguments.activity)
    if not os.path.isfile(arguments.report):
        raise TreeAuditError(f"missing {arguments.report}")
    figures = json.load(open(arguments.report))["figures"]
    period = float(tree.settings["clock_period_ps"]) * 1e-12
    frequency = 1.0 / period
    supply = arguments.vdd
    say(f"clock period {period * 1e12:.0f} ps, VDD {supply} V, {len(power)} instances in {arguments.power}")

    # Check the walked buffers against the power table's class
    classes = {name: power_audit.classify(name, row[0]) for name, row in power.items()}
    class_buffers = {name for name, value in classes.items() if value == "clock buffers"}
    walked = {name for name, cell in tree.cells.items() if cell["kind"] == "buffer"}
    gates = {name for name, cell in tree.cells.items() if cell["kind"] == "gate"}
    if walked != class_buffers:
        extra = sorted(walked - class_buffers)
        lacking = sorted(class_buffers - walked)
        raise TreeAuditError(f"the tree holds {len(extra)} buffers outside the clock buffer class (such as "
                             f"{extra[:2]}) and misses {len(lacking)} of it (such as {lacking[:2]})")
    for name in walked | gates:
        if name not in power:
            raise TreeAuditError(f"no power of {name} in {arguments.power}")
        if power[name][0] != tree.cells[name]["master"]:
            raise TreeAuditError(f"{name} is {tree.cells[name]['master']} in the layout, {power[name][0]} in the table")
    class_total = sum(power[name][4] for name in class_buffers)
    say(f"{len(walked)} buffers walked from the clock port, every one in the clock buffer class "
        f"({mw(class_total)} mW in {arguments.power})")

    # Toggles a cycle of each net: 2 where ungated, the gate's measured clock edges below a gate
    def toggles(pin):
        if pin not in activity:
            raise TreeAuditError(f"no activity of {pin} in {arguments.activity}")
        return activity[pin][0] / frequency

    port_toggles = toggles("clk")
    deviation = 0.0
    for name, net in tree.nets.items():
        net["toggles"] = 2.0 if net["gate"] == "none" else toggles(f"{net['gate']}.GCLK")
        if net["driver"] != "clk":
            pin = f"{net['driver']}.{'GCLK' if net['driver'] in gates else 'Y'}"
            own = toggles(pin)
            deviation = max(deviation, abs(own - net["toggles"]))
        net["switched_ff"] = (net["pin_cap_ff"] + net["wire_cap_ff"]) * net["toggles"] / 2
        net["estimate_w"] = net["switched_ff"] * FEMTO * supply ** 2 * frequency
    say(f"clock port toggles {port_toggles:.4f} times a cycle; each driver's own output differs from its net's "
        f"toggles by at most {deviation:.4f} a cycle")

    # Power of each net's driver
    for name, net in tree.nets.items():
        driver = net["driver"]
        if driver == "clk":
            net["internal_w"] = net["switching_w"] = net["total_w"] = 0.0
        else:
            _, internal, switching, leakage, total = power[driver]
            net["internal_w"], net["switching_w"], net["total_w"] = internal, switching, total
    walked_total = sum(power[name][4] for name in walked)
    walked_dynamic = sum(power[name][1] + power[name][2] for name in walked)
    if abs(walked_total - class_total) > arguments.tolerance * class_total:
        raise TreeAuditError(f"the walked buffers spend {mw(walked_total)} mW against {mw(class_total)} mW")
    estimate = sum(net["estimate_w"] for net in tree.nets.values() if net["driver"] in walked)
    measured_switching = sum(power[name][2] for name in walked)
    say(f"buffers: {mw(walked_dynamic)} mW internal and switching, {mw(walked_total)} mW with leakage, against "
        f"the class's {mw(class_total)} mW ({(walked_total / class_total - 1) * 100:+.3f}%)")
    say(f"switched capacitance times V2 f gives {mw(estimate)} mW on the buffers' nets against the table's "
        f"{mw(measured_switching)} mW of switching ({(estimate / measured_switching - 1) * 100:+.1f}%)")

    # Levels and parts
    groups = defaultdict(list)
    for name, net in tree.nets.items():
        if net["driver"] in walked:
            groups[(net["part"], int(net["level"]))].append(net)
    level_rows = []
    part_totals = defaultdict(lambda: defaultdict(float))
    for (part, level) in sorted(groups, key=lambda key: (PARTS.index(key[0]), key[1])):
        nets = groups[(part, level)]
        masters = Counter(net["driver_master"].replace("_ASAP7_75t_L", "") for net in nets)
        fanouts = [net["fanout"] for net in nets]
        lengths = {layer: sum(net[layer] for net in nets) for layer in LAYERS}
        row = {
            "part": part, "level": level, "buffers": len(nets),
            "masters": ", ".join(f"{count} {master}" for master, count in sorted(masters.items(),
                                                                             key=lambda item: drive(item[0]))),
            "fanout_mean": statistics.mean(fanouts), "fanout_max": max(fanouts),
            "wire_um": sum(net["wire_um"] for net in nets), "lengths": lengths,
            "pin_cap": sum(net["pin_cap_ff"] for net in nets), "wire_cap": sum(net["wire_cap_ff"] for net in nets),
            "toggles": statistics.mean(net["toggles"] for net in nets),
            "switched": sum(net["switched_ff"] for net in nets),
            "internal": sum(net["internal_w"] for net in nets), "switching": sum(net["switching_w"] for net in nets),
            "total": sum(net["total_w"] for net in nets),
            "slew": max(net["worst_sink_slew_ps"] for net in nets),
            "drivers": [net["driver"] for net in nets],
        }
        level_rows.append(row)
        for key in ("buffers", "wire_um", "pin_cap", "wire_cap", "switched", "internal", "switching", "total"):
            part_totals[part][key] += row[key]
        say(f"  {part}, level {level}: {len(nets)} buffers, fanout {row['fanout_mean']:.1f} mean, "
            f"{mw(row['internal'] + row['switching'])} mW")
    levels_total = sum(row["internal"] + row["switching"] for row in level_rows)
    if abs(levels_total - walked_dynamic) > 1e-9:
        raise TreeAuditError("the levels do not add up to the buffers")

    # Clock gates and their own nets
    gate_nets = [net for net in tree.nets.values() if net["driver"] in gates]
    gate_power = sum(power[name][4] for name in gates)
    port_net = tree.nets.get(next((name for name, net in tree.nets.items() if net["driver"] == "clk"), ""), None)
    if port_net is None:
        raise TreeAuditError("no net is driven by the clock port")

    # Flops by gate, and each gate against their centroid
    flops_of = defaultdict(list)
    for sink in tree.sinks:
        if sink["kind"] == "flop":
            flops_of[tree.nets[sink["net"]]["gate"]].append(sink)
    wire_cap_per_um = sum(net["wire_cap_ff"] for net in tree.nets.values()) / \
        max(1e-9, sum(net["wire_um"] for net in tree.nets.values()))
    gate_rows = []
    for gate in sorted(gates):
        cell = tree.cells[gate]
        flops = flops_of.get(gate, [])
        if not flops:
            raise TreeAuditError(f"the gate {gate} clocks no flop")
        x = statistics.mean(flop["x_um"] for flop in flops)
        y = statistics.mean(flop["y_um"] for flop in flops)
        width = max(flop["x_um"] for flop in flops) - min(flop["x_um"] for flop in flops)
        height = max(flop["y_um"] for flop in flops) - min(flop["y_um"] for flop in flops)
        nets = [net for net in tree.nets.values() if net["gate"] == gate]
        below = [net["driver"] for net in nets if net["driver"] in walked]
        input_net = tree.nets[cell["input_net"]]
        gate_rows.append({
            "gate": gate, "x": cell["x_um"], "y": cell["y_um"], "cx": x, "cy": y,
            "distance": abs(cell["x_um"] - x) + abs(cell["y_um"] - y), "flops": len(flops),
            "wire_um": sum(net["wire_um"] for net in nets), "wire_cap": sum(net["wire_cap_ff"] for net in nets),
            "pin_cap": sum(net["pin_cap_ff"] for net in nets), "buffers": len(below),
            "buffer_power": sum(power[name][1] + power[name][2] for name in below),
            "buffer_internal": sum(power[name][1] for name in below),
            "toggles": nets[0]["toggles"], "area": width * height, "input_toggles": input_net["toggles"],
        })
    distances = [row["distance"] for row in gate_rows]
    say(f"{len(gate_rows)} gates: distance to their flops' centroid {statistics.median(distances):.1f} um median, "
        f"{max(distances):.1f} um at most")

    # Repair buffers by path class and skew at SS
    path = os.path.join(arguments.tables, "tree_repair.tsv")
    repair_rows = read_table(path, ["instance", "master", "scan_enable_tree", "slack_ps", "start", "end", "start_kind", "end_kind",
                                    "launch_early_ps", "launch_late_ps", "capture_early_ps", "capture_late_ps"])
    repair_class = {name for name, value in classes.items() if value == "timing-repair buffers"}
    listed = {row["instance"] for row in repair_rows}
    if listed != repair_class:
        raise TreeAuditError(f"{path} lists {len(listed)} repair buffers, the power table's class holds "
                             f"{len(repair_class)}")
    untimed = []
    by_class = defaultdict(lambda: [0, 0.0])
    by_bin = defaultdict(lambda: [0, 0.0, []])
    register_bin = defaultdict(float)
    by_class_bin = defaultdict(lambda: [0, 0.0])
    for row in repair_rows:
        watts = power[row["instance"]][4]
        start, end = row["start_kind"], row["end_kind"]
        if row["slack_ps"] == "-":
            path_class = "no path"
            if row["scan_enable_tree"] != "yes":
                untimed.append(row["instance"])
        elif end == "macro":
            path_class = "into_macros"
        elif start == "macro":
            path_class = "out_of_macros"
        elif start == "port" and end in ("flop", "gate"):
            path_class = "in_to_reg"
        elif start == "flop" and end == "port":
            path_class = "reg_to_out"
        elif start == "flop" and end in ("flop", "gate"):
            path_class = "reg_to_reg"
        else:
            path_class = "other"
        launch = [optional(row[key]) for key in ("launch_early_ps", "launch_late_ps")]
        capture = [optional(row[key]) for key in ("capture_early_ps", "capture_late_ps")]
        if None in launch or None in capture:
            label = "a port at either end" if path_class != "no path" else "no path"
            timed = None
        else:
            skew = statistics.mean(capture) - statistics.mean(launch)
            label = next(bin_label(low, high) for low, high in SKEW_BINS if low <= skew < high)
            timed = capture[0] - launch[1]
        by_class[path_class][0] += 1
        by_class[path_class][1] += watts
        by_bin[label][0] += 1
        by_bin[label][1] += watts
        if timed is not None:
            by_bin[label][2].append(timed)
        if path_class in ("reg_to_reg", "in_to_reg", "reg_to_out", "other"):
            register_bin[label] += watts
        by_class_bin[(path_class, label)][0] += 1
        by_class_bin[(path_class, label)][1] += watts
    repair_total = sum(power[name][4] for name in repair_class)
    say(f"{len(repair_rows)} repair buffers, {mw(repair_total)} mW; {by_class['no path'][0]} on no timed path, "
        f"{by_class['no path'][0] - len(untimed)} of them in the scan enable's tree")
    bin_order = [bin_label(low, high) for low, high in SKEW_BINS] + ["a port at either end", "no path"]

    # Hold ends between the margins at FF
    path = os.path.join(arguments.tables, "tree_hold.tsv")
    hold_rows = read_table(path, ["end", "start", "slack_ps"])
    slacks = [number(row["slack_ps"], path, "slack_ps") for row in hold_rows]
    path = os.path.join(arguments.tables, "tree_hold_settings.tsv")
    hold_settings = {row["name"]: number(row["value"], path, row["name"])
                     for row in read_table(path, ["name", "value"])}
    if hold_settings.get("listed_under_ps", 0.0) < arguments.new_margin_ps:
        raise TreeAuditError(f"{path}: the hold ends are listed under {hold_settings.get('listed_under_ps')} ps, "
                             f"below the margin of {arguments.new_margin_ps} ps")
    if max(slacks) >= hold_settings["listed_under_ps"] or abs(min(slacks) - hold_settings["worst_hold_ps"]) > 0.01:
        raise TreeAuditError(f"the hold list does not match its worst hold or its limit")
    between = [slack for slack in slacks if arguments.margin_ps <= slack < arguments.new_margin_ps]
    under = [slack for slack in slacks if slack < arguments.margin_ps]
    delay_cells = [name for name, value in classes.items() if value == "hold delay cells" and name.startswith("hold")]
    delay_power = statistics.mean(power[name][4] for name in delay_cells)
    hold_cost = len(between) * delay_power
    say(f"{len(between)} ends with {arguments.margin_ps:.0f} to {arguments.new_margin_ps:.0f} ps of hold at FF, "
        f"{len(under)} under {arguments.margin_ps:.0f} ps, worst {min(slacks):.2f} ps; a delay cell spends "
        f"{delay_power * MICRO:.3f} uW")

    # Correlation of the flow's power report with sign-off
    correlation = None
    if arguments.flow_power:
        flow = read_flow_power(arguments.flow_power)
        table_total = sum(row[4] for row in power.values())
        macro_adder = figures["power_mw"] - table_total * MILLI
        outside = sum(row[4] for name, row in power.items() if classes[name] != "macros")
        signoff_clock = figures["clock_power_mw"]
        flow_clock = flow["clock_buffers"][4] + flow["clock_gates"][4]
        flow_total = flow["outside_macros"][4] + flow["macros"][4]
        correlation = {
            "signoff_total": figures["power_mw"], "flow_total": flow_total,
            "signoff_table": table_total * MILLI, "flow_power_mw": flow_total + macro_adder,
            "signoff_outside": outside * MILLI, "flow_outside": flow["outside_macros"][4],
            "signoff_clock": signoff_clock, "flow_clock": flow_clock,
            "signoff_buffers": class_total * MILLI, "flow_buffers": flow["clock_buffers"][4],
            "flow_macros": flow["macros"][4], "macro_adder": macro_adder,
        }
        say(f"flow's report {flow['outside_macros'][4]:.2f} mW outside the macros against sign-off's "
            f"{outside * MILLI:.2f} mW; clock {flow_clock:.3f} against {signoff_clock:.3f} mW")

    # Levers
    levers = estimate_levers(tree, power, walked, gate_rows, level_rows, supply, frequency, wire_cap_per_um)

    # Repair cost of a new tree, from the repair buffers by skew
    at_stake = {threshold: sum(value for key, value in register_bin.items()
                               if key not in ("a port at either end", "no path") and
                               bin_order.index(key) not in range(*centre_bins(threshold)))
                for threshold in (5, 15)}

    write_tables(arguments, tree, power, walked, gates, level_rows, part_totals, gate_rows, gate_nets, gate_power,
                 port_net, class_total, walked_total, walked_dynamic, estimate, measured_switching, deviation,
                 by_class, by_bin, by_class_bin, bin_order, repair_total, slacks, between, under, delay_power,
                 delay_cells, hold_cost, correlation, levers, at_stake, wire_cap_per_um, supply, frequency, untimed)


def centre_bins(threshold):
    """Index range of the skew bins within plus or minus the threshold."""
    first = next(index for index, (low, high) in enumerate(SKEW_BINS) if low == -threshold)
    last = next(index for index, (low, high) in enumerate(SKEW_BINS) if high == threshold)
    return first, last + 1


def estimate_levers(tree, power, walked, gate_rows, level_rows, supply, frequency, wire_cap_per_um):
    """Each lever's saving in W, with the figures of its arithmetic."""
    energy = supply ** 2 * frequency * FEMTO
    limit = float(tree.settings["clock_slew_limit_ps"])
    sizes = sorted({drive(master) for master in tree.settings["clock_buffers"].split()})
    by_size = {drive(master): master for master in tree.input_caps}
    register_nets = [net for net in tree.nets.values() if net["part"] != PARTS[2]]

    # Internal energy of a toggle for each master, from the table
    per_toggle = defaultdict(list)
    for net in register_nets:
        if net["driver"] in walked and net["toggles"] > 0:
            per_toggle[drive(net["driver_master"])].append(net["internal_w"] / (net["toggles"] * frequency))
    per_toggle = {size: statistics.mean(values) for size, values in per_toggle.items()}
    known = sorted(per_toggle)

    def internal_energy(size):
        if size in per_toggle:
            return per_toggle[size]
        lower = max((value for value in known if value < size), default=known[0])
        upper = min((value for value in known if value > size), default=known[-1])
        if lower == upper:
            return per_toggle[lower] * size / lower
        share = (size - lower) / (upper - lower)
        return per_toggle[lower] + share * (per_toggle[upper] - per_toggle[lower])

    # (a) The smallest buffer whose slew, scaled by the drive ratio, stays within the limit
    def resize(bound):
        saving = 0.0
        resized = Counter()
        for net in register_nets:
            if net["driver"] not in walked:
                continue
            size = drive(net["driver_master"])
            slew = net["worst_sink_slew_ps"]
            choice = next((candidate for candidate in sizes if candidate <= size and slew * size / candidate <= bound),
                          size)
            if choice == size:
                continue
            resized[(size, choice)] += 1
            rate = net["toggles"] * frequency
            internal = (internal_energy(size) - internal_energy(choice)) * rate
            parent = tree.nets[tree.cells[net["driver"]]["input_net"]]
            pins = tree.input_caps.get(by_size.get(size, ""), 0.0) - tree.input_caps.get(by_size.get(choice, ""), 0.0)
            saving += internal + pins * parent["toggles"] / 2 * energy
        return saving, resized

    saving_a, resized = resize(limit)
    saving_a_margin, resized_margin = resize(0.8 * limit)

    input_cap = {sink["instance"]: sink["pin_cap_ff"] for sink in tree.sinks if sink["kind"] == "buffer"}

    # (b) Drop the levels above the gates whose buffers drive fewer than 4 loads, with
    # their loads hung on the level above. Pad buffers stay, since they set the macros' lead.
    saving_b = 0.0
    dropped = 0
    dropped_levels = []
    for row in level_rows:
        if row["part"] == PARTS[0] and row["fanout_mean"] < 4.0:
            kept = [driver for driver in row["drivers"] if driver.startswith("clock_pad")]
            drivers = [driver for driver in row["drivers"] if driver not in kept]
            if not drivers:
                continue
            dropped += len(drivers)
            dropped_levels.append(row["level"])
            pins = sum(input_cap[driver] for driver in drivers)
            saving_b += sum(power[driver][1] for driver in drivers) + pins * 2 / 2 * energy

    # (c) Each gate at its flops' centroid: the gated wire shortens by the distance at
    # most, and the ungated wire into the gate may lengthen by as much
    best_c = sum(row["distance"] * wire_cap_per_um * row["toggles"] / 2 * energy for row in gate_rows)
    worst_c = sum(row["distance"] * wire_cap_per_um * (row["toggles"] - row["input_toggles"]) / 2 * energy
                  for row in gate_rows)

    # (d) Subtrees built for their own sinks: the gated wire down to a Steiner estimate
    # of the flops' own spread
    leaf_fanouts = [net["fanout"] for net in tree.nets.values()
                    if net["gate"] != "none" and net["driver"] in walked and net["fanout"] > 0 and
                    all(load["kind"] == "flop" for load in tree.loads[net["net"]])]
    leaf_fanout = statistics.mean(leaf_fanouts)
    saving_d = 0.0
    saving_d_buffers = 0.0
    fewer = 0
    shorter = 0.0
    for row in gate_rows:
        needed = math.ceil(row["flops"] / leaf_fanout)
        needed += 1 if needed > 1 else 0
        if row["buffers"] > needed:
            fewer += row["buffers"] - needed
            saving_d_buffers += (row["buffers"] - needed) * row["buffer_internal"] / row["buffers"]
        steiner = STEINER_FACTOR * math.sqrt((row["flops"] + 1) * row["area"])
        cut = max(0.0, row["wire_um"] - steiner)
        shorter += cut
        saving_d += cut * wire_cap_per_um * row["toggles"] / 2 * energy
        row["steiner_um"] = steiner

    # (e) Clock wire on layers of less capacitance, held to a tenth of the wire's power
    wire_power = sum(net["wire_cap_ff"] * net["toggles"] / 2 * energy for net in register_nets)
    layer_fit = fit_layers(register_nets)
    saving_fit = None
    if layer_fit:
        clock_layers = [layer for layer in layer_fit if layer in ("M4", "M5", "M6", "M7")]
        best = min(clock_layers, key=lambda layer: layer_fit[layer])
        saving_fit = sum(net[layer] * (layer_fit[layer] - layer_fit[best]) * net["toggles"] / 2 * energy
                         for net in register_nets for layer in clock_layers)
    saving_e = min(wire_power / 10, saving_fit) if saving_fit is not None else wire_power / 10

    return {
        "a": saving_a, "resized": resized, "limit": limit, "a_margin": saving_a_margin,
        "resized_margin": sum(resized_margin.values()),
        "b": saving_b, "dropped": dropped, "dropped_levels": dropped_levels,
        "c_best": best_c, "c_worst": worst_c,
        "d": saving_d, "shorter_um": shorter, "d_buffers": saving_d_buffers, "fewer": fewer,
        "leaf_fanout": leaf_fanout,
        "e": saving_e, "wire_power": wire_power, "layer_fit": layer_fit, "e_fit": saving_fit,
        "per_toggle": per_toggle,
    }


def fit_layers(nets):
    """Wire capacitance per um of each layer, by least squares over the clock nets."""
    try:
        import numpy
    except ImportError:
        return None
    used = [layer for layer in LAYERS if sum(net[layer] for net in nets) > 0]
    matrix = numpy.array([[net[layer] for layer in used] for net in nets])
    values = numpy.array([net["wire_cap_ff"] for net in nets])
    solution, *_ = numpy.linalg.lstsq(matrix, values, rcond=None)
    return dict(zip(used, (float(value) for value in solution)))


def write_tables(arguments, tree, power, walked, gates, level_rows, part_totals, gate_rows, gate_nets, gate_power,
                 port_net, class_total, walked_total, walked_dynamic, estimate, measured_switching, deviation,
                 by_class, by_bin, by_class_bin, bin_order, repair_total, slacks, between, under, delay_power,
                 delay_cells, hold_cost, correlation, levers, at_stake, wire_cap_per_um, supply, frequency, untimed):
    run = arguments.run
    energy = supply ** 2 * frequency * FEMTO
    introduction = (
        f"Every table below was made by the tree audit of {run}. Power is sign-off's at TT on the four-thread "
        f"workload (``power/instances.tsv`` of the sign-off folder), and capacitance is the flow's extraction of "
        f"the routed layout (``final/idu.spef``) with the pin capacitance at TT. A net toggles twice a cycle where "
        f"no gate is above it, else as often as its gate's clock output on the workload "
        f"(``activity/activity.tcl`` of the sign-off folder). Switched capacitance is the net's pin and wire capacitance times its toggles a "
        f"cycle over 2, so that it gives switching power at {supply} V and {frequency / 1e9:.3f} GHz.")
    lines = [
        ".. Generated by scripts/tree_audit.py (make tree-audit). Do not edit by hand, run the",
        "   target again instead.",
        "",
        "Clock tree audit tables of the fast layout",
        "==========================================",
        "",
        textwrap.fill(introduction, 90, break_on_hyphens=False, break_long_words=False),
        "",
    ]

    # Tree by level
    rows = []
    for row in level_rows:
        rows.append([row["part"], row["level"], row["buffers"], row["masters"], f"{row['fanout_mean']:.1f}",
                     f"{row['fanout_max']:.0f}", f"{row['wire_um']:.0f}",
                     ", ".join(f"{layer} {row['lengths'][layer]:.0f}" for layer in LAYERS if row["lengths"][layer] >= 0.5),
                     f"{row['pin_cap']:.0f}", f"{row['wire_cap']:.0f}", f"{row['toggles']:.3f}",
                     f"{row['switched']:.0f}", mw(row["internal"]), mw(row["switching"]), f"{row['slew']:.1f}"])
    rows.append(["all buffers", "", len(walked), "", "", "", f"{sum(r['wire_um'] for r in level_rows):.0f}", "",
                 f"{sum(r['pin_cap'] for r in level_rows):.0f}", f"{sum(r['wire_cap'] for r in level_rows):.0f}", "",
                 f"{sum(r['switched'] for r in level_rows):.0f}", mw(sum(r["internal"] for r in level_rows)),
                 mw(sum(r["switching"] for r in level_rows)), ""])
    lines.append(table(f"Clock buffers by level and part of the tree, {run}",
                       ["Part", "Level", "Buffers", "Masters", "Fanout mean", "Fanout max", "Wire (um)",
                        "Wire by layer (um)", "Pin cap (fF)", "Wire cap (fF)", "Toggles a cycle",
                        "Switched cap (fF)", "Internal (mW)", "Switching (mW)", "Worst sink slew at TT (ps)"], rows))

    # Parts
    rows = []
    for part in PARTS:
        totals = part_totals[part]
        rows.append([part, f"{totals['buffers']:.0f}", f"{totals['wire_um']:.0f}", f"{totals['pin_cap']:.0f}",
                     f"{totals['wire_cap']:.0f}", f"{totals['switched']:.0f}", mw(totals["internal"]),
                     mw(totals["switching"]), mw(totals["internal"] + totals["switching"])])
    gate_switched = sum(net["switched_ff"] for net in gate_nets)
    rows.append(["clock gates and their output nets", len(gates), f"{sum(n['wire_um'] for n in gate_nets):.0f}",
                 f"{sum(n['pin_cap_ff'] for n in gate_nets):.0f}", f"{sum(n['wire_cap_ff'] for n in gate_nets):.0f}",
                 f"{gate_switched:.0f}", mw(sum(power[g][1] for g in gates)), mw(sum(power[g][2] for g in gates)),
                 mw(sum(power[g][1] + power[g][2] for g in gates))])
    rows.append(["clock port net (no cell in the table)", 0, f"{port_net['wire_um']:.0f}",
                 f"{port_net['pin_cap_ff']:.0f}", f"{port_net['wire_cap_ff']:.0f}", f"{port_net['switched_ff']:.0f}",
                 "-", "-", f"{port_net['estimate_w'] * MILLI:.3f} (estimate)"])
    lines.append(table(f"Clock buffers by part of the tree, {run}",
                       ["Part", "Cells", "Wire (um)", "Pin cap (fF)", "Wire cap (fF)", "Switched cap (fF)",
                        "Internal (mW)", "Switching (mW)", "Internal and switching (mW)"], rows))
    lines.append(paragraph(
        f"The {len(walked)} buffers walked from the clock port are exactly the table's clock buffer class. "
        f"Their internal and switching power is {mw(walked_dynamic)} mW, and {mw(walked_total)} mW with leakage "
        f"against the class's {mw(class_total)} mW ({(walked_total / class_total - 1) * 100:+.3f}%). "
        f"The switched capacitance at {supply} V gives {mw(estimate)} mW on their nets, "
        f"{(estimate / measured_switching - 1) * 100:+.1f}% from the table's {mw(measured_switching)} mW of "
        f"switching power. A buffer's own output activity differs from its net's toggles by at most "
        f"{deviation:.4f} a cycle."))

    # Gates
    distances = sorted(row["distance"] for row in gate_rows)
    rows = []
    for row in sorted(gate_rows, key=lambda row: -row["distance"]):
        rows.append([f"``{row['gate']}``", f"{row['x']:.1f}, {row['y']:.1f}", f"{row['cx']:.1f}, {row['cy']:.1f}",
                     f"{row['distance']:.1f}", row["flops"], f"{row['wire_um']:.0f}", f"{row['wire_cap']:.1f}",
                     f"{row['steiner_um']:.0f}", row["buffers"], f"{row['toggles']:.3f}",
                     f"{row['buffer_power'] * MICRO:.1f}"])
    lines.append(table(f"Clock gates against the centroid of their flops (Manhattan distance), {run}",
                       ["Gate", "Gate at (um)", "Flops' centroid (um)", "Distance (um)", "Flops", "GCLK tree wire (um)",
                        "GCLK tree wire cap (fF)", "Steiner estimate (um)", "Buffers below", "Toggles a cycle",
                        "Buffers below (uW)"], rows))
    lines.append(paragraph(
        f"The {len(gate_rows)} gates lie {distances[len(distances) // 2]:.1f} um from their flops' centroid at the "
        f"median, {statistics.mean(distances):.1f} um on average and {distances[-1]:.1f} um at most, and "
        f"{sum(1 for value in distances if value > 20)} of them lie more than 20 um away."))

    # Repair buffers
    rows = []
    for path_class in PATH_CLASSES:
        if path_class in by_class:
            count, watts = by_class[path_class]
            rows.append([CLASS_LABELS[path_class], count, mw(watts)])
    rows.append(["all", sum(v[0] for v in by_class.values()), mw(repair_total)])
    lines.append(table(f"Repair buffers by the class of the worst setup path through them at SS, {run}",
                       ["Path class", "Buffers", "Power (mW)"], rows))
    lines.append(paragraph(
        f"Of the {by_class['no path'][0]} repair buffers on no timed path, {by_class['no path'][0] - len(untimed)} "
        f"belong to the scan enable's tree, which the functional mode holds constant. Paths into the macros "
        f"capture on the macro branch, which leads the registers by design."))
    rows = []
    for label in bin_order:
        if label in by_bin:
            count, watts, timed = by_bin[label]
            rows.append([label, count, mw(watts), f"{statistics.mean(timed):.1f}" if timed else "-"])
    lines.append(table(f"Repair buffers by the clock skew of their worst setup path at SS (capture minus launch, "
                       f"mean of early and late arrival), {run}",
                       ["Skew", "Buffers", "Power (mW)", "Early capture minus late launch, mean (ps)"], rows))
    header = ["Path class"] + [label for label in bin_order if label in by_bin]
    rows = []
    for path_class in PATH_CLASSES:
        if path_class in by_class:
            rows.append([CLASS_LABELS[path_class]] + [f"{by_class_bin[(path_class, label)][0]} "
                                        f"({mw(by_class_bin[(path_class, label)][1])})"
                                        if (path_class, label) in by_class_bin else "-" for label in header[1:]])
    lines.append(table(f"Repair buffers by class and skew, count (mW), {run}", header, rows))

    # Hold
    lines.append(table(f"Hold at FF on the routed layout, functional mode, {run}",
                       ["Figure", "Value"],
                       [["Worst hold (ps)", f"{min(slacks):.2f}"],
                        [f"Ends under {arguments.margin_ps:.0f} ps", len(under)],
                        [f"Ends from {arguments.margin_ps:.0f} to {arguments.new_margin_ps:.0f} ps", len(between)],
                        ["Hold delay cells in the table", len(delay_cells)],
                        ["Power of a hold delay cell (uW, mean)", f"{delay_power * MICRO:.3f}"],
                        [f"Cost of the {arguments.new_margin_ps:.0f} ps margin, one cell an end (mW)",
                         mw(hold_cost)]]))

    # Correlation
    if correlation:
        c = correlation
        lines.append(table(f"The flow's power report against sign-off on the same layout, {run}",
                           ["Figure", "Flow (mW)", "Sign-off (mW)", "Flow against sign-off"],
                           [["Outside the macros", f"{c['flow_outside']:.2f}", f"{c['signoff_outside']:.2f}",
                             f"{(c['flow_outside'] / c['signoff_outside'] - 1) * 100:+.1f}%"],
                            ["Clock buffers", f"{c['flow_buffers']:.3f}", f"{c['signoff_buffers']:.3f}",
                             f"{(c['flow_buffers'] / c['signoff_buffers'] - 1) * 100:+.1f}%"],
                            ["Clock (buffers and gates)", f"{c['flow_clock']:.3f}", f"{c['signoff_clock']:.3f}",
                             f"{(c['flow_clock'] / c['signoff_clock'] - 1) * 100:+.1f}%"],
                            ["Macros from Liberty", f"{c['flow_macros']:.2f}",
                             f"{c['signoff_table'] - c['signoff_outside']:.2f}",
                             f"{(c['flow_macros'] / (c['signoff_table'] - c['signoff_outside']) - 1) * 100:+.1f}%"],
                            ["Every instance", f"{c['flow_total']:.2f}", f"{c['signoff_table']:.2f}",
                             f"{(c['flow_total'] / c['signoff_table'] - 1) * 100:+.1f}%"],
                            [f"``power_mw``, with {c['macro_adder']:.2f} mW added for the macros",
                             f"{c['flow_power_mw']:.2f}", f"{c['signoff_total']:.2f}",
                             f"{(c['flow_power_mw'] / c['signoff_total'] - 1) * 100:+.1f}%"]]))

    # Levers
    lever = levers
    fit = lever["layer_fit"]
    resized = ", ".join(f"{count} x{old} to x{new}" for (old, new), count in sorted(lever["resized"].items()))
    rows = [
        ["(a) smallest buffers within the slew limit", f"{mw(lever['a_margin'])} to {mw(lever['a'])}",
         f"{sum(lever['resized'].values())} buffers ({resized}) whose worst sink slew times the drive ratio stays "
         f"within {lever['limit']:.0f} ps, or {lever['resized_margin']} buffers within {0.8 * lever['limit']:.0f} ps, "
         f"each saving its internal energy a toggle less the smaller master's "
         f"({', '.join(f'x{size} {value * 1e15:.1f} fJ' for size, value in sorted(lever['per_toggle'].items()))}) "
         f"and the input capacitance difference on its parent"],
        ["(b) fewest levels from the root", mw(lever["b"]),
         f"{lever['dropped']} buffers on levels {', '.join(str(level) for level in lever['dropped_levels'])} above "
         f"the gates, whose mean fanout is under 4, each with its internal power and its input pin at 2 toggles "
         f"a cycle; the wire stays"],
        ["(c) each gate at its flops' centroid", f"{mw(lever['c_best'])} to {mw(lever['c_worst'])}",
         f"sum of distance x {wire_cap_per_um:.3f} fF/um x gated toggles/2 x V2 f, less the same length of "
         f"ungated wire into the gate at 2 toggles in the worse case"],
        ["(d) subtrees built for their own sinks", f"{mw(lever['d'] + lever['d_buffers'])}",
         f"wire {mw(lever['d'])}: {lever['shorter_um']:.0f} um of gated wire above the Steiner estimate "
         f"{STEINER_FACTOR} sqrt((flops + 1) x box area), at {wire_cap_per_um:.3f} fF/um and each gate's toggles; "
         f"buffers {mw(lever['d_buffers'])}: {lever['fewer']} fewer buffers below the gates at "
         f"{lever['leaf_fanout']:.1f} flops a leaf buffer and a root, at the mean internal power of the gate's "
         f"buffers"],
        ["(e) clock wires on layers of less capacitance", mw(lever["e"]),
         f"the lower of a tenth of the register tree's wire power of {mw(lever['wire_power'])} mW and "
         + (f"{mw(lever['e_fit'])} mW with every M4 to M7 length moved to the layer of least capacitance, from "
            "capacitance per um fitted over the clock nets (" +
            ", ".join(f"{layer} {value:.3f}" for layer, value in fit.items()) + " fF/um)" if fit else "no fit")],
    ]
    lines.append(table(f"Estimates of the levers at TT on the workload, none tried, {run}",
                       ["Lever", "Saving (mW)", "Arithmetic"], rows))
    rows = [
        ["Repair buffers on register paths with 5 ps of skew or more", mw(at_stake[5])],
        ["Repair buffers on register paths with 15 ps of skew or more", mw(at_stake[15])],
        ["Release 1.3, gate saving against the repair it cost", "0.32 against 0.85"],
        [f"Hold margin of {arguments.new_margin_ps:.0f} ps instead of {arguments.margin_ps:.0f} ps "
         f"({len(between)} cells at {delay_power * MICRO:.3f} uW)", mw(hold_cost)],
    ]
    lines.append(table(f"Cost side of a new tree, {run}", ["Cost", "Power (mW)"], rows))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines))
    say(f"tables in {arguments.out}")
    summary = {
        "buffers": len(walked), "buffer_mw": walked_total * MILLI, "class_mw": class_total * MILLI,
        "parts_mw": {part: (part_totals[part]["internal"] + part_totals[part]["switching"]) * MILLI for part in PARTS},
        "gates_mw": gate_power * MILLI, "gate_distance_median_um": distances[len(distances) // 2],
        "repair_mw": repair_total * MILLI, "hold_between": len(between), "hold_cost_mw": hold_cost * MILLI,
        "levers_mw": {key: levers[key] * MILLI for key in ("a", "a_margin", "b", "c_best", "c_worst", "d", "d_buffers",
                                                            "e", "e_fit", "wire_power") if levers[key] is not None},
        "at_stake_mw": {key: value * MILLI for key, value in at_stake.items()},
        "correlation": correlation,
    }
    with open(os.path.join(arguments.tables, "tree_audit.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    say(f"PASS, {len(walked)} buffers reconcile with the clock buffer class within {arguments.tolerance * 100:.1f}%")


if __name__ == "__main__":
    sys.exit(main())
