#!/usr/bin/env python3
# Abstract and mode constraints of the hand-off

import argparse
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files

DESIGN = "idu"

# Faults printed in full before the rest are only counted
SHOWN = 20

# DEF orientations as (x, y) of a shape relative to its pin's placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

class LayoutError(Exception):
    pass


class Abstract:
    def __init__(self):
        self.name = None
        self.cell_class = None
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = name
        self.direction = None
        self.use = "SIGNAL"
        self.rects = []


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise LayoutError(f"{where}: '{word}' is not a number")


# Abstract LEF

def read_abstract(path, keep=None):
    """Read the one macro of an abstract LEF, failing on any statement that it does not know. With keep, only
    the obstructions for which keep((layer, x1, y1, x2, y2)) holds are kept."""
    abstract = Abstract()
    macros = 0
    context = []
    layer = None
    pin = None
    with open(path) as handle:
        text = handle.read()
    for line_number, line in enumerate(text.splitlines(), 1):
        where = f"{path} line {line_number}"
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        key = words[0]
        scope = context[-1] if context else "LIBRARY"

        # Close a block
        if key == "END":
            if scope == "LIBRARY" and words[1:2] == ["LIBRARY"]:
                break
            if not context:
                raise LayoutError(f"{where}: END outside a block")
            context.pop()
            if scope == "PIN":
                pin = None
            continue

        if scope == "LIBRARY":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if key == "UNITS":
                context.append("UNITS")
            elif key == "MACRO":
                macros += 1
                abstract.name = words[1]
                context.append("MACRO")
            else:
                raise LayoutError(f"{where}: '{key}' is not read at the top of an abstract")
        elif scope == "UNITS":
            if key != "DATABASE":
                raise LayoutError(f"{where}: unit '{key}' is not read")
        elif scope == "MACRO":
            if key == "CLASS":
                abstract.cell_class = words[1]
            elif key == "SIZE":
                abstract.size = (number(words[1], where), number(words[3], where))
            elif key == "ORIGIN":
                abstract.origin = (number(words[1], where), number(words[2], where))
            elif key in ("FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ"):
                pass
            elif key == "PIN":
                pin = Pin(words[1])
                if pin.name in abstract.pins:
                    raise LayoutError(f"{where}: pin {pin.name} is given twice")
                abstract.pins[pin.name] = pin
                context.append("PIN")
            elif key == "OBS":
                layer = None
                context.append("OBS")
            else:
                raise LayoutError(f"{where}: '{key}' is not read in a macro")
        elif scope == "PIN":
            if key == "DIRECTION":
                pin.direction = words[1]
            elif key == "USE":
                pin.use = words[1]
            elif key == "PORT":
                layer = None
                context.append("PORT")
            elif key in ("SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
                         "GROUNDSENSITIVITY") or key.startswith("ANTENNA"):
                pass
            else:
                raise LayoutError(f"{where}: '{key}' is not read in a pin")
        elif scope in ("PORT", "OBS"):
            if key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                values = [word for word in words[1:] if word != ";"]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if layer is None or len(values) != 4:
                    raise LayoutError(f"{where}: rectangle not read")
                x1, y1, x2, y2 = (number(value, where) for value in values)
                rect = (layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                if scope == "PORT":
                    pin.rects.append(rect)
                elif keep is None or keep(rect):
                    abstract.obstructions.append(rect)
            elif key in ("WIDTH", "CLASS"):
                pass
            else:
                raise LayoutError(f"{where}: '{key}' shapes are not read")
    if macros != 1:
        raise LayoutError(f"{path} holds {macros} macros, not one")
    if context:
        raise LayoutError(f"{path} ends inside {context[-1]}")
    return abstract


# Pin openings

def layer_clearances(tech_lef):
    """Return the widest spacing that each routing layer asks of a minimum-width wire, in microns."""
    clearances = {}
    layer = None
    table = False
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "LAYER" and layer is None and len(words) == 2:
                layer = words[1]
                table = False
            elif layer is None:
                continue
            elif words[0] == "END" and words[1:2] == [layer]:
                layer = None
            elif words[0] == "SPACING" and len(words) > 1 and re.fullmatch(r"[0-9.]+", words[1]):
                clearances[layer] = max(clearances.get(layer, 0.0), float(words[1]))
            elif words[0] == "SPACINGTABLE":
                table = True

            # Take the last value of each WIDTH row of a spacing table
            if layer is not None and table and words[0] == "WIDTH":
                values = [float(word) for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
                clearances[layer] = max(clearances.get(layer, 0.0), values[-1])
            if table and ";" in words:
                table = False
    return clearances


def pin_opening(rect, size, clearance):
    """Return the pin's rectangle carried to the nearest die edge and grown by the clearance, inside the die."""
    layer, x1, y1, x2, y2 = rect
    width, height = size
    distances = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
    edge = min(distances, key=distances.get)
    if edge == "west":
        x1 = 0.0
    elif edge == "east":
        x2 = width
    elif edge == "south":
        y1 = 0.0
    else:
        y2 = height
    return (layer, max(0.0, x1 - clearance), max(0.0, y1 - clearance),
            min(width, x2 + clearance), min(height, y2 + clearance))


def pin_openings(abstract, clearances):
    """Return the openings of every signal pin as (layer, x1, y1, x2, y2, pin name)."""
    openings = []
    for pin in abstract.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for rect in pin.rects:
            if rect[0] not in clearances:
                raise LayoutError(f"pin {pin.name} is on {rect[0]}, which has no spacing rule")
            openings.append((*pin_opening(rect, abstract.size, clearances[rect[0]]), pin.name))
    return openings


# Routed DEF: header, pins and the end points of the wiring

class Routed:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.pins = {}
        self.wire_points = {}
        self.outside = {}
        self.opened = {}


def def_statements(path):
    """Yield (section, words) for each statement of a DEF, streaming the file."""
    section = None
    words = []
    with open(path) as handle:
        for line in handle:
            for word in line.split():
                if word != ";":
                    words.append(word)
                    # END of a section or of the design takes no ';'
                    if len(words) == 2 and words[0] == "END":
                        if words[1] == section:
                            section = None
                        words = []
                    continue
                if section is None and words and words[0] in layout_files.SECTIONS:
                    section = words[0]
                else:
                    yield section, words
                words = []
    if words:
        raise LayoutError(f"{path} ends inside a statement")


def read_point(words, index, previous, where):
    """Read '( x y [extension] )' at index, with '*' for the previous value."""
    if words[index] != "(":
        raise LayoutError(f"{where}: point expected, found '{words[index]}'")
    end = words.index(")", index)
    values = words[index + 1:end]
    if len(values) not in (2, 3) or previous is None and "*" in values[:2]:
        raise LayoutError(f"{where}: point not read")
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), end + 1


def read_def_pin(words, where):
    pin = Pin(words[1])
    ports = []
    index = 2
    while index < len(words):
        if words[index] != "+":
            raise LayoutError(f"{where}: '{words[index]}' not read")
        key = words[index + 1]
        index += 2
        if key in ("DIRECTION", "USE"):
            setattr(pin, key.lower(), words[index])
            index += 1
        elif key == "NET":
            pin.net = words[index]
            index += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            ports.append([[], None])
        elif key == "LAYER":
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                index += 2
            first, index = read_point(words, index, None, where)
            second, index = read_point(words, index, None, where)
            if not ports:
                ports.append([[], None])
            ports[-1][0].append((layer, first, second))
        elif key in ("PLACED", "FIXED", "COVER"):
            point, index = read_point(words, index, None, where)
            if not ports:
                ports.append([[], None])
            ports[-1][1] = (point, words[index])
            index += 1
        elif key in ("POLYGON", "VIA"):
            raise LayoutError(f"{where}: {key} shapes are not read")
        else:
            while index < len(words) and words[index] != "+":
                index += 1

    # Turn and move each shape as its port is placed
    for shapes, placement in ports:
        if placement is None:
            raise LayoutError(f"{where}: pin {pin.name} is not placed")
        (x0, y0), orientation = placement
        turn = ORIENTATIONS.get(orientation)
        if turn is None:
            raise LayoutError(f"{where}: orientation {orientation} is not read")
        for layer, first, second in shapes:
            (x1, y1), (x2, y2) = turn(*first), turn(*second)
            pin.rects.append((layer, x0 + min(x1, x2), y0 + min(y1, y2), x0 + max(x1, x2), y0 + max(y1, y2)))
    return pin


def read_wiring(routed, words, boxes, openings, where):
    """Count the end points of one net's wires by layer, those in an opening of the net's own pin, and those
    that neither an obstruction nor such an opening covers."""
    opened = openings.get(words[1], {})

    def add(layer, point):
        routed.wire_points[layer] = routed.wire_points.get(layer, 0) + 1
        x, y = point
        if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes.get(layer, ())):
            return
        if any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in opened.get(layer, ())):
            routed.opened[layer] = routed.opened.get(layer, 0) + 1
        else:
            count, first = routed.outside.get(layer, (0, point))
            routed.outside[layer] = (count + 1, first)

    index = 0
    layer = None
    previous = None
    while index < len(words):
        word = words[index]
        after_plus = index > 0 and words[index - 1] == "+"
        if word == "NEW" or after_plus and word in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            previous = None
            index += 2
        elif after_plus and word == "SHIELD":
            layer = words[index + 2]
            previous = None
            index += 3
        elif after_plus and word == "RECT":
            shape_layer = words[index + 1]
            first, index = read_point(words, index + 2, None, where)
            second, index = read_point(words, index, None, where)
            add(shape_layer, first)
            add(shape_layer, second)
        elif after_plus and word in ("POLYGON", "VIA"):
            raise LayoutError(f"{where}: special wiring by {word} is not read")
        elif word == "+" and words[index + 1] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "SHAPE",
                                                       "MASK", "STYLE"):
            layer = None
            index += 1
        elif layer is not None and word == "(":
            previous, index = read_point(words, index, previous, where)
            add(layer, previous)
        elif layer is not None and word == "RECT":
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
            add(layer, (previous[0] + x1, previous[1] + y1))
            add(layer, (previous[0] + x2, previous[1] + y2))
            index += 7
        elif layer is not None and word == "VIRTUAL":
            previous, index = read_point(words, index + 1, previous, where)
        else:
            index += 1


