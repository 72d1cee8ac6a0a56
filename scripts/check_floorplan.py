#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import os
import re
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files
import pending
import port_registers
import scan_chains

# Targets of the plan
ASPECT_RATIO = 2.0
ASPECT_TOLERANCE = 0.01
UTILIZATION_WINDOW = {"base": (51.0, 55.0), "final": (51.5, 55.5), "eco1": (51.5, 55.5), "fast": (52.0, 57.0),
                      "compact": (59.0, 63.0)}
FROZEN_DIE_UM = (198.72, 99.36)
FROZEN_ROWS = 360

# Revisions laid out in an outline of their own, held to the rows and margin that their
# settings give. Their issue pin order is left to the sign-off command's pin_order check.
OWN_OUTLINE = {"compact"}

PORT_REGISTER_BOUND_UM = 20.0
MACRO_COUNT = 32
MACRO_MASTER = "fakeram_32x46"
SCAN_CHAINS = 16
TOP_ROUTING_LAYER = "M7"
ISSUE_PORTS = ["m0", "m1", "m2", "m3", "i0", "i1", "f0", "f1", "b0", "b1", "b2"]

# Flops that may stay out of the chains, each with its reason
UNSCANNED = {}

# Pin sides by port name, first match wins
PIN_SIDES = [
    (r"iss_", "south"),
    (r"(fill_|frame_|resp_|scan_)", "north"),
    (r"(clk|rst_n)$", "north"),
    (r"load_return_in\[", "west"),
    (r"load_return_out\[", "east"),
]

# Fill and decap cells only occupy what placement left free
FILL_CELL = re.compile(r"^(FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(L|R|SL)$")

MIRRORED_PAIRS = ({"N", "FN"}, {"FS", "S"})

# Spare groups and the largest distance from a standard-cell site to the nearest
# spare of each kind (plan, Spare cells)
SPARE_NAME = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+?)(?:_(\d+))?$")
SPARE_GROUPS = (40, 64)
SPARE_DISTANCE_UM = 25.0
SPARE_SAMPLE_UM = 1.0


class Check:
    def __init__(self, variant, rows):
        self.variant = variant
        self.rows = rows
        self.failed = 0
        self.open = 0

    def result(self, item, ok, text):
        if ok:
            print(f"floorplan: pass     {text}")
            return
        key = f"floorplan-{self.variant}/{item}"
        row = pending.find_row(self.rows, key, self.variant)
        if row:
            self.open += 1
            print(f"floorplan: pending  {text} [{row['key']}: {row['reason']}]")
        else:
            self.failed += 1
            print(f"floorplan: FAIL     {text} [{key}]")


# Read the flow's plain set commands, scalars and brace lists
def read_settings(path):
    settings = {}
    text = ""
    for line in open(path):
        text += line
        if text.count("{") > text.count("}"):
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", text)
        if match:
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
        text = ""
    return settings


def box_of(component, library, units):
    macro = library.macros[component.master]
    width = round(macro.width * units)
    height = round(macro.height * units)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Find the edge of a placed macro that its signal pins face
