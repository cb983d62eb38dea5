#!/usr/bin/env python3
"""Name the unnamed flops of the ECO's resynthesis after release 1.0's.

Release 1.0's synthesis leaves a few flops with Yosys's numbered names
(such as _97050_), and the resynthesis of the patched RTL numbers its copies
of them otherwise and gives the release's numbers to other cells. Equivalence
pairs registers by name, so this step renames the resynthesis's unnamed flops
to the release's names, and a cell that held one of those names takes a new
one. Flops are paired within each cell type and clock net, in the order in
which the two netlists write them; the pairing must be one to one, and each
pair must have the same reset net kind, or the step fails.

Usage: eco_synth_names.py RELEASE_SYNTH PATCHED_SYNTH OUT
"""

import re
import sys

CELL = re.compile(r"^  (sg13g2_\w+) (\\\S+ |\w+) \($")
PIN = re.compile(r"^    \.(\w+)\((.*)\),?$")
NUMBERED = re.compile(r"^_\d+_$")


def fail(message):
    print(f"eco_synth_names: FAIL: {message}")
    sys.exit(1)


def cells(lines):
    """Yield (line index, cell type, name, pins) for each cell instance."""
    index = 0
    while index < len(lines):
        match = CELL.match(lines[index])
        if not match:
            index += 1
            continue
        kind, name = match.group(1), match.group(2).strip()
        pins = {}
        start = index
        index += 1
        while index < len(lines) and not lines[index].startswith("  );"):
            pin = PIN.match(lines[index])
            if not pin:
                fail(f"unparsed line {index + 1} in cell {name}: {lines[index]!r}")
            pins[pin.group(1)] = pin.group(2).strip()
            index += 1
        yield start, kind, name, pins
        index += 1


def unnamed_flops(lines):
    """Unnamed flops, grouped by (cell type, clock net), in netlist order."""
    groups = {}
    names = {}
    for start, kind, name, pins in cells(lines):
        names[name] = start
        if "CLK" in pins and NUMBERED.match(name):
            groups.setdefault((kind, pins["CLK"]), []).append((start, name, pins))
    return groups, names


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_synth_names.py RELEASE_SYNTH PATCHED_SYNTH OUT")
    release = open(sys.argv[1]).read().split("\n")
    patched = open(sys.argv[2]).read().split("\n")
    release_groups, _ = unnamed_flops(release)
    patched_groups, patched_names = unnamed_flops(patched)
    if not release_groups:
        fail("release netlist has no unnamed flop; nothing to pair (wrong input?)")
    if set(release_groups) != set(patched_groups):
        fail(f"unnamed flops on different clocks: release {sorted(release_groups)}, "
             f"patched {sorted(patched_groups)}")
    renames = {}
    for key, release_flops in sorted(release_groups.items()):
        patched_flops = patched_groups[key]
        if len(release_flops) != len(patched_flops):
            fail(f"{key}: {len(release_flops)} unnamed flops in the release, "
                 f"{len(patched_flops)} in the resynthesis")
        for (_, old, old_pins), (start, new, new_pins) in zip(release_flops, patched_flops):
            if set(old_pins) != set(new_pins):
                fail(f"{old} and {new} have different pins")
            renames[start] = (new, old)
    taken = {old for _, old in renames.values()}
    # A cell of the resynthesis that holds a release name gives it up.
    for name, start in patched_names.items():
        if name in taken and start not in renames:
            fresh = f"_eco_{name.strip('_')}_"
            if fresh in patched_names:
                fail(f"new name {fresh} is taken")
            renames[start] = (name, fresh)
    for start, (new, old) in sorted(renames.items()):
        line = patched[start]
        patched[start] = line.replace(f" {new} (", f" {old} (", 1)
        if patched[start] == line and new != old:
            fail(f"cannot rename {new} on line {start + 1}")
        print(f"eco_synth_names: {new} -> {old}")
    with open(sys.argv[3], "w") as out:
        out.write("\n".join(patched))
    print(f"eco_synth_names: {len(renames)} cells renamed")


if __name__ == "__main__":
    main()
