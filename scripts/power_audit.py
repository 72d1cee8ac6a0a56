#!/usr/bin/env python3
# Power and area audit of a routed layout

import argparse
import csv
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files
import scan_chains

MICRO = 1e6
MILLI = 1e3

# Classes of the power table, first match wins. Each row: class, master pattern,
# instance-name pattern. Clock gates and flops are told by master, the clock tree and
# the repair buffers by the names that the tree builder and the repair give them.
CLASSES = [
    ("macros", r"^fakeram", r""),
    ("physical cells", r"^(TAPCELL|FILLER|DECAP)", r""),
    ("clock gates", r"^ICG", r""),
    ("flops", r"^(SDF|DFF)", r""),
    ("clock buffers", r"^(BUF|INV|CKINV|HB)", r"^(clkbuf|clkload|macro_clock|clock_pad)"),
    ("hold delay cells", r"^HB\d", r"^(?!spare_)"),
    ("timing-repair buffers", r"^(BUF|INV|CKINV)", r"^(rebuffer|split|load_slew|wire|max_length|fanout)\d"),
    ("other logic", r"^(A2O|AND|AO|AOI|BUF|CKINV|FA|HA|HB|INV|MAJ|NAND|NOR|O2A|OA|OAI|OR|TIE|XNOR|XOR)", r""),
]
CLASS_NAMES = [name for name, _, _ in CLASSES]
THRESHOLDS = [("LVT", r"_L$"), ("SLVT", r"_SL$"), ("RVT", r"_R$")]
UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)\.")
TOP_FLOP = re.compile(r"^reset_\w+\$_DFF")
DELAY_ORIGIN = re.compile(r"^([A-Za-z_]+?)\d*$")

# Path classes of the delay cells, in table order
PATH_CLASSES = ["scan-in link", "between flops", "from a macro", "from an input port", "scan-enable", "other"]
LINK_RELATIONS = ["same leaf net", "same gate, other leaf", "both ungated, other leaf", "gated and ungated",
                  "different gates"]


class AuditError(Exception):
    pass


def say(message):
    print(f"power audit: {message}", flush=True)


def read_tsv(path, columns):
    """Read a tab-separated table whose header holds the columns named."""
    if not os.path.isfile(path):
        raise AuditError(f"no table {path}")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise AuditError(f"{path} lacks the columns {' '.join(missing)}")
        rows = []
        for number, row in enumerate(reader, 2):
            if None in row or any(value is None for value in row.values()):
                raise AuditError(f"{path} line {number} does not match its header")
            rows.append(row)
    if not rows:
        raise AuditError(f"{path} has no rows")
    return rows


def write_tsv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)


def list_table(title, header, rows):
    """Return a reStructuredText list-table."""
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            text = str(cell)
            lines.append(f"   {'*' if index == 0 else ' '} - {text}" if text else f"   {'*' if index == 0 else ' '} -")
    return "\n".join(lines) + "\n"


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def float_or_none(text):
    return None if text in ("", "-") else float(text)


def classify(name, master):
    for class_name, master_pattern, name_pattern in CLASSES:
        if re.search(master_pattern, master) and re.search(name_pattern, name):
            return class_name
    return None


def threshold(master):
    if master.startswith("fakeram"):
        return "macros"
    for label, pattern in THRESHOLDS:
        if re.search(pattern, master):
            return label
    return None


def register_name(instance):
    """RTL register of a flop: its name without the flop suffix and the indices."""
    name = re.sub(r"\$_\w+$", "", instance)
    return re.sub(r"\[[^\]]*\]", "", name)


# Netlist with units
class Design:
    def __init__(self, netlist_path):
        if not os.path.isfile(netlist_path):
            raise AuditError(f"no netlist {netlist_path}")
        self.library = layout_files.read_lef(layout_files.kit_lefs())
        self.netlist = scan_chains.from_verilog(netlist_path, self.library)
        unknown = sorted({master for master in self.netlist.masters.values() if master not in self.library.macros})
        if unknown:
            raise AuditError(f"no LEF for {' '.join(unknown[:5])} in {netlist_path}")
        self.loads = defaultdict(list)
        self.drivers = {}
        for inst, pins in self.netlist.pins.items():
            macro = self.library.macros[self.netlist.masters[inst]]
            for pin, net in pins.items():
                direction = macro.pins[pin].direction if pin in macro.pins else "INPUT"
                if direction == "OUTPUT":
                    self.drivers[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))
        self.units = {}

    def area(self, master):
        macro = self.library.macros.get(master)
        return macro.width * macro.height if macro else None

    def outputs(self, inst):
        macro = self.library.macros[self.netlist.masters[inst]]
        return [net for pin, net in self.netlist.pins[inst].items()
                if pin in macro.pins and macro.pins[pin].direction == "OUTPUT"]

    def inputs(self, inst):
        macro = self.library.macros[self.netlist.masters[inst]]
        return [net for pin, net in self.netlist.pins[inst].items()
                if pin in macro.pins and macro.pins[pin].direction != "OUTPUT" and macro.pins[pin].use == "SIGNAL"]

    def unit(self, inst):
        """Unit of an instance: its name's, else that of the cells it drives, else of its drivers."""
        match = UNIT.match(inst)
        if match:
            return match.group(1)
        if TOP_FLOP.match(inst):
            return "idu"
        if inst.startswith("spare_"):
            return "spare cells"
        if inst in self.units:
            return self.units[inst] or "no unit"
        self.units[inst] = None
        found = set()
        for net in self.outputs(inst):
            for load, _ in self.loads.get(net, []):
                unit = self.unit(load)
                if unit != "no unit":
                    found.add(unit)
        if not found:
            for net in self.inputs(inst):
                driver = self.drivers.get(net)
                if driver:
                    unit = self.unit(driver[0])
                    if unit != "no unit":
                        found.add(unit)
        unit = found.pop() if len(found) == 1 else "several units" if found else None
        self.units[inst] = unit
        return unit or "no unit"

    def scan_links(self):
        """Each scan input with the flop output or port that drives it, through buffers and delay cells,
        and the delay cells on the way."""
        links = []
        for inst, master in self.netlist.masters.items():
            if not scan_chains.SCAN_FLOP.match(master) or "SI" not in self.netlist.pins[inst]:
                continue
            net = self.netlist.pins[inst]["SI"]
            delay_cells = 0
            source = None
            for _ in range(64):
                driver = self.drivers.get(net)
                if driver is None:
                    port = next((port for port, port_net in self.netlist.ports.items() if port_net == net), None)
                    source = port
                    break
                cell, _ = driver
                cell_master = self.netlist.masters[cell]
                if scan_chains.FLOP.match(cell_master):
                    source = cell
                    break
                if not (scan_chains.BUFFER.match(cell_master) or scan_chains.INVERTER.match(cell_master)):
                    break
                if cell_master.startswith("HB"):
                    delay_cells += 1
                net = self.inputs(cell)[0]
            links.append((source, inst, delay_cells))
        return links

    def gate_above(self, net, gates):
        """Nearest clock gate above a clock net, through buffers, or none."""
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                return "none"
            inst, _ = driver
            if inst in gates:
                return inst
            inputs = self.inputs(inst)
            if len(inputs) != 1:
                return "none"
            net = inputs[0]
        return "none"


