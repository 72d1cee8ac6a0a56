#!/usr/bin/env python3
# Pin openings in the block abstract

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_checks
import layout_files


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def clip(box, window):
    return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))


def subtract(box, holes):
    """Return box less the holes as rectangles, cut into columns that are merged where they match."""
    x1, y1, x2, y2 = box
    holes = [hole for hole in holes if overlaps(hole, box)]
    if not holes:
        return [box]
    edges = sorted({x1, x2} | {min(max(value, x1), x2) for hole in holes for value in (hole[0], hole[2])})
    columns = []
    for left, right in zip(edges, edges[1:]):
        spans = sorted((hole[1], hole[3]) for hole in holes if hole[0] <= left and right <= hole[2])
        free = []
        bottom = y1
        for low, high in spans:
            if low > bottom:
                free.append((bottom, min(low, y2)))
            bottom = max(bottom, high)
        if bottom < y2:
            free.append((bottom, y2))
        if columns and columns[-1][1] == left and columns[-1][2] == free:
            columns[-1][1] = right
        else:
            columns.append([left, right, free])
    return [(left, low, right, high) for left, right, free in columns for low, high in free if high > low]


def foreign_metal(shapes, openings, pins):
    """Return the shapes that reach into an opening and join no pin there, clipped to the openings."""
    inside = [shape for shape in shapes if any(overlaps(shape, opening) for opening in openings)]

    # Take every shape joined to a pin through shapes inside the openings as that pin's own metal
    own = set()
    work = [index for index, shape in enumerate(inside) if any(touches(shape, pin) for pin in pins)]
    while work:
        index = work.pop()
        if index in own:
            continue
        own.add(index)
        work += [other for other, shape in enumerate(inside)
                 if other not in own and touches(shape, inside[index])]
    foreign = []
    for index, shape in enumerate(inside):
        if index not in own:
            foreign += [clip(shape, opening) for opening in openings if overlaps(shape, opening)]
    return foreign


def open_pins(blocked, detailed, clearances):
    """Return the blocked abstract's obstructions by layer, in database units, with each signal pin's opening
    cut away and the metal of other nets inside the openings put back from the detailed abstract."""
    openings = {}
    pins = {}
    for layer, *opening, _ in handoff_checks.pin_openings(blocked, clearances):
        openings.setdefault(layer, []).append(opening)
    for pin in blocked.pins.values():
        if pin.use not in ("POWER", "GROUND"):
            for layer, *rect in pin.rects:
                pins.setdefault(layer, []).append(rect)
    obstructions = {}
    for layer, *box in blocked.obstructions:
        obstructions.setdefault(layer, []).extend(subtract(tuple(box), openings.get(layer, [])))
    for layer in openings:
        shapes = [tuple(box) for shape_layer, *box in detailed.obstructions if shape_layer == layer]
        obstructions.setdefault(layer, []).extend(sorted(set(foreign_metal(shapes, openings[layer], pins[layer]))))
    return obstructions


def reach(blocked, clearances):
    """Return the pin layers and how far in microns the deepest opening reaches into the block."""
    width, height = blocked.size
    depth = 0.0
    for _, x1, y1, x2, y2, _ in handoff_checks.pin_openings(blocked, clearances):
        depth = max(depth, min(x2, y2, width - x1, height - y1))
    layers = {layer for pin in blocked.pins.values() if pin.use not in ("POWER", "GROUND") for layer, *_ in pin.rects}
    return layers, depth


def in_units(abstract, factor):
    """Scale an abstract's pins, size and obstructions to whole database units."""
    def scaled(rect):
        return (rect[0], *(round(value * factor) for value in rect[1:]))

    abstract.size = tuple(round(value * factor) for value in abstract.size)
    abstract.obstructions = [scaled(rect) for rect in abstract.obstructions]
    for pin in abstract.pins.values():
        pin.rects = [scaled(rect) for rect in pin.rects]
    return abstract


def write_abstract(lines, obstructions, layers, factor, path):
    """Write the abstract's lines with its OBS block replaced."""
    start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
    end = next(index for index in range(start, len(lines)) if lines[index].strip() == "END")
    with open(path, "w") as handle:
        handle.writelines(lines[:start])
        handle.write("  OBS\n")
        for layer in layers:
            if layer not in obstructions:
                continue
            handle.write(f"    LAYER {layer} ;\n")
            for rect in obstructions[layer]:
                handle.write("     RECT  " + " ".join(f"{value / factor:g}" for value in rect) + " ;\n")
        handle.writelines(lines[end:])


def main():
    parser = argparse.ArgumentParser(description="Cut the obstructions of an abstract LEF away from each signal "
                                                 "pin and its way to the die edge, keeping other nets' metal "
                                                 "there from an abstract with the true shapes.")
    parser.add_argument("blocked", help="abstract with every layer in use blocked over the die")
    parser.add_argument("detailed", help="abstract with the true shapes of the block's metal")
    parser.add_argument("out")
    parser.add_argument("--tech-lef", default=layout_files.kit_lefs()[0])
    arguments = parser.parse_args()

    # Read both abstracts and the spacing rules, in database units
    try:
        with open(arguments.blocked) as handle:
            lines = handle.readlines()
        units = re.search(r"DATABASE\s+MICRONS\s+(\d+)", "".join(lines[:20]))
        if units is None:
            raise handoff_checks.LayoutError(f"{arguments.blocked} gives no database units")
        factor = int(units.group(1))
        clearances = handoff_checks.layer_clearances(arguments.tech_lef)
        blocked = handoff_checks.read_abstract(arguments.blocked)
        width, height = blocked.size

        # Keep the true shapes near the edge on the pins' layers alone, which are few of them
        layers, depth = reach(blocked, clearances)
        detailed = handoff_checks.read_abstract(arguments.detailed, lambda rect: rect[0] in layers and min(
            rect[1], rect[2], width - rect[3], height - rect[4]) < depth)
        if blocked.origin != (0.0, 0.0) or detailed.origin != (0.0, 0.0):
            raise handoff_checks.LayoutError("an abstract's origin is not at 0 0")
        if blocked.size != detailed.size or not blocked.obstructions:
            raise handoff_checks.LayoutError("the abstracts differ in size, or the blocked one has no obstructions")
        clearances = {layer: round(value * factor) for layer, value in clearances.items()}
        obstructions = open_pins(in_units(blocked, factor), in_units(detailed, factor), clearances)
    except (OSError, handoff_checks.LayoutError) as error:
        print(f"abstract pins: FAILED, {error}")
        return 1

    # Write the abstract with the new obstructions
    layers = list(dict.fromkeys(layer for layer, *_ in blocked.obstructions))
    write_abstract(lines, obstructions, layers, factor, arguments.out)
    opened = sorted({rect[0] for pin in blocked.pins.values() if pin.use not in ("POWER", "GROUND")
                     for rect in pin.rects})
    count = sum(1 for pin in blocked.pins.values() if pin.use not in ("POWER", "GROUND"))
    print(f"abstract pins: {count} signal pins opened on {' '.join(opened)}, "
          + ", ".join(f"{layer} {clearances[layer] / factor:g} um" for layer in opened) + " clear of the rest")
    print("abstract pins: obstruction rectangles " + ", ".join(
        f"{layer} {len(obstructions[layer])}" for layer in layers if layer in obstructions))
    print(f"abstract pins: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
