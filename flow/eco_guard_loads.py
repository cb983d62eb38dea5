"""Wire capacitance of guarded nets before and after a metal-only change.

python3 flow/eco_guard_loads.py BEFORE.spef AFTER.spef NETS [--tolerance FF]

NETS lists one net a line (flow/eco_timing.tcl writes it). For each net, the
total capacitance of its *D_NET record (wire and coupling, scaled by the
file's *C_UNIT) in both files, in fF. Nets whose capacitance rises by more
than the tolerance (0.05 fF unless given) are listed and fail the check. A
net missing from either file, a file without *C_UNIT or a record that does
not parse fails too. Names are compared without escapes.
"""
import argparse
import sys

UNITS = {"FF": 1.0, "PF": 1e3}


def read(path):
    scale = None
    names = {}
    caps = {}
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in UNITS:
                    sys.exit(f"FAIL {path}: unread unit line: {line.strip()}")
                scale = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map:
                fields = line.split(None, 1)
                if len(fields) == 2 and fields[0][1:].isdigit():
                    names[fields[0]] = fields[1].strip()
                elif line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"FAIL {path}: unread net line: {line.strip()}")
                try:
                    value = float(fields[2])
                except ValueError:
                    sys.exit(f"FAIL {path}: unread net line: {line.strip()}")
                caps[names.get(fields[1], fields[1]).replace("\\", "")] = value
    if scale is None:
        sys.exit(f"FAIL {path}: no *C_UNIT line")
    if not caps:
        sys.exit(f"FAIL {path}: no *D_NET record")
    return {name: value * scale for name, value in caps.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("nets")
    parser.add_argument("--tolerance", type=float, default=0.05)
    args = parser.parse_args()
    before = read(args.before)
    after = read(args.after)
    with open(args.nets) as handle:
        nets = sorted({line.strip().replace("\\", "") for line in handle if line.strip()})
    if not nets:
        sys.exit(f"FAIL {args.nets}: no net")
    missing = [net for net in nets if net not in before or net not in after]
    if missing:
        sys.exit(f"FAIL {len(missing)} nets missing from a file: {' '.join(missing[:10])}")
    risen = []
    print(f"{'net':60s} {'before fF':>10s} {'after fF':>10s} {'change':>8s}")
    for net in nets:
        change = after[net] - before[net]
        print(f"{net:60s} {before[net]:10.3f} {after[net]:10.3f} {change:+8.3f}")
        if change > args.tolerance:
            risen.append((change, net))
    total = sum(after[net] - before[net] for net in nets)
    print(f"nets {len(nets)}, risen by more than {args.tolerance} fF: {len(risen)}, "
          f"fallen: {sum(1 for net in nets if after[net] < before[net] - args.tolerance)}, "
          f"largest rise {max(after[net] - before[net] for net in nets):+.3f} fF, sum of changes {total:+.3f} fF")
    for change, net in sorted(risen, reverse=True):
        print(f"RISEN {net} {change:+.3f} fF")
    if risen:
        print("GUARD LOADS FAIL")
        sys.exit(1)
    print("GUARD LOADS PASS")


if __name__ == "__main__":
    main()