def read_routed(path, obstructions, openings=()):
    """Read a routed DEF, with obstructions and pin openings (layer, box, pin name) in microns off the die's
    lower left to hold its wiring against."""
    routed = Routed()
    boxes = None
    opened = {}

    def scaled(values):
        return [round(value * routed.units) + routed.die[index % 2] for index, value in enumerate(values)]

    for section, words in def_statements(path):
        where = f"{path} {section or 'header'} {' '.join(words[:2])}"
        if section is None:
            if words[0] == "DESIGN":
                routed.name = words[1]
            elif words[0] == "UNITS":
                routed.units = int(words[3])
            elif words[0] == "DIEAREA":
                points = [int(word) for word in words[1:] if re.fullmatch(r"-?\d+", word)]
                if len(points) != 4:
                    raise LayoutError(f"{path}: the die is not a rectangle")
                routed.die = (min(points[0], points[2]), min(points[1], points[3]),
                              max(points[0], points[2]), max(points[1], points[3]))
        elif words[0] != "-":
            continue
        elif section == "PINS":
            pin = read_def_pin(words, where)
            routed.pins[pin.name] = pin
        elif section in ("NETS", "SPECIALNETS"):
            if boxes is None:
                if routed.units is None or routed.die is None:
                    raise LayoutError(f"{path} gives no units or die area ahead of its wiring")
                boxes = {}
                for layer, *values in obstructions:
                    boxes.setdefault(layer, []).append(scaled(values))

                # Try the largest obstructions first, since they hold most end points
                for layer_boxes in boxes.values():
                    layer_boxes.sort(key=lambda box: (box[2] - box[0]) * (box[3] - box[1]), reverse=True)
                for layer, *values, name in openings:
                    if name in routed.pins:
                        net = opened.setdefault(routed.pins[name].net, {})
                        net.setdefault(layer, []).append(scaled(values))
            read_wiring(routed, words, boxes, opened, where)
    if routed.units is None or routed.die is None:
        raise LayoutError(f"{path} gives no units or die area")
    return routed


