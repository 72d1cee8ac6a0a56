#!/usr/bin/env python3
# Timing models against the routed block

import argparse
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_views
import liberty

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "idu"
CLOCK = "clk"

# Interfaces by port name and direction
GROUPS = [
    ("fill inputs", "input", r"fill_"),
    ("fill ready", "output", r"fill_ready\["),
    ("frame inputs", "input", r"frame_"),
    ("issue ready", "input", r"iss_\w+_ready$"),
    ("issue valid", "output", r"iss_\w+_valid$"),
    ("issue op", "output", r"iss_\w+_op\["),
    ("response", "output", r"resp_"),
    ("load return in", "input", r"load_return_in\["),
    ("load return out", "output", r"load_return_out\["),
]
SAMPLE_SIZE = 8

# The ideal state times the ports as the model constraints leave them, with ideal
# edges and no load beyond the pin's own. The driven state moves to the next points
# of the tables, with 40 ps edges on the clock and the inputs.
DRIVEN_SLEW = 40.0

# Largest difference allowed between a model figure and the block's, in ps. Where the
# model's timer and OpenSTA agree on every cell arc, the two differ only by rounding
# and the delay calculation of the port nets, under 1 ps. The bound keeps a model's
# error under a quarter of the 8 ps hold uncertainty.
TOLERANCE = 2.0

# A pessimistic figure (more setup or hold, a later late or an earlier early output)
# hides no violation at the chip, so it is reported and allowed up to 20 ps, 2% of the
# cycle. The router's model writer takes some cell arcs faster than its own delay
# calculation does, which makes the hold of some issue ready inputs 8 to 18 ps
# pessimistic.
PESSIMISM_LIMIT = 20.0

DERATE = re.compile(r"^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$")
KIND_DERATE = re.compile(r"^set_timing_derate\s+(-cell_delay|-net_delay)\s+-(early|late)\s+[0-9.]+\s*$")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def group_of(pin):
    for name, direction, pattern in GROUPS:
        if pin.direction == direction and re.match(pattern, pin.name):
            return name
    return None


def ideal_figure(pin):
    """Return the figure by which a pin ranks in its group: the larger setup or the later
    clock-to-output at the ideal point."""
    if pin.direction == "input":
        figures = [arc.tables[f"{edge}_constraint"].lookup({"related_pin_transition": 0.0,
                                                            "constrained_pin_transition": 0.0})
                   for arc in pin.arcs_of("setup_rising") for edge in ("rise", "fall")]
    else:
        figures = [arc.tables[f"cell_{edge}"].lookup({"input_net_transition": 0.0,
                                                      "total_output_net_capacitance": pin.capacitance})
                   for arc in pin.arcs_of("rising_edge", early=False) for edge in ("rise", "fall")]
    return max(figures) if figures else None


def choose_sample(model):
    """Pick each group's ports: the one of the largest figure, the one of the smallest, and
    the rest spread evenly over the group in name order."""
    sample = {}
    for name, _, _ in GROUPS:
        pins = sorted((pin for pin in model.pins.values() if group_of(pin) == name), key=lambda pin: natural(pin.name))
        timed = [pin for pin in pins if ideal_figure(pin) is not None]
        if not timed:
            sample[name] = []
            continue
        chosen = [max(timed, key=ideal_figure), min(timed, key=ideal_figure)]
        count = min(SAMPLE_SIZE, len(timed))
        for step in range(count):
            pin = timed[round(step * (len(timed) - 1) / max(count - 1, 1))]
            if len(chosen) < count and pin not in chosen:
                chosen.append(pin)
        sample[name] = sorted(chosen, key=lambda pin: natural(pin.name))
    return sample


def driven_load(pin):
    """Return the outside load that brings the pin's total to the second load point of its
    late clock-to-output table."""
    arcs = pin.arcs_of("rising_edge", early=False)
    if not arcs:
        return 0.0
    for variable, index in arcs[0].tables["cell_rise"].axes:
        if variable == "total_output_net_capacitance" and len(index) > 1:
            return max(index[1] - pin.capacitance, 0.0)
    return 0.0


def sample_points(sample):
    """Return {state: (slew, {output: load})}, the loads rounded as the session reads them."""
    loads = {pin.name: round(driven_load(pin), 4) for pins in sample.values() for pin in pins
             if pin.direction == "output"}
    return {"ideal": (0.0, {name: 0.0 for name in loads}), "driven": (DRIVEN_SLEW, loads)}


