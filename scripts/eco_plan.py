#!/usr/bin/env python3
# ECO 1 plan on spare cells

import argparse
import math
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_files

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THREADS = 4
LANES = 6
CLASS_BITS = 3
CONFIG_GROUPS = ("config0", "config1")
SPARE = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+?)(?:_(\d+))?$")
REPORT_SIGNAL = re.compile(r"^(\S.*): true in \d+ of \d+, (\d+) nets$")
REPORT_NET = re.compile(r"^\s+([+-])\s+(\S+)\s+driver\s+(\S+)\s+\((\S+)/(\S+)\), loads (\d+)")

# Gate pins of the spare kinds
PINS = {
    "nand2": ("A", "B", "Y"),
    "nor2": ("A", "B", "Y"),
    "inv": ("A", "Y"),
    "aoi22": ("A1", "A2", "B1", "B2", "Y"),
    "oai22": ("A1", "A2", "B1", "B2", "Y"),
    "buf": ("A", "Y"),
}


class PlanError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def class_bit(thread, position, bit):
    return f"u_dispersal.window_class[{(thread * LANES + position) * CLASS_BITS + bit}]"


def thread_signal(thread, name):
    return f"u_dispersal.g_thread[{thread}].{name}"


# Signals that the change reads or replaces
def signal_list():
    signals = []
    for thread in range(THREADS):
        for position in (2, 3, 4):
            signals += [class_bit(thread, position, bit) for bit in range(CLASS_BITS)]
            signals.append(thread_signal(thread, f"is_i[{position}]"))
        signals += [class_bit(thread, LANES - 1, bit) for bit in range(CLASS_BITS)]
        signals.append(f"{thread_signal(thread, 'is_i[5]')} & {thread_signal(thread, 'i_full[5]')}")
    signals += [
        "u_config.reset_n",
        "u_config.config_data[4]",
        "u_config.read_valid & u_config.reset_entry_n",
        "u_config.config_address == 0",
        "u_config.config_address == 1",
    ]
    signals += [f"u_config.config_address[{bit}]" for bit in range(8)]
    signals += [
        "next(u_config.resp_data[0])",
        "next(u_config.resp_data[4])",
    ]
    return signals


# Find the nets of the signals by simulation
def find_nets(arguments, signals):
    os.makedirs(arguments.work, exist_ok=True)
    targets = os.path.join(arguments.work, "targets.txt")
    report = os.path.join(arguments.work, "nets.rpt")
    with open(targets, "w") as out:
        out.write("\n".join(signals) + "\n")
    command = [sys.executable, os.path.join(REPO, "scripts", "eco_nets.py"), "--rtl-dir", arguments.rtl_dir,
               "--netlist", arguments.netlist, "--targets", targets, "--out", report,
               "--work", os.path.join(arguments.work, "nets"), "--vectors", str(arguments.vectors),
               "--threads", str(arguments.threads)]
    print(f"eco plan: finding {len(signals)} signals in {arguments.netlist}", flush=True)
    log = os.path.join(arguments.work, "nets.log")
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise PlanError(f"the net search failed, see {log}")
    found = {}
    current = None
    for line in open(report):
        match = REPORT_SIGNAL.match(line)
        if match:
            current = match.group(1)
            found[current] = []
            continue
        match = REPORT_NET.match(line)
        if match and current is not None:
            sign, net, driver, cell, pin, loads = match.groups()
            found[current].append({"sign": sign, "net": net, "driver": driver, "cell": cell, "pin": pin,
                                   "loads": int(loads)})
    missing = [signal for signal in signals if signal not in found]
    if missing:
        raise PlanError(f"the report lacks {missing[0]}")
    return found


def is_repeater(cell):
    return re.match(r"^(BUF|INV|HB)", cell) is not None


# Pick a net of the given polarity, the logic root first
def pick(found, signal, sign, required=True):
    nets = sorted((entry for entry in found[signal] if entry["sign"] == sign),
                  key=lambda entry: (is_repeater(entry["cell"]), -entry["loads"]))
    if not nets:
        if required:
            raise PlanError(f"no net carries {'' if sign == '+' else 'the complement of '}{signal}")
        return None
    return nets[0]


