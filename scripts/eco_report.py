#!/usr/bin/env python3
# ECO targets of a changed layout

import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import base_layers
import layout_files

SPARE = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+?)(?:_(\d+))?$")
ROUTE_WORDS = {"ROUTED", "NEW", "FIXED", "COVER"}


# Read each net's connections and its wiring by layer from a DEF
def read_nets(path):
    text = open(path).read()
    start = re.search(r"^NETS\s+\d+\s*;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise ValueError(f"{path} has no NETS section")
    nets = {}
    for statement in text[start.end():end.start()].split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise ValueError(f"{path}: net statement not read: {' '.join(words[:6])}")
        name = words[1]
        connections = set()
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.add((words[index + 1], words[index + 2]))
            index += 4
        wiring = {}
        layer = None
        expect_layer = False
        piece = []
        for word in words[index:]:
            if word in ROUTE_WORDS:
                if layer and piece:
                    wiring.setdefault(layer, []).append(" ".join(piece))
                layer = None
                expect_layer = True
                piece = []
                continue
            if expect_layer:
                layer = word
                expect_layer = False
                continue
            if word == "+":
                if layer and piece:
                    wiring.setdefault(layer, []).append(" ".join(piece))
                layer = None
                piece = []
                continue
            if layer is not None:
                piece.append(word)
        if layer and piece:
            wiring.setdefault(layer, []).append(" ".join(piece))
        nets[name] = (connections, {layer: sorted(pieces) for layer, pieces in wiring.items()})
    return nets


def main():
    parser = argparse.ArgumentParser(description="Hold an ECO's routed DEF to the ECO's own targets: base layers "
                                                 "unchanged, spare cells used by kind, nets changed and the "
                                                 "metal layers whose wires changed.")
    parser.add_argument("start", help="the start's routed DEF")
    parser.add_argument("changed", help="the ECO's routed DEF")
    parser.add_argument("--expect", required=True, help="the released base-layer hash of the start")
    parser.add_argument("--layers", default="M1 M2 M3 M4 M5 M6 M7", help="metal layers that the change may rewire")
    arguments = parser.parse_args()

    failed = 0
    try:
        start_cells = base_layers.read_components(arguments.start)
        changed_cells = base_layers.read_components(arguments.changed)
        start_nets = read_nets(arguments.start)
        changed_nets = read_nets(arguments.changed)
    except (OSError, ValueError) as problem:
        print(f"eco targets: FAIL, {problem}")
        return 1

    # Base layers
    digest = hashlib.sha256("\n".join(changed_cells).encode()).hexdigest()
    expected = base_layers.read_hash(arguments.expect)[0]
    moved = sorted(set(start_cells) ^ set(changed_cells))
    same = digest == expected and not moved
    print(f"eco targets: {'pass' if same else 'FAIL'}     base layers: {len(changed_cells)} cells, hash "
          f"{'equal to' if digest == expected else 'unlike'} the released start's, "
          f"{len(moved)} cell lines differ from the start" + (f", first {moved[0]}" if moved else ""))
    failed += not same

    # Spare cells used, by kind
    library = layout_files.read_lef(layout_files.kit_lefs())
    design = layout_files.read_def(arguments.changed)
    nets_of = {}
    for net, connections in design.nets.items():
        for instance, pin in connections:
            nets_of.setdefault(instance, {})[pin] = net
    groups = {}
    for name in design.components:
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
    used = {}
    total = {}
    for group, members in groups.items():
        tie_net = next(iter(nets_of.get(members.get("tie", [""])[0], {}).values()), None)
        for kind, names in members.items():
            if kind == "tie":
                continue
            for name in names:
                total[kind] = total.get(kind, 0) + 1
                macro = library.macros[design.components[name].master]
                pins = [pin for pin, entry in macro.pins.items() if entry.use == "SIGNAL" and pin not in ("CLK", "SI",
                                                                                                          "SE")]
                if any(nets_of.get(name, {}).get(pin) not in (tie_net, None) and entry.direction == "INPUT"
                       for pin, entry in ((pin, macro.pins[pin]) for pin in pins)):
                    used.setdefault(kind, []).append(name)
    text = ", ".join(f"{len(used.get(kind, []))} of {count} {kind}" for kind, count in sorted(total.items()))
    print(f"eco targets: note     spare cells used: {text}")

    # Nets changed: connections and wiring
    added = sorted(set(changed_nets) - set(start_nets))
    removed = sorted(set(start_nets) - set(changed_nets))
    reconnected = sorted(name for name in set(start_nets) & set(changed_nets)
                         if start_nets[name][0] != changed_nets[name][0])
    layers = {}
    rerouted = 0
    for name in set(start_nets) | set(changed_nets):
        before = start_nets.get(name, (set(), {}))[1]
        after = changed_nets.get(name, (set(), {}))[1]
        if before == after:
            continue
        rerouted += 1
        for layer in set(before) | set(after):
            if before.get(layer) != after.get(layer):
                layers[layer] = layers.get(layer, 0) + 1
    ok = not removed
    print(f"eco targets: {'pass' if ok else 'FAIL'}     nets changed: {len(added)} new, {len(reconnected)} "
          f"reconnected, {len(removed)} removed, {rerouted} with new wiring"
          + (f": removed {', '.join(removed[:4])}" if removed else ""))
    failed += not ok

    # Layers whose wires changed
    allowed = set(arguments.layers.split())
    outside = sorted(layer for layer in layers if layer not in allowed and not re.fullmatch(r"\w*VIA\w*|V\d+", layer))
    text = ", ".join(f"{layer} {count} nets" for layer, count in sorted(layers.items()))
    print(f"eco targets: {'pass' if not outside else 'FAIL'}     wires changed on {text or 'no layer'} "
          f"(the change may use {arguments.layers} and their vias)"
          + (f": also on {', '.join(outside)}" if outside else ""))
    failed += bool(outside)

    print(f"eco targets: {'PASS' if not failed else 'FAIL'} ({failed} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
