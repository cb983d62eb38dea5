#!/usr/bin/env python3
"""Sorts the kept nets of an ECO by what the router did to their wires.

Reads the NETS of the start DEF and of the routed DEF and prints one line a
net outside the changed list whose routing text differs: 'restore NAME' when
its segments and vias are those of the start once TAPER marks are set aside,
and 'moved NAME' when the router changed its shapes.
"""
import sys


def routes(path):
    found = {}
    inside = False
    name = None
    words = []
    with open(path) as source:
        for line in source:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                words = [text]
            else:
                words.append(text)
            if text.endswith(";"):
                joined = " ".join(words)
                start = joined.find("+ ROUTED")
                found[name] = joined[start:] if start >= 0 else ""
    if not found:
        sys.exit(f"FAIL no nets read from {path}")
    return found


def shapes(route):
    return sorted(route.replace(" TAPER", "").replace("+ ROUTED ", "").rstrip(" ;").split(" NEW "))


def main():
    start_path, routed_path, changed_path = sys.argv[1:4]
    start = routes(start_path)
    routed = routes(routed_path)
    changed = set(open(changed_path).read().split())
    for name, route in routed.items():
        if name in changed or name not in start or route == start[name]:
            continue
        if shapes(route) == shapes(start[name]):
            print(f"restore {name}")
        else:
            print(f"moved {name}")


if __name__ == "__main__":
    main()
