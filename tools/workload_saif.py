#!/usr/bin/env python3
# Workload activity from a VCD, as SAIF

import argparse
import sys
import time
from array import array


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Count toggles and high time of every signal under one scope of a VCD over the cycles "
                    "that a window signal marks, and write them as SAIF.")
    parser.add_argument("vcd")
    parser.add_argument("--out", required=True, help="SAIF file to write")
    parser.add_argument("--scope", required=True, help="dotted VCD scope of the design, such as top.bench.dut")
    parser.add_argument("--clock", required=True, help="dotted VCD name of the clock that starts each cycle")
    parser.add_argument("--window", required=True,
                        help="dotted VCD name of the signal that is high by the end of every measured cycle")
    parser.add_argument("--saif-scope", required=True,
                        help="instance path that the design gets in the SAIF, divided by '/'")
    parser.add_argument("--period", type=float,
                        help="clock period in ps that each measured cycle is written with, where the simulated "
                             "clock differs from it by rounding")
    return parser.parse_args()


def saif_name(name):
    # Escape the bus brackets of flat names, which the layout's instance and pin names escape too
    return name.replace("\\", "\\\\").replace("[", "\\[").replace("]", "\\]")


def main():
    arguments = parse_arguments()
    start = time.time()
    scope_prefix = arguments.scope.split(".")
    clock_path = arguments.clock.split(".")
    window_path = arguments.window.split(".")

    # Read the header: every variable under the scope, the clock and the window
    bit_of = {}
    ids_by_bit = []
    signals = {}
    clock_id = None
    window_id = None
    timescale = None
    scope = []
    handle = open(arguments.vcd, "rb")
    for raw in handle:
        line = raw.decode("latin-1").strip()
        if line.startswith("$enddefinitions"):
            break
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            timescale = " ".join(words[1:-1]) if words[-1] == "$end" else None
            if timescale is None:
                timescale = handle.readline().decode("latin-1").strip()
        elif words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            kind, width, code, name = words[1], int(words[2]), words[3], words[4]
            path = scope + [name]
            if path == clock_path:
                clock_id = code
            if path == window_path:
                window_id = code
            if kind == "real" or scope[:len(scope_prefix)] != scope_prefix:
                continue
            instance = tuple(scope[len(scope_prefix):])
            if code not in bit_of:
                bit_of[code] = len(ids_by_bit)
                ids_by_bit.extend([code] * width)
            first = bit_of[code]
            if width == 1:
                signals.setdefault(instance, []).append((name, first))
            else:
                # Take the left bit of a bus value as its first index
                high, low = width - 1, 0
                if words[5].startswith("["):
                    high, low = [int(part) for part in words[5].strip("[]").split(":")]
                step = -1 if high >= low else 1
                for position, index in enumerate(range(high, low + step, step)):
                    signals.setdefault(instance, []).append((f"{name}[{index}]", first + position))
    if clock_id is None or window_id is None:
        missing = arguments.clock if clock_id is None else arguments.window
        print(f"workload saif: FAIL, {missing} is not in {arguments.vcd}")
        return 1
    if not signals:
        print(f"workload saif: FAIL, nothing under {arguments.scope} in {arguments.vcd}")
        return 1
    signals.setdefault((), [])
    widths = {}
    for code in ids_by_bit:
        widths[code] = widths.get(code, 0) + 1

    # Count toggles and high time of every bit over the measured cycles
    bits = len(ids_by_bit)
    value = bytearray(bits)
    since = array("q", bytes(8 * bits))
    high_time = array("q", bytes(8 * bits))
    toggles = array("l", bytes(8 * bits))
    measured_time = 0
    measured_cycles = 0
    windows = []

    # Hold the changes of each cycle until its end, when the window signal tells whether it is measured
    pending = []
    clock = "0"
    window = "0"
    cycle_start = 0
    cycle_length = 0
    in_window = False
    now = 0
    stamp_index = 0

    def close_cycle(end, later):
        nonlocal measured_time, measured_cycles, in_window, pending
        measured = window == "1"
        if measured and not in_window:
            for bit in range(bits):
                since[bit] = cycle_start
            windows.append([cycle_start, end])
            in_window = True
        elif not measured and in_window:
            for bit in range(bits):
                if value[bit]:
                    high_time[bit] += cycle_start - since[bit]
            in_window = False
        if measured:
            for moment, bit, level in pending:
                if level != value[bit]:
                    toggles[bit] += 1
                    if value[bit]:
                        high_time[bit] += moment - since[bit]
                    since[bit] = moment
                    value[bit] = level
            windows[-1][1] = end
            measured_time += end - cycle_start
            measured_cycles += 1
        else:
            for moment, bit, level in pending:
                value[bit] = level
        pending = later

    for raw in handle:
        head = raw[0]
        if head == 35:  # '#'
            now = int(raw[1:])
            stamp_index = len(pending)
            continue
        if head == 48 or head == 49 or head == 120 or head == 122:  # 0 1 x z
            code = raw[1:].rstrip().decode("latin-1")
            level = 1 if head == 49 else 0
            if code == clock_id:
                if head == 49 and clock != "1":
                    if now > 0:
                        cycle_length = now - cycle_start
                        later = pending[stamp_index:]
                        del pending[stamp_index:]
                        close_cycle(now, later)
                        stamp_index = 0
                    cycle_start = now
                clock = "1" if head == 49 else "0"
            if code == window_id:
                window = "1" if head == 49 else "0"
            first = bit_of.get(code)
            if first is not None:
                pending.append((now, first, level))
        elif head == 98:  # b
            text, code = raw[1:].decode("latin-1").split()
            first = bit_of.get(code)
            if first is None:
                continue
            width = widths[code]
            text = text.rjust(width, "x" if text[0] in "xz" else "0")
            for position in range(width):
                pending.append((now, first + position, 1 if text[position] == "1" else 0))
    handle.close()

    # End the last cycle one period after its edge, since the run stops inside it
    close_cycle(max(now, cycle_start + cycle_length), [])
    if in_window:
        end = windows[-1][1]
        for bit in range(bits):
            if value[bit]:
                high_time[bit] += end - since[bit]
    if measured_cycles == 0:
        print(f"workload saif: FAIL, {arguments.window} marks no cycle of {arguments.vcd}")
        return 1

    # Stretch the times to the given period. The testbench's half period is rounded to its
    # 1 ps precision, so 869 ps simulates as 870 ps, and toggles count per cycle.
    scale = 1.0
    duration = measured_time
    if arguments.period:
        units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
        number = "".join(character for character in timescale if character.isdigit()) or "1"
        unit = timescale.replace(number, "").strip()
        if unit not in units:
            print(f"workload saif: FAIL, timescale {timescale} is not understood")
            return 1
        step = int(number) * units[unit]
        duration = round(measured_cycles * arguments.period * 1e-12 / step)
        scale = duration / measured_time

    # Write the SAIF with the design under its instance path
    for instance in signals:
        if any("/" in part for part in instance):
            print(f"workload saif: FAIL, instance {'.'.join(instance)} has a '/' in its name")
            return 1
    children = {}
    for instance in signals:
        for depth in range(len(instance)):
            children.setdefault(instance[:depth], set()).add(instance[:depth + 1])

    def write_instance(out, instance, label, depth):
        indent = " " * depth
        out.write(f"{indent}(INSTANCE {label}\n")
        if signals.get(instance):
            out.write(f"{indent} (NET\n")
            for name, bit in signals[instance]:
                high = round(high_time[bit] * scale)
                out.write(f"{indent}  ({saif_name(name)} (T0 {duration - high}) (T1 {high}) (TX 0) "
                          f"(TC {toggles[bit]}))\n")
            out.write(f"{indent} )\n")
        for child in sorted(children.get(instance, ())):
            write_instance(out, child, saif_name(child[-1]), depth + 1)
        out.write(f"{indent})\n")

    names = arguments.saif_scope.split("/")
    with open(arguments.out, "w") as out:
        out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n")
        out.write("(PROGRAM_NAME \"workload_saif\")\n(DIVIDER / )\n")
        out.write(f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        for depth, name in enumerate(names[:-1]):
            out.write(" " * depth + f"(INSTANCE {name}\n")
        write_instance(out, (), names[-1], len(names) - 1)
        for depth in reversed(range(len(names) - 1)):
            out.write(" " * depth + ")\n")
        out.write(")\n")

    spans = ", ".join(f"{begin}-{end}" for begin, end in windows)
    print(f"workload saif: {measured_cycles} measured cycles in {len(windows)} windows ({spans} in {timescale}), "
          f"{bits} signal bits of {len(signals) - 1} instances, {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
