#!/usr/bin/env python3
"""Plans the metal-only ECO of the sync-loss clear on the release's final netlist.

The patched RTL is synthesised as the release was. Registers whose fan-in
cone gains the loop unit's sync_lost or symbol_channel registers are the
changed registers. A load of a channel's reset bit (through buffers and
inverters) moves to the new clear when every register in its fan-out cone is
a changed one; a load that also reaches an unchanged register stays. The new
gates are mapped onto the nearest free spare cells, and the plan is written
as OpenROAD commands for flow/eco_sync_loss.tcl.
"""
import argparse
import math
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][A-Za-z0-9_$]*)[ \t]+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)[ \t]*\((.*?)\);",
                      re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)[ \t]*\((.*?)\)\s*(?=,|$)", re.DOTALL)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
CHANNELS = 6
SPARE_REACH = 150.0


def bare(name):
    return name.lstrip("\\").strip()


def is_register(master):
    return bool(re.match(r"sg13g2_(s?df|dl[hl]|slgcp|lgcp)", master)) or master.startswith("RM_") \
        or master.startswith("sg13g2_IOPad")


def is_buffer(master):
    return master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for match in INSTANCE.finditer(text):
            master, name, body = match.group(1), bare(match.group(2)), match.group(3)
            if master in KEYWORDS:
                continue
            pins = {}
            for pin in PIN.finditer(body):
                pins[pin.group(1)] = bare(" ".join(pin.group(2).split()))
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (master.startswith("RM_") and "DOUT" in pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            sys.exit(f"FAIL no instances read from {path}")

    def output_nets(self, name):
        master, pins = self.instances[name]
        return [net for pin, net in pins.items() if pin in OUTPUT_PINS]

    def output_net(self, name, pin="Q"):
        return self.instances[name][1][pin]

    # Register pins reached from the named registers through logic
    def endpoints(self, sources):
        reached = set()
        seen = set()
        frontier = [self.output_net(name) for name in sources]
        while frontier:
            net = frontier.pop()
            for name, pin in self.loads.get(net, []):
                master = self.instances[name][0]
                if is_register(master):
                    reached.add((name, pin))
                elif name not in seen:
                    seen.add(name)
                    frontier.extend(self.output_nets(name))
        return reached


class Cones:
    """Register classes reached from each logic cell, memoised."""

    def __init__(self, netlist, changed):
        self.netlist = netlist
        self.changed = changed
        self.memo = {}

    def classes(self, name):
        if name in self.memo:
            return self.memo[name]
        # Post-order walk, so that every cell's loads are done before it
        stack = [(name, False)]
        while stack:
            current, expanded = stack.pop()
            if current in self.memo:
                continue
            logic_loads = []
            found = set()
            for net in self.netlist.output_nets(current):
                for load, pin in self.netlist.loads.get(net, []):
                    if is_register(self.netlist.instances[load][0]):
                        found.add("changed" if (load, pin) in self.changed else "unchanged")
                    else:
                        logic_loads.append(load)
            if not expanded:
                stack.append((current, True))
                stack.extend((load, False) for load in logic_loads if load not in self.memo)
                continue
            for load in logic_loads:
                found |= self.memo.get(load, set())
            self.memo[current] = frozenset(found)
        return self.memo[name]


def read_locations(def_path):
    locations = {}
    inside = False
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)")
    with open(def_path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = pattern.match(line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (
                        match.group(2), int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
    if not locations:
        sys.exit(f"FAIL no placed components in {def_path}")
    return locations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="release final netlist")
    parser.add_argument("--synth", required=True, help="release synthesised netlist")
    parser.add_argument("--patched", required=True, help="patched RTL's synthesised netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="release final DEF")
    parser.add_argument("--plan", required=True, help="OpenROAD commands written here")
    args = parser.parse_args()

    final = Netlist(args.final)
    synth = Netlist(args.synth)
    patched = Netlist(args.patched)
    locations = read_locations(args.def_path)
    report = []

    # CHANGED REGISTERS
    sources = ["u_core.u_loop.sync_lost_reg"] + [f"u_core.u_loop.symbol_channel[{bit}]_reg" for bit in range(3)]
    for name in sources:
        for netlist, label in ((final, "final"), (synth, "release synthesis"), (patched, "patched synthesis")):
            if name not in netlist.instances:
                sys.exit(f"FAIL source register {name} not in the {label} netlist")
    changed = set()
    for name in sources:
        changed |= patched.endpoints([name]) - synth.endpoints([name])
    missing = [name for name, pin in changed if name not in final.instances]
    if missing:
        sys.exit(f"FAIL changed registers not in the final netlist: {missing[:5]}")
    if not changed:
        sys.exit("FAIL the patched synthesis changes no register")
    gates = [(name, pin) for name, pin in changed if "lgcp" in final.instances[name][0]]
    report.append(f"changed register pins {len(changed)}, of them clock gate enables {len(gates)}")
    units = {}
    for name, pin in changed:
        unit = ".".join(name.split(".")[:2])
        units[unit] = units.get(unit, 0) + 1
    report.append("changed register pins by unit: " + ", ".join(f"{unit} {count}" for unit, count in sorted(units.items())))
    synth_cells = sum(1 for master, pins in synth.instances.values() if master.startswith("sg13g2_"))
    patched_cells = sum(1 for master, pins in patched.instances.values() if master.startswith("sg13g2_"))
    report.append(f"synthesised cells: release {synth_cells}, patched {patched_cells}")

    # LOADS OF EACH CHANNEL'S RESET BIT
    cones = Cones(final, changed)
    moves = {}
    reset_nets = {}
    for channel in range(CHANNELS):
        register = f"u_core.u_regs.reset_bits[{2 + channel}]_reg"
        if register not in final.instances:
            sys.exit(f"FAIL {register} not in the final netlist")
        root = final.output_net(register)
        reset_nets[channel] = {0: [root], 1: []}
        moved = []
        kept_mixed = []
        stack = [(root, 0)]
        while stack:
            net, polarity = stack.pop()
            for name, pin in final.loads.get(net, []):
                master = final.instances[name][0]
                if is_register(master):
                    if (name, pin) in changed:
                        moved.append((name, pin, polarity))
                    continue
                classes = cones.classes(name)
                if is_buffer(master) or (is_inverter(master) and classes == {"changed", "unchanged"}):
                    output = final.output_nets(name)[0]
                    polarity_out = polarity ^ int(is_inverter(master))
                    reset_nets[channel][polarity_out].append(output)
                    stack.append((output, polarity_out))
                elif classes == {"changed"}:
                    moved.append((name, pin, polarity))
                elif "changed" in classes:
                    kept_mixed.append((name, master, pin))
        if not moved:
            sys.exit(f"FAIL no load of channel {channel}'s reset bit reaches changed registers only")
        moves[channel] = moved
        report.append(f"channel {channel}: reset net {root}, {len(moved)} pins move "
                      f"({sum(1 for move in moved if move[2])} inverted), "
                      f"{len(kept_mixed)} loads that also reach unchanged registers stay: "
                      + " ".join(f"{name}/{pin}" for name, master, pin in kept_mixed))

    # MESSAGE CLOCK GATE
    if len(gates) != 1:
        sys.exit(f"FAIL expected one changed clock gate enable, found {gates}")
    gate_name, gate_pin = gates[0]
    gate_net = final.instances[gate_name][1][gate_pin]

    # NEW GATES
    # clear n = reset n | (sync_lost & symbol_channel == n), built from
    # inverters, two-input NORs and one AND-OR-invert per channel; the
    # message gate's enable gains sync_lost through a multiplexer whose other
    # input is tied high.
    lost = final.output_net("u_core.u_loop.sync_lost_reg")
    bits = [final.output_net(f"u_core.u_loop.symbol_channel[{bit}]_reg") for bit in range(3)]
    cells = []

    def gate(kind, inputs, output):
        cells.append({"kind": kind, "inputs": inputs, "output": output})

    gate("inv", {"A": lost}, "eco_sync_lost_n")
    for bit in range(3):
        gate("inv", {"A": bits[bit]}, f"eco_sync_channel_n[{bit}]")
    gate("nor2", {"A": "eco_sync_lost_n", "B": bits[0]}, "eco_sync_even")
    gate("nor2", {"A": "eco_sync_lost_n", "B": "eco_sync_channel_n[0]"}, "eco_sync_odd")
    gate("nor2", {"A": bits[2], "B": bits[1]}, "eco_sync_pair[0]")
    gate("nor2", {"A": bits[2], "B": "eco_sync_channel_n[1]"}, "eco_sync_pair[1]")
    gate("nor2", {"A": "eco_sync_channel_n[2]", "B": bits[1]}, "eco_sync_pair[2]")
    for channel in range(CHANNELS):
        parity = "eco_sync_odd" if channel % 2 else "eco_sync_even"
        gate("a21oi", {"A1": f"eco_sync_pair[{channel // 2}]", "A2": parity, "B1": "reset"},
             f"eco_channel_clear_n[{channel}]")
        gate("inv", {"A": f"eco_channel_clear_n[{channel}]"}, f"eco_channel_clear[{channel}]")
    gate("mux2", {"A0": gate_net, "A1": "high", "S": lost}, "eco_message_gate_enable")

    # Positions of existing cells behind each net
    def net_points(net):
        points = []
        for name, pin in final.loads.get(net, []) + ([final.driver[net]] if net in final.driver else []):
            if name in locations:
                points.append(locations[name][1:])
        return points

    # SPARE MAPPING
    # Each gate takes the nearest free spare of its kind to the cells it
    # joins; an inverter may also be a NAND with both inputs joined.
    spares = {}
    for name, (master, x, y) in locations.items():
        match = re.match(r"spare_(\d+)_\d+_(\w+)$", name)
        if match:
            spares.setdefault(match.group(2), []).append((name, x, y, int(match.group(1))))
    kinds = {"inv": ["inv_1", "nand2_1", "nor2_1"], "nor2": ["nor2_1", "o21ai_1"], "a21oi": ["a21oi_1"],
             "mux2": ["mux2_1"]}
    # Pins of each spare master for a gate's inputs; a NAND or NOR with its
    # inputs joined inverts, and an OAI with B1 tied high is a NOR.
    pin_maps = {
        ("inv", "inv_1"): {"A": "A"},
        ("inv", "nand2_1"): {"A": "A", "B": "A"},
        ("inv", "nor2_1"): {"A": "A", "B": "A"},
        ("nor2", "nor2_1"): {"A": "A", "B": "B"},
        ("nor2", "o21ai_1"): {"A1": "A", "A2": "B", "B1": "high"},
        ("a21oi", "a21oi_1"): {"A1": "A1", "A2": "A2", "B1": "B1"},
        ("mux2", "mux2_1"): {"A0": "A0", "A1": "A1", "S": "S"},
    }
    used = set()
    placed = {}
    # Each cell's joined existing cells: the moved loads for the channel
    # clears, the source registers for the decode, the clock gate for the mux.
    def joined(cell):
        output = cell["output"]
        points = []
        channel_match = re.match(r"eco_channel_clear(_n)?\[(\d)\]", output)
        if channel_match:
            channel = int(channel_match.group(2))
            points = [locations[name][1:] for name, pin, polarity in moves[channel] if name in locations]
            if not channel_match.group(1):
                return points, [placed.get(f"eco_channel_clear_n[{channel}]")]
            return points, []
        if output == "eco_message_gate_enable":
            return [locations[gate_name][1:]], []
        for pin, net in cell["inputs"].items():
            if net.startswith("eco_"):
                points.append(placed[net][1:3])
            else:
                points += net_points(net)
        return points, []

    # The channel gates go first, since their kind is the scarce one near the
    # message unit, then the rest in the order of their inputs.
    order = [cell for cell in cells if cell["kind"] == "a21oi"] + [cell for cell in cells if cell["kind"] != "a21oi"]
    for cell in order:
        points, partners = joined(cell)
        partners = [partner for partner in partners if partner]
        if partners:
            anchor = partners[0][1:3]
        else:
            anchor = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        candidates = []
        for master in kinds[cell["kind"]]:
            for name, x, y, group in spares.get(master, []):
                if name in used:
                    continue
                distance = math.hypot(x - anchor[0], y - anchor[1])
                nearest = min(math.hypot(x - px, y - py) for px, py in points) if points else distance
                if nearest <= SPARE_REACH:
                    candidates.append((distance, nearest, name, x, y, group, master))
        if not candidates:
            print("\n".join(report))
            sys.exit(f"FAIL no free spare for {cell['output']} within {SPARE_REACH:.0f} um of the cells it joins")
        distance, nearest, name, x, y, group, master = min(candidates)
        used.add(name)
        placed[cell["output"]] = (name, x, y, group, master)
        cell["spare"] = name
        cell["master"] = master
        report.append(f"{cell['output']}: {cell['kind']} on {name} at ({x:.1f}, {y:.1f}) um, "
                      f"{nearest:.1f} um from the nearest cell it joins")

    # COMMANDS
    with open(args.plan, "w") as plan:
        plan.write("# Generated by flow/eco_plan.py from the release's final netlist and the\n"
                   "# synthesis of the patched RTL; do not edit.\n")
        for cell in cells:
            plan.write(f"eco_spare {cell['spare']} {cell['output']}\n")
        for cell in cells:
            pin_map = pin_maps[(cell["kind"], cell["master"])]
            inputs = {pin: ("high" if logical == "high" else cell["inputs"][logical]) for pin, logical in pin_map.items()}
            for pin, net in inputs.items():
                if net == "reset":
                    channel = int(re.search(r"\[(\d)\]", cell["output"]).group(1))
                    points = [locations[name][1:] for name, pin_, polarity in moves[channel] if name in locations]
                    spare_x, spare_y = placed[cell["output"]][1:3]
                    # The reset bit joins at the nearest net of its tree.
                    best = min(reset_nets[channel][0], key=lambda net_name: min(
                        (math.hypot(px - spare_x, py - spare_y) for px, py in net_points(net_name)), default=1e9))
                    net = best
                elif net == "high":
                    net = f"spare_{placed[cell['output']][3]}_high"
                plan.write(f"eco_connect {cell['spare']} {pin} {{{net}}}\n")
            plan.write(f"eco_connect {cell['spare']} Y {{{cell['output']}}}\n" if cell["kind"] != "mux2"
                       else f"eco_connect {cell['spare']} X {{{cell['output']}}}\n")
        for channel, moved in moves.items():
            for name, pin, polarity in moved:
                net = f"eco_channel_clear_n[{channel}]" if polarity else f"eco_channel_clear[{channel}]"
                plan.write(f"eco_move {{{name}}} {pin} {{{net}}}\n")
        plan.write(f"eco_move {{{gate_name}}} {gate_pin} eco_message_gate_enable\n")
    report.append(f"spare cells used {len(used)}, load pins moved {sum(len(moved) for moved in moves.values()) + 1}")
    print("\n".join(report))


if __name__ == "__main__":
    main()