def write_sample(sample, points, path):
    with open(path, "w") as handle:
        for state, (slew, loads) in points.items():
            handle.write(f"state {state} {slew}\n")
            for pins in sample.values():
                for pin in pins:
                    if pin.direction == "input":
                        handle.write(f"input {pin.name} {slew}\n")
                    else:
                        handle.write(f"output {pin.name} {loads[pin.name]:.4f}\n")


def read_derates(path):
    derates = {"early": 1.0, "late": 1.0}
    with open(path) as handle:
        for line in handle:
            match = DERATE.match(line)
            if match:
                derates[match.group(1)] = float(match.group(2))
            elif KIND_DERATE.match(line):
                raise ValueError(f"{path} derates cells and nets apart, which the comparison of "
                                 "clock-to-output cannot follow")
    return derates


def model_figures(pin, clock_slew, slew, load, derates):
    """Return {(quantity, edge): ps} of a pin at one point. Clock-to-output takes the
    block's derates, because the model's delay arcs carry none and the chip applies its
    own, while setup and hold already contain them."""
    figures = {}
    if pin.direction == "input":
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": slew}
        for quantity, timing_type in (("setup", "setup_rising"), ("hold", "hold_rising")):
            for arc in pin.arcs_of(timing_type):
                if arc.related_pin != CLOCK:
                    continue
                for edge in ("rise", "fall"):
                    figures[(quantity, edge)] = arc.tables[f"{edge}_constraint"].lookup(point)
    else:
        point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load + pin.capacitance}
        for quantity, early in (("late", False), ("early", True)):
            for arc in pin.arcs_of("rising_edge", early=early):
                if arc.related_pin != CLOCK:
                    continue
                for edge in ("rise", "fall"):
                    figures[(quantity, edge)] = arc.tables[f"cell_{edge}"].lookup(point) * derates[quantity]
    return figures


def time_block(corner, flow_corner, variable, arguments, sample_path):
    """Time the block at one corner in a session of its own and return
    {(state, quantity, edge, port): (ps, far end of the path)}."""
    figures_path = os.path.join(arguments.out, f"block_{flow_corner}.txt")
    log_path = os.path.join(arguments.out, f"block_{flow_corner}.log")
    if os.path.exists(figures_path):
        os.remove(figures_path)
    libraries = os.environ.get(variable, "").split()
    if not libraries:
        raise RuntimeError(f"{variable} is not set, so the {corner} libraries are unknown")
    environment = dict(os.environ, DESIGN_NAME=DESIGN, MODEL_CORNER=corner, MODEL_LIBS=" ".join(libraries),
                       MODEL_NETLIST=os.path.join(arguments.views, "idu.v"),
                       MODEL_SPEF=os.path.join(arguments.views, "idu.spef"),
                       MODEL_SDC=os.path.join(arguments.views, "idu_func_model.sdc"),
                       MODEL_SAMPLE=sample_path, MODEL_FIGURES=figures_path)
    command = arguments.sta.split() + ["-no_init", "-no_splash", "-exit", "-threads", str(arguments.threads),
                                       os.path.join(PROJECT, "flow", "model_check.tcl")]
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            raise RuntimeError(f"the {corner} session could not start: {error}")
    with open(log_path) as log:
        text = log.read()
    if status != 0 or not re.search(r"^model check: \S+, \d+ ports timed", text, re.M) or not os.path.exists(figures_path):
        raise RuntimeError(f"the {corner} session failed (exit {status}), see {log_path}")
    print(f"timing models: {corner} block timed in {time.time() - start:.0f} s, log in {log_path}")
    figures = {}
    with open(figures_path) as handle:
        for line in handle:
            state, quantity, edge, port, value, far_end = line.rstrip("\n").split("\t")
            figures[(state, quantity, edge, port)] = (float(value), far_end)
    return figures