def read_power(path):
    rows = read_tsv(path, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"])
    table = {}
    for row in rows:
        try:
            values = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
        except ValueError:
            raise AuditError(f"{path}: unreadable power of {row['instance']}")
        table[row["instance"]] = (row["cell"], *values)
    return table


def read_activity(path):
    if not os.path.isfile(path):
        raise AuditError(f"no activity table {path}")
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = entry.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise AuditError(f"{path} holds no activity")
    return activity


# Power by class, unit and threshold voltage
def audit_power(arguments):
    table = read_power(arguments.table)
    say(f"{len(table)} instances in {arguments.table}")

    # Classify every instance
    classes = {}
    unclassed = []
    for name, (master, *_rest) in table.items():
        class_name = classify(name, master)
        if class_name is None:
            unclassed.append(f"{name} ({master})")
        classes[name] = class_name
    if unclassed:
        verb = "instance falls" if len(unclassed) == 1 else "instances fall"
        raise AuditError(f"{len(unclassed)} {verb} in no class, such as {', '.join(unclassed[:3])}")
    design = Design(arguments.netlist)
    missing = sorted(set(design.netlist.masters) - set(table))
    if missing:
        raise AuditError(f"{len(missing)} netlist instances have no power, such as {missing[0]}")

    # Sum each class and check the total
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in table.items():
        row = totals[classes[name]]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += leakage
        row[4] += total
        area = design.area(master)
        if area is None:
            raise AuditError(f"no LEF for {master}")
        row[5] += area
    table_total = sum(values[4] for values in table.values())
    class_total = sum(row[4] for row in totals.values())
    if abs(class_total - table_total) > 1e-9 * max(1.0, abs(table_total)):
        raise AuditError(f"the classes add up to {class_total * MILLI:.4f} mW, the table to {table_total * MILLI:.4f} mW")
    parts = sum(values[1] + values[2] + values[3] for values in table.values())
    if abs(parts - table_total) > 1e-6 * abs(table_total):
        raise AuditError(f"internal, switching and leakage add up to {parts * MILLI:.4f} mW against "
                         f"{table_total * MILLI:.4f} mW total")

    # Compare with the sign-off figures, which add the limits' power for each macro
    report = None
    if arguments.report:
        if not os.path.isfile(arguments.report):
            raise AuditError(f"no sign-off report {arguments.report}")
        report = json.load(open(arguments.report))["figures"]
        if "power_mw" not in report:
            raise AuditError(f"{arguments.report} has no power_mw")
    macro_count = totals["macros"][0]
    outside = class_total - totals["macros"][4]
    say(f"table total {class_total * MILLI:.2f} mW, {outside * MILLI:.2f} mW outside the macros")
    if report:
        adder = report["power_mw"] - class_total * MILLI
        say(f"sign-off power_mw {report['power_mw']:.2f} mW, {adder:.2f} mW above the table "
            f"({adder / macro_count:.3f} mW for each of {macro_count} macros)")

    # Split the delay cells by the step that inserted them, and other logic by kind
    origins = defaultdict(lambda: [0, 0.0, 0.0])
    for name, (master, _, _, _, total) in table.items():
        if classes[name] == "hold delay cells":
            origin = DELAY_ORIGIN.match(name)
            key = origin.group(1) if origin else "other names"
            origins[key][0] += 1
            origins[key][1] += total
            origins[key][2] += design.area(master)

    # Standard-cell area, as the placement check counts it
    cell_area = sum(row[5] for class_name, row in totals.items() if class_name not in ("macros", "physical cells"))
    cell_count = sum(row[0] for class_name, row in totals.items() if class_name not in ("macros", "physical cells"))
    say(f"{cell_count} standard cells, {cell_area:.1f} um2" +
        (f" (sign-off cell_area_um2 {report['cell_area_um2']:.1f})" if report and "cell_area_um2" in report else ""))

    rows = []
    for class_name in CLASS_NAMES:
        count, internal, switching, leakage, total, area = totals.get(class_name, [0, 0, 0, 0, 0, 0])
        rows.append([class_name, count, f"{internal * MILLI:.3f}", f"{switching * MILLI:.3f}", f"{leakage * MILLI:.4f}",
                     f"{total * MILLI:.3f}", f"{area:.1f}"])
        say(f"  {class_name}: {count} cells, {total * MILLI:.3f} mW, {area:.1f} um2")
    write_tsv(os.path.join(arguments.out, "power_classes.tsv"),
              ["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "area_um2"], rows)

    # By unit and class
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_cells = Counter()
    for name, (master, _, _, _, total) in table.items():
        if classes[name] in ("physical cells",):
            continue
        unit = design.unit(name) if name in design.netlist.masters else "no unit"
        by_unit[unit][classes[name]] += total
        unit_cells[unit] += 1
    unit_rows = []
    for unit in sorted(by_unit, key=lambda unit: -sum(by_unit[unit].values())):
        unit_rows.append([unit, unit_cells[unit]] + [f"{by_unit[unit][name] * MILLI:.3f}" for name in CLASS_NAMES
                                                      if name != "physical cells"]
                         + [f"{sum(by_unit[unit].values()) * MILLI:.3f}"])
    write_tsv(os.path.join(arguments.out, "power_units.tsv"),
              ["unit", "cells"] + [name.replace(" ", "_") + "_mw" for name in CLASS_NAMES if name != "physical cells"]
              + ["total_mw"], unit_rows)

    # Leakage by threshold voltage, with what the SLVT cells would leak as LVT. The
    # ratio is taken from masters that the layout holds in both flavours.
    leakage = defaultdict(lambda: [0, 0.0])
    by_master = defaultdict(list)
    for name, (master, _, _, leak, _) in table.items():
        flavour = threshold(master)
        if flavour is None:
            raise AuditError(f"no threshold voltage for {master} ({name})")
        key = flavour if classes[name] != "physical cells" else f"{flavour} physical cells"
        leakage[key][0] += 1
        leakage[key][1] += leak
        by_master[master].append(leak)
    ratios = []
    for master, values in by_master.items():
        if master.endswith("_SL"):
            twin = master[:-3] + "_L"
            if twin in by_master and statistics.mean(values) > 0:
                ratios.append((len(values), statistics.mean(by_master[twin]) / statistics.mean(values)))
    ratio = sum(count * value for count, value in ratios) / sum(count for count, _ in ratios) if ratios else None
    slvt_leakage = leakage["SLVT"][1]
    saving = slvt_leakage * (1 - ratio) if ratio is not None else None
    leakage_rows = []
    for key in ["LVT", "SLVT", "RVT", "macros", "LVT physical cells", "SLVT physical cells"]:
        if key in leakage:
            count, leak = leakage[key]
            leakage_rows.append([key, count, f"{leak * MILLI:.4f}"])
    write_tsv(os.path.join(arguments.out, "leakage.tsv"), ["threshold", "cells", "leakage_mw"], leakage_rows)
    if saving is not None:
        say(f"SLVT cells leak {slvt_leakage * MILLI:.4f} mW, as LVT they would leak {ratio:.3f} of it "
            f"(mean over {len(ratios)} masters held in both), {saving * MILLI:.4f} mW less")

    summary = {
        "table_total_mw": class_total * MILLI,
        "outside_macros_mw": outside * MILLI,
        "signoff_power_mw": report["power_mw"] if report else None,
        "cell_area_um2": cell_area,
        "cells": cell_count,
        "classes": {name: dict(zip(["cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "area_um2"],
                                   [row[0]] + [value * MILLI for value in row[1:5]] + [row[5]]))
                    for name, row in totals.items()},
        "delay_origins": {key: {"cells": value[0], "total_mw": value[1] * MILLI, "area_um2": value[2]}
                          for key, value in origins.items()},
        "slvt_leakage_mw": slvt_leakage * MILLI,
        "slvt_as_lvt_ratio": ratio,
        "slvt_to_lvt_saving_mw": saving * MILLI if saving is not None else None,
    }
    json.dump(summary, open(os.path.join(arguments.out, "power.json"), "w"), indent=1)

    # Tables for the record
    title = "Power at TT on the workload by class"
    text = list_table(title, ["Class", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)",
                              "Area (um2)"],
                      [[row[0], number(row[1], 0), row[2], row[3], row[4], row[5], number(float(row[6]))]
                       for row in rows]
                      + [["all", number(sum(row[1] for row in rows), 0), "", "", "", f"{class_total * MILLI:.3f}", ""]])
    text += "\n" + list_table("Delay cells by the step that inserted them",
                              ["Name", "Cells", "Power (mW)", "Area (um2)"],
                              [[f"``{key}*``", number(value[0], 0), f"{value[1] * MILLI:.3f}", number(value[2])]
                               for key, value in sorted(origins.items(), key=lambda item: -item[1][0])])
    text += "\n" + list_table("Power at TT on the workload by unit (mW)",
                              ["Unit", "Cells", "Clock buffers", "Clock gates", "Flops", "Delay cells",
                               "Repair buffers", "Other logic", "Macros", "Total"],
                              [[f"``{row[0]}``" if row[0].startswith("u_") or row[0] == "idu" else row[0],
                                number(row[1], 0), row[5], row[3], row[4], row[6], row[7], row[8], row[2], row[9]]
                               for row in unit_rows])
    text += "\n" + list_table("Leakage at TT by threshold voltage",
                              ["Cells", "Count", "Leakage (mW)"],
                              [[row[0], number(row[1], 0), row[2]] for row in leakage_rows])
    open(os.path.join(arguments.out, "power.rst"), "w").write(text)
    say(f"power tables in {os.path.join(arguments.out, 'power.rst')}")


def read_clocks(path):
    rows = read_tsv(path, ["instance", "master", "kind", "clock_net", "gate", "early_ps", "late_ps"])
    return {row["instance"]: row for row in rows}


def relation(launch, capture):
    """How two flops share the clock tree."""
    if launch["clock_net"] == capture["clock_net"]:
        return "same leaf net"
    if launch["gate"] == capture["gate"]:
        return "same gate, other leaf" if launch["gate"] != "none" else "both ungated, other leaf"
    if "none" in (launch["gate"], capture["gate"]):
        return "gated and ungated"
    return "different gates"


def middle(clock):
    """Clock arrival midway between the early and the late edge, in ps."""
    return (float(clock["early_ps"]) + float(clock["late_ps"])) / 2


def pin_parts(pin):
    return pin.rsplit("/", 1) if "/" in pin else (None, pin)


# Every delay cell with the endpoint it pads
def audit_delay_cells(arguments):
    columns = ["cell", "master", "slack_ps", "arrival_ps", "start", "end", "start_master", "end_master", "launch_ps",
               "capture_ps", "own_delay_ps", "delay_cells", "logic_cells"]
    timing = {}
    for mode in ("func", "shift"):
        rows = read_tsv(os.path.join(arguments.timing, f"delay_{mode}_FF.tsv"), columns)
        timing[mode] = {row["cell"]: row for row in rows}
    if set(timing["func"]) != set(timing["shift"]):
        raise AuditError("the two modes list different delay cells")
    corners = {}
    for corner in ("SS", "TT"):
        path = os.path.join(arguments.timing, f"delay_func_{corner}.tsv")
        if os.path.isfile(path):
            corners[corner] = {row["cell"]: row for row in read_tsv(path, columns)}
    clocks = read_clocks(os.path.join(arguments.timing, "clock_func_FF.tsv"))
    table = read_power(arguments.table) if arguments.table else None
    library = layout_files.read_lef(layout_files.kit_lefs())
    say(f"{len(timing['func'])} delay cells, {len(clocks)} clocked cells, hold also read at "
        f"{' and '.join(corners) or 'no other corner'}")

    cells = []
    unclassified = []
    for name in sorted(timing["func"]):
        func = timing["func"][name]
        shift = timing["shift"][name]
        timed = [mode for mode, row in (("func", func), ("shift", shift)) if row["slack_ps"] != "-"]
        row = shift if timed == ["shift"] else func
        master = row["master"]
        start_inst, start_pin = pin_parts(row["start"])
        end_inst, end_pin = pin_parts(row["end"])
        start_kind = clocks[start_inst]["kind"] if start_inst in clocks else "port" if start_inst is None else "cell"
        end_kind = clocks[end_inst]["kind"] if end_inst in clocks else "port" if end_inst is None else "cell"

        # Name the class of the path that the cell pads
        path_class = None
        detail = ""
        if not timed:
            if end_pin == "SE" and end_kind in ("flop", "gate"):
                path_class = "scan-enable"
                detail = f"scan enable of a {'flop' if end_kind == 'flop' else 'clock gate'}, constant in both modes"
        elif end_pin == "SI" and end_kind == "flop":
            if start_kind == "flop" and row["logic_cells"] == "0":
                path_class = "scan-in link"
            elif start_kind == "port":
                path_class = "from an input port"
                detail = f"scan input {start_pin}"
            else:
                path_class = "other"
                detail = "scan input through logic"
        elif end_pin == "D" and end_kind == "flop":
            path_class = {"flop": "between flops", "macro": "from a macro", "port": "from an input port"}.get(start_kind)
            if start_kind == "port":
                detail = start_pin
        elif end_kind == "port":
            path_class = "other"
            detail = "into a scan output" if end_pin.startswith("scan_out") else "into an output port"
        elif end_kind == "macro":
            path_class = "other"
            detail = "into a macro input"
        elif end_kind == "gate":
            path_class = "other"
            detail = "into a clock gate enable"
        if path_class is None:
            unclassified.append(f"{name} (end {row['end'] or 'none'}, start {row['start']})")
            continue
        shift_path = path_class in ("scan-in link", "scan-enable") or end_pin == "SI" or \
            end_kind == "port" and end_pin.startswith("scan_out")
        mode = "shift" if shift_path else "func"

        # Clock arrivals at FF: the launch flop's early edge, the capture flop's late edge
        link = ""
        if path_class == "scan-in link":
            link = relation(clocks[start_inst], clocks[end_inst])
        launch = float_or_none(row["launch_ps"])
        capture = float_or_none(row["capture_ps"])
        skew = None
        if start_inst in clocks and end_inst in clocks:
            skew = middle(clocks[end_inst]) - middle(clocks[start_inst])
        slack = float_or_none(row["slack_ps"])
        own = float_or_none(row["own_delay_ps"])

        # Hold slack that would be left without this cell alone, at the worst corner read
        spare_slack = slack - own if slack is not None and own is not None else None
        for corner_rows in corners.values():
            other = corner_rows.get(name)
            if spare_slack is not None and other and other["slack_ps"] != "-" and other["own_delay_ps"] != "-":
                spare_slack = min(spare_slack, float(other["slack_ps"]) - float(other["own_delay_ps"]))
        power = table[name][4] if table and name in table else None
        origin = DELAY_ORIGIN.match(name)
        macro = library.macros.get(master)
        if macro is None:
            raise AuditError(f"no LEF for {master}")
        cells.append({
            "cell": name, "master": master, "inserted_as": origin.group(1) if origin else name, "mode": mode,
            "class": path_class, "detail": detail, "link": link, "start": row["start"], "end": row["end"],
            "timed_in": ",".join(timed) or "none", "slack": slack, "launch": launch, "capture": capture,
            "skew": skew, "own": own, "spare_slack": spare_slack, "power": power,
            "area": macro.width * macro.height, "on_path": row["delay_cells"],
        })
    if unclassified:
        raise AuditError(f"{len(unclassified)} of {len(timing['func'])} delay cells pad no endpoint that can be "
                         f"classified, such as {'; '.join(unclassified[:3])}")

    # Estimate how many cells each endpoint can give up: the smallest first, while the
    # endpoint keeps the margin at every corner read. A cell on several paths counts at
    # its worst one alone. Delay cells that rebuffering put in drive loads for setup, so
    # only those of hold repair are counted.
    margin = arguments.margin
    by_end = defaultdict(list)
    for cell in cells:
        if cell["slack"] is not None and cell["own"] is not None and cell["inserted_as"] == "hold":
            by_end[cell["end"]].append(cell)
    for group in by_end.values():
        left = {"FF": min(cell["slack"] for cell in group)}
        for corner, corner_rows in corners.items():
            slacks = [float(corner_rows[cell["cell"]]["slack_ps"]) for cell in group
                      if corner_rows.get(cell["cell"]) and corner_rows[cell["cell"]]["slack_ps"] != "-"]
            left[corner] = min(slacks) if slacks else None
        for cell in sorted(group, key=lambda cell: cell["own"]):
            own = {"FF": cell["own"]}
            for corner, corner_rows in corners.items():
                other = corner_rows.get(cell["cell"])
                own[corner] = float(other["own_delay_ps"]) if other and other["own_delay_ps"] != "-" else None
            if any(left[corner] is None or own[corner] is None or left[corner] - own[corner] < margin
                   for corner in left):
                break
            cell["removable"] = True
            for corner in left:
                left[corner] -= own[corner]

    def show(value, digits=2):
        return "-" if value is None else f"{value:.{digits}f}"

    write_tsv(os.path.join(arguments.out, "delay_cells.tsv"),
              ["cell", "master", "inserted_as", "mode", "class", "detail", "scan_link_clocks", "start", "end",
               "timed_in", "hold_slack_ps", "launch_ff_ps", "capture_ff_ps", "skew_ps", "own_delay_ps",
               "slack_without_ps", "removable", "delay_cells_on_path", "power_uw", "area_um2"],
              [[cell["cell"], cell["master"], cell["inserted_as"], cell["mode"], cell["class"], cell["detail"],
                cell["link"], cell["start"], cell["end"], cell["timed_in"], show(cell["slack"]), show(cell["launch"]),
                show(cell["capture"]), show(cell["skew"]), show(cell["own"]), show(cell["spare_slack"]),
                "yes" if cell.get("removable") else "no", cell["on_path"], show(cell["power"] * MICRO if cell["power"] is not None else None, 3),
                f"{cell['area']:.4f}"] for cell in cells])

    # Summarize by mode and class
    summary = []
    for mode in ("func", "shift"):
        for path_class in PATH_CLASSES:
            group = [cell for cell in cells if cell["mode"] == mode and cell["class"] == path_class]
            if not group:
                continue
            skews = [cell["skew"] for cell in group if cell["skew"] is not None]
            power = sum(cell["power"] or 0.0 for cell in group)
            endpoints = len({cell["end"] for cell in group})
            spare = sum(1 for cell in group if cell.get("removable"))
            summary.append([mode, path_class, len(group), endpoints,
                            f"{statistics.mean(abs(skew) for skew in skews):.1f}" if skews else "-",
                            spare, f"{power * MILLI:.4f}", f"{sum(cell['area'] for cell in group):.1f}"])
            say(f"  {mode} {path_class}: {len(group)} cells on {endpoints} endpoints")
    write_tsv(os.path.join(arguments.out, "delay_summary.tsv"),
              ["mode", "class", "cells", "endpoints", "mean_abs_skew_ps", "slack_left_without", "power_mw", "area_um2"],
              summary)

    # Scan-in links by how launch and capture flops share the tree, padded or not
    links = Design(arguments.netlist).scan_links() if arguments.netlist else []
    link_rows = []
    if links:
        by_relation = defaultdict(lambda: [0, 0, 0, []])
        for source, sink, delay_cells in links:
            if source not in clocks or sink not in clocks or clocks[source]["kind"] != "flop":
                continue
            key = relation(clocks[source], clocks[sink])
            entry = by_relation[key]
            entry[0] += 1
            entry[1] += 1 if delay_cells else 0
            entry[2] += delay_cells
            entry[3].append(middle(clocks[sink]) - middle(clocks[source]))
        for key in LINK_RELATIONS:
            if key in by_relation:
                count, padded, delay_cells, skews = by_relation[key]
                link_rows.append([key, count, padded, delay_cells, f"{delay_cells / count:.2f}",
                                  f"{statistics.mean(abs(skew) for skew in skews):.1f}",
                                  f"{max(abs(skew) for skew in skews):.1f}"])
                say(f"  scan links, {key}: {count} links, {padded} padded with {delay_cells} delay cells")
        write_tsv(os.path.join(arguments.out, "scan_links.tsv"),
                  ["clocks", "links", "padded_links", "delay_cells", "delay_cells_per_link", "mean_abs_skew_ps",
                   "max_abs_skew_ps"], link_rows)

    text = list_table("Delay cells by mode and path class, release 1.2 fast layout",
                      ["Mode", "Path class", "Delay cells", "Endpoints", "Mean skew at FF (ps)",
                       f"Removable with {margin:.0f} ps of hold left", "Power (mW)", "Area (um2)"],
                      [[row[0], row[1], number(row[2], 0), number(row[3], 0), row[4], number(row[5], 0), row[6],
                        number(float(row[7]))] for row in summary]
                      + [["all", "", number(len(cells), 0), "", "", "", "", ""]])
    if link_rows:
        text += "\n" + list_table("Scan-in links by the clock of launch and capture flop",
                                  ["Launch and capture", "Links", "Padded links", "Delay cells", "Delay cells a link",
                                   "Mean skew at FF (ps)", "Largest skew at FF (ps)"],
                                  [[row[0], number(row[1], 0), number(row[2], 0), number(row[3], 0), row[4], row[5],
                                    row[6]] for row in link_rows])
    open(os.path.join(arguments.out, "delay_cells.rst"), "w").write(text)

    removable = [cell for cell in cells if cell.get("removable")]
    removed_power = f", {sum(cell['power'] or 0 for cell in removable) * MILLI:.3f} mW" if table else ""
    say(f"{len(removable)} delay cells could go with {margin:.0f} ps of hold left at "
        f"{', '.join(['FF'] + list(corners))} ({sum(cell['area'] for cell in removable):.1f} um2{removed_power})")
    json.dump({"cells": len(cells), "summary": summary, "links": link_rows,
               "by_origin": Counter(cell["inserted_as"] for cell in cells),
               "removable": len(removable), "removable_area_um2": sum(cell["area"] for cell in removable),
               "removable_mw": sum(cell["power"] or 0 for cell in removable) * MILLI,
               "area_um2": sum(cell["area"] for cell in cells),
               "power_mw": sum(cell["power"] or 0 for cell in cells) * MILLI},
              open(os.path.join(arguments.out, "delay_cells.json"), "w"), indent=1)
    if arguments.max_cells is not None and len(cells) > arguments.max_cells:
        raise AuditError(f"{len(cells)} delay cells, above the bound of {arguments.max_cells}")
    bound = f", within the bound of {arguments.max_cells}" if arguments.max_cells is not None else ""
    say(f"delay cells: PASS, {len(cells)} delay cells, every one classified{bound}")


def feedback_flops(design, depth=4):
    """Flops whose output comes back to their own data input within a few cells, as
    a register that holds its value through a multiplexer does."""
    found = set()
    for inst, master in design.netlist.masters.items():
        if not scan_chains.FLOP.match(master) or "D" not in design.netlist.pins[inst]:
            continue
        own = set(design.outputs(inst))
        nets = [design.netlist.pins[inst]["D"]]
        seen = set()
        for _ in range(depth):
            following = []
            for net in nets:
                if net in own:
                    found.add(inst)
                    break
                if net in seen:
                    continue
                seen.add(net)
                driver = design.drivers.get(net)
                if driver and not scan_chains.FLOP.match(design.netlist.masters[driver[0]]):
                    following.extend(design.inputs(driver[0]))
            if inst in found:
                break
            nets = following
    return found


# Every flop by the gate that clocks it, and each enable's activity
def audit_gates(arguments):
    clocks = read_clocks(os.path.join(arguments.timing, "clock_func_FF.tsv"))
    table = read_power(arguments.table)
    activity = read_activity(arguments.activity)
    design = Design(arguments.netlist)
    frequency = 1e12 / arguments.period_ps
    clock_rate = activity.get("clk")
    if clock_rate is None:
        raise AuditError(f"no activity of the clock port in {arguments.activity}")
    say(f"clock port toggles {clock_rate[0] / frequency:.3f} times a cycle at {arguments.period_ps:.0f} ps")

    def per_cycle(pin):
        if pin not in activity:
            raise AuditError(f"no activity of {pin} in {arguments.activity}")
        rate, duty = activity[pin]
        return rate / frequency, duty

    def power(inst):
        if inst not in table:
            raise AuditError(f"no power of {inst} in {arguments.table}")
        return table[inst][4]

    # Clock buffers below each gate, found on the netlist
    gates = {name for name, row in clocks.items() if row["kind"] == "gate"}
    buffers = defaultdict(list)
    for inst, master in design.netlist.masters.items():
        if classify(inst, master) == "clock buffers":
            net = design.inputs(inst)[0] if design.inputs(inst) else None
            buffers[design.gate_above(net, gates) if net else "none"].append(inst)

    # Group the flops
    groups = defaultdict(list)
    for name, row in clocks.items():
        if row["kind"] == "flop":
            groups[row["gate"]].append(name)
    unknown = [gate for gate in groups if gate != "none" and gate not in gates]
    if unknown:
        raise AuditError(f"flops clocked by {unknown[0]}, which is no clock gate")

    rows = []
    for gate in sorted(gates):
        flops = groups.get(gate, [])
        row = clocks[gate]
        enable_toggles, enable_duty = per_cycle(f"{gate}.ENA")
        clock_edges = per_cycle(f"{gate}.GCLK")[0] / 2
        flop_power = sum(power(flop) for flop in flops)
        tree_power = sum(power(buffer) for buffer in buffers.get(gate, []))
        registers = Counter(register_name(flop) for flop in flops)
        rows.append({
            "gate": gate, "master": row["master"], "enable": row.get("enable_net", "-"), "toggles": enable_toggles,
            "duty": enable_duty, "edges": clock_edges, "flops": len(flops), "flop_power": flop_power,
            "gate_power": power(gate), "buffers": len(buffers.get(gate, [])), "tree_power": tree_power,
            "register": registers.most_common(1)[0][0] if registers else "-", "registers": len(registers),
        })
    write_tsv(os.path.join(arguments.out, "gates.tsv"),
              ["gate", "master", "enable_net", "enable_toggles_per_cycle", "enable_duty", "clock_edges_per_cycle",
               "flops", "flops_mw", "gate_uw", "tree_buffers", "tree_mw", "first_register", "registers"],
              [[row["gate"], row["master"], row["enable"], f"{row['toggles']:.4f}", f"{row['duty']:.4f}",
                f"{row['edges']:.4f}", row["flops"], f"{row['flop_power'] * MILLI:.4f}",
                f"{row['gate_power'] * MICRO:.2f}", row["buffers"], f"{row['tree_power'] * MILLI:.4f}",
                row["register"], row["registers"]] for row in rows])

    # Gated and ungated totals
    gated = [flop for gate, flops in groups.items() if gate != "none" for flop in flops]
    ungated = groups.get("none", [])
    gated_power = sum(power(flop) for flop in gated)
    ungated_power = sum(power(flop) for flop in ungated)
    root_tree = sum(power(buffer) for buffer in buffers.get("none", []))
    gated_tree = sum(row["tree_power"] for row in rows)
    gate_power = sum(row["gate_power"] for row in rows)
    say(f"{len(gated)} gated flops, {gated_power * MILLI:.3f} mW, {gated_power / len(gated) * MICRO:.2f} uW each")
    say(f"{len(ungated)} ungated flops, {ungated_power * MILLI:.3f} mW, "
        f"{ungated_power / max(1, len(ungated)) * MICRO:.2f} uW each")
    say(f"clock tree: {root_tree * MILLI:.3f} mW above the gates and beside them, {gated_tree * MILLI:.3f} mW below "
        f"the gates, {gate_power * MILLI:.3f} mW in {len(rows)} gates")

    # Ungated flops by register, with how often their outputs change
    feedback = feedback_flops(design)
    registers = defaultdict(list)
    for flop in ungated:
        registers[register_name(flop)].append(flop)
    register_rows = []
    for register, flops in registers.items():
        toggles = []
        for flop in flops:
            outputs = [pin for pin in (f"{flop}.QN", f"{flop}.Q") if pin in activity]
            toggles.append(activity[outputs[0]][0] / frequency if outputs else 0.0)
        held = sum(1 for flop in flops if flop in feedback)
        register_rows.append([register, len(flops), sum(power(flop) for flop in flops),
                              statistics.mean(toggles), held])
    register_rows.sort(key=lambda row: -row[2])
    write_tsv(os.path.join(arguments.out, "ungated_registers.tsv"),
              ["register", "flops", "power_mw", "output_toggles_per_cycle", "flops_with_feedback"],
              [[row[0], row[1], f"{row[2] * MILLI:.4f}", f"{row[3]:.4f}", row[4]] for row in register_rows])
    held_flops = sum(row[4] for row in register_rows)
    quiet = [row for row in register_rows if row[3] < arguments.quiet]
    say(f"{len(register_rows)} ungated registers, {held_flops} of their flops take their own output back "
        f"within four cells; {sum(row[1] for row in quiet)} flops in {len(quiet)} registers change less than "
        f"{arguments.quiet} times a cycle")

    summary = {
        "gated_flops": len(gated), "gated_mw": gated_power * MILLI, "ungated_flops": len(ungated),
        "ungated_mw": ungated_power * MILLI, "root_tree_mw": root_tree * MILLI, "gated_tree_mw": gated_tree * MILLI,
        "gates": len(rows), "gates_mw": gate_power * MILLI, "held_flops": held_flops,
        "quiet_flops": sum(row[1] for row in quiet), "quiet_mw": sum(row[2] for row in quiet) * MILLI,
        "quiet_held_flops": sum(row[4] for row in quiet),
        "quiet_held_mw": sum(row[2] * row[4] / row[1] for row in quiet) * MILLI,
        "gated_per_flop_uw": gated_power / len(gated) * MICRO,
        "ungated_per_flop_uw": ungated_power / max(1, len(ungated)) * MICRO,
        "mean_edges": sum(row["edges"] * row["flops"] for row in rows) / max(1, len(gated)),
    }
    json.dump(summary, open(os.path.join(arguments.out, "gates.json"), "w"), indent=1)

    def name(text):
        return f"``{text}``"

    text = list_table("Flops by clock gate, release 1.2 fast layout",
                      ["Flops", "Count", "Flop power (mW)", "Power a flop (uW)", "Clock tree below the gates (mW)"],
                      [["gated", number(len(gated), 0), f"{gated_power * MILLI:.3f}",
                        f"{summary['gated_per_flop_uw']:.2f}", f"{gated_tree * MILLI:.3f}"],
                       ["ungated", number(len(ungated), 0), f"{ungated_power * MILLI:.3f}",
                        f"{summary['ungated_per_flop_uw']:.2f}", "-"]])
    text += "\n" + list_table("Clock gates and their enables on the workload",
                              ["Gate", "Flops", "Enable toggles a cycle", "Enable duty", "Clock edges a cycle",
                               "Flops (mW)", "Tree below (mW)"],
                              [[name(row["gate"]), row["flops"], f"{row['toggles']:.3f}", f"{row['duty']:.3f}",
                                f"{row['edges']:.3f}", f"{row['flop_power'] * MILLI:.3f}",
                                f"{row['tree_power'] * MILLI:.3f}"]
                               for row in sorted(rows, key=lambda row: -row["flop_power"] - row["tree_power"])])
    text += "\n" + list_table("Ungated registers",
                              ["Register", "Flops", "Power (mW)", "Output toggles a cycle", "Flops with feedback"],
                              [[name(row[0]), row[1], f"{row[2] * MILLI:.3f}", f"{row[3]:.3f}", row[4]]
                               for row in register_rows])
    open(os.path.join(arguments.out, "gates.rst"), "w").write(text)
    say(f"gate tables in {os.path.join(arguments.out, 'gates.rst')}")


# Clock arrival of each gate group against the ungated flops
def audit_skew(arguments):
    corners = {corner: read_clocks(os.path.join(arguments.timing, f"clock_func_{corner}.tsv")) for corner in ("FF", "SS")}
    fast = corners["FF"]
    groups = defaultdict(list)
    for name, row in fast.items():
        if row["kind"] == "flop":
            groups[row["gate"]].append(name)
    if "none" not in groups:
        raise AuditError("no ungated flop to compare the gate groups with")
    rows = []
    means = {}
    for gate, flops in groups.items():
        row = {"gate": gate, "flops": len(flops)}
        for corner, clocks in corners.items():
            arrivals = [middle(clocks[flop]) for flop in flops]
            row[corner] = (statistics.mean(arrivals), min(arrivals), max(arrivals))
        rows.append(row)
        means[gate] = row
    for row in rows:
        for corner in corners:
            row[f"{corner}_offset"] = row[corner][0] - means["none"][corner][0]
    rows.sort(key=lambda row: row["SS_offset"])
    write_tsv(os.path.join(arguments.out, "skew.tsv"),
              ["gate", "flops", "ff_mean_ps", "ff_min_ps", "ff_max_ps", "ff_against_ungated_ps", "ss_mean_ps",
               "ss_min_ps", "ss_max_ps", "ss_against_ungated_ps"],
              [[row["gate"], row["flops"], *[f"{value:.1f}" for value in row["FF"]], f"{row['FF_offset']:.1f}",
                *[f"{value:.1f}" for value in row["SS"]], f"{row['SS_offset']:.1f}"] for row in rows])
    for row in rows[:3] + rows[-3:]:
        say(f"  {row['gate']}: {row['flops']} flops, {row['SS_offset']:+.1f} ps at SS and {row['FF_offset']:+.1f} ps "
            f"at FF against the ungated mean")

    # Crossbar lane registers
    lanes = defaultdict(list)
    for name, row in fast.items():
        if row["kind"] == "flop" and re.match(r"^u_crossbar\..*lane", name):
            lanes[(register_name(name), row["gate"])].append(name)
    lane_rows = []
    for (register, gate), flops in sorted(lanes.items()):
        slow = statistics.mean(middle(corners["SS"][flop]) for flop in flops)
        lane_rows.append([register, gate, len(flops), f"{slow:.1f}", f"{slow - means['none']['SS'][0]:+.1f}"])
    write_tsv(os.path.join(arguments.out, "crossbar_lanes.tsv"),
              ["register", "gate", "flops", "ss_mean_ps", "ss_against_ungated_ps"], lane_rows)

    # The worst setup paths of the record, timed again from the clock arrivals: the
    # launch flop's late edge against the capture flop's early edge at SS
    path_rows = []
    if arguments.paths:
        if not os.path.isfile(arguments.paths):
            raise AuditError(f"no path record {arguments.paths}")
        text = open(arguments.paths).read()
        entry = re.compile(r"- ``([^`]+)``\n\s+- ``([^`]+)/D``\n(?:\s+- [^\n]*\n){3}\s+- [^\n]*?"
                           r"capture clock (\d+) ps early")
        slow = corners["SS"]
        for start, end, recorded in entry.findall(text):
            if start not in slow or end not in slow:
                raise AuditError(f"{start} or {end} of {arguments.paths} is not in this layout")
            early = float(slow[start]["late_ps"]) - float(slow[end]["early_ps"])
            structural = middle(slow[start]) - middle(slow[end])
            path_rows.append([start, end, slow[start]["gate"], slow[end]["gate"], recorded, f"{early:.1f}",
                              f"{structural:.1f}", f"{early - structural:.1f}"])
            say(f"  {end}: capture {early:.1f} ps early at SS ({recorded} ps in the record), {structural:.1f} ps "
                f"of it between the mean arrivals")
        if not path_rows:
            raise AuditError(f"no register path with an early capture clock in {arguments.paths}")
    write_tsv(os.path.join(arguments.out, "early_capture.tsv"),
              ["start", "end", "launch_gate", "capture_gate", "recorded_ps", "early_ps", "between_means_ps",
               "spread_ps"], path_rows)

    def name(text):
        return f"``{text}``" if text != "none" else "ungated"

    shown = [row for row in rows if row["gate"] == "none" or abs(row["SS_offset"]) >= arguments.shown_ps]
    text = list_table(f"Clock arrival by gate group (mean of early and late), groups {arguments.shown_ps:.0f} ps "
                      "or more from the ungated mean at SS",
                      ["Gate", "Flops", "FF mean (ps)", "FF min to max (ps)", "FF against ungated (ps)",
                       "SS mean (ps)", "SS min to max (ps)", "SS against ungated (ps)"],
                      [[name(row["gate"]), row["flops"], f"{row['FF'][0]:.1f}", f"{row['FF'][1]:.1f} to {row['FF'][2]:.1f}",
                        f"{row['FF_offset']:+.1f}", f"{row['SS'][0]:.1f}", f"{row['SS'][1]:.1f} to {row['SS'][2]:.1f}",
                        f"{row['SS_offset']:+.1f}"] for row in shown])
    text += "\n" + list_table("Crossbar lane registers at SS",
                              ["Register", "Gate", "Flops", "Mean arrival (ps)", "Against ungated (ps)"],
                              [[name(row[0]), name(row[1]), row[2], row[3], row[4]] for row in lane_rows])
    if path_rows:
        text += "\n" + list_table("Early capture on the worst setup paths at SS",
                                  ["Start", "End", "Recorded (ps)", "Launch late minus capture early (ps)",
                                   "Between the mean arrivals (ps)", "Early and late spread (ps)"],
                                  [[name(row[0]), name(row[1]), row[4], row[5], row[6], row[7]] for row in path_rows])
    open(os.path.join(arguments.out, "skew.rst"), "w").write(text)
    json.dump({"groups": len(rows), "paths": path_rows,
               "offsets": {row["gate"]: row["SS_offset"] for row in rows}},
              open(os.path.join(arguments.out, "skew.json"), "w"), indent=1)
    say(f"skew tables in {os.path.join(arguments.out, 'skew.rst')}")


def main():
    parser = argparse.ArgumentParser(description="Audit the power, delay cells, clock gates and clock arrivals "
                                     "of a routed layout.")
    commands = parser.add_subparsers(dest="command", required=True)

    power = commands.add_parser("power", help="power by class, unit and threshold voltage")
    power.add_argument("--table", required=True, help="the sign-off command's power/instances.tsv")
    power.add_argument("--netlist", required=True, help="routed netlist, for the units")
    power.add_argument("--report", help="the sign-off command's report.json")
    power.add_argument("--out", required=True)

    delay = commands.add_parser("delay-cells", help="every delay cell with the endpoint it pads")
    delay.add_argument("--timing", required=True, help="folder of the delay-cell and clock tables that "
                       "flow/power_audit.tcl writes")
    delay.add_argument("--netlist", help="routed netlist, for every scan link")
    delay.add_argument("--table", help="the sign-off command's power/instances.tsv")
    delay.add_argument("--max-cells", type=int, help="fail above this many delay cells")
    delay.add_argument("--margin", type=float, default=4.0, help="hold margin in ps that a cell's removal must keep")
    delay.add_argument("--out", required=True)

    gates = commands.add_parser("gates", help="every flop by its clock gate, with the enables' activity")
    gates.add_argument("--timing", required=True)
    gates.add_argument("--table", required=True)
    gates.add_argument("--activity", required=True, help="the sign-off command's activity/activity.tcl")
    gates.add_argument("--netlist", required=True)
    gates.add_argument("--period-ps", type=float, required=True)
    gates.add_argument("--quiet", type=float, default=0.05, help="output toggles a cycle under which a register "
                       "counts as quiet")
    gates.add_argument("--out", required=True)

    skew = commands.add_parser("skew", help="clock arrival of each gate group against the ungated flops")
    skew.add_argument("--timing", required=True)
    skew.add_argument("--paths", help="record of the worst paths, whose early captures are timed again")
    skew.add_argument("--shown-ps", type=float, default=10.0)
    skew.add_argument("--out", required=True)

    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    try:
        commands = {"power": audit_power, "delay-cells": audit_delay_cells, "gates": audit_gates, "skew": audit_skew}
        commands[arguments.command](arguments)
    except AuditError as error:
        say(f"FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