def pin_side(macro, orient):
    sides = set()
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND") or not pin.rects:
            continue
        _, x0, y0, x1, y1 = pin.rects[0]
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        width, height = macro.width, macro.height
        placed = {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
                  "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]
        span_x, span_y = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        distances = {"west": placed[0], "east": span_x - placed[0], "south": placed[1], "north": span_y - placed[1]}
        sides.add(min(distances, key=distances.get))
    return sides.pop() if len(sides) == 1 else "mixed"


def check_die(design, settings, check):
    corners = design.die
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
    else:
        xs = sorted({x for x, _ in corners})
        ys = sorted({y for _, y in corners})
        if len(corners) != 4 or len(xs) != 2 or len(ys) != 2:
            check.result("die", False, f"die is a polygon of {len(corners)} corners, not a rectangle")
            return None
        x0, x1, y0, y1 = xs[0], xs[1], ys[0], ys[1]
    width = (x1 - x0) / design.units
    height = (y1 - y0) / design.units
    ratio = width / height
    check.result("die", abs(ratio - ASPECT_RATIO) <= ASPECT_RATIO * ASPECT_TOLERANCE and width > height,
                 f"die {width:.3f} x {height:.3f} um, width:height {ratio:.4f}:1 (2:1 within 1%, long side east-west)")
    rows = len({row["y"] + index * row["step_y"] for row in design.rows for index in range(row["count_y"])})
    wanted_rows, wanted = FROZEN_ROWS, FROZEN_DIE_UM
    if check.variant in OWN_OUTLINE:
        try:
            wanted_rows = int(settings["core_rows"])
            margin = float(settings["core_margin"])
            wanted_height = wanted_rows * float(settings["row_height"]) + 2 * margin
        except (KeyError, TypeError, ValueError):
            check.result("outline", False, "the settings give no whole core_rows, row_height and core_margin")
            return (x0, y0, x1, y1)
        wanted = (ASPECT_RATIO * wanted_height, wanted_height)
        basis = (f"{wanted_rows} rows with the {margin:g} um margin at 2:1 as the settings set, "
                 f"{wanted[0]:.2f} x {wanted[1]:.2f} um")
    else:
        basis = f"frozen at {wanted[0]:.2f} x {wanted[1]:.2f} um, {wanted_rows} rows"
    same = abs(width - wanted[0]) < 0.001 and abs(height - wanted[1]) < 0.001 and rows == wanted_rows
    check.result("outline", same, f"outline {width:.2f} x {height:.2f} um with {rows} rows ({basis})")
    return (x0, y0, x1, y1)


def core_box(design, library):
    boxes = []
    for row in design.rows:
        site_width, site_height = library.sites[row["site"]]
        width = (row["count_x"] - 1) * row["step_x"] + round(site_width * design.units)
        height = (row["count_y"] - 1) * row["step_y"] + round(site_height * design.units)
        boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + height))
    return boxes


def check_utilization(design, library, rows, check):
    core = (min(box[0] for box in rows), min(box[1] for box in rows), max(box[2] for box in rows),
            max(box[3] for box in rows))
    square = design.units ** 2
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / square
    row_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in rows) / square
    cell_area = 0.0
    macro_area = 0.0
    missing = set()
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None:
            missing.add(component.master)
            continue
        if FILL_CELL.match(component.master):
            continue
        if macro.cell_class == "BLOCK":
            macro_area += macro.width * macro.height
        else:
            cell_area += macro.width * macro.height
    if missing:
        check.result("utilization", False, f"no LEF size for {' '.join(sorted(missing))}")
        return core
    utilization = 100.0 * (cell_area + macro_area) / core_area
    low, high = UTILIZATION_WINDOW[check.variant]
    check.result("utilization", low <= utilization <= high,
                 f"utilization {utilization:.1f}% of the {core_area:.0f} um2 core by {cell_area:.0f} um2 of cells "
                 f"and {macro_area:.0f} um2 of macros (window {low:g} to {high:g}% for the {check.variant} revision)")
    print(f"floorplan: note     standard cells fill {100.0 * cell_area / row_area:.1f}% of the "
          f"{row_area:.0f} um2 of rows")
    return core


