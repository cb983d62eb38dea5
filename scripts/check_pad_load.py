import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("slow_1p08V_3p0V_125C", "typ_1p2V_3p3V_25C", "fast_1p32V_3p6V_m40C")
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")
LOAD_VARIABLE = "total_output_net_capacitance"
OUTPUT_PAD = re.compile(r"sg13g2_IOPad(Tri)?Out\d+mA$")
UNIT_TO_PF = {"ff": 1e-3, "pf": 1.0}


class CheckError(Exception):
    pass


# SDC BOARD LOADS
SET_LOAD = re.compile(
    r"set_load((?:\s+-(?:pin_load|min|max|rise|fall))*)\s+(\S+)\s+"
    r"\[\s*(?:(all_outputs)|get_ports\s+(?:\{([^{}]*)\}|([^\s\[\]{}]+)))\s*\]$"
)


def sdc_lines(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(text.split("\n"), 1):
        line = re.sub(r";\s*#.*$", "", line).strip()
        if line and not line.startswith("#"):
            yield number, line


def port_pattern(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def match_ports(pattern, ports):
    expression = port_pattern(pattern)
    return [port for port in ports if expression.match(port) or expression.match(port.split("[")[0])]


def board_loads(path, ports, errors):
    # Loads are in the standard-cell library's unit, pF, since the SDC sets no units.
    loads = {}
    for number, line in sdc_lines(path):
        if re.search(r"\bset_units\b", line):
            errors.append(f"{path}:{number}: set_units is not handled: {line}")
            continue
        if not re.search(r"\bset_load\b", line):
            continue

        found = SET_LOAD.match(line)
        try:
            value = float(found.group(2)) if found else None
        except ValueError:
            value = None
        if value is None:
            errors.append(f"{path}:{number}: set_load not understood: {line}")
            continue

        options = found.group(1).split()
        edges = [edge for edge in ("rise", "fall") if f"-{edge}" in options] or ["rise", "fall"]
        limits = [limit for limit in ("min", "max") if f"-{limit}" in options] or ["min", "max"]
        if found.group(3):
            targets = list(ports)
        else:
            targets = []
            for pattern in (found.group(4) or found.group(5)).split():
                matched = match_ports(pattern, ports)
                if not matched:
                    errors.append(f"{path}:{number}: get_ports {pattern} matches no output port")
                targets += matched

        for port in targets:
            for edge in edges:
                for limit in limits:
                    loads.setdefault(port, {})[(edge, limit)] = value

    return {port: max(conditions.values()) for port, conditions in loads.items()}


# RTL PADS
def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def output_ports(text, path):
    modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", text, flags=re.S)
    if len(modules) != 1:
        raise CheckError(f"{path}: expected one module header, found {len(modules)}")
    header = modules[0][1]

    ports = []
    direction = None
    width = None
    for item in header.split(","):
        item = " ".join(item.split())
        declared = re.match(r"(?:(input|output|inout)\s+)?(?:(?:wire|logic|reg)\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)$", item)
        if not declared:
            raise CheckError(f"{path}: port declaration not understood: {item}")
        if declared.group(1):
            direction = declared.group(1)
            width = (int(declared.group(2)), int(declared.group(3))) if declared.group(2) else None
        if direction is None:
            raise CheckError(f"{path}: port {declared.group(4)} has no direction")
        if direction != "output":
            continue

        name = declared.group(4)
        if width is None:
            ports.append(name)
        else:
            low, high = sorted(width)
            ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]

    return modules[0][0], ports


def pad_instances(text, path):
    pads = []
    for cell, instance, connections in re.findall(r"\b(sg13g2_IOPad\w+)\s+(\w+)\s*\((.*?)\)\s*;", text, flags=re.S):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        pad_net = pins.get("pad")
        if pad_net is not None:
            pad_net = re.sub(r"\s+", "", pad_net)
        pads.append((cell, instance, pad_net))
    if not pads:
        raise CheckError(f"{path}: no sg13g2_IOPad instance")
    return pads


def map_ports(rtl_path, errors):
    with open(rtl_path) as source:
        text = strip_comments(source.read())
    module, ports = output_ports(text, rtl_path)
    if not ports:
        raise CheckError(f"{rtl_path}: module {module} has no output port")
    pads = pad_instances(text, rtl_path)

    mapping = {}
    for port in ports:
        driving = [(cell, instance) for cell, instance, pad_net in pads if pad_net == port]
        if len(driving) != 1:
            errors.append(f"output port {port} is on {len(driving)} pads, expected one")
            continue
        cell, instance = driving[0]
        if not OUTPUT_PAD.match(cell):
            errors.append(f"output port {port} is on {instance} ({cell}), which is no output or tri-state pad")
            continue
        mapping[port] = (instance, cell)

    for cell, instance, pad_net in pads:
        if OUTPUT_PAD.match(cell) and pad_net not in ports:
            errors.append(f"output pad {instance} ({cell}) drives {pad_net}, which is no output port of {module}")

    return module, ports, mapping


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or name in group.names)]


