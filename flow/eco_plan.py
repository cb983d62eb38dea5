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
import itertools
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
    parser.add_argument("--buffer-clears", default="",
                        help="channels, such as 1,2,3, whose clear the buffer of its OAI21's spare group drives")
    args = parser.parse_args()
    buffered = {int(channel) for channel in args.buffer_clears.split(",") if channel}
    if not buffered <= set(range(CHANNELS)):
        sys.exit(f"FAIL --buffer-clears names a channel outside 0 to {CHANNELS - 1}: {args.buffer_clears}")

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
    # clear n = reset n | (sync_lost & symbol_channel == n). A channel's
    # moved pins on the clear take an OAI21 of the inverted channel pair, the
    # inverted sync_lost term of its parity and the inverted reset bit; its
    # pins on the inverse take an AOI21 of the pair, the term and the reset
    # bit. Neither waits for the other, so the loss reaches every moved pin
    # through two gates. Inverted channel bits come from the inverters that
    # the netlist already has at the registers where they have room. The
    # message gate's enable gains sync_lost through a multiplexer whose other
    # input is tied high, with a buffer at the register so that the long wire
    # to the gate does not load it.
    lost = final.output_net("u_core.u_loop.sync_lost_reg")
    bits = [final.output_net(f"u_core.u_loop.symbol_channel[{bit}]_reg") for bit in range(3)]
    lost_n = None
    inverted = {}
    for name, pin in final.loads.get(lost, []):
        if is_inverter(final.instances[name][0]) and len(final.loads.get(final.output_nets(name)[0], [])) < 6:
            lost_n = final.output_nets(name)[0]
    for bit in range(3):
        for name, pin in final.loads.get(bits[bit], []):
            if is_inverter(final.instances[name][0]) and len(final.loads.get(final.output_nets(name)[0], [])) < 6:
                inverted[bit] = final.output_nets(name)[0]
    cells = []

    def gate(kind, inputs, output):
        cells.append({"kind": kind, "inputs": inputs, "output": output})

    channel_n = {}
    for bit in range(3):
        if bit in inverted:
            channel_n[bit] = inverted[bit]
        else:
            gate("inv", {"A": bits[bit]}, f"eco_sync_channel_n[{bit}]")
            channel_n[bit] = f"eco_sync_channel_n[{bit}]"
    if lost_n is None:
        gate("inv", {"A": lost}, "eco_sync_lost_n")
        lost_n = "eco_sync_lost_n"
    pair_bits = [(bits[2], bits[1]), (bits[2], channel_n[1]), (channel_n[2], bits[1])]
    pair_bits_n = [(channel_n[2], channel_n[1]), (channel_n[2], bits[1]), (bits[2], channel_n[1])]
    need_true = any(polarity == 0 for moved in moves.values() for name, pin, polarity in moved)
    need_inverse = any(polarity == 1 for moved in moves.values() for name, pin, polarity in moved)
    for parity, bit_value in ((0, channel_n[0]), (1, bits[0])):
        name = "even" if parity == 0 else "odd"
        gate("nand2", {"A": lost, "B": bit_value}, f"eco_sync_{name}_n")
        gate("nor2", {"A": lost_n, "B": bits[0] if parity == 0 else channel_n[0]}, f"eco_sync_{name}")
    for pair in range(3):
        gate("nand2", {"A": pair_bits_n[pair][0], "B": pair_bits_n[pair][1]}, f"eco_sync_pair_n[{pair}]")
        gate("nor2", {"A": pair_bits[pair][0], "B": pair_bits[pair][1]}, f"eco_sync_pair[{pair}]")
    for channel in range(CHANNELS):
        parity = "odd" if channel % 2 else "even"
        # With --buffer-clears the OAI21 drives only the buffer beside it in
        # its spare group, and the buffer drives the moved pins: the OAI21's
        # two series p-channel transistors rise slowly into the long net
        # (2.28 ns slew on 150 fF for the fourth plan's worst path), where
        # the buffer's output stage is a single inverter.
        if any(polarity == 0 for name, pin, polarity in moves[channel]):
            clear = f"eco_channel_clear_pre[{channel}]" if channel in buffered else f"eco_channel_clear[{channel}]"
            gate("o21ai", {"A1": f"eco_sync_pair_n[{channel // 2}]", "A2": f"eco_sync_{parity}_n", "B1": "reset_n"},
                 clear)
            if channel in buffered:
                gate("buf", {"A": clear}, f"eco_channel_clear[{channel}]")
        if any(polarity == 1 for name, pin, polarity in moves[channel]):
            gate("a21oi", {"A1": f"eco_sync_pair[{channel // 2}]", "A2": f"eco_sync_{parity}", "B1": "reset"},
                 f"eco_channel_clear_n[{channel}]")
    gate("buf", {"A": lost}, "eco_sync_lost_gate")
    gate("mux2", {"A0": gate_net, "A1": "high", "S": "eco_sync_lost_gate"}, "eco_message_gate_enable")

    # Decode terms that no channel gate reads are left out.
    read = {net for cell in cells for net in cell["inputs"].values()}
    cells = [cell for cell in cells if cell["output"] in read or not cell["output"].startswith("eco_sync")
             or cell["output"] == "eco_sync_lost_gate"]

    # Positions of existing cells behind each net
    def net_points(net):
        points = []
        for name, pin in final.loads.get(net, []) + ([final.driver[net]] if net in final.driver else []):
            if name in locations:
                points.append(locations[name][1:])
        return points

    # Loads of an existing net after the change, against the kit's fanout
    # limit of 8
    moved_from = {}
    for channel, moved in moves.items():
        for name, pin, polarity in moved:
            net = final.instances[name][1][pin]
            moved_from[net] = moved_from.get(net, 0) + 1
    added_to = {}

    def fanout_after(net):
        return len(final.loads.get(net, [])) - moved_from.get(net, 0) + added_to.get(net, 0)

    # The reset bit of each channel, true for the AOI21 and inverted for the
    # OAI21: a net of the reset bit's tree of that polarity with room for one
    # more load, nearest the channel's moved pins, or else a spare inverter
    # on the tree's nearest net.
    def centroid(points):
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    for channel in range(CHANNELS):
        centre = centroid([locations[name][1:] for name, pin, polarity in moves[channel]])
        for cell in list(cells):
            if cell["output"] not in (f"eco_channel_clear[{channel}]", f"eco_channel_clear_n[{channel}]",
                                      f"eco_channel_clear_pre[{channel}]") or cell["kind"] == "buf":
                continue
            wanted = 1 if cell["kind"] == "o21ai" else 0
            choices = []
            for polarity in (wanted, 1 - wanted):
                for net in reset_nets[channel][polarity]:
                    if fanout_after(net) >= 8:
                        continue
                    for point in net_points(net):
                        choices.append((polarity != wanted, math.hypot(point[0] - centre[0], point[1] - centre[1]), net))
            if not choices:
                sys.exit(f"FAIL no net of channel {channel}'s reset tree has room for one more load")
            needs_inverter, distance, net = min(choices)
            if needs_inverter:
                gate("inv", {"A": net}, f"eco_reset_{'n' if wanted else 'p'}[{channel}]")
                net = f"eco_reset_{'n' if wanted else 'p'}[{channel}]"
            cell["inputs"]["B1"] = net
    for cell in cells:
        for net in cell["inputs"].values():
            if not net.startswith("eco_") and net != "high":
                added_to[net] = added_to.get(net, 0) + 1
    for net, count in added_to.items():
        if not net.startswith("eco_") and fanout_after(net) > 8:
            sys.exit(f"FAIL {net} would drive {fanout_after(net)} loads, over the limit of 8")

    # SPARE MAPPING
    # Each gate takes the free spare of a kind that serves nearest the
    # centre of what it joins: the existing cells on its nets, the moved pins
    # that it drives and the spares already placed on its nets. The spare must
    # lie within 150 um of an existing cell that it joins.
    spares = {}
    for name, (master, x, y) in locations.items():
        match = re.match(r"spare_(\d+)_\d+_(\w+)$", name)
        if match:
            spares.setdefault(match.group(2), []).append((name, x, y, int(match.group(1))))
    kinds = {"inv": ["inv_1", "nand2_1", "nor2_1"], "nand2": ["nand2_1"], "nor2": ["nor2_1"], "o21ai": ["o21ai_1"],
             "a21oi": ["a21oi_1"], "buf": ["buf_1"], "mux2": ["mux2_1"]}
    # Pins of each spare master for a gate's inputs; a NAND or NOR with its
    # inputs joined inverts.
    pin_maps = {
        ("inv", "inv_1"): {"A": "A"},
        ("inv", "nand2_1"): {"A": "A", "B": "A"},
        ("inv", "nor2_1"): {"A": "A", "B": "A"},
        ("nand2", "nand2_1"): {"A": "A", "B": "B"},
        ("nor2", "nor2_1"): {"A": "A", "B": "B"},
        ("a21oi", "a21oi_1"): {"A1": "A1", "A2": "A2", "B1": "B1"},
        ("o21ai", "o21ai_1"): {"A1": "A1", "A2": "A2", "B1": "B1"},
        ("buf", "buf_1"): {"A": "A"},
        ("mux2", "mux2_1"): {"A0": "A0", "A1": "A1", "S": "S"},
    }
    used = set()
    placed = {}

    def joined(cell):
        existing = []
        partners = []
        for net in list(cell["inputs"].values()) + [cell["output"]]:
            if net == "high":
                continue
            if net.startswith("eco_"):
                for other in cells:
                    if other is not cell and (other["output"] == net or net in other["inputs"].values()) \
                            and other["output"] in placed:
                        partners.append(placed[other["output"]][1:3])
            else:
                existing += net_points(net) if net != gate_net else [locations[gate_name][1:]]
        channel_match = re.match(r"eco_channel_clear(_n|_pre)?\[(\d)\]", cell["output"])
        if channel_match:
            channel = int(channel_match.group(2))
            wanted = 1 if channel_match.group(1) == "_n" else 0
            existing += [locations[name][1:] for name, pin, polarity in moves[channel] if polarity == wanted]
        if cell["output"] == "eco_message_gate_enable":
            existing = [locations[gate_name][1:]]
        if cell["output"] == "eco_sync_lost_gate":
            existing = [locations["u_core.u_loop.sync_lost_reg"][1:]]
        # A gate between two new gates joins the registers behind its inputs.
        if not existing:
            for net in cell["inputs"].values():
                for other in cells:
                    if other["output"] == net:
                        for source in other["inputs"].values():
                            if not source.startswith("eco_") and source != "high":
                                existing += net_points(source)
        return existing, partners

    # Channel gates first, since they join the moved pins, then the decode
    # towards the loop unit's registers.
    rank = {"o21ai": 0, "a21oi": 0, "inv": 1, "nand2": 2, "nor2": 2, "buf": 3, "mux2": 4}
    order = sorted(cells, key=lambda cell: (rank[cell["kind"]] if not cell["output"].startswith("eco_sync_channel_n")
                                            else 3, cell["output"]))
    # The channel gates of one kind are assigned together, so that the
    # longest reach from a gate to one of its moved pins is as short as the
    # spares allow: a gate's delay grows with the wire to its farthest pin.
    for kind in ("o21ai", "a21oi"):
        group_cells = [cell for cell in cells if cell["kind"] == kind]
        if not group_cells:
            continue
        pins = []
        for cell in group_cells:
            channel_match = re.match(r"eco_channel_clear(_n|_pre)?\[(\d)\]", cell["output"])
            wanted = 1 if channel_match.group(1) == "_n" else 0
            pins.append([locations[name][1:] for name, pin, polarity in moves[int(channel_match.group(2))]
                         if polarity == wanted])
        joins = [joined(cell)[0] for cell in group_cells]
        overall = centroid([point for points in pins for point in points])
        pool = sorted((math.hypot(x - overall[0], y - overall[1]), name, x, y)
                      for name, x, y, group in spares.get(kinds[kind][0], []) if name not in used)[:12]
        best = None
        for choice in itertools.permutations(pool, len(group_cells)):
            if any(min(math.hypot(x - px, y - py) for px, py in points) > SPARE_REACH
                   for (distance, name, x, y), points in zip(choice, joins)):
                continue
            reaches = [max(math.hypot(x - px, y - py) for px, py in points)
                       for (distance, name, x, y), points in zip(choice, pins)]
            key = (max(reaches), sum(reaches))
            if best is None or key < best[0]:
                best = (key, choice)
        if best is None:
            sys.exit(f"FAIL no assignment of the {kind} channel gates within {SPARE_REACH:.0f} um")
        for cell, (distance, name, x, y) in zip(group_cells, best[1]):
            cell["assigned"] = name
            # The clear's buffer stands in the OAI21's own group.
            for other in cells:
                if other["kind"] == "buf" and other["inputs"].get("A") == cell["output"]:
                    group = re.match(r"spare_(\d+)_", name).group(1)
                    buffers = [spare for spare, bx, by, number in spares.get("buf_1", []) if number == int(group)]
                    if not buffers:
                        sys.exit(f"FAIL spare group {group} has no buffer for {other['output']}")
                    other["assigned"] = buffers[0]
        report.append(f"{kind} channel gates: longest reach to a moved pin {best[0][0]:.1f} um")

    for cell in order:
        existing, partners = joined(cell)
        if not existing:
            sys.exit(f"FAIL {cell['output']} joins no existing cell")
        anchor = centroid(existing + partners)
        candidates = []
        for master in kinds[cell["kind"]]:
            for name, x, y, group in spares.get(master, []):
                if name in used or ("assigned" in cell and name != cell["assigned"]):
                    continue
                nearest = min(math.hypot(x - px, y - py) for px, py in existing)
                if nearest <= SPARE_REACH:
                    candidates.append((math.hypot(x - anchor[0], y - anchor[1]), nearest, name, x, y, group, master))
        if not candidates:
            print("\n".join(report))
            sys.exit(f"FAIL no free spare for {cell['output']} within {SPARE_REACH:.0f} um of the cells it joins")
        distance, nearest, name, x, y, group, master = min(candidates)
        used.add(name)
        placed[cell["output"]] = (name, x, y, group, master)
        cell["spare"] = name
        cell["master"] = master
        report.append(f"{cell['output']}: {cell['kind']} on {name} at ({x:.1f}, {y:.1f}) um, "
                      f"{nearest:.1f} um from the nearest existing cell it joins, {distance:.1f} um from the centre")

    # COMMANDS
    with open(args.plan, "w") as plan:
        plan.write("# Generated by flow/eco_plan.py from the release's final netlist and the\n"
                   "# synthesis of the patched RTL; do not edit.\n")
        for cell in cells:
            plan.write(f"eco_spare {cell['spare']} {cell['output']}\n")
        for cell in cells:
            pin_map = pin_maps[(cell["kind"], cell["master"])]
            for pin, logical in pin_map.items():
                net = "high" if logical == "high" else cell["inputs"][logical]
                if net == "high":
                    net = f"spare_{placed[cell['output']][3]}_high"
                plan.write(f"eco_connect {cell['spare']} {pin} {{{net}}}\n")
            output_pin = "X" if cell["kind"] in ("mux2", "buf") else "Y"
            plan.write(f"eco_connect {cell['spare']} {output_pin} {{{cell['output']}}}\n")
        for channel, moved in moves.items():
            for name, pin, polarity in moved:
                net = f"eco_channel_clear_n[{channel}]" if polarity else f"eco_channel_clear[{channel}]"
                plan.write(f"eco_move {{{name}}} {pin} {{{net}}}\n")
        plan.write(f"eco_move {{{gate_name}}} {gate_pin} eco_message_gate_enable\n")
    report.append(f"spare cells used {len(used)}, load pins moved {sum(len(moved) for moved in moves.values()) + 1}")
    print("\n".join(report))


if __name__ == "__main__":
    main()