# Pick the copy of a signal to tap for a spare group: one driven by logic or a
# repeater rather than straight by a flop, then the nearest. A copy driven from
# farther than TAP_REACH_UM goes through a spare buffer beside its driver, so that the
# long wire does not load the driver and its other loads.
TAP_REACH_UM = 15.0


def tap(found, layout, plan, signal, sign, group):
    nets = [entry for entry in found[signal] if entry["sign"] == sign]
    if not nets:
        return tap_inverted(found, layout, plan, signal, sign, group)
    centre = layout.centre(group)
    entry = min(nets, key=lambda entry: (layout.sequential(layout.name(entry["driver"])),
                                         math.dist(layout.place(entry["driver"]), centre)))
    net = layout.name(entry["net"])
    driver = layout.place(entry["driver"])
    if math.dist(driver, centre) <= TAP_REACH_UM:
        return net
    buffered = f"eco1_tap_{len(plan.taps)}"
    plan.taps.append(buffered)
    plan.comment(f"{signal}{'' if sign == '+' else ' inverted'} buffered beside its driver, "
                 f"{math.dist(driver, centre):.1f} um from {group}")
    plan.gate(plan.nearest(driver, ["buf"]), "buf", [net], buffered)
    return buffered


# Make the asked polarity with a spare inverter beside the driver of the other one,
# where synthesis left only that polarity
def tap_inverted(found, layout, plan, signal, sign, group):
    other = "+" if sign == "-" else "-"
    nets = [entry for entry in found[signal] if entry["sign"] == other]
    if not nets:
        raise PlanError(f"no net carries {signal} or its complement")
    centre = layout.centre(group)
    entry = min(nets, key=lambda entry: (layout.sequential(layout.name(entry["driver"])),
                                         math.dist(layout.place(entry["driver"]), centre)))
    net = layout.name(entry["net"])
    driver = layout.place(entry["driver"])
    inverted = f"eco1_tap_{len(plan.taps)}"
    plan.taps.append(inverted)
    plan.comment(f"{signal}{' inverted' if sign == '-' else ''} made by an inverter beside its driver, "
                 f"{math.dist(driver, centre):.1f} um from {group}")
    plan.gate(plan.nearest(driver, ["inv"]), "inv", [net], inverted)
    return inverted


# The complement of a signal as a net of the layout, from a spare inverter where
# synthesis left only the true polarity
def complement(found, layout, plan, signal):
    entry = pick(found, signal, "-", required=False)
    if entry is not None:
        return layout.name(entry["net"])
    entry = pick(found, signal, "+")
    inverted = f"eco1_tap_{len(plan.taps)}"
    plan.taps.append(inverted)
    plan.comment(f"{signal} inverted by a spare inverter beside its driver")
    plan.gate(plan.nearest(layout.place(entry["driver"]), ["inv"]), "inv", [layout.name(entry["net"])], inverted)
    return inverted


# The logic root of a signal in either polarity, the true one first
def either_root(found, signal):
    for sign in "+-":
        entry = pick(found, signal, sign, required=False)
        if entry is not None and not is_repeater(entry["cell"]):
            return entry
    raise PlanError(f"{signal} has no logic root of its own in either polarity")


def root(found, signal):
    entry = pick(found, signal, "+")
    if is_repeater(entry["cell"]):
        raise PlanError(f"{signal} has no logic root of its own ({entry['net']} is driven by {entry['cell']})")
    return entry