def liberty_tokens(text, path):
    text = re.sub(r"\\[ \t]*\r?\n", " ", text)
    tokens = []
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"{path}:{line}: Liberty text not understood")
        token = found.group(0)
        if not token.isspace() and not token.startswith("/*"):
            tokens.append(token)
        position = found.end()
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse_group(tokens, position, group, path):
    while position < len(tokens) and tokens[position] != "}":
        name = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else None

        if following == ":":
            end = position + 2
            while end < len(tokens) and tokens[end] not in (";", "{", "}"):
                end += 1
            if end >= len(tokens) or tokens[end] != ";" or end == position + 2:
                raise CheckError(f"{path}: attribute {name} in {group.kind} not understood")
            group.attributes[name] = " ".join(unquote(token) for token in tokens[position + 2:end])
            position = end + 1
            continue

        if following != "(":
            raise CheckError(f"{path}: statement {name} in {group.kind} not understood")
        end = position + 2
        arguments = []
        while end < len(tokens) and tokens[end] != ")":
            if tokens[end] != ",":
                arguments.append(unquote(tokens[end]))
            end += 1
        if end + 1 >= len(tokens):
            raise CheckError(f"{path}: {name} in {group.kind} is not closed")

        if tokens[end + 1] == "{":
            child = Group(name, arguments)
            position = parse_group(tokens, end + 2, child, path)
            group.groups.append(child)
        elif tokens[end + 1] == ";":
            group.complex.setdefault(name, []).append(arguments)
            position = end + 2
        else:
            raise CheckError(f"{path}: {name} in {group.kind} ends without ';'")

    if position >= len(tokens) and group.kind != "file":
        raise CheckError(f"{path}: group {group.kind} is not closed")
    return position + 1


def read_library(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path}: no such Liberty file")
    with open(path) as source:
        tokens = liberty_tokens(source.read(), path)
    top = Group("file", [])
    parse_group(tokens, 0, top, path)
    libraries = top.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def load_unit(library, path):
    units = library.complex.get("capacitive_load_unit")
    if not units or len(units[0]) != 2 or units[0][1].lower() not in UNIT_TO_PF:
        raise CheckError(f"{path}: capacitive_load_unit missing or not understood")
    return float(units[0][0]) * UNIT_TO_PF[units[0][1].lower()]


def numbers(argument_lists, where):
    try:
        return [float(value) for arguments in argument_lists for value in ",".join(arguments).split(",")]
    except ValueError:
        raise CheckError(f"{where}: index is not a list of numbers")


def pad_range(library, cell_name, path):
    cells = library.children("cell", cell_name)
    if len(cells) != 1:
        raise CheckError(f"{path}: cell {cell_name} found {len(cells)} times")
    pins = cells[0].children("pin", "pad")
    if len(pins) != 1:
        raise CheckError(f"{path}: {cell_name} pin pad found {len(pins)} times")
    pin = pins[0]
    if pin.attributes.get("direction") != "output":
        raise CheckError(f"{path}: {cell_name} pin pad is no output")

    templates = {group.names[0]: group for group in library.children("lu_table_template") if group.names}
    unit = load_unit(library, path)
    timings = pin.children("timing")
    if not timings:
        raise CheckError(f"{path}: {cell_name}/pad has no timing group")

    largest = []
    for timing in timings:
        related = timing.attributes.get("related_pin", "?")
        where = f"{path}: {cell_name}/pad from {related} ({timing.attributes.get('timing_type', 'combinational')})"
        tables = [group for group in timing.groups if group.kind in TABLES]
        if not tables:
            raise CheckError(f"{where}: no delay or transition table")

        for table in tables:
            template_name = table.names[0] if table.names else None
            template = templates.get(template_name)
            if template is None:
                raise CheckError(f"{where}: {table.kind} template {template_name} not found")
            axes = [axis for axis in (1, 2, 3) if template.attributes.get(f"variable_{axis}") == LOAD_VARIABLE]
            if len(axes) != 1:
                raise CheckError(f"{where}: template {template_name} has no {LOAD_VARIABLE} axis")
            index = table.complex.get(f"index_{axes[0]}") or template.complex.get(f"index_{axes[0]}")
            if not index:
                raise CheckError(f"{where}: {table.kind} has no index_{axes[0]}")
            largest.append(max(numbers(index, where)) * unit)

    capacitance = pin.attributes.get("capacitance")
    try:
        capacitance = float(capacitance) * unit if capacitance is not None else None
    except ValueError:
        raise CheckError(f"{path}: {cell_name}/pad capacitance {capacitance} is no number")
    return min(largest), capacitance