def check_macros(design, library, settings, core, rows, check):
    units = design.units
    macros = [component for component in design.components.values()
              if library.macros.get(component.master) is not None
              and library.macros[component.master].cell_class == "BLOCK"]
    check.result("macros/count", len(macros) == MACRO_COUNT and all(m.master == MACRO_MASTER for m in macros),
                 f"{len(macros)} macros of {', '.join(sorted({m.master for m in macros}))} (expected {MACRO_COUNT} "
                 f"of {MACRO_MASTER})")
    boxes = {macro.name: box_of(macro, library, units) for macro in macros}

    # Placed, inside the core, on the manufacturing grid
    grid = round((library.manufacturing_grid or 1.0 / units) * units)
    faults = []
    for macro in macros:
        box = boxes[macro.name]
        if macro.status != "FIXED":
            faults.append(f"{macro.name} is {macro.status}")
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            faults.append(f"{macro.name} reaches outside the core")
        if any(value % grid for value in box):
            faults.append(f"{macro.name} is off the {grid / units:.3f} um grid")
    check.result("macros/placement", not faults,
                 f"macros fixed, inside the core, on the {grid / units:.3f} um grid" + (": " + "; ".join(faults[:4]) if faults else ""))

    # No two overlap
    names = sorted(boxes)
    overlaps = [f"{a} and {b}" for index, a in enumerate(names) for b in names[index + 1:] if overlap(boxes[a], boxes[b])]
    check.result("macros/overlap", not overlaps,
                 "no two macros overlap" if not overlaps else f"{len(overlaps)} macro overlaps: {'; '.join(overlaps[:4])}")

    # Pins of each pair face a shared channel, the two mirrored about it
    channel = float(settings.get("macro_pin_channel", "0")) * units
    faults = []
    pairs = 0
    for macro in macros:
        side = pin_side(library.macros[macro.master], macro.orient)
        box = boxes[macro.name]
        if side not in ("east", "west"):
            faults.append(f"{macro.name} ({macro.orient}) has its pins on the {side}")
            continue
        beside = [other for other in macros if other is not macro and boxes[other.name][1] < box[3]
                  and box[1] < boxes[other.name][3]]
        if side == "east":
            facing = [other for other in beside if boxes[other.name][0] >= box[2]]
            neighbour = min(facing, key=lambda other: boxes[other.name][0], default=None)
        else:
            facing = [other for other in beside if boxes[other.name][2] <= box[0]]
            neighbour = max(facing, key=lambda other: boxes[other.name][2], default=None)
        if neighbour is None:
            faults.append(f"{macro.name} faces no macro across a channel")
            continue
        other_side = pin_side(library.macros[neighbour.master], neighbour.orient)
        gap = abs(boxes[neighbour.name][0] - box[2]) if side == "east" else abs(box[0] - boxes[neighbour.name][2])
        if other_side != ("west" if side == "east" else "east"):
            faults.append(f"{macro.name} faces {neighbour.name}, whose pins are on its {other_side}")
        elif {macro.orient, neighbour.orient} not in MIRRORED_PAIRS:
            faults.append(f"{macro.name} ({macro.orient}) and {neighbour.name} ({neighbour.orient}) are not mirrored")
        elif channel and abs(gap - channel) > 1:
            faults.append(f"{macro.name} and {neighbour.name} share a {gap / units:.3f} um channel, "
                          f"not {channel / units:.3f} um")
        elif side == "east":
            pairs += 1
    check.result("macros/orientation", not faults,
                 f"{pairs} mirrored pairs with pins facing a shared {channel / units:.2f} um channel"
                 + (": " + "; ".join(faults[:4]) if faults else ""))

    # Keep-outs: no row site and no cell within the halo of a macro, unless a hard
    # placement blockage or the macro's own halo covers it
    halo = round(float(settings.get("macro_halo", "0")) * units)
    hard = [blockage["rect"] for blockage in design.blockages
            if blockage["kind"] == "PLACEMENT" and not blockage["partial"]]
    faults = []
    for macro in macros:
        box = boxes[macro.name]
        own = macro.halo or [0, 0, 0, 0]
        kept = (box[0] - max(halo, own[0]), box[1] - max(halo, own[1]), box[2] + max(halo, own[2]),
                box[3] + max(halo, own[3]))
        for row in rows:
            if not overlap(row, kept):
                continue
            spans = [(max(row[0], kept[0]), min(row[2], kept[2]))]
            for block in hard + [box]:
                if block[1] <= row[1] and block[3] >= row[3]:
                    spans = [piece for start, end in spans for piece in
                             ((start, min(end, block[0])), (max(start, block[2]), end)) if piece[1] > piece[0]]
            if spans:
                faults.append(f"rows reach within {halo / units:.2f} um of {macro.name} at y {row[1] / units:.3f}")
                break
    for component in design.components.values():
        macro = library.macros.get(component.master)
        if macro is None or macro.cell_class == "BLOCK" or component.status == "UNPLACED":
            continue
        cell = box_of(component, library, units)
        for name, box in boxes.items():
            inner = (box[0] - halo + 1, box[1] - halo + 1, box[2] + halo - 1, box[3] + halo - 1)
            if overlap(cell, inner):
                faults.append(f"{component.name} stands within the keep-out of {name}")
                break
    check.result("macros/keepout", not faults and halo > 0,
                 f"every macro keeps a {halo / units:.2f} um keep-out free of rows and cells"
                 + (": " + "; ".join(faults[:4]) if faults else ""))


