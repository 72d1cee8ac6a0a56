#!/usr/bin/env python3
"""Clock gates unfolded into register enables"""

# A flip-flop whose clock comes from a latch-based integrated clock gate (Liberty
# latch_posedge_precontrol) through non-inverting buffers is rewritten as a flip-flop on
# the root clock whose D is (ENA | SE) ? D : Q, and the gate and its buffers are removed.
#
# This is exact for one clock. The gate's latch is open while CLK is low and holds while
# it is high, and GCLK is CLK & latch. So GCLK rises exactly at those rising edges of CLK
# where ENA | SE was 1 just before the edge, and cannot rise again before the next one.
# A rising-edge flip-flop on GCLK therefore takes D at those edges and keeps Q at the
# others, which is the next state written here. Gates in series AND their enables. The
# latch's own state at an edge is ENA | SE of the cycle before, so no state is lost by
# dropping it. That ENA meets the gate's setup is the timing check's job, as it is for D.
# Anything else on a gated clock (an inverter pair aside), a gate fed by another clock,
# a flip-flop with a clear or preset, a latch or a clock used as data is refused.

import argparse
import gzip
import re
import sys


def read_liberty(paths):
    """Cell kinds: gate pins, flip-flop pins and polarity, buffers and inverters."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
        tokens = re.finditer(r'"(?:[^"\\]|\\.)*"|[{};]|[^\s{};"]+(?:\s*\([^)]*\))?', text)
        stack = []
        statement = []
        cell = None
        pin = None
        for match in tokens:
            token = match.group(0)
            if token == "{":
                head = " ".join(statement)
                statement = []
                group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)", head)
                kind, name = (group.group(1), group.group(2).strip()) if group else (head, "")
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"name": name, "pins": {}, "gating": None, "ff": None, "latch": False}
                    cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                    pin = {"direction": None, "function": None, "gate_role": None}
                    cell["pins"][name] = pin
                elif kind == "ff" and cell is not None and len(stack) == 3:
                    cell["ff"] = {"clocked_on": None, "next_state": None, "clear": None, "preset": None,
                                  "names": [part.strip() for part in name.split(",")]}
                elif kind == "latch" and cell is not None and len(stack) == 3:
                    cell["latch"] = True
            elif token == "}":
                if stack:
                    kind = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
                    elif kind in ("pin", "bus") and len(stack) == 2:
                        pin = None
                statement = []
            elif token == ";":
                line = " ".join(statement)
                statement = []
                attribute = re.match(r"(\w+)\s*:\s*(.*)$", line)
                if not attribute or cell is None:
                    continue
                key, value = attribute.group(1), attribute.group(2).strip().strip('"')
                depth = len(stack)
                if depth == 2 and key == "clock_gating_integrated_cell":
                    cell["gating"] = value
                elif depth == 3 and pin is not None and stack[-1] in ("pin", "bus"):
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                    elif key.startswith("clock_gate_") and key.endswith("_pin") and value == "true":
                        pin["gate_role"] = key[len("clock_gate_"):-len("_pin")]
                elif depth == 3 and stack[-1] == "ff" and cell["ff"] is not None and key in cell["ff"]:
                    cell["ff"][key] = value
            else:
                statement.append(token)
    return cells


def classify(cells):
    """Sort the cells that matter here into gates, flip-flops and buffers."""
    gates, flops, buffers = {}, {}, {}
    for name, cell in cells.items():
        pins = cell["pins"]
        if cell["gating"] is not None:
            roles = {pin["gate_role"]: pin_name for pin_name, pin in pins.items() if pin["gate_role"]}
            gates[name] = {"kind": cell["gating"], **roles}
            continue
        if cell["ff"] is not None:
            ff = cell["ff"]
            outputs = {pin_name: pin["function"] for pin_name, pin in pins.items() if pin["direction"] == "output"}
            flops[name] = {"ff": ff, "outputs": outputs,
                           "inputs": [pin_name for pin_name, pin in pins.items() if pin["direction"] == "input"]}
            continue
        outputs = [(pin_name, pin["function"]) for pin_name, pin in pins.items() if pin["direction"] == "output"]
        inputs = [pin_name for pin_name, pin in pins.items() if pin["direction"] == "input"]
        if len(outputs) == 1 and len(inputs) == 1 and outputs[0][1]:
            function = outputs[0][1].replace(" ", "").strip("()")
            if function == inputs[0]:
                buffers[name] = (inputs[0], outputs[0][0], False)
            elif function in ("!" + inputs[0], inputs[0] + "'"):
                buffers[name] = (inputs[0], outputs[0][0], True)
    return gates, flops, buffers


INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def net_text(net):
    return net + " " if net.startswith("\\") else net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock", action="append", required=True, help="clock port, once for each")
    parser.add_argument("netlist")
    parser.add_argument("out")
    options = parser.parse_args()

    gates, flops, buffers = classify(read_liberty(options.liberty))
    if not gates or not flops:
        sys.exit(f"unfold: FAIL, the libraries name {len(gates)} clock gates and {len(flops)} flip-flops")
    text = open(options.netlist).read()

    # Read every instance and the driver of every net
    instances = {}
    drivers = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.group(2), match.group(3), match.group(4)
        if cell in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = dict(CONNECTION.findall(body))
        instances[name] = {"cell": cell, "pins": pins, "span": match.span()}
        for pin, net in pins.items():
            if cell in gates and pin == gates[cell].get("out"):
                drivers[net] = (name, pin)
            elif cell in buffers and pin == buffers[cell][1]:
                drivers[net] = (name, pin)
            elif cell in flops and pin in flops[cell]["outputs"]:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    if not instances:
        sys.exit(f"unfold: FAIL, no instances read from {options.netlist}")
    for name, instance in instances.items():
        if instance["cell"] in gates and gates[instance["cell"]]["kind"] != "latch_posedge_precontrol":
            sys.exit(f"unfold: FAIL, {name} is a {gates[instance['cell']]['kind']} gate, which this rewrite does not model")

    # Trace each flip-flop's clock back to a port, through buffers and gates. The cells
    # between a flip-flop and its outermost gate go, and the flip-flop takes the clock at
    # that gate's clock pin.
    rewritten = {}
    passed = set()
    for name, instance in instances.items():
        cell = instance["cell"]
        if cell not in flops:
            continue
        ff = flops[cell]["ff"]
        clock_pin = ff["clocked_on"].replace(" ", "").lstrip("!").strip("()")
        net = instance["pins"].get(clock_pin)
        enables = []
        inverted = False
        trace = []
        root = None
        while net not in options.clock:
            driver = drivers.get(net)
            if driver is None:
                sys.exit(f"unfold: FAIL, the clock of {name} reaches {net}, which is neither a clock port nor a gate or buffer")
            driver_name, _ = driver
            driver_cell = instances[driver_name]["cell"]
            trace.append(driver_name)
            if driver_cell in gates:
                if inverted:
                    sys.exit(f"unfold: FAIL, the clock of {name} is inverted behind the gate {driver_name}")
                roles = gates[driver_cell]
                pins = instances[driver_name]["pins"]
                enables.append((driver_name, pins[roles["enable"]], pins[roles["test"]]))
                net = pins[roles["clock"]]
                root = (net, len(trace))
            elif driver_cell in buffers:
                input_pin, _, inverting = buffers[driver_cell]
                inverted ^= inverting
                net = instances[driver_name]["pins"][input_pin]
            else:
                sys.exit(f"unfold: FAIL, the clock of {name} comes from {driver_cell} {driver_name}")
        if inverted:
            sys.exit(f"unfold: FAIL, the clock of {name} is inverted on its way from {net}")
        if enables:
            if ff["clear"] or ff["preset"]:
                sys.exit(f"unfold: FAIL, {name} behind a clock gate has a clear or preset")
            if ff["clocked_on"].strip().startswith("!"):
                sys.exit(f"unfold: FAIL, {name} behind a clock gate takes the falling edge")
            passed.update(trace[:root[1]])
            rewritten[name] = (root[0], enables, clock_pin)

    # Refuse gated clocks that reach anything but the rewritten clock pins
    for driver_name in passed:
        cell = instances[driver_name]["cell"]
        output_pin = gates[cell]["out"] if cell in gates else buffers[cell][1]
        for load_name, load_pin in loads.get(instances[driver_name]["pins"][output_pin], []):
            load_cell = instances[load_name]["cell"]
            if load_name in rewritten and load_pin == rewritten[load_name][2]:
                continue
            if load_name in passed:
                if load_cell in gates and load_pin == gates[load_cell]["clock"]:
                    continue
                if load_cell in buffers and load_pin == buffers[load_cell][0]:
                    continue
            sys.exit(f"unfold: FAIL, a gated clock reaches {load_cell} {load_name} pin {load_pin}")
    for name, instance in instances.items():
        cell = instance["cell"]
        if cell in gates and name not in passed:
            sys.exit(f"unfold: FAIL, the clock gate {name} drives no flip-flop")

    # Write the enable of each gate, its complement, and a hold multiplexer for each flip-flop
    added_wires = []
    added_cells = []
    count = [0]

    def new_net(label):
        count[0] += 1
        net = f"\\unfold_{label}_{count[0]}"
        added_wires.append(net)
        return net

    gate_enable = {}
    for name, (_, enables, _) in rewritten.items():
        for gate_name, enable, test in enables:
            if gate_name not in gate_enable:
                net = new_net("enable")
                added_cells.append(("OR2x2_ASAP7_75t_L", {"A": enable, "B": test, "Y": net}))
                gate_enable[gate_name] = net
    chain_enable = {}
    for name, (_, enables, _) in rewritten.items():
        key = tuple(gate_name for gate_name, _, _ in enables)
        if key not in chain_enable:
            net = gate_enable[key[0]]
            for gate_name in key[1:]:
                joined = new_net("enable")
                added_cells.append(("AND2x2_ASAP7_75t_L", {"A": net, "B": gate_enable[gate_name], "Y": joined}))
                net = joined
            hold = new_net("hold")
            added_cells.append(("INVx1_ASAP7_75t_L", {"A": net, "Y": hold}))
            chain_enable[key] = (net, hold)

    edits = {}
    for name, (root, enables, clock_pin) in rewritten.items():
        instance = instances[name]
        cell = instance["cell"]
        ff = flops[cell]["ff"]
        next_state = ff["next_state"].replace(" ", "")
        data_pin = next_state.lstrip("!").strip("()")
        if data_pin not in instance["pins"] or not re.fullmatch(r"!?\(?\w+\)?", ff["next_state"].replace(" ", "")):
            sys.exit(f"unfold: FAIL, {cell} has the next state {ff['next_state']}, which this rewrite does not model")
        stored_inverted = next_state.startswith("!")
        output = None
        for pin, function in flops[cell]["outputs"].items():
            function = function.replace(" ", "").strip("()")
            if pin in instance["pins"] and function.lstrip("!") in ff["names"]:
                output = (pin, stored_inverted ^ function.startswith("!") ^ (function.lstrip("!") == ff["names"][-1]))
                break
        if output is None:
            sys.exit(f"unfold: FAIL, no connected output of {name} shows its state")
        enable, hold = chain_enable[tuple(gate_name for gate_name, _, _ in enables)]
        state = instance["pins"][output[0]]
        if output[1]:
            state_true = new_net("state")
            added_cells.append(("INVx1_ASAP7_75t_L", {"A": state, "Y": state_true}))
            state = state_true
        data = new_net("data")
        added_cells.append(("AO22x1_ASAP7_75t_L", {"A1": enable, "A2": instance["pins"][data_pin], "B1": hold, "B2": state, "Y": data}))
        edits[name] = {clock_pin: root, data_pin: data}

    # Rewrite the netlist: removed gates and buffers, new clocks and data, added cells
    pieces = []
    position = 0
    first_instance = min(instance["span"][0] for instance in instances.values())
    for name, instance in sorted(instances.items(), key=lambda item: item[1]["span"][0]):
        start, end = instance["span"]
        pieces.append(text[position:start])
        position = end
        if name in passed:
            continue
        block = text[start:end]
        if name in edits:
            for pin, net in edits[name].items():
                block, replaced = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", "." + pin + "(" + net_text(net).replace("\\", "\\\\") + ")", block)
                if replaced != 1:
                    sys.exit(f"unfold: FAIL, pin {pin} of {name} was not rewritten")
        pieces.append(block)
    pieces.append(text[position:])
    body = "".join(pieces)
    declarations = "".join(f"  wire {net_text(net)};\n" for net in added_wires)
    cells = []
    for index, (cell, pins) in enumerate(added_cells):
        connections = ",\n".join(f"    .{pin}({net_text(net)})" for pin, net in pins.items())
        cells.append(f"  {cell} \\unfold_cell_{index} (\n{connections}\n  );\n")
    head_end = len(text[:first_instance])
    result = body[:head_end] + declarations + body[head_end:]
    closing = result.rstrip().rfind("endmodule")
    if closing < 0:
        sys.exit(f"unfold: FAIL, no endmodule in {options.netlist}")
    result = result[:closing] + "".join(cells) + result[closing:]
    open(options.out, "w").write(result)
    print(f"unfold: {len(rewritten)} flip-flops behind {len(gate_enable)} clock gates of {options.netlist} "
          f"put on the root clock, {len(passed) - len(gate_enable)} clock buffers removed")


if __name__ == "__main__":
    main()