def compare(corner, model, sample, points, block, derates, report):
    """Compare one corner and return the number of faults."""
    faults = 0
    pessimistic = []
    for group, pins in sample.items():
        largest = 0.0
        count = 0
        for pin in pins:
            own = model.pins.get(pin.name)
            if own is None:
                print(f"timing models: FAIL  {corner} model has no pin {pin.name}")
                faults += 1
                continue
            for state, (slew, loads) in points.items():
                figures = model_figures(own, slew, slew, loads.get(pin.name, 0.0), derates)
                quantities = ("setup", "hold") if own.direction == "input" else ("late", "early")
                for quantity in quantities:
                    for edge in ("rise", "fall"):
                        expected = figures.get((quantity, edge))
                        found = block.get((state, quantity, edge, pin.name))
                        where = f"{corner} {state:6} {pin.name} {quantity} {edge}"
                        if expected is None and found is None:
                            continue
                        if expected is None or found is None:
                            side = "the model has no arc" if expected is None else "the block has no constrained path"
                            print(f"timing models: FAIL  {where}: {side}")
                            faults += 1
                            continue
                        value, far_end = found
                        if "/" not in far_end:
                            print(f"timing models: FAIL  {where}: the block's worst path runs to port {far_end}")
                            faults += 1
                            continue
                        difference = expected - value
                        count += 1
                        largest = max(largest, abs(difference))
                        safe = difference > 0 if quantity != "early" else difference < 0
                        if abs(difference) <= TOLERANCE:
                            verdict = "ok"
                        elif safe and abs(difference) <= PESSIMISM_LIMIT:
                            verdict = "pessimistic"
                            pessimistic.append((abs(difference), where))
                        else:
                            verdict = "FAIL"
                        report.write(f"{corner}\t{state}\t{group}\t{pin.name}\t{quantity}\t{edge}\t"
                                     f"{expected:.2f}\t{value:.2f}\t{difference:+.2f}\t{verdict}\t{far_end}\n")
                        if verdict == "FAIL":
                            print(f"timing models: FAIL  {where}: model {expected:.2f} ps, block {value:.2f} ps, "
                                  f"difference {difference:+.2f} ps, "
                                  f"model {'pessimistic' if safe else 'optimistic'}")
                            faults += 1
        print(f"timing models: {corner} {group:16} {len(pins)} ports, {count:3} figures, "
              f"largest difference {largest:.2f} ps")
    if pessimistic:
        worst, where = max(pessimistic)
        print(f"timing models: note  {corner}: {len(pessimistic)} figures pessimistic by more than {TOLERANCE} ps "
              f"and at most {PESSIMISM_LIMIT} ps, the largest {worst:.2f} ps at {where}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Compare the setup, hold and clock-to-output of the hand-off "
                                                 "timing models with the routed block's own timing, one corner "
                                                 "a session.")
    parser.add_argument("--revision", required=True)
    parser.add_argument("--views", required=True, help="hand-off folder")
    parser.add_argument("--out", required=True, help="folder for the sessions' logs and the report")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--corners", nargs="*", default=[corner for corner, _, _ in handoff_views.CORNERS])
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    print(f"timing models: {arguments.revision}, views in {arguments.views}, tolerance {TOLERANCE} ps")

    # Read the models and pick the sample from the first corner's
    try:
        models = {}
        for corner, flow_corner, _ in handoff_views.CORNERS:
            if corner in arguments.corners:
                models[corner] = liberty.Model(os.path.join(arguments.views, f"idu_{flow_corner}.lib"), DESIGN)
        derates = read_derates(os.path.join(arguments.views, "idu_func_model.sdc"))
    except (OSError, ValueError) as error:
        print(f"timing models: FAIL  {error}")
        return 1
    first = models[arguments.corners[0]]
    sample = choose_sample(first)
    points = sample_points(sample)
    sample_path = os.path.join(arguments.out, "sample.txt")
    write_sample(sample, points, sample_path)
    empty = [group for group, pins in sample.items() if not pins]
    if empty:
        print(f"timing models: FAIL  no timed port in {', '.join(empty)}")
        return 1
    print(f"timing models: {sum(len(pins) for pins in sample.values())} ports in {len(sample)} groups, "
          f"derates {derates['early']} early and {derates['late']} late on clock-to-output")

    # Time the block and compare, one corner at a time
    faults = 0
    report_path = os.path.join(arguments.out, "model_check.rpt")
    with open(report_path, "w") as report:
        report.write("corner\tstate\tgroup\tport\tquantity\tedge\tmodel_ps\tblock_ps\tdifference_ps\tverdict\tpath_end\n")
        for corner, flow_corner, variable in handoff_views.CORNERS:
            if corner not in models:
                continue
            try:
                block = time_block(corner, flow_corner, variable, arguments, sample_path)
            except RuntimeError as error:
                print(f"timing models: FAIL  {error}")
                faults += 1
                continue
            faults += compare(corner, models[corner], sample, points, block, derates, report)
    print(f"timing models: report in {report_path}")
    if faults:
        print(f"timing models: FAILED, {faults} fault{'' if faults == 1 else 's'} in the {arguments.revision} models")
        return 1
    print(f"timing models: passed, every figure of the {arguments.revision} models within {TOLERANCE} ps, "
          f"or pessimistic by at most {PESSIMISM_LIMIT} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
