#!/usr/bin/env python3
# Base-layer hash of a layout

import argparse
import hashlib
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


# Read every component with its master, place and orientation from a DEF
def read_components(path):
    text = open(path).read()
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise ValueError(f"{path} has no COMPONENTS section")
    components = []
    for entry in text[start.end():end.start()].split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = COMPONENT.match(entry + ";")
        if not match:
            raise ValueError(f"{path}: component not read: {entry[:80]}")
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        if not place:
            raise ValueError(f"{path}: {name} is not placed")
        status, x, y, orient = place.groups()
        components.append(f"{name} {master} {x} {y} {orient}")
    if len(components) != int(start.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, the section says {start.group(1)}")
    return sorted(components)


# Read the hash and cell count from a hash file, past its comment lines
def read_hash(path):
    for line in open(path):
        if line.strip() and not line.startswith("#"):
            digest, count = line.split()[:2]
            return digest, count
    raise ValueError("no hash line")


def main():
    parser = argparse.ArgumentParser(description="Hash the base layers of a DEF: every component, fill included, "
                                                 "with its master, place and orientation.")
    parser.add_argument("def_file")
    parser.add_argument("--expect", help="file that holds the released hash; fail unless the DEF matches it")
    parser.add_argument("--write", help="write the hash to this file")
    arguments = parser.parse_args()

    try:
        components = read_components(arguments.def_file)
    except (OSError, ValueError) as problem:
        print(f"base layers: FAIL, {problem}")
        return 1
    digest = hashlib.sha256("\n".join(components).encode()).hexdigest()
    print(f"base layers: {len(components)} cells in {arguments.def_file}, hash {digest}")
    if arguments.write:
        with open(arguments.write, "w") as out:
            out.write(f"# Base-layer hash of {arguments.def_file}, written by scripts/base_layers.py\n")
            out.write(f"{digest} {len(components)}\n")
        print(f"base layers: hash written to {arguments.write}")
    if arguments.expect:
        try:
            expected, count = read_hash(arguments.expect)
        except (OSError, ValueError) as problem:
            print(f"base layers: FAIL, cannot read {arguments.expect}: {problem}")
            return 1
        if expected != digest:
            print(f"base layers: FAIL, the released layout has hash {expected} over {count} cells")
            return 1
        print(f"base layers: pass, equal to the released hash in {arguments.expect}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