# CHECK
def main():
    parser = argparse.ArgumentParser(description="Board load of each output port against its pad's delay tables.")
    parser.add_argument("--sdc", action="append", help="mode constraints (repeatable; default the three modes)")
    parser.add_argument("--liberty-dir", help="IO Liberty folder (default from PDK_ROOT)")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl", "pipewort_chip.sv"), help="chip top with the pads")
    options = parser.parse_args()

    sdc_files = options.sdc or [os.path.join(ROOT, "constraints", f"{mode}.sdc") for mode in ("func", "bist", "shift")]
    liberty_dir = options.liberty_dir
    if liberty_dir is None and os.environ.get("PDK_ROOT"):
        liberty_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_io", "lib")
    errors = []

    # Ports and pads
    module, ports, mapping = map_ports(options.rtl, errors)
    print(f"{module}: {len(ports)} output ports, {len(mapping)} on output pads")

    # Board loads by mode
    loads = {}
    for path in sdc_files:
        mode = os.path.splitext(os.path.basename(path))[0]
        if not os.path.isfile(path):
            errors.append(f"{path}: no such constraints file")
            continue
        loads[mode] = board_loads(path, ports, errors)
        for port in ports:
            if port not in loads[mode]:
                errors.append(f"{path}: no set_load reaches output port {port}")

    # Pad ranges by corner
    ranges = {}
    if liberty_dir is None:
        errors.append("no Liberty folder: PDK_ROOT is not set and --liberty-dir is not given")
    else:
        for corner in CORNERS:
            path = os.path.join(liberty_dir, f"sg13g2_io_{corner}.lib")
            try:
                library = read_library(path)
                for cell in sorted({cell for _, cell in mapping.values()}):
                    ranges[(cell, corner)] = pad_range(library, cell, path)
            except CheckError as error:
                errors.append(str(error))

    # Verdict per port and corner
    failed = bool(errors)
    rows = 0
    row = "{:<18} {:<24} {:<24} {:<22} {:<18} {:>8} {:>9} {:>11}  {}"
    print(row.format("port", "instance", "cell", "corner", "mode", "load pF", "range pF", "pin cap pF", "result"))
    for port in ports:
        if port not in mapping:
            continue
        instance, cell = mapping[port]
        mode_loads = {mode: table[port] for mode, table in loads.items() if port in table}
        if not mode_loads:
            continue
        load = max(mode_loads.values())
        worst_modes = "/".join(mode for mode, value in mode_loads.items() if value == load)

        for corner in CORNERS:
            if (cell, corner) not in ranges:
                continue
            limit, capacitance = ranges[(cell, corner)]
            verdict = "PASS" if load <= limit * (1 + 1e-9) else "FAIL"
            failed = failed or verdict == "FAIL"
            pin_cap = f"{capacitance:.4f}" if capacitance is not None else "none"
            print(row.format(port, instance, cell, corner, worst_modes, f"{load:.3f}", f"{limit:.3f}", pin_cap, verdict))
            rows += 1

    if rows != len(ports) * len(CORNERS):
        errors.append(f"{rows} of {len(ports) * len(CORNERS)} port and corner rows checked")
        failed = True
    for error in errors:
        print(f"FAIL {error}")
    print("PAD LOAD CHECK FAIL" if failed else "PAD LOAD CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError) as error:
        print(f"FAIL {error}")
        print("PAD LOAD CHECK FAIL")
        sys.exit(1)