# Span of the load-return pins: the middle third of the edge, or in an outline of its
# own the load-return band, which stands below the bank rows as the flow places it
def load_return_span(design, settings, die, variant):
    x0, y0, x1, y1 = die
    if variant not in OWN_OUTLINE:
        height = y1 - y0
        return y0 + height / 3, y0 + 2 * height / 3, "the middle third"
    units = design.units
    band = float(settings["load_return_band"]) * units
    halo = float(settings["macro_halo"]) * units
    high = (y0 + y1) / 2 + band / 2
    macros = [component.y for component in design.components.values() if component.master == MACRO_MASTER]
    if macros:
        high = min(high, min(macros) - halo)
    low = high - band
    return low, high, f"the load-return band, y {low / units:.2f} to {high / units:.2f} um"


def check_pins(design, settings, die, check):
    x0, y0, x1, y1 = die
    sides = {}
    faults = []
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if pin.status == "UNPLACED" or not pin.rects:
            faults.append(f"{pin.name} is not placed")
            continue
        _, rx0, ry0, rx1, ry1 = pin.rects[0]
        if pin.orient in ("S", "FS"):
            ry0, ry1 = -ry1, -ry0
        if pin.orient in ("S", "FN"):
            rx0, rx1 = -rx1, -rx0
        touched = [side for side, hit in (("south", pin.y + ry0 == y0), ("north", pin.y + ry1 == y1),
                                          ("west", pin.x + rx0 == x0), ("east", pin.x + rx1 == x1)) if hit]
        if len(touched) != 1:
            faults.append(f"{pin.name} lies on no single edge")
            continue
        sides[pin.name] = touched[0]
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, pin.name)), None)
        if wanted is None:
            faults.append(f"{pin.name} has no side in the plan")
        elif touched[0] != wanted:
            faults.append(f"{pin.name} is on the {touched[0]} edge, not the {wanted}")
        elif wanted in ("west", "east"):
            low, high, where = load_return_span(design, settings, die, check.variant)
            if not (low <= pin.y <= high):
                faults.append(f"{pin.name} at y {pin.y / design.units:.2f} um is outside {where}")
    check.result("pins/sides", not faults,
                 f"{len(sides)} pins: issue ports south, fill, frame, response, clock, reset and scan north, "
                 f"load return west and east in {load_return_span(design, settings, die, check.variant)[2]}"
                 + (": " + "; ".join(faults[:4]) if faults else ""))

    # Issue port order from west to east, by port or by bit as the flow sets it
    if check.variant in OWN_OUTLINE:
        print(f"floorplan: note     issue pin order of the {check.variant} revision left to the sign-off command's "
              "pin_order check")
        return
    order = settings.get("issue_pin_order", "port")
    south = sorted((pin for pin in design.pins.values() if pin.name.startswith("iss_")), key=lambda pin: pin.x)
    faults = []
    expected_count = len(ISSUE_PORTS) * 162
    if len(south) != expected_count:
        faults.append(f"{len(south)} issue pins, expected {expected_count}")
    ports = []
    bits = []
    for pin in south:
        match = re.match(r"iss_(\w\d)_(valid|ready|op\[(\d+)\])$", pin.name)
        if not match or match.group(1) not in ISSUE_PORTS:
            faults.append(f"{pin.name} is no issue port pin")
            continue
        ports.append(ISSUE_PORTS.index(match.group(1)))
        bits.append((int(match.group(3)), ISSUE_PORTS.index(match.group(1))) if match.group(3) else None)
    if order == "port":
        if ports != sorted(ports):
            faults.append("the ports' groups are not contiguous in the order " + " ".join(ISSUE_PORTS))
        text = "issue pins grouped by port, contiguous, in the order " + " ".join(ISSUE_PORTS) + " from west to east"
    elif order == "bit":
        op_bits = [bit for bit in bits if bit is not None]
        controls = [port for port, bit in zip(ports, bits) if bit is None]
        if op_bits != sorted(op_bits):
            faults.append("bit k of every port does not stand together in port order")
        if controls != sorted(controls):
            faults.append("the valid and ready pins are not in port order")
        text = ("issue pins interleaved by bit as flow/settings.tcl sets (the plan's fallback for the crossbar band), "
                "each bit's ports in the order " + " ".join(ISSUE_PORTS) + " from west to east")
    else:
        faults.append(f"issue_pin_order is '{order}'")
        text = "issue pin order"
    check.result("pins/issue_order", not faults, text + (": " + "; ".join(faults[:4]) if faults else ""))


