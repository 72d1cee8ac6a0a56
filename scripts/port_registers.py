#!/usr/bin/env python3
# Distance from each port's pin to the register that the port goes straight into, or
# comes straight out of, in a placed or routed DEF

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files

# Cells that only repeat a signal: buffers, delay cells and inverters
REPEATER = re.compile(r"^(BUFx|HB[0-9]x|INVx)\w*_ASAP7_75t_(L|R|SL)$")
REGISTER = re.compile(r"^(SDFH|DFFH)\w*_ASAP7_75t_(L|R|SL)$")
REPEATER_INPUT = "A"
REPEATER_OUTPUT = "Y"
REGISTER_DATA = {"D", "SI"}
REGISTER_OUTPUT = {"QN", "Q"}

# Interfaces by port name, first match wins. The plan's two exceptions have their own
# bound: each issue ready drives its port's load enables in the same cycle, and the
# load-return stages stand at one and two thirds of the width.
INTERFACES = [
    ("clock", r"clk$"),
    ("reset", r"rst_n$"),
    ("scan enable", r"scan_en$"),
    ("scan", r"scan_(in|out)\["),
    ("fill link", r"fill_"),
    ("frame update", r"frame_"),
    ("response", r"resp_"),
    ("issue ready", r"iss_\w+_ready$"),
    ("issue ports", r"iss_"),
    ("load return", r"load_return_"),
]
# Interfaces without a register beside the pin, with the plan's reason
NOT_MEASURED = {
    "clock": "the clock tree's root",
    "scan enable": "drives every scan flop through its own buffer tree",
    "issue ready": "drives the port's output and skid load enables in the same cycle (plan exception)",
}
# Interfaces whose registers the plan places by a rule of their own
OWN_RULE = {
    "load return": "the stages stand at one and two thirds of the width (plan exception)",
    "scan": "the chain ends, timed in shift mode alone at 10 ns (plan exception)",
}


def interface_of(port):
    for name, pattern in INTERFACES:
        if re.match(pattern, port):
            return name
    return "other"


class Netlist:
    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.units = design.units
        self.loads = {}
        self.driver = {}
        self.pins_of = {}
        for net, connections in design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                component = design.components.get(instance)
                if component is None:
                    continue
                self.pins_of.setdefault(instance, {})[pin] = net
                macro = library.macros.get(component.master)
                direction = macro.pins[pin].direction if macro and pin in macro.pins else "INPUT"
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.design.components[instance].master

    def centre(self, instance):
        component = self.design.components[instance]
        macro = self.library.macros[component.master]
        width = macro.width * self.units
        height = macro.height * self.units
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component.x + width / 2, component.y + height / 2)

    # Registers that an input net reaches through repeaters only, with the repeaters
    def registers_after(self, net):
        found, through, seen = [], [], set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.loads.get(current, []):
                master = self.master(instance)
                if REGISTER.match(master) and pin in REGISTER_DATA:
                    found.append(instance)
                elif REPEATER.match(master) and pin == REPEATER_INPUT:
                    through.append(instance)
                    output = self.pins_of[instance].get(REPEATER_OUTPUT)
                    if output:
                        pending.append(output)
        return found, through

    # The register that drives an output net through repeaters only, the repeaters, and
    # the master of the first cell that is neither
    def register_before(self, net):
        through = []
        for _ in range(64):
            source = self.driver.get(net)
            if source is None:
                return None, through, None
            instance, pin = source
            master = self.master(instance)
            if REGISTER.match(master) and pin in REGISTER_OUTPUT:
                return instance, through, master
            if not REPEATER.match(master):
                return None, through, master
            through.append(instance)
            net = self.pins_of[instance].get(REPEATER_INPUT)
            if net is None:
                return None, through, None
        return None, through, None


def pin_centre(pin):
    if not pin.rects:
        return (pin.x, pin.y)
    _, x0, y0, x1, y1 = pin.rects[0]
    return (pin.x + (x0 + x1) / 2, pin.y + (y0 + y1) / 2)


# One row a port: interface, port, register (or None), distance in um and a note
def measure(design, library):
    netlist = Netlist(design, library)
    rows = []
    for name, pin in sorted(design.pins.items()):
        if pin.use in ("POWER", "GROUND"):
            continue
        interface = interface_of(name)
        if interface in NOT_MEASURED:
            rows.append((interface, name, None, None, NOT_MEASURED[interface]))
            continue
        px, py = pin_centre(pin)
        if pin.direction == "INPUT":
            registers, _ = netlist.registers_after(pin.net)
            if not registers:
                rows.append((interface, name, None, None, "no register straight after the pin"))
                continue
            for register in registers:
                x, y = netlist.centre(register)
                rows.append((interface, name, register, (abs(x - px) + abs(y - py)) / design.units, ""))
        else:
            register, _, source = netlist.register_before(pin.net)
            if register is None:
                note = "no register straight before the pin"
                if source and source.startswith("TIE"):
                    note = "tied to a constant"
                rows.append((interface, name, None, None, note))
                continue
            x, y = netlist.centre(register)
            rows.append((interface, name, register, (abs(x - px) + abs(y - py)) / design.units, ""))
    return rows


def largest_by_interface(rows):
    table = {}
    for interface, port, register, distance, note in rows:
        entry = table.setdefault(interface, {"ports": set(), "largest": None, "notes": set()})
        entry["ports"].add(port)
        if distance is None:
            entry["notes"].add(note)
        elif entry["largest"] is None or distance > entry["largest"][0]:
            entry["largest"] = (distance, port, register)
    return table


def main():
    parser = argparse.ArgumentParser(description="Distance of each port's register from its pin in a DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--all", action="store_true", help="print every port, not only the largest by interface")
    parser.add_argument("--over", type=float, help="print every port whose register stands farther than this (um)")
    arguments = parser.parse_args()
    if not os.path.exists(arguments.def_file):
        print(f"port registers: FAIL, no file {arguments.def_file}")
        return 1
    library = layout_files.read_lef(layout_files.kit_lefs())
    design = layout_files.read_def(arguments.def_file)
    rows = measure(design, library)
    if arguments.all or arguments.over is not None:
        for interface, port, register, distance, note in rows:
            if arguments.all or (distance is not None and distance > arguments.over):
                text = f"{distance:7.1f} um  {register}" if distance is not None else note
                print(f"{interface:13s} {port:28s} {text}")
    for interface, entry in sorted(largest_by_interface(rows).items()):
        if entry["largest"]:
            distance, port, register = entry["largest"]
            print(f"{interface:13s} {len(entry['ports']):5d} ports, largest {distance:6.1f} um: {port} ({register})")
        else:
            print(f"{interface:13s} {len(entry['ports']):5d} ports, not measured: {'; '.join(sorted(entry['notes']))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
