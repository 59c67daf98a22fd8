#!/usr/bin/env python3
# Boundary fault in a copy of the top netlist

import argparse
import re

parser = argparse.ArgumentParser(description="Put a buffer chain in front of a partition pin, or move the pin to another net")
parser.add_argument("netlist")
parser.add_argument("faulty")
parser.add_argument("--instance", required=True)
parser.add_argument("--pin", required=True)
action = parser.add_mutually_exclusive_group(required=True)
action.add_argument("--chain", type=int, help="number of buffers")
action.add_argument("--net", help="net to connect instead")
parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
args = parser.parse_args()

text = open(args.netlist).read()

# Find the partition's connection
match = re.search(r"\n\s*\w+\s+" + re.escape(args.instance) + r"\s*\((.*?)\);", text, re.S)
if not match:
    raise SystemExit(f"{args.instance} not found in {args.netlist}")
connection = re.search(r"\." + re.escape(args.pin) + r"\((.*?)\)\s*(?=[,)]|$)", match.group(1), re.S)
if not connection:
    raise SystemExit(f"{args.instance} has no connection for {args.pin}")
net = connection.group(1).strip()
start = match.start(1) + connection.start(1)
end = match.start(1) + connection.end(1)

# Reconnect the pin
if args.net:
    text = text[:start] + args.net + text[end:]
    print(f"{args.instance}/{args.pin}: moved from {net} to {args.net}")
else:
    names = [f"flat_fault_{index}" for index in range(args.chain)]
    cells = []
    previous = net
    for index, name in enumerate(names):
        cells.append(f" {args.cell} flat_fault_buffer_{index} (.A({previous} ),\n    .Y({name}));\n")
        previous = name
    text = text[:start] + previous + text[end:]

    # Declare the nets after the header and add the cells at the end of the top module
    body_end = text.index("endmodule")
    text = text[:body_end] + "".join(cells) + text[body_end:]
    header_end = text.index(");", text.index("module")) + 2
    text = text[:header_end] + "".join(f"\n wire {name};" for name in names) + text[header_end:]
    print(f"{args.instance}/{args.pin}: {args.chain} x {args.cell} inserted after {net}")

open(args.faulty, "w").write(text)
