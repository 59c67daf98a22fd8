#!/usr/bin/env python3
# Routed H-tree wire on each layer

import re
import sys

# Wire off the H-tree's layers that counts as the via stack down to a pin
PIN_ACCESS_UM = 1.0


def fail(message):
    print(f"htree-layers: FAIL {message}", flush=True)
    sys.exit(1)


# Read the H-tree's nets and their layers, as the H-tree script listed them
def read_nets(path):
    nets = {}
    with open(path) as listing:
        for line in listing:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 3:
                fail(f"{path}: unparsed line '{line.rstrip()}'")
            nets[fields[0]] = None if fields[2] == "any" else set(fields[2:])
    if not nets:
        fail(f"{path} lists no net")
    return nets


# Sum the routed length of each listed net on each layer from the DEF's NETS section
def read_lengths(path, wanted):
    lengths = {name: {} for name in wanted}
    pins = {name: 0 for name in wanted}
    units = None
    net = None
    in_nets = False
    with open(path) as design:
        text = design.read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        fail(f"{path} has no UNITS line")
    units = float(match.group(1))
    for line in text.splitlines():
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        start = re.match(r"^\s*-\s+(\S+)", line)
        if start:
            name = start.group(1).replace("\\", "")
            net = name if name in lengths else None
            if net is not None:
                pins[net] += len(re.findall(r"\(\s*\S+\s+\S+\s*\)", line))
            continue
        if net is None:
            continue
        if "ROUTED" not in line and "NEW" not in line:
            pins[net] += len(re.findall(r"\(\s*\S+\s+\S+\s*\)", line))
            continue
        segment = re.search(r"(?:ROUTED|NEW)\s+(\S+)(?:\s+\d+)?\s+(\(.*)$", line)
        if not segment:
            continue
        layer = segment.group(1)
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.group(2))
        previous = None
        for x_text, y_text in points:
            x = previous[0] if x_text == "*" else float(x_text)
            y = previous[1] if y_text == "*" else float(y_text)
            if previous is not None:
                length = (abs(x - previous[0]) + abs(y - previous[1])) / units
                lengths[net][layer] = lengths[net].get(layer, 0.0) + length
            previous = (x, y)
    return lengths, pins


def main():
    if len(sys.argv) != 4:
        fail("usage: htree_layers.py HTREE_NETS DEF REPORT")
    nets = read_nets(sys.argv[1])
    lengths, pins = read_lengths(sys.argv[2], nets)
    lines = []
    strays = 0
    for name, layers in nets.items():
        routed = lengths[name]
        if not routed:
            fail(f"H-tree net {name} has no routed wire in {sys.argv[2]}")
        off = 0.0 if layers is None else sum(length for layer, length in routed.items() if layer not in layers)
        allowed = PIN_ACCESS_UM * pins[name]
        if off > allowed:
            strays += 1
        wanted = "any" if layers is None else "/".join(sorted(layers))
        spread = ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(routed.items()))
        lines.append(f"{name:28s} {wanted:6s} {pins[name]:3d} pins  off {off:6.1f} um (allowed {allowed:.1f})  {spread}")
    lines.append(f"nets off their layers beyond {PIN_ACCESS_UM:g} um a pin: {strays}")
    with open(sys.argv[3], "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"htree-layers: {'PASS' if not strays else 'FAIL'} {strays} of {len(nets)} nets off their layers")
    sys.exit(1 if strays else 0)


if __name__ == "__main__":
    main()