def check_scan(design, library, check):
    netlist = scan_chains.from_def(design)
    flops = [name for name, master in netlist.masters.items() if scan_chains.FLOP.match(master)]
    latches = [name for name, master in netlist.masters.items() if scan_chains.LATCH.match(master)]
    scan_flops = [name for name in flops if scan_chains.SCAN_FLOP.match(netlist.masters[name])]
    unscanned = [name for name in flops + latches if name not in scan_flops and name not in UNSCANNED]
    check.result("scan/flops", not unscanned and scan_flops,
                 f"{len(scan_flops)} of {len(flops)} flops are scan flops, {len(UNSCANNED)} listed apart"
                 + (f": not scanned {', '.join(unscanned[:4])}" if unscanned else ""))

    # Scan enable reaches every scan flop through buffers alone
    drivers = netlist.drivers(library)
    faults = []
    enable_nets = {}
    for name in scan_flops:
        net = netlist.pins[name].get("SE")
        if net is None:
            faults.append(f"{name}/SE is not connected")
            continue
        if net not in enable_nets:
            source = net
            inversions = 0
            for _ in range(64):
                found = drivers.get(source, [])
                if len(found) != 1:
                    source = None
                    break
                inst, pin = found[0]
                if inst == "PIN":
                    source = pin
                    break
                master = netlist.masters[inst]
                if scan_chains.INVERTER.match(master):
                    inversions += 1
                elif not scan_chains.BUFFER.match(master):
                    source = None
                    break
                source = netlist.pins[inst].get("A")
            enable_nets[net] = source if source == "scan_en" and inversions % 2 == 0 else None
        if enable_nets[net] is None:
            faults.append(f"{name}/SE is not driven from scan_en through buffers")
        if "SI" not in netlist.pins[name]:
            faults.append(f"{name}/SI is not connected")
    check.result("scan/enable", not faults,
                 f"every scan flop has SI connected and SE driven from scan_en"
                 + (f": {len(faults)} faults, {'; '.join(faults[:3])}" if faults else ""))

    # Chains from scan_in[k] to scan_out[k]
    chains, problems = scan_chains.trace(netlist, library, SCAN_CHAINS)
    traced = sum(len(chain["flops"]) for chain in chains)
    if traced != len(scan_flops):
        problems.append(f"{traced} of {len(scan_flops)} scan flops lie on the chains")
    lengths = [len(chain["flops"]) for chain in chains]
    check.result("scan/chains", not problems and len(chains) == SCAN_CHAINS,
                 f"{len(chains)} chains from scan_in[k] to scan_out[k], {min(lengths, default=0)} to "
                 f"{max(lengths, default=0)} flops, {traced} in all"
                 + (": " + "; ".join(problems[:4]) if problems else ""))


def check_layers(design, library, settings, check):
    top = library.routing_level(TOP_ROUTING_LAYER)
    faults = []

    # Settings
    for name in ("signal_layers", "clock_layers"):
        value = settings.get(name)
        if value is None:
            faults.append(f"flow/settings.tcl sets no {name}")
            continue
        highest = value.split("-")[-1] if isinstance(value, str) else value[-1]
        if (library.routing_level(highest) or 99) > top:
            faults.append(f"{name} {value} reaches above {TOP_ROUTING_LAYER}")
    for name in ("pin_vertical_layers", "pin_horizontal_layers"):
        for layer in settings.get(name, []):
            if (library.routing_level(layer) or 99) > top:
                faults.append(f"{name} has {layer}")

    # Pins and routed signal wires
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for layer, *_ in pin.rects:
            if (library.routing_level(layer) or 99) > top:
                faults.append(f"pin {pin.name} on {layer}")
    routed = 0
    for net, layers in design.wire_layers.items():
        routed += 1
        used = set(layers)
        for via in design.wire_vias.get(net, ()):
            via_layers = design.vias.get(via) or library.via_layers.get(via)
            if via_layers is None:
                faults.append(f"net {net} uses via {via} of no known definition")
                continue
            used.update(layer for layer in via_layers if library.layer_types.get(layer) == "ROUTING")
        for layer in used:
            if library.layer_types.get(layer) != "ROUTING":
                faults.append(f"net {net} names {layer}, which is no routing layer")
            elif library.routing_level(layer) > top:
                faults.append(f"net {net} is routed on {layer}")
    wires = f"{routed} routed signal nets" if routed else "no routed signal wires in this DEF, so settings and pins only"
    check.result("layers", not faults, f"signal routing and pins at {TOP_ROUTING_LAYER} or below ({wires})"
                 + (": " + "; ".join(faults[:4]) if faults else ""))


