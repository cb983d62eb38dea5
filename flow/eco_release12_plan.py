#!/usr/bin/env python3
"""Plans release 1.2's metal-only ECO on release 1.1's final netlist.

Release 1.2 (eco/restart_and_stop.patch) changes three places, and each is
mapped onto spare cells here:

- Message unit, short RLM: a start page is compared with beacon_id[59:40]
  whatever the channel's part count. Every use of the count `received`
  other than the compared slice already lies under a clear start bit, so
  the three slice selects behind it (received 1, received 2 and the
  default) are made those of a count of 0 while the start bit is set: the
  first two take an AND with the inverted start bit at the root of their
  buffer trees, and the default select's NOR2 is rebuilt as an OAI21 that
  is high while the start bit is set.
- Each channel's clock gate: its enable gains `enable_seen` and the fetch
  states REQUEST (fetch_state[2], which drives code_req) and WAIT
  (fetch_state[1]). The fetch terms are combined beside the fetch-state
  flops, the enable_seen term beside its flop, and the OR with the old enable
  on the way to the gate, so that no existing flop drives a long wire.
- Acquisition: grid_pending's early end takes the clear alone in place of
  stop (abort or clear), and two spare flops on the ungated core clock
  register grid_pending and the peak scan's busy; their OR joins the
  acquisition gate's enable.

Every existing net and pin is found by name and checked: the count bits and
the slice selects, before and after the change, by their truth tables from
the kit's Liberty functions, the stop term by its structure. The new gates
take the free spare cells nearest the cells they join. The plan is written as commands for flow/eco_sync_loss.tcl.
"""
import argparse
import math
import os
import re
import sys

from eco_plan import Netlist, is_buffer, is_inverter, read_locations

CHANNELS = 6
FANOUT_LIMIT = 8
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

RLM = "u_core.u_message.u_rlm"
# The channel multiplexer of parts ends in these two NAND2 outputs in the
# release's synthesis; the planner checks their functions before using them.
RECEIVED_N = ["_19909_", "_19902_"]
SAR_START = "u_core.u_message.u_page.sar[21]"
GRID_PENDING = "u_core.u_acq.grid_pending_reg"
PEAK_BUSY = "u_core.u_acq.u_peak.scanning_reg"
CLEAR_Q = "u_core.u_acq.clear_q"
ABORT_Q = "u_core.u_acq.abort_q"
ACQ_GATE = "u_core.u_gate_acq.u_cell"
ROOT_REGISTER = "u_core.u_regs.acq_busy_q_reg"   # an input register on the ungated core clock

# Ways to build each gate from one spare cell: the spare master and the
# logical input behind each of its pins. HIGH is the spare group's tie-high
# net; a pin that is left out keeps its tie-low.
OPTIONS = {
    "nor2": [("nor2_1", {"A": "a", "B": "b"}), ("o21ai_1", {"A1": "a", "A2": "b", "B1": "HIGH"}),
             ("a21oi_1", {"A1": "a", "A2": "HIGH", "B1": "b"})],
    "nand2": [("nand2_1", {"A": "a", "B": "b"}), ("o21ai_1", {"A1": "a", "A2": "a", "B1": "b"}),
              ("a21oi_1", {"A1": "a", "A2": "b"})],
    "inv": [("inv_1", {"A": "a"}), ("nand2_1", {"A": "a", "B": "a"}), ("nor2_1", {"A": "a", "B": "a"})],
    # a | b
    "or2": [("mux2_1", {"A0": "a", "A1": "HIGH", "S": "b"})],
    # a | !b
    "or_not": [("mux2_1", {"A0": "HIGH", "A1": "a", "S": "b"})],
    "o21ai": [("o21ai_1", {"A1": "a", "A2": "b", "B1": "c"})],
    # the default slice select, high while the start bit is set: an OAI21 of
    # the other two selects and the inverted start bit, or a multiplexer of
    # the old default select and the start bit
    "default_select": [("o21ai_1", {"A1": "a", "A2": "b", "B1": "c"}), ("mux2_1", {"A0": "d", "A1": "HIGH", "S": "e"})],
    # a & !b; a pin that is left out keeps its tie-low
    "and_not": [("mux2_1", {"A0": "a", "S": "b"})],
    "dff": [("sdfrbpq_1", {"D": "a", "CLK": "clock", "RESET_B": "reset"})],
}
OUTPUT_PIN = {"mux2_1": "X", "buf_1": "X", "sdfrbpq_1": "Q"}
# A gate with no spare of its own kind in reach is built from two.
FALLBACK = {
    "or2": lambda gate: [
        {"kind": "nor2", "inputs": dict(gate["inputs"]), "output": gate["output"] + "_n"},
        {"kind": "inv", "inputs": {"a": gate["output"] + "_n"}, "output": gate["output"]}],
    "and_not": lambda gate: [
        {"kind": "inv", "inputs": {"a": gate["inputs"]["a"]}, "output": gate["output"] + "_n"},
        {"kind": "nor2", "inputs": {"a": gate["output"] + "_n", "b": gate["inputs"]["b"]}, "output": gate["output"]}],
    "or_not": lambda gate: [
        {"kind": "inv", "inputs": {"a": gate["inputs"]["a"]}, "output": gate["output"] + "_n"},
        {"kind": "nand2", "inputs": {"a": gate["output"] + "_n", "b": gate["inputs"]["b"]}, "output": gate["output"]}],
}
REACH = 250.0