class Layout:
    def __init__(self, path):
        self.design = layout_files.read_def(path)
        self.library = layout_files.read_lef(layout_files.kit_lefs())
        self.names = {}
        for name in list(self.design.components) + list(self.design.nets):
            self.names.setdefault(plain(name), name)
        self.groups = {}
        for name, component in self.design.components.items():
            match = SPARE.match(name)
            if match:
                group, kind = match.group(1), match.group(2)
                self.groups.setdefault(group, {}).setdefault(kind, []).append(name)
        for group in self.groups.values():
            for names in group.values():
                names.sort()
        self.loads = {}
        self.driver = {}
        self.inputs = {}
        for net, connections in self.design.nets.items():
            for instance, pin in connections:
                if instance == "PIN":
                    continue
                component = self.design.components.get(instance)
                macro = self.library.macros.get(component.master) if component else None
                if macro and pin in macro.pins and macro.pins[pin].direction == "INPUT":
                    self.loads.setdefault(net, []).append((instance, pin))
                    self.inputs.setdefault(instance, []).append(net)
                elif macro and pin in macro.pins and macro.pins[pin].direction == "OUTPUT":
                    self.driver[net] = (instance, pin)

    def sequential(self, instance):
        master = self.design.components[instance].master
        return re.match(r"^(SDF|DFF|ICG|DHL|DLL)", master) is not None or master.startswith("fakeram")

    # Cells in the fan-in of some register inputs, up to the registers before them
    def fan_in(self, pins):
        cone = set()
        nets = [net for net in pins]
        while nets:
            net = nets.pop()
            driver = self.driver.get(net)
            if driver is None or driver[0] in cone or self.sequential(driver[0]):
                continue
            cone.add(driver[0])
            nets += self.inputs.get(driver[0], [])
        return cone

    def name(self, plain_name):
        if plain_name not in self.names:
            raise PlanError(f"{plain_name} is not in the layout")
        return self.names[plain_name]

    def place(self, instance):
        component = self.design.components[self.name(instance)]
        return component.x / self.design.units, component.y / self.design.units

    def centre(self, group):
        places = [self.place(name) for names in self.groups[group].values() for name in names]
        return sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places)


class Plan:
    def __init__(self, layout):
        self.layout = layout
        self.lines = []
        self.taken = set()
        self.used = {}
        self.taps = []

    def comment(self, text):
        self.lines.append(f"# {text}")

    def net(self, name):
        self.lines.append(f"net {name}")
        return name

    def connect(self, instance, pin, net):
        self.lines.append(f"connect {instance} {pin} {net}")

    def free(self, group, kind):
        for name in self.layout.groups.get(group, {}).get(kind, []):
            if name not in self.taken:
                return name
        return None

    def take(self, group, kind):
        name = self.free(group, kind)
        if name is None:
            raise PlanError(f"spare group {group} has no free {kind}")
        self.taken.add(name)
        self.used[kind] = self.used.get(kind, 0) + 1
        return name

    # Wire one spare gate: inputs to existing nets, output to a new net
    def gate(self, group, kind, inputs, output):
        name = self.take(group, kind)
        pins = PINS[kind]
        for pin, net in zip(pins[:-1], inputs):
            self.connect(name, pin, net)
        self.net(output)
        self.connect(name, pins[-1], output)
        return name

    # Nearest grid group with the free kinds; the lane and configuration groups are
    # kept for the changes planned on them
    def nearest(self, place, kinds):
        best = None
        for group in sorted(self.layout.groups):
            if group in CONFIG_GROUPS or group.startswith("lane"):
                continue
            if any(sum(1 for name in self.layout.groups[group].get(kind, []) if name not in self.taken)
                   < kinds.count(kind) for kind in kinds):
                continue
            x, y = self.layout.centre(group)
            distance = math.hypot(x - place[0], y - place[1])
            if best is None or distance < best[0]:
                best = (distance, group)
        if best is None:
            raise PlanError(f"no spare group has a free {' and '.join(kinds)}")
        return best[1]


# Tap the ID address decode, or build it from the address bits where synthesis
# merged it into wider logic: an OR of the eight bits from spare NOR and NAND gates
def address_nonzero(found, layout, plan):
    signal = "u_config.config_address == 0"
    if found[signal]:
        return tap(found, layout, plan, signal, "-", "config0")
    plan.comment(f"{signal} has no net; its complement is built as the OR of the address bits")
    bits = [tap(found, layout, plan, f"u_config.config_address[{bit}]", "+", "config0") for bit in range(8)]
    pairs = []
    for index in range(4):
        pairs.append(f"eco1_address_pair{index}_zero")
        plan.gate(plan.nearest(layout.centre("config0"), ["nor2"]), "nor2", bits[2 * index:2 * index + 2], pairs[-1])
    plan.gate(plan.nearest(layout.centre("config0"), ["nand2"]), "nand2", pairs[0:2], "eco1_address_low_set")
    plan.gate(plan.nearest(layout.centre("config0"), ["nand2"]), "nand2", pairs[2:4], "eco1_address_high_set")
    plan.gate(plan.nearest(layout.centre("config0"), ["nor2"]), "nor2", ["eco1_address_low_set", "eco1_address_high_set"],
              "eco1_address_zero")
    plan.gate(plan.nearest(layout.centre("config0"), ["inv"]), "inv", ["eco1_address_zero"], "eco1_address_set")
    return "eco1_address_set"