def check_spares(design, library, settings, rows, check):
    kinds = settings.get("spare_kinds", [])
    if len(kinds) % 3 or not kinds:
        check.result("spares/kinds", False, "spare_kinds is missing from the settings or not in threes")
        return
    expected = {kinds[index]: int(kinds[index + 2]) for index in range(0, len(kinds), 3)}
    expected["tie"] = 1

    # Count by group and kind
    groups = {}
    places = {}
    for name, component in design.components.items():
        match = SPARE_NAME.match(name)
        if not match:
            continue
        group, kind = match.group(1), match.group(2)
        groups.setdefault(group, {}).setdefault(kind, []).append(name)
        macro = library.macros[component.master]
        places.setdefault(kind, []).append((component.x / design.units + macro.width / 2,
                                            component.y / design.units + macro.height / 2))
    faults = []
    for group, members in sorted(groups.items()):
        for kind, count in expected.items():
            if len(members.get(kind, [])) != count:
                faults.append(f"group {group} has {len(members.get(kind, []))} {kind}")
        for kind in members:
            if kind not in expected:
                faults.append(f"group {group} has an unknown kind {kind}")
    low, high = SPARE_GROUPS
    counts = ", ".join(f"{len(places.get(kind, []))} {kind}" for kind in expected)
    check.result("spares/count", low <= len(groups) <= high and not faults,
                 f"{len(groups)} spare groups (plan {low} to {high}): {counts}"
                 + (": " + "; ".join(faults[:4]) if faults else ""))
    if not groups:
        return

    # Inputs tied to the group's tie cell, or used
    nets_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            nets_of.setdefault(instance, {})[pin] = net
    used = {}
    for group, members in groups.items():
        tie_net = None
        for name in members.get("tie", []):
            tie_net = next(iter(nets_of.get(name, {}).values()), None)
        for kind, names in members.items():
            if kind == "tie":
                continue
            for name in names:
                macro = library.macros[design.components[name].master]
                inputs = [pin for pin, entry in macro.pins.items() if entry.direction == "INPUT"
                          and entry.use == "SIGNAL" and pin not in ("CLK", "SI", "SE")]
                if any(nets_of.get(name, {}).get(pin) != tie_net for pin in inputs):
                    used.setdefault(kind, []).append(name)
    text = ", ".join(f"{len(names)} {kind}" for kind, names in sorted(used.items())) or "none"
    print(f"floorplan: note     spare cells used (an input not on the group's tie cell): {text}")

    # Largest distance from a site to the nearest spare of each kind
    macros = [box_of(component, library, design.units) for component in design.components.values()
              if library.macros.get(component.master) and library.macros[component.master].cell_class == "BLOCK"]
    step = round(SPARE_SAMPLE_UM * design.units)
    samples = []
    for box in rows:
        y = (box[1] + box[3]) / 2
        for x in range(box[0], box[2], step):
            if not any(macro[0] <= x <= macro[2] and macro[1] <= y <= macro[3] for macro in macros):
                samples.append((x / design.units, y / design.units))
    sites = numpy.array(samples)
    worst = {}
    for kind in expected:
        spares = numpy.array(places.get(kind, []))
        if not len(spares):
            continue
        squares = ((sites[:, None, :] - spares[None, :, :]) ** 2).sum(axis=2)
        worst[kind] = float(numpy.sqrt(squares.min(axis=1).max()))
    text = ", ".join(f"{kind} {distance:.1f}" for kind, distance in worst.items())
    check.result("spares/distance", worst and max(worst.values()) <= SPARE_DISTANCE_UM,
                 f"largest distance from a standard-cell site to the nearest spare, um: {text} "
                 f"(at most {SPARE_DISTANCE_UM:.0f} um, {len(samples)} sites sampled every {SPARE_SAMPLE_UM:g} um)")