REPORT = []


def fail(message):
    print("\n".join(REPORT))
    sys.exit(f"FAIL {message}")


# LIBERTY FUNCTIONS
def liberty_functions(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and cell and pin:
                expression = match.group(1)
                expression = re.sub(r"!\s*([A-Za-z_]\w*)", r"(not \1)", expression)
                expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
                if "^" in expression:
                    continue
                functions.setdefault(cell, {})[pin] = compile(expression.strip(), f"{cell}/{pin}", "eval")
    if not functions:
        fail(f"no cell functions read from {path}")
    return functions


def evaluate(netlist, functions, net, values, memo):
    """Value of net, with values giving the registers' outputs."""
    if net in values:
        return values[net]
    if net in memo:
        return memo[net]
    if net not in netlist.driver:
        raise KeyError(net)
    name, pin = netlist.driver[net]
    master, pins = netlist.instances[name]
    if master not in functions or pin not in functions[master]:
        raise KeyError(f"{name} ({master})")
    scope = {}
    for input_pin, input_net in pins.items():
        if input_pin != pin:
            scope[input_pin] = evaluate(netlist, functions, input_net, values, memo)
    memo[net] = bool(eval(functions[master][pin], {}, scope))
    return memo[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", required=True, help="release 1.1's final netlist")
    parser.add_argument("--def", dest="def_path", required=True, help="release 1.1's final DEF")
    parser.add_argument("--patched", required=True, help="release 1.2's synthesised netlist")
    parser.add_argument("--plan", required=True, help="OpenROAD commands written here")
    args = parser.parse_args()
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    functions = liberty_functions(os.path.join(os.environ["PDK_ROOT"], LIBERTY))
    final = Netlist(args.final)
    patched = Netlist(args.patched)
    locations = read_locations(args.def_path)
    report = REPORT

    def instance(name):
        if name not in final.instances:
            fail(f"{name} not in the final netlist")
        return final.instances[name]

    def q_net(register):
        return instance(register)[1]["Q"]

    def place(name):
        if name not in locations:
            fail(f"{name} has no placement in the DEF")
        return locations[name][1:]

    def fanout(net):
        return len(final.loads.get(net, []))

    # The new registers and the patched gate enables must be in the patched synthesis.
    for name in ("u_core.u_regs.acq_grid_q_reg", "u_core.u_regs.acq_peak_q_reg"):
        if name not in patched.instances:
            fail(f"{name} not in the patched synthesis")
    if patched.instances["u_core.u_regs.acq_peak_q_reg"][1]["D"] != patched.instances[PEAK_BUSY][1]["Q"]:
        fail(f"acq_peak_q_reg does not register {PEAK_BUSY} in the patched synthesis")
    if patched.instances["u_core.u_regs.acq_grid_q_reg"][1]["D"] != patched.instances[GRID_PENDING][1]["Q"]:
        fail(f"acq_grid_q_reg does not register {GRID_PENDING} in the patched synthesis")

    gates = []        # new gates: kind, inputs, output, and where they belong
    moves = []        # (instance, pin, new net)

    # Nets of a buffer tree, with the polarity of each net against its root
    def tree(root):
        nets = {root: 0}
        stack = [root]
        while stack:
            net = stack.pop()
            for name, pin in final.loads.get(net, []):
                master = final.instances[name][0]
                if (is_buffer(master) or is_inverter(master)) and final.output_nets(name):
                    output = final.output_nets(name)[0]
                    if output not in nets:
                        nets[output] = nets[net] ^ int(is_inverter(master))
                        stack.append(output)
        return nets

    added = {}

    def tap(root, point, polarity=0):
        """The net of root's buffer tree with the given polarity and room for a
        load, nearest point."""
        choices = []
        for net, sign in tree(root).items():
            if sign != polarity or fanout(net) + added.get(net, 0) >= FANOUT_LIMIT:
                continue
            name, pin = final.driver[net]
            x, y = place(name)
            choices.append((math.hypot(x - point[0], y - point[1]), net))
        if not choices:
            fail(f"no net of {root}'s tree has room for another load")
        distance, net = min(choices)
        added[net] = added.get(net, 0) + 1
        return net

    # MESSAGE UNIT: received forced to 0 by the start bit
    parts = [q_net(f"{RLM}.parts[{bit}]_reg") for bit in range(12)]
    channel_bits = [q_net(f"u_core.u_message.u_page.event_channel[{bit}]_reg") for bit in range(3)]
    for bit, net in enumerate(RECEIVED_N):
        if net not in final.driver:
            fail(f"{net} is not driven in the final netlist")
        wrong = 0
        for channel in range(CHANNELS):
            for pattern in range(4096):
                values = {parts[index]: bool(pattern >> index & 1) for index in range(12)}
                values.update({channel_bits[index]: bool(channel >> index & 1) for index in range(3)})
                try:
                    value = evaluate(final, functions, net, values, {})
                except KeyError as missing:
                    fail(f"{net} depends on {missing}, outside parts and event_channel")
                if value != (not values[parts[2 * channel + bit]]):
                    wrong += 1
        if wrong:
            fail(f"{net} is not the inverted received[{bit}] in {wrong} cases")
    report.append(f"message unit: {RECEIVED_N[0]} and {RECEIVED_N[1]} are the inverted received[0] and [1] "
                  f"for every channel and every parts value")
    # SLICE SELECTS
    # The compared slice is chosen by three select nets behind the count
    # bits: received == 1, received == 2 and the default (0 or 3), the last a
    # NOR2 of the first two. They are found by their truth tables among the
    # nets within three cells of the count bits.
    def table(netlist, net, start_values):
        vector = []
        for channel in range(CHANNELS):
            for pattern in range(4096):
                for start in start_values:
                    values = {parts[index]: bool(pattern >> index & 1) for index in range(12)}
                    values.update({channel_bits[index]: bool(channel >> index & 1) for index in range(3)})
                    values[SAR_START] = start
                    vector.append(evaluate(netlist, functions, net, values, {}))
        return vector

    def received_table(start_values, wanted):
        vector = []
        for channel in range(CHANNELS):
            for pattern in range(4096):
                for start in start_values:
                    count = 0 if start else (pattern >> (2 * channel)) & 3
                    vector.append(count in wanted)
        return vector

    candidates = set()
    frontier = set(RECEIVED_N)
    for level in range(3):
        following = set()
        for net in frontier:
            for name, pin in final.loads.get(net, []):
                following.update(final.output_nets(name))
        candidates |= following
        frontier = following
    selects = {}
    for label, wanted in (("one", {1}), ("two", {2}), ("default", {0, 3})):
        expected_vector = received_table((False,), wanted)
        found = []
        for net in sorted(candidates):
            if net not in final.driver or is_buffer(final.instances[final.driver[net][0]][0]):
                continue
            try:
                if table(final, net, (False,)) == expected_vector:
                    found.append(net)
            except KeyError:
                continue
        if len(found) != 1:
            fail(f"select received {label}: {len(found)} nets match, not one: {found}")
        selects[label] = found[0]
    default_name, default_pin = final.driver[selects["default"]]
    default_master, default_pins = final.instances[default_name]
    if not default_master.startswith("sg13g2_nor2") or \
            {default_pins["A"], default_pins["B"]} != {selects["one"], selects["two"]}:
        fail(f"the default select {selects['default']} is not a NOR2 of the other two selects")
    report.append("message unit: slice selects " + ", ".join(f"received {label} {net}" for label, net in selects.items()))

    # The two selects take an AND with the inverted start bit at the root of
    # their buffer trees, where the slack is large; the default select's NOR2
    # is rebuilt as an OAI21 with the inverted start bit, so that it is high
    # while the start bit is set. The NOR2 itself keeps reading the ungated selects.
    overlay_instances = {}
    for label in ("one", "two"):
        net = selects[label]
        output = f"eco_rlm_select_{label}"
        loads = [(name, pin) for name, pin in final.loads[net] if name != default_name]
        if not loads:
            fail(f"select {net} drives nothing but the default select")
        gates.append({"kind": "and_not", "inputs": {"a": net, "b": ("tap", SAR_START, 0)}, "output": output,
                      "points": [place(final.driver[net][0])] + [place(name) for name, pin in loads]})
        moves.extend((name, pin, output) for name, pin in loads)
        for name, pin in loads:
            master, pins = overlay_instances.get(name, final.instances[name])
            changed = dict(pins)
            changed[pin] = output
            overlay_instances[name] = (master, changed)
        overlay_instances[f"eco_cell_{output}"] = ("sg13g2_mux2_1", {"A0": net, "A1": "eco_low", "S": SAR_START,
                                                                    "X": output})
        report.append(f"message unit: {len(loads)} loads of {net} move to {output}")
    output = "eco_rlm_select_default"
    loads = list(final.loads[selects["default"]])
    gates.append({"kind": "default_select",
                  "inputs": {"a": default_pins["A"], "b": default_pins["B"], "c": ("tap", SAR_START, 1),
                             "d": selects["default"], "e": ("tap", SAR_START, 0)},
                  "output": output, "points": [place(default_name)], "stage": -1})
    moves.extend((name, pin, output) for name, pin in loads)
    report.append(f"message unit: the default select {selects['default']} is made high while the start bit is "
                  f"set, by an OAI21 in place of {default_name} or a multiplexer after it, whichever spare "
                  f"stands nearer, and its {len(loads)} loads move to the new net")

    # The change checked by truth table: the new selects equal those of the
    # count forced to 0 while the start bit is set.
    class Overlay:
        pass
    for default_cell in (("sg13g2_o21ai_1", {"A1": default_pins["A"], "A2": default_pins["B"], "B1": "eco_start_n",
                                            "Y": "eco_rlm_select_default"}),
                         ("sg13g2_mux2_1", {"A0": selects["default"], "A1": "eco_high", "S": SAR_START,
                                           "X": "eco_rlm_select_default"})):
        after = Overlay()
        after.instances = dict(final.instances)
        after.instances.update(overlay_instances)
        after.instances["eco_cell_default"] = default_cell
        after.instances["eco_cell_start_n"] = ("sg13g2_inv_1", {"A": SAR_START, "Y": "eco_start_n"})
        after.instances["eco_cell_low"] = ("sg13g2_tielo", {"L_LO": "eco_low"})
        after.instances["eco_cell_high"] = ("sg13g2_tiehi", {"L_HI": "eco_high"})
        after.driver = dict(final.driver)
        for name in list(overlay_instances) + ["eco_cell_default", "eco_cell_start_n", "eco_cell_low", "eco_cell_high"]:
            for pin, net in after.instances[name][1].items():
                if pin in ("X", "Y", "L_LO", "L_HI"):
                    after.driver[net] = (name, pin)
        for label, net, wanted in (("one", "eco_rlm_select_one", {1}), ("two", "eco_rlm_select_two", {2}),
                                   ("default", "eco_rlm_select_default", {0, 3})):
            got = table(after, net, (False, True))
            reference = received_table((False, True), wanted)
            if got != reference:
                fail(f"the new select {net} with {default_cell[0]} is wrong in "
                     f"{sum(a != b for a, b in zip(got, reference))} cases")
    report.append("message unit: after the change the three selects equal those of a count forced to 0 while the "
                  "start bit is set, for every channel, parts value and start bit")

    # CHANNEL GATES
    for channel in range(CHANNELS):
        track = f"u_core.g_track[{channel}].u_track"
        gate = f"u_core.g_track_gate[{channel}].u_gate_track.u_cell"
        old = instance(gate)[1]["GATE"]
        request = q_net(f"{track}.u_code.fetch_state[2]_reg")
        wait = q_net(f"{track}.u_code.fetch_state[1]_reg")
        seen = q_net(f"{track}.enable_seen_reg")
        # The patched synthesis's gate enable reads exactly these three of the channel's flops.
        reached = set()
        stack = [patched.instances[gate][1]["GATE"]]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited or net not in patched.driver:
                continue
            visited.add(net)
            name, pin = patched.driver[net]
            if name.startswith(track + "."):
                reached.add(name)
                continue
            master, pins = patched.instances[name]
            if not master.startswith("sg13g2_df"):
                stack.extend(input_net for input_pin, input_net in pins.items() if input_pin != pin)
        wanted = {f"{track}.u_code.fetch_state[2]_reg", f"{track}.u_code.fetch_state[1]_reg", f"{track}.enable_seen_reg"}
        if not wanted <= reached or f"{track}.u_code.fetch_state[0]_reg" in reached:
            fail(f"channel {channel}'s gate enable reads {sorted(reached)} of the channel in the patched synthesis")
        fetch_point = place(f"{track}.u_code.fetch_state[2]_reg")
        seen_point = place(f"{track}.enable_seen_reg")
        prefix = f"eco_track_busy{channel}"
        # The fetch states' existing inverters, where they have room, spare an inverter each.
        inverted = []
        for net in (request, wait):
            choices = [final.output_nets(name)[0] for name, pin in final.loads.get(net, [])
                       if is_inverter(final.instances[name][0]) and final.output_nets(name)
                       and fanout(final.output_nets(name)[0]) < FANOUT_LIMIT]
            if choices:
                inverted.append(choices[0])
            else:
                gates.append({"kind": "inv", "inputs": {"a": net}, "output": f"{net}_eco_n", "points": [fetch_point],
                              "stage": 0})
                inverted.append(f"{net}_eco_n")
        gates.append({"kind": "nand2", "inputs": {"a": inverted[0], "b": inverted[1]}, "output": f"{prefix}_fetch",
                      "points": [fetch_point, place(f"{track}.u_code.fetch_state[1]_reg")], "stage": 0})
        gates.append({"kind": "nor2", "inputs": {"a": seen, "b": f"{prefix}_fetch"}, "output": f"{prefix}_n",
                      "points": [seen_point], "stage": 1})
        output = f"eco_track_gate_enable[{channel}]"
        gates.append({"kind": "or_not", "inputs": {"a": old, "b": f"{prefix}_n"}, "output": output,
                      "points": [place(gate), place(final.driver[old][0])], "stage": 2})
        moves.append((gate, "GATE", output))

    # ACQUISITION
    # grid_pending's early end: the stop term of its next state, found as the
    # net that buffers and inverters carry from a NOR2 of clear_q and abort_q.
    grid_d = instance(GRID_PENDING)[1]["D"]
    d_cell, d_pin = final.driver[grid_d]
    clear_tree = tree(CLEAR_Q)
    stop_pins = []
    for pin, net in final.instances[d_cell][1].items():
        if pin == d_pin:
            continue
        inversions = 0
        current = net
        while True:
            name, out_pin = final.driver.get(current, (None, None))
            if name is None:
                break
            master, pins = final.instances[name]
            if is_buffer(master) or is_inverter(master):
                inversions += int(is_inverter(master))
                current = pins["A"]
                continue
            if master.startswith("sg13g2_nor2") and {pins["A"], pins["B"]} & set(clear_tree) \
                    and ABORT_Q in (pins["A"], pins["B"]):
                stop_pins.append((pin, net, inversions))
            break
    if len(stop_pins) != 1 or stop_pins[0][2] % 2 != 1:
        fail(f"{d_cell} (grid_pending's next state) does not read stop once, positive: {stop_pins}")
    stop_pin, stop_net, inversions = stop_pins[0]
    clear_net = tap(CLEAR_Q, place(d_cell))
    moves.append((d_cell, stop_pin, clear_net))
    report.append(f"acquisition: {d_cell}/{stop_pin} moves from stop ({stop_net}) to the clear ({clear_net})")

    # Register inputs on the ungated core clock
    root_clock = instance(ROOT_REGISTER)[1]["CLK"]
    root_reset = instance(ROOT_REGISTER)[1]["RESET_B"]
    reset_root = root_reset
    while final.driver.get(reset_root) and is_buffer(final.instances[final.driver[reset_root][0]][0]):
        reset_root = final.instances[final.driver[reset_root][0]][1]["A"]
    clock_root = root_clock
    while final.driver.get(clock_root) and is_buffer(final.instances[final.driver[clock_root][0]][0]):
        clock_root = final.instances[final.driver[clock_root][0]][1]["A"]
    leaves = [net for net in tree(clock_root) if net.startswith("clknet_leaf") and "core_clk_root_regs" in net]
    if not leaves:
        fail(f"no leaf of the ungated core clock under {clock_root}")
    report.append(f"acquisition: register clock leaves {len(leaves)} under {clock_root}, reset tree under {reset_root}")
    for name, register, source in (("grid", "u_core.u_regs.acq_grid_q", GRID_PENDING),
                                   ("peak", "u_core.u_regs.acq_peak_q", PEAK_BUSY)):
        gates.append({"kind": "dff", "inputs": {"a": q_net(source), "clock": ("leaf", leaves),
                                                "reset": ("tap", reset_root, 0)},
                      "output": f"eco_acq_{name}_q", "points": [place(source)],
                      "register": register})
    gates.append({"kind": "nor2", "inputs": {"a": "eco_acq_grid_q", "b": "eco_acq_peak_q"}, "output": "eco_acq_busy_n",
                  "points": []})
    old = instance(ACQ_GATE)[1]["GATE"]
    gates.append({"kind": "or_not", "inputs": {"a": old, "b": "eco_acq_busy_n"}, "output": "eco_acq_gate_enable",
                  "points": [place(ACQ_GATE), place(final.driver[old][0])]})
    moves.append((ACQ_GATE, "GATE", "eco_acq_gate_enable"))

    # SPARE MAPPING
    spares = {}
    for name, (master, x, y) in locations.items():
        match = re.match(r"spare_(\d+)_\d+_(\w+)$", name)
        if match:
            spares.setdefault(match.group(2), []).append((name, x, y, int(match.group(1))))
    used = set()
    for name, (master, pins) in final.instances.items():
        match = re.match(r"spare_\d+_\d+_(\w+)$", name)
        if match:
            connected = [net for pin, net in pins.items() if not re.match(r"spare_\d+_(low_\d+|high)$", net)]
            if connected:
                used.add(name)
    report.append(f"spare cells already in use: {len(used)}")
    placed = {}

    def anchor(gate):
        points = list(gate["points"])
        for net in gate["inputs"].values():
            if isinstance(net, str) and net in placed:
                points.append(placed[net][1:3])
        for other in gates:
            if gate["output"] in [value for value in other["inputs"].values() if isinstance(value, str)] \
                    and other["output"] in placed:
                points.append(placed[other["output"]][1:3])
        if not points:
            fail(f"{gate['output']} has nothing placed to stand beside")
        return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))

    def resolve(value, point):
        if isinstance(value, tuple) and value[0] == "tap":
            return tap(value[1], point, value[2])
        if isinstance(value, tuple) and value[0] == "leaf":
            choices = []
            for net in value[1]:
                if fanout(net) + added.get(net, 0) >= FANOUT_LIMIT:
                    continue
                x, y = place(final.driver[net][0])
                choices.append((math.hypot(x - point[0], y - point[1]), net))
            if not choices:
                fail("no clock leaf has room for another register")
            distance, net = min(choices)
            added[net] = added.get(net, 0) + 1
            return net
        return value

    lines = []
    # The rebuilt default select first, since it stands on the message unit's
    # slowest path and takes the spare nearest the cell that it replaces; then
    # cells beside existing flops, then those between them, then those at the gates.
    gates.sort(key=lambda gate: gate.get("stage", 0))
    queue = list(gates)
    while queue:
        gate = queue.pop(0)
        centre = anchor(gate)
        candidates = []
        for master, pin_map in OPTIONS[gate["kind"]]:
            for name, x, y, group in spares.get(master, []):
                if name not in used:
                    candidates.append((math.hypot(x - centre[0], y - centre[1]), name, x, y, group, master, pin_map))
        if not candidates or min(candidates)[0] > REACH:
            if gate["kind"] in FALLBACK:
                expanded = FALLBACK[gate["kind"]](gate)
                for part in expanded:
                    part["points"] = gate["points"]
                index = gates.index(gate)
                gates[index:index + 1] = expanded
                queue[0:0] = expanded
                report.append(f"{gate['output']}: no {gate['kind']} spare within {REACH:.0f} um, built of two cells")
                continue
            fail(f"no free spare for {gate['output']} within {REACH:.0f} um")
        distance, name, x, y, group, master, pin_map = min(candidates)
        used.add(name)
        placed[gate["output"]] = (name, x, y)
        lines.append(f"eco_spare {name} {gate['output']}")
        for pin, logical in pin_map.items():
            net = f"spare_{group}_high" if logical == "HIGH" else resolve(gate["inputs"][logical], (x, y))
            lines.append(f"eco_connect {name} {pin} {{{net}}}")
        lines.append(f"eco_connect {name} {OUTPUT_PIN.get(master, 'Y')} {{{gate['output']}}}")
        report.append(f"{gate['output']}: {gate['kind']} on {name} at ({x:.1f}, {y:.1f}) um, "
                      f"{distance:.1f} um from the centre of what it joins"
                      + (f", as {gate['register']}" if "register" in gate else ""))
    # The default select's buffer tree: the rebuilt select stands away from
    # the NOR2 that it replaces, and a buffer of the tree's second level that
    # stands nearer the new gate than its own driver does takes its input from
    # the new gate, one buffer stage earlier, as the same signal.
    spare_name, spare_x, spare_y = placed["eco_rlm_select_default"]
    default_loads = 1 + len(final.loads[selects["default"]])
    for name, pin in final.loads[selects["default"]]:
        if not is_buffer(final.instances[name][0]):
            continue
        buffer_x, buffer_y = place(name)
        for load, load_pin in final.loads.get(final.output_nets(name)[0], []):
            if not is_buffer(final.instances[load][0]) or default_loads >= FANOUT_LIMIT:
                continue
            load_x, load_y = place(load)
            nearer = math.hypot(load_x - spare_x, load_y - spare_y)
            if nearer < math.hypot(load_x - buffer_x, load_y - buffer_y):
                moves.append((load, load_pin, "eco_rlm_select_default"))
                default_loads += 1
                report.append(f"message unit: {load}/{load_pin} moves from {name}'s output to the rebuilt default "
                              f"select, {nearer:.1f} um away")

    # The database keeps the brackets of a flattened instance name escaped.
    for name, pin, net in moves:
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines.append(f"eco_move {{{escaped}}} {pin} {{{net}}}")
    for net, count in added.items():
        report.append(f"{net}: {fanout(net)} loads, {count} added")

    with open(args.plan, "w") as plan:
        plan.write("# Generated by flow/eco_release12_plan.py from release 1.1's final netlist; do not edit.\n")
        plan.write("\n".join(lines) + "\n")
    report.append(f"spare cells used {len(placed)}, load pins moved {len(moves)}")
    print("\n".join(report))


if __name__ == "__main__":
    main()