def make_plan(found, layout):
    plan = Plan(layout)
    name = layout.name

    # Bit 4 is the flop of the first configuration group, beside the CTRL register
    # and the logic that reads it; its QN is the bit inverted
    flop = plan.take("config0", "flop")
    flop_outputs = [net for net, connections in layout.design.nets.items() if (flop, "QN") in connections]
    if len(flop_outputs) != 1:
        raise PlanError(f"{flop}/QN is on {len(flop_outputs)} nets, where its chain net was expected")
    bit_low = flop_outputs[0]
    plan.comment(f"CTRL bit 4 is {flop}, on its scan chain; its QN ({bit_low}) is the bit inverted")

    # Clock the bit from the CTRL register's clock gate, as the other CTRL bits are,
    # so that it loads reset_n & config_data[4] on a CTRL write or in reset
    gated = set()
    for bit in range(4):
        registers = [instance for instance in layout.design.components
                     if plain(instance).startswith(f"u_config.ctrl[{bit}]$")]
        if len(registers) != 1:
            raise PlanError(f"{len(registers)} flops hold ctrl[{bit}]")
        gated |= {net for net, connections in layout.design.nets.items() if (registers[0], "CLK") in connections}
    if len(gated) != 1:
        raise PlanError(f"the CTRL flops hang on {len(gated)} clock nets, where one gated clock was expected")
    in_reset = tap(found, layout, plan, "u_config.reset_n", "-", "config0")
    data_n = tap(found, layout, plan, "u_config.config_data[4]", "-", "config0")
    plan.connect(flop, "CLK", gated.pop())
    plan.gate("config0", "nor2", [in_reset, data_n], "eco1_bit4_next")
    plan.connect(flop, "D", "eco1_bit4_next")

    # Read-back of bit 4 and the new ID bit 0, on the response register's next state
    plan.comment("CTRL bit 4 and ID bit 0 read back")
    reset = tap(found, layout, plan, "u_config.reset_n", "+", "config1")
    answer = tap(found, layout, plan, "u_config.read_valid & u_config.reset_entry_n", "+", "config1")
    address_ctrl = tap(found, layout, plan, "u_config.config_address == 1", "+", "config1")
    address_id_n = address_nonzero(found, layout, plan)
    next4 = name(root(found, "next(u_config.resp_data[4])")["net"])
    next0_n = complement(found, layout, plan, "next(u_config.resp_data[0])")
    plan.gate("config1", "inv", [bit_low], "eco1_a_on_m")
    plan.gate("config1", "nand2", [reset, answer], "eco1_answer_n")
    plan.gate("config1", "nand2", [address_ctrl, "eco1_a_on_m"], "eco1_read_bit4_n")
    plan.gate("config1", "inv", [next4], "eco1_resp4_n")
    plan.gate("config1", "oai22", ["eco1_resp4_n", "eco1_resp4_n", "eco1_answer_n", "eco1_read_bit4_n"],
              "eco1_resp4_next")
    plan.gate("config0", "oai22", [next0_n, next0_n, "eco1_answer_n", address_id_n], "eco1_resp0_next")
    for bit, net in ((4, "eco1_resp4_next"), (0, "eco1_resp0_next")):
        flops = [instance for instance in layout.design.components
                 if plain(instance).startswith(f"u_config.resp_data[{bit}]$")]
        if len(flops) != 1:
            raise PlanError(f"{len(flops)} flops hold resp_data[{bit}]")
        plan.connect(flops[0], "D", net)

    # The positions: 2 to 4 change their I-port request, 5 its class bits for the
    # split, each on a lane group of its own
    positions = []
    for thread in range(THREADS):
        for position in (2, 3, 4, 5):
            entry = {"thread": thread, "position": position}
            if position < LANES - 1:
                entry["is_i"] = either_root(found, thread_signal(thread, f"is_i[{position}]"))
                entry["place"] = layout.place(entry["is_i"]["driver"])
            else:
                term = pick(found, f"{thread_signal(thread, 'is_i[5]')} & {thread_signal(thread, 'i_full[5]')}", "+",
                            required=False)
                entry["term"] = term
                source = term or pick(found, class_bit(thread, position, 1), "+", required=False) \
                    or pick(found, class_bit(thread, position, 1), "-")
                entry["place"] = layout.place(source["driver"])
            bits = [class_bit(thread, position, bit) for bit in range(CLASS_BITS)]
            entry["class"] = {}
            for bit in range(CLASS_BITS):
                for sign in "+-":
                    picked = pick(found, bits[bit], sign, required=False)
                    if picked is not None:
                        entry["class"][(bit, sign)] = name(picked["net"])
            entry["copies"] = {bit: [(item["sign"], name(item["net"])) for item in found[bits[bit]]]
                               for bit in range(CLASS_BITS)}
            positions.append(entry)
    lane_groups = sorted(group for group in layout.groups if group.startswith("lane"))
    choices = sorted((math.dist(layout.centre(group), entry["place"]), index, group)
                     for index, entry in enumerate(positions) for group in lane_groups)
    assigned = {}
    free_groups = set(lane_groups)
    for distance, index, group in choices:
        if index in assigned or group not in free_groups:
            continue
        assigned[index] = (group, distance)
        free_groups.discard(group)
    if len(assigned) != len(positions):
        raise PlanError(f"only {len(assigned)} of {len(positions)} positions found a lane group")

    # The inverted bit: a buffer beside the flop, then one a thread in the lane group
    # nearest the middle of that thread's positions
    plan.comment("bit 4 inverted, buffered to each thread")
    plan.gate("config0", "buf", [bit_low], "eco1_a_on_m_n")
    thread_bit = {}
    for thread in range(THREADS):
        own = [assigned[index][0] for index, entry in enumerate(positions) if entry["thread"] == thread]
        places = [entry["place"] for entry in positions if entry["thread"] == thread]
        middle = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
        group = min(own, key=lambda candidate: math.dist(layout.centre(candidate), middle))
        thread_bit[thread] = f"eco1_t{thread}_a_on_m_n"
        plan.gate(group, "buf", ["eco1_a_on_m_n"], thread_bit[thread])

    # Give a position the polarity of a class bit that its netlist lacks
    def polarity(entry, group, label, bit, sign, reserve=0):
        if (bit, sign) not in entry["class"]:
            other = (bit, "-" if sign == "+" else "+")
            spare = sum(1 for inverter in layout.groups[group].get("inv", []) if inverter not in plan.taken)
            inverter_group = group if spare > reserve else plan.nearest(entry["place"], ["inv"])
            new_net = f"eco1_{label}_class{bit}{'_n' if sign == '-' else ''}_in"
            plan.gate(inverter_group, "inv", [entry["class"][other]], new_net)
            entry["class"][(bit, sign)] = new_net
        return entry["class"][(bit, sign)]

    for index, entry in enumerate(positions):
        group, distance = assigned[index]
        thread, position = entry["thread"], entry["position"]
        label = f"t{thread}_p{position}"
        low = thread_bit[thread]
        if position < LANES - 1:
            plan.comment(f"thread {thread} position {position}: I-port request on {group}, {distance:.1f} um away")
            request = name(entry["is_i"]["net"])
            loads = list(layout.loads.get(request, []))
            inverted = entry["is_i"]["sign"] == "-"
            if inverted:
                plan.comment(f"its request is inverted in the netlist ({request}), so the new one is inverted too")
                is_i_n = request
            else:
                is_i_n = f"eco1_{label}_is_i_n"
                plan.gate(group, "inv", [request], is_i_n)
            plan.gate(group, "nand2", [polarity(entry, group, label, 2, "-"), polarity(entry, group, label, 0, "-")],
                      f"eco1_{label}_high_set")
            plan.gate(group, "nand2", [polarity(entry, group, label, 1, "+"), low], f"eco1_{label}_free")
            plan.gate(group, "oai22", [is_i_n, is_i_n, f"eco1_{label}_high_set",
                                       f"eco1_{label}_free"], f"eco1_{label}_i_only")
            new_request = f"eco1_{label}_i_only"
            if inverted:
                new_request = f"eco1_{label}_i_only_n"
                inverter_group = group if plan.free(group, "inv") else plan.nearest(entry["place"], ["inv"])
                plan.gate(inverter_group, "inv", [f"eco1_{label}_i_only"], new_request)
            for instance, pin in loads:
                plan.connect(instance, pin, new_request)
            continue

        # Position 5: the class bits that reach its I-port test, or every split load
        # of them where the netlist has no such test of its own
        plan.comment(f"thread {thread} position 5: class bits for the split on {group}, {distance:.1f} um away")
        scope = None
        if entry["term"] is not None:
            scope = layout.fan_in([name(entry["term"]["net"])])
        copy_nets = {copy for bit in (0, 1) for _, copy in entry["copies"][bit]}
        moved = {}
        for bit in (0, 1):
            for sign, copy in entry["copies"][bit]:
                for instance, pin in layout.loads.get(copy, []):
                    driven = [net for net in copy_nets if layout.driver.get(net, ("",))[0] == instance]
                    if driven or instance.startswith("spare_") or instance in raw_cone(layout):
                        continue
                    if scope is not None and instance not in scope:
                        continue
                    moved.setdefault((bit, sign), []).append((instance, pin))
        high_clear = f"eco1_{label}_high_clear"
        plan.gate(group, "nor2", [polarity(entry, group, label, 2, "+", 1), polarity(entry, group, label, 0, "+", 1)],
                  high_clear)
        plan.gate(group, "nand2", [high_clear, low], f"eco1_{label}_hold_n")
        plan.gate(group, "inv", [f"eco1_{label}_hold_n"], f"eco1_{label}_hold")
        class1 = polarity(entry, group, label, 1, "-")
        plan.gate(group, "oai22", [class1, high_clear, class1, low], f"eco1_{label}_class1")
        class0 = polarity(entry, group, label, 0, "+")
        plan.gate(group, "aoi22", [class0, class0, polarity(entry, group, label, 1, "+"), f"eco1_{label}_hold"],
                  f"eco1_{label}_class0_n")
        changed = {(1, "+"): f"eco1_{label}_class1", (0, "-"): f"eco1_{label}_class0_n"}
        for key, loads in sorted(moved.items()):
            if key not in changed:
                inverse = (key[0], "+" if key[1] == "-" else "-")
                changed[key] = f"eco1_{label}_class{key[0]}{'_n' if key[1] == '-' else ''}"
                inverter_group = group if plan.free(group, "inv") else plan.nearest(entry["place"], ["inv"])
                plan.gate(inverter_group, "inv", [changed[inverse]], changed[key])
            for instance, pin in loads:
                plan.connect(instance, pin, changed[key])
    return plan