def inside(rect, box):
    return box[0] <= rect[0] and box[1] <= rect[1] and rect[2] <= box[2] and rect[3] <= box[3]


def check_abstract(lef_path, def_path, tech_lef):
    """Return the faults of an abstract LEF against the routed DEF that it was written from, and a summary."""
    try:
        abstract = read_abstract(lef_path)
        shift = abstract.origin * 2
        obstructions = [(layer, *(value + offset for value, offset in zip(values, shift)))
                        for layer, *values in abstract.obstructions]
        clearances = layer_clearances(tech_lef)
        openings = pin_openings(abstract, clearances)
        shifted = [(layer, *(value + offset for value, offset in zip(values, shift)), name)
                   for layer, *values, name in openings]
        routed = read_routed(def_path, obstructions, shifted)
        technology = layout_files.read_lef([tech_lef])
    except (OSError, LayoutError, ValueError, IndexError) as error:
        return [f"not checked: {error}"], ""
    faults = []
    routing = [name for name in technology.layers if technology.layer_types[name] == "ROUTING"]
    units = routed.units
    die = routed.die

    # Take the abstract's microns to the DEF's units, off the die's lower left
    def converted(rect, what):
        layer, *values = rect
        scaled = [(value + offset) * units for value, offset in zip(values, shift)]
        if any(abs(value - round(value)) > 1e-3 for value in scaled):
            faults.append(f"{what} {layer} {values} is off the grid of {units} units per micron")
        return (layer, *(round(value) + die[index % 2] for index, value in enumerate(scaled)))

    def shown(rect):
        return f"{rect[0]} ({' '.join(f'{value / units:g}' for value in rect[1:])})"

    # Macro name, class and size
    if abstract.name != routed.name:
        faults.append(f"macro {abstract.name} is not the routed design {routed.name}")
    if abstract.cell_class != "BLOCK":
        faults.append(f"macro class is {abstract.cell_class}, not BLOCK")
    width, height = die[2] - die[0], die[3] - die[1]
    if abstract.size is None or [round(value * units) for value in abstract.size] != [width, height]:
        faults.append(f"SIZE {abstract.size} is not the die, {width / units:g} by {height / units:g}")

    # Pin names both ways
    for name in sorted(set(routed.pins) - set(abstract.pins)):
        faults.append(f"pin {name} of the DEF is not in the LEF")
    for name in sorted(set(abstract.pins) - set(routed.pins)):
        faults.append(f"pin {name} of the LEF is not in the DEF")

    # Each pin's direction, use, layers and rectangles
    for name in sorted(set(routed.pins) & set(abstract.pins)):
        lef_pin = abstract.pins[name]
        def_pin = routed.pins[name]
        if (lef_pin.direction, lef_pin.use) != (def_pin.direction, def_pin.use):
            faults.append(f"pin {name} is {lef_pin.direction} {lef_pin.use} in the LEF, "
                          f"{def_pin.direction} {def_pin.use} in the DEF")
        lef_rects = sorted(converted(rect, f"pin {name}") for rect in lef_pin.rects)
        def_rects = sorted(def_pin.rects)
        if not def_rects:
            faults.append(f"pin {name} has no shape in the DEF")
        if lef_rects != def_rects:
            only_lef = [rect for rect in lef_rects if rect not in def_rects]
            only_def = [rect for rect in def_rects if rect not in lef_rects]
            faults.append(f"pin {name} differs, LEF {', '.join(map(shown, only_lef)) or 'none'}, "
                          f"DEF {', '.join(map(shown, only_def)) or 'none'} (um)")
        for rect in def_rects:
            if not inside(rect[1:], die):
                faults.append(f"pin {name} reaches outside the die at {shown(rect)}")

    # Obstructions on known layers and inside the macro
    boxes = [converted(rect, "obstruction") for rect in abstract.obstructions]
    layers = sorted({rect[0] for rect in boxes},
                    key=lambda name: technology.layers.index(name) if name in technology.layers else -1)
    unknown = [name for name in layers if name not in technology.layers]
    if not boxes:
        faults.append("the LEF has no obstructions")
    if unknown:
        faults.append(f"obstruction layers {' '.join(unknown)} are not in {os.path.basename(tech_lef)}")
    for rect in boxes:
        if not inside(rect[1:], die):
            faults.append(f"obstruction {shown(rect)} reaches outside the macro")

    # Every signal pin and its way to the die edge free of the obstructions of its layer
    for *values, name in pin_openings(abstract, dict.fromkeys(clearances, 0.0)):
        way = converted(values, f"pin {name}")
        if any(rect[0] == way[0] and way[1] < rect[3] and rect[1] < way[3] and way[2] < rect[4] and rect[2] < way[4]
               for rect in boxes):
            faults.append(f"pin {name} or its way to the die edge lies under an obstruction on {way[0]}")

    # Every wire of the block under an obstruction of its layer, or in an opening of its own pin
    for layer, (count, first) in sorted(routed.outside.items()):
        faults.append(f"{count} of {routed.wire_points[layer]} wire end points on {layer} lie outside its "
                      f"obstructions and their own pins' openings, the first at ({first[0] / units:g} "
                      f"{first[1] / units:g})")

    # No obstruction on a routing layer above those the block uses
    used = set(routed.wire_points) | {rect[0] for pin in routed.pins.values() for rect in pin.rects}
    top = max((routing.index(name) for name in used if name in routing), default=-1)
    free = [name for name in layers if name in routing and routing.index(name) > top]
    if free:
        faults.append(f"obstructions on {' '.join(free)}, above every layer that the block uses")

    points = sum(routed.wire_points.values())
    outside = sum(count for count, _ in routed.outside.values())
    opened = sum(routed.opened.values())
    summary = (f"SIZE {width / units:g} by {height / units:g}, {len(abstract.pins)} pins as in the DEF, "
               f"{len(openings)} signal pins open to the die edge, obstructions on {' '.join(layers)} over "
               f"{points - outside - opened:,} of {points:,} wire end points and {opened:,} in the openings "
               f"of their own pins")
    return faults, summary


