#!/usr/bin/env python3
import argparse
import re
import sys


def net_routes(path):
    routes = {}
    section = False
    name = None
    for line in open(path):
        if line.startswith("NETS "):
            section = True
            continue
        if line.startswith("END NETS"):
            break
        if not section:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            name = match.group(1)
            routes[name] = []
        elif name is not None and re.match(r"\s*(\+ ROUTED|NEW) ", line):
            routes[name].append(line.strip())
    if not section:
        raise SystemExit(f"rerouted_nets: no NETS section in {path}")
    return {net: sorted(lines) for net, lines in routes.items()}


def main():
    parser = argparse.ArgumentParser(description="nets whose routing differs between two DEF files")
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--changed-nets", required=True, help="nets_changed.txt of the change")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    base = net_routes(options.base)
    final = net_routes(options.changed)
    listed = {}
    for line in open(options.changed_nets):
        fields = line.split(maxsplit=2)
        if fields:
            listed[fields[0]] = fields[2].strip() if len(fields) > 2 else "pins changed"
    moved = sorted(net for net in final if base.get(net) != final[net])
    gone = sorted(net for net in base if net not in final)
    with open(options.out, "w") as handle:
        handle.write("net  reason\n")
        for net in moved:
            handle.write(f"{net}  {listed.get(net, 'moved by the router beside a changed net')}\n")
        for net in gone:
            handle.write(f"{net}  removed\n")
    neighbours = sum(1 for net in moved if net not in listed)
    print(f"rerouted_nets: {len(moved)} nets rerouted, {len(moved) - neighbours} of them changed by the change, "
          f"{neighbours} moved beside them, {len(gone)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