# Cells that pass the raw class bits to the class register of D1
def raw_cone(layout):
    if not hasattr(layout, "raw"):
        registers = [instance for instance in layout.design.components
                     if plain(instance).startswith("u_dispersal.d1_lane_class[")]
        if len(registers) != LANES * CLASS_BITS:
            raise PlanError(f"{len(registers)} D1 class flops, where {LANES * CLASS_BITS} were expected")
        layout.raw = layout.fan_in([net for net, connections in layout.design.nets.items()
                                    if any((flop, "D") in connections for flop in registers)])
    return layout.raw


# The I-port requests of positions 2 to 4 and the class bits of position 5, where
# the change joins the dispersal loop
def write_eligibility(found, path):
    rows = []
    for thread in range(THREADS):
        for position in (2, 3, 4):
            rows.append((f"t{thread}_p{position}_is_i",
                         either_root(found, thread_signal(thread, f"is_i[{position}]"))["net"]))
        for bit in range(CLASS_BITS):
            for entry in found[class_bit(thread, LANES - 1, bit)]:
                rows.append((f"t{thread}_p5_class{bit}{'' if entry['sign'] == '+' else '_n'}", entry["net"]))
    with open(path, "w") as out:
        for label, net in rows:
            out.write(f"{label} {net}\n")
    print(f"eco plan: {len(rows)} eligibility nets written to {path}")