# Mode constraints against the netlist

SESSION = """\
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)
puts "constraints: reading $::env(CHECK_SDC)"
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  puts "constraints: stopped: $message"
  exit 1
}
puts "constraints: read, [llength [all_clocks]] clocks"
"""

# Seconds for one session, which takes under a minute
TIME_LIMIT = 600


def check_constraints(sdc_paths, netlist, libraries, sta="sta", design=DESIGN):
    """Read each SDC in a session of its own and return its faults by file."""
    faults = {}
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "constraints.tcl")
        with open(script, "w") as handle:
            handle.write(SESSION)
        sessions = []
        for path in sdc_paths:
            environment = dict(os.environ, CHECK_LIBS=" ".join(libraries), CHECK_NETLIST=netlist,
                               CHECK_DESIGN=design, CHECK_SDC=path)
            command = sta.split() + ["-no_init", "-no_splash", "-exit", "-threads", "1", script]
            try:
                sessions.append((path, subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                                                        stderr=subprocess.STDOUT, text=True)))
            except OSError as error:
                faults[path] = [f"the session could not start: {error}"]
        for path, session in sessions:
            try:
                output, _ = session.communicate(timeout=TIME_LIMIT)
            except subprocess.TimeoutExpired:
                session.kill()
                output, _ = session.communicate()
                output += f"\nconstraints: stopped after {TIME_LIMIT} s"
            found = []
            reading = False
            for line in output.splitlines():
                if line.startswith("constraints: reading"):
                    reading = True
                elif line.startswith("constraints: stopped") or line.startswith("Error") or \
                        reading and line.startswith("Warning"):
                    found.append(line.strip())
            if session.returncode != 0 or not re.search(r"^constraints: read, [1-9]\d* clocks", output, re.M):
                found.append(f"the session failed (exit {session.returncode}): "
                             f"{(output.strip().splitlines() or ['no output'])[-1]}")
            faults[path] = found
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check an abstract LEF against its routed DEF, or mode "
                                                 "constraints against a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    abstract = commands.add_parser("abstract")
    abstract.add_argument("lef")
    abstract.add_argument("routed_def")
    abstract.add_argument("--tech-lef", default=layout_files.kit_lefs()[0])
    constraints = commands.add_parser("constraints")
    constraints.add_argument("--netlist", required=True)
    constraints.add_argument("--sta", default="sta")
    constraints.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()

    if arguments.command == "abstract":
        faults, summary = check_abstract(arguments.lef, arguments.routed_def, arguments.tech_lef)
        for fault in faults[:SHOWN]:
            print(f"abstract: FAIL  {fault}")
        if faults:
            print(f"abstract: FAILED, {len(faults)} fault{'' if len(faults) == 1 else 's'} in {arguments.lef}")
            return 1
        print(f"abstract: passed, {summary}")
        return 0

    libraries = os.environ.get("SLOW_LIB_FILES", "").split()
    if not libraries:
        print("constraints: FAIL  SLOW_LIB_FILES is not set")
        return 1
    failed = 0
    for path, faults in check_constraints(arguments.sdc, arguments.netlist, libraries, arguments.sta).items():
        for fault in faults[:SHOWN]:
            print(f"constraints: FAIL  {os.path.basename(path)}: {fault}")
        if faults:
            failed += 1
            print(f"constraints: FAILED, {len(faults)} fault{'' if len(faults) == 1 else 's'} in {path}")
        else:
            print(f"constraints: passed, {path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
