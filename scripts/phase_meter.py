#!/usr/bin/env python3
# Phase meter

import argparse
import os
import resource
import subprocess
import sys
import time

PAGE = os.sysconf("SC_PAGE_SIZE")
TICKS = os.sysconf("SC_CLK_TCK")


# Read the parent, the processor ticks and the resident pages of every process
def read_processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as handle:
                resident = int(handle.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        table[int(entry)] = (int(fields[1]), int(fields[11]) + int(fields[12]), resident * PAGE)
    return table


# Sum the resident memory of a process and all below it
def tree_memory(root, table):
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        if pid in table:
            total += table[pid][2]
        stack.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--interval", type=float, default=2.0)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command to run")

    # Run the phase, sampling the memory of its process tree
    start = time.time()
    child = subprocess.Popen(command)
    peak = 0
    while child.poll() is None:
        peak = max(peak, tree_memory(child.pid, read_processes()))
        time.sleep(arguments.interval)
    wall = time.time() - start

    # Take the processor time of every process below the phase, all reaped by now
    usage = resource.getrusage(resource.RUSAGE_CHILDREN)
    processor = usage.ru_utime + usage.ru_stime
    if peak == 0:
        peak = usage.ru_maxrss * 1024

    # Record the phase
    new = not os.path.exists(arguments.log)
    with open(arguments.log, "a") as log:
        if new:
            log.write("phase\tstart\tend\twall_s\tprocessor_s\tmean_cores\tpeak_memory_gb\tstatus\n")
        log.write(f"{arguments.name}\t{time.strftime('%H:%M:%S', time.localtime(start))}\t"
                  f"{time.strftime('%H:%M:%S')}\t{wall:.0f}\t{processor:.0f}\t{processor / max(wall, 1):.2f}\t"
                  f"{peak / 2**30:.2f}\t{child.returncode}\n")
    print(f"phase {arguments.name}: {wall:.0f} s, {processor / max(wall, 1):.1f} cores on average, "
          f"peak {peak / 2**30:.1f} GB, exit {child.returncode}", file=sys.stderr)
    return child.returncode


if __name__ == "__main__":
    sys.exit(main())