# Apply the plan to a copy of the Verilog netlist for a check by simulation
def apply_to_verilog(plan, source, target, rename):
    text = open(source).read()
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        instances[plain(match.group(2).lstrip("\\"))] = match
    edits = {}
    wires = []
    for line in plan.lines:
        words = line.split()
        if words[0] == "net":
            wires.append(words[1])
        elif words[0] == "connect":
            instance, pin, net = plain(words[1]), words[2], plain(words[3])
            edits.setdefault(instance, []).append((pin, net))
    pieces = []
    last = 0
    for instance in sorted(edits, key=lambda name: instances[name].start()):
        match = instances[instance]
        body = match.group(3)
        for pin, net in edits[instance]:
            reference = net if re.fullmatch(r"\w+", net) else f"\\{net} "
            body, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", lambda _: f".{pin}({reference})", body)
            if count == 0:
                body = body.rstrip() + f",\n    .{pin}({reference})"
        name = match.group(2)
        if instance in rename:
            name = "\\" + rename[instance] + " "
        pieces.append(text[last:match.start()])
        pieces.append(f"  {match.group(1)} {name} ({body});")
        last = match.end()
    pieces.append(text[last:])
    text = "".join(pieces)
    declarations = "".join(f"  wire {wire};\n" for wire in wires)
    text = re.sub(r"(\bmodule\s+\w+\s*\(.*?\);\n)", lambda match: match.group(1) + declarations, text, count=1,
                  flags=re.S)
    with open(target, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description="Plan ECO 1 on the spare cells of the final revision's routed "
                                                 "layout and write the change file that the ECO stage applies.")
    parser.add_argument("--rtl-dir", required=True, help="the final revision's RTL")
    parser.add_argument("--netlist", required=True, help="the start's routed netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="the start's routed DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", default="build/eco-plan")
    parser.add_argument("--vectors", type=int, default=8192)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--check-rtl", help="eco1 RTL: check the changed netlist's next states against it")
    parser.add_argument("--eligibility", help="write the nets where the change reads the A-type eligibility to "
                                              "this file, and plan nothing")
    arguments = parser.parse_args()

    try:
        found = find_nets(arguments, signal_list())
        if arguments.eligibility:
            write_eligibility(found, arguments.eligibility)
            return 0
        print(f"eco plan: reading {arguments.def_file}", flush=True)
        layout = Layout(arguments.def_file)
        plan = make_plan(found, layout)
    except (OSError, PlanError) as problem:
        print(f"eco plan: FAIL, {problem}")
        return 1
    moved = sum(1 for line in plan.lines if line.startswith("connect"))
    nets = sum(1 for line in plan.lines if line.startswith("net "))
    used = ", ".join(f"{count} {kind}" for kind, count in sorted(plan.used.items()))
    header = [
        "# ECO 1 changes, generated by scripts/eco_plan.py from the final revision's routed layout",
        f"# {nets} new nets, {moved} pins connected, spares used: {used}",
    ]
    with open(arguments.out, "w") as out:
        out.write("\n".join(header + plan.lines) + "\n")
    print(f"eco plan: {nets} new nets, {moved} pins connected, spares used: {used}")
    print(f"eco plan: written to {arguments.out}")

    if arguments.check_rtl:
        flop = next(line.split()[1] for line in plan.lines if line.startswith("connect") and line.split()[2] == "D"
                    and "_flop" in line.split()[1])
        changed = os.path.join(arguments.work, "changed.v")
        apply_to_verilog(plan, arguments.netlist, changed, {plain(flop): "u_config.a_on_m$_DFF_P_"})
        command = [sys.executable, os.path.join(REPO, "scripts", "eco_nets.py"), "--rtl-dir", arguments.check_rtl,
                   "--netlist", changed, "--signal", "u_config.a_on_m", "--out",
                   os.path.join(arguments.work, "check.rpt"), "--work", os.path.join(arguments.work, "check"),
                   "--vectors", str(arguments.vectors), "--threads", str(arguments.threads)]
        print("eco plan: checking the changed netlist's next states against the eco1 RTL", flush=True)
        log = os.path.join(arguments.work, "check.log")
        with open(log, "w") as out:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode
        for line in open(log):
            if "agree" in line or "FAIL" in line or "fail" in line:
                print("eco plan: " + line.strip())
        if status != 0:
            print(f"eco plan: FAIL, the changed netlist differs from the eco1 RTL, see {log}")
            return 1
        print("eco plan: the changed netlist's next states equal the eco1 RTL's in every vector")
    return 0


if __name__ == "__main__":
    sys.exit(main())
