#!/usr/bin/env python3
"""Outline and pin comparison of two revisions.

Holds a later revision's DEF (final or eco1) to the base revision's: the same die, the same
rows, the same macros in the same places and orientations, and the same pins with
the same direction, layer, shape and place. Prints each difference and exits 1 on
any, or on a DEF that has no die, rows, pins or macros.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files


def pin_key(pin):
    return (pin.direction, pin.use, pin.status, pin.x, pin.y, pin.orient, tuple(sorted(pin.rects)))


def macro_places(design, library):
    places = {}
    for name, component in design.components.items():
        macro = library.macros.get(component.master)
        if macro is not None and macro.cell_class.startswith("BLOCK"):
            places[name] = (component.master, component.status, component.x, component.y, component.orient)
    return places


def compare(kind, base, final, faults, label, limit=10):
    missing = sorted(set(base) - set(final))
    extra = sorted(set(final) - set(base))
    moved = sorted(name for name in set(base) & set(final) if base[name] != final[name])
    for name in missing[:limit]:
        faults.append(f"{kind} {name} is only in the base")
    for name in extra[:limit]:
        faults.append(f"{kind} {name} is only in the {label} revision")
    for name in moved[:limit]:
        faults.append(f"{kind} {name} differs: base {base[name]}, {label} {final[name]}")
    hidden = max(0, len(missing) - limit) + max(0, len(extra) - limit) + max(0, len(moved) - limit)
    if hidden:
        faults.append(f"{kind}: {hidden} more differences")
    print(f"same outline: {len(base)} {kind}s in the base, {len(final)} in the {label} revision, "
          f"{len(missing) + len(extra) + len(moved)} differ")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base_def")
    parser.add_argument("final_def")
    parser.add_argument("--revision", default="final", help="name of the later revision, for the messages")
    arguments = parser.parse_args()
    label = arguments.revision
    for path in (arguments.base_def, arguments.final_def):
        if not os.path.exists(path):
            print(f"same outline: FAIL, {path} is missing")
            return 1
    library = layout_files.read_lef(layout_files.kit_lefs())
    base = layout_files.read_def(arguments.base_def)
    final = layout_files.read_def(arguments.final_def)
    faults = []
    for name, design in (("base", base), (label, final)):
        if not design.die or not design.rows or not design.pins:
            faults.append(f"the {name} DEF has no die, rows or pins")
    if base.units != final.units:
        faults.append(f"database units differ: {base.units} and {final.units}")
    if base.die != final.die:
        faults.append(f"die differs: base {base.die}, {label} {final.die}")
    units = base.units or 1000
    if base.die:
        xs = [x for x, _ in base.die]
        ys = [y for _, y in base.die]
        width = (max(xs) - min(xs)) / units
        height = (max(ys) - min(ys)) / units
        print(f"same outline: base die {width:.2f} x {height:.2f} um, {width * height:.1f} um2")
    rows = lambda design: {(row['x'], row['y'], row['orient'], row['count_x'], row['step_x']) for row in design.rows}
    if rows(base) != rows(final):
        faults.append(f"rows differ: {len(base.rows)} in the base, {len(final.rows)} in the {label} revision")
    compare("pin", {name: pin_key(pin) for name, pin in base.pins.items()},
            {name: pin_key(pin) for name, pin in final.pins.items()}, faults, label)
    base_macros = macro_places(base, library)
    final_macros = macro_places(final, library)
    if not base_macros:
        faults.append("the base DEF has no macros")
    compare("macro", base_macros, final_macros, faults, label)
    for fault in faults:
        print(f"same outline: {fault}")
    if faults:
        print(f"same outline: FAIL, {len(faults)} differences")
        return 1
    print("same outline: PASS, one die, the same rows, macros and pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