def check_port_registers(path, library, check):
    design = layout_files.read_def(path)
    rows = port_registers.measure(design, library)
    for interface, entry in sorted(port_registers.largest_by_interface(rows).items()):
        count = len(entry["ports"])
        if interface in port_registers.NOT_MEASURED:
            print(f"floorplan: note     {interface}: {count} ports without a register beside the pin, "
                  f"{port_registers.NOT_MEASURED[interface]}")
            continue
        if interface in port_registers.OWN_RULE:
            distance, port, _ = entry["largest"]
            print(f"floorplan: note     {interface}: {count} ports, largest register distance {distance:.1f} um "
                  f"at {port}, {port_registers.OWN_RULE[interface]}")
            continue
        unmeasured = sorted(note for note in entry["notes"] if note != "tied to a constant")
        if entry["largest"] is None or unmeasured:
            check.result(f"port-registers/{interface}", False,
                         f"{interface}: {count} ports, {'; '.join(unmeasured) or 'no register found'}")
            continue
        distance, port, register = entry["largest"]
        tied = sum(1 for row in rows if row[0] == interface and row[4] == "tied to a constant")
        extra = f", {tied} outputs tied to a constant" if tied else ""
        check.result(f"port-registers/{interface}", distance <= PORT_REGISTER_BOUND_UM,
                     f"{interface}: {count} ports{extra}, largest register distance {distance:.1f} um at {port} "
                     f"(at most {PORT_REGISTER_BOUND_UM:.0f} um, routed)")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan "
                                                 "targets of the plan.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append",
                        help="settings file, each over the ones before it (default flow/settings.tcl, then "
                             "IDU_LAYOUT_SETTINGS where make sets it)")
    parser.add_argument("--revision", default="base", choices=sorted(UTILIZATION_WINDOW))
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--routed", required=True, help="routed DEF, for the port register distances")
    arguments = parser.parse_args()

    # Read a revision's own layout settings over the shared ones, as the flow does
    settings_files = arguments.settings
    if not settings_files:
        settings_files = ["flow/settings.tcl"]
        if os.environ.get("IDU_LAYOUT_SETTINGS"):
            settings_files.append(os.environ["IDU_LAYOUT_SETTINGS"])
    for path in (arguments.def_file, *settings_files, arguments.routed):
        if not os.path.exists(path):
            print(f"floorplan: FAIL, no file {path}")
            return 1
    try:
        rows = pending.read_rows(arguments.pending)
    except pending.PendingError as problem:
        print(f"floorplan: FAIL, {problem}")
        return 1
    check = Check(arguments.revision, rows)

    shown = " over ".join(os.path.relpath(path) for path in reversed(settings_files))
    print(f"floorplan: reading {arguments.def_file} and {shown}")
    library = layout_files.read_lef(layout_files.kit_lefs())
    design = layout_files.read_def(arguments.def_file)
    settings = {}
    for path in settings_files:
        settings.update(read_settings(path))
    print(f"floorplan: {len(design.components)} instances, {len(design.pins)} pins, {len(design.nets)} nets")
    if not design.die or not design.rows:
        print("floorplan: FAIL, the DEF has no die area or no rows")
        return 1

    die = check_die(design, settings, check)
    rows_boxes = core_box(design, library)
    core = check_utilization(design, library, rows_boxes, check)
    check_macros(design, library, settings, core, rows_boxes, check)
    if die:
        check_pins(design, settings, die, check)
    check_scan(design, library, check)
    check_layers(design, library, settings, check)
    print(f"floorplan: reading {arguments.routed} for the port registers and spare cells")
    check_port_registers(arguments.routed, library, check)
    routed = layout_files.read_def(arguments.routed)
    check_spares(routed, library, settings, core_box(routed, library), check)

    for row in rows:
        if row["key"].startswith(f"floorplan-{arguments.revision}/") and not row["used"]:
            check.failed += 1
            print(f"floorplan: FAIL     pending row {row['key']} covers no failure and must be removed")
    verdict = "FAIL" if check.failed else ("OPEN" if check.open else "PASS")
    print(f"floorplan: {verdict} ({check.failed} failed, {check.open} pending) for {arguments.def_file}")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
