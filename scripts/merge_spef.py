# Flat SPEF of mtr_top and its partitions

import argparse
import gzip
import os
import sys
import time

UNIT_SCALES = {
    "T_UNIT": {"NS": 1e-9, "PS": 1e-12},
    "C_UNIT": {"PF": 1e-12, "FF": 1e-15},
    "R_UNIT": {"OHM": 1.0, "KOHM": 1e3},
    "L_UNIT": {"HENRY": 1.0, "MH": 1e-3, "UH": 1e-6},
}
HEADER_KEYS = ("SPEF", "DESIGN", "DATE", "VENDOR", "PROGRAM", "VERSION", "DESIGN_FLOW",
               "DIVIDER", "DELIMITER", "BUS_DELIMITER", "T_UNIT", "C_UNIT", "R_UNIT", "L_UNIT")
UNSUPPORTED = ("R_NET", "D_PNET", "R_PNET", "DEFINE", "PDEFINE", "PHYSICAL_PORTS", "VARIATION_PARAMETERS")


class MergeError(Exception):
    pass


def say(message):
    print(f"merge_spef: {message}", flush=True)


def open_text(path, mode="r"):
    if path.endswith(".gz"):
        return gzip.open(path, mode + "t", encoding="latin-1")
    return open(path, mode, encoding="latin-1")


def is_keyword(token):
    return len(token) > 1 and token[0] == "*" and token[1].isalpha()


def is_index(token):
    return len(token) > 1 and token[0] == "*" and token[1:].isdigit()


def plain(name):
    return name.replace("\\", "")


def split_last(token, delimiter):
    # An escaped delimiter belongs to the name, so look past it
    position = token.rfind(delimiter)
    while position > 0 and token[position - 1] == "\\":
        position = token.rfind(delimiter, 0, position - 1)
    if position <= 0:
        return None, None
    return token[:position], token[position + 1:]


def parse_value(text):
    parts = text.split(":")
    if len(parts) not in (1, 3):
        raise ValueError(text)
    return [float(part) for part in parts]


def number(text):
    try:
        parse_value(text)
    except ValueError:
        return False
    return True


def format_value(values):
    return ":".join(f"{value:.9g}" for value in values)


def scaled(text, factor):
    if factor == 1.0:
        return text
    return format_value([value * factor for value in parse_value(text)])


# Header, name map and ports of one file, and a reader of its nets
class Spef:

    def __init__(self, path):
        self.path = path
        self.header = {}
        self.header_lines = []
        self.name_map = {}
        self.ports = []
        self.supply_lines = []
        self.line_number = 0
        self.pending = None
        self.handle = None

    def fail(self, message):
        raise MergeError(f"{self.path}:{self.line_number}: {message}")

    def lines(self):
        for line in self.handle:
            self.line_number += 1
            if "//" in line:
                line = line[:line.index("//")]
            tokens = line.split()
            if tokens:
                yield tokens

    # Read up to the first net
    def open(self):
        self.handle = open_text(self.path)
        self.line_number = 0
        self.stream = self.lines()
        section = None
        for tokens in self.stream:
            head = tokens[0]
            if is_keyword(head):
                key = head[1:]
                if key == "D_NET":
                    self.pending = tokens
                    break
                if key in UNSUPPORTED:
                    self.fail(f"*{key} is not supported")
                if key in HEADER_KEYS:
                    self.header[key] = tokens[1:]
                    self.header_lines.append(" ".join(tokens))
                    section = None
                elif key in ("NAME_MAP", "PORTS"):
                    section = key
                elif key in ("POWER_NETS", "GROUND_NETS"):
                    section = key
                    self.supply_lines.append(tokens)
                else:
                    self.fail(f"unknown keyword {head}")
            elif section == "NAME_MAP" and is_index(head) and len(tokens) == 2:
                self.name_map[int(head[1:])] = tokens[1]
            elif section == "PORTS" and len(tokens) >= 2 and tokens[1] in ("I", "O", "B"):
                self.ports.append(tokens)
            elif section in ("POWER_NETS", "GROUND_NETS"):
                self.supply_lines[-1].extend(tokens)
            else:
                self.fail(f"unparsed line: {' '.join(tokens)}")
        self.check_header()

    def check_header(self):
        for key in ("DIVIDER", "DELIMITER", "C_UNIT", "R_UNIT"):
            if key not in self.header:
                self.fail(f"no *{key} in the header")
        self.divider = self.header["DIVIDER"][0]
        self.delimiter = self.header["DELIMITER"][0]
        self.bus = "".join(self.header.get("BUS_DELIMITER", ["[", "]"]))
        self.units = {}
        for key, table in UNIT_SCALES.items():
            if key not in self.header:
                continue
            words = self.header[key]
            if len(words) != 2 or words[1].upper() not in table:
                self.fail(f"*{key} {' '.join(words)} is not a known unit")
            try:
                self.units[key] = float(words[0]) * table[words[1].upper()]
            except ValueError:
                self.fail(f"*{key} {' '.join(words)} is not a known unit")

    def close(self):
        self.handle.close()
        self.handle = None

    def name(self, token):
        if is_index(token):
            index = int(token[1:])
            if index not in self.name_map:
                self.fail(f"{token} is not in the name map")
            return self.name_map[index]
        return token

    # Yield each net as (name, total, conn, caps, resistors, inductors)
    def nets(self):
        tokens = self.pending
        self.pending = None
        while tokens is not None:
            if tokens[0] != "*D_NET":
                if is_keyword(tokens[0]) and tokens[0][1:] in UNSUPPORTED:
                    self.fail(f"{tokens[0]} is not supported")
                self.fail(f"unparsed line: {' '.join(tokens)}")
            if len(tokens) not in (3, 5) or (len(tokens) == 5 and tokens[3] != "*V"):
                self.fail(f"unparsed net header: {' '.join(tokens)}")
            try:
                parse_value(tokens[2])
            except ValueError:
                self.fail(f"unparsed total capacitance: {' '.join(tokens)}")
            net = [tokens[1], tokens[2], [], [], [], []]
            section = None
            ended = False
            for tokens in self.stream:
                head = tokens[0]
                if head == "*END":
                    ended = True
                    break
                if head in ("*CONN", "*CAP", "*RES", "*INDUC") and len(tokens) == 1:
                    section = head
                elif section == "*CONN" and head in ("*P", "*I") and len(tokens) >= 3:
                    net[2].append(tokens)
                elif section == "*CONN" and head == "*N" and len(tokens) >= 2:
                    net[2].append(tokens)
                elif section == "*CAP" and len(tokens) in (3, 4) and head.isdigit() and number(tokens[-1]):
                    net[3].append(tokens)
                elif section in ("*RES", "*INDUC") and len(tokens) == 4 and head.isdigit() and number(tokens[-1]):
                    net[4 if section == "*RES" else 5].append(tokens)
                else:
                    self.fail(f"unparsed line in net {net[0]}: {' '.join(tokens)}")
            if not ended:
                self.fail(f"net {net[0]} has no *END")
            yield net
            tokens = next(self.stream, None)


# Conversion factors from one file's units to the output's
def unit_factors(source, target):
    factors = {}
    for key in UNIT_SCALES:
        if key in source.units and key in target.units:
            factors[key] = source.units[key] / target.units[key]
            if abs(factors[key] - 1.0) < 1e-9:
                factors[key] = 1.0
        elif key in source.units or key in target.units:
            if key in ("C_UNIT", "R_UNIT"):
                raise MergeError(f"{source.path} and {target.path} do not both give *{key}")
            factors[key] = 1.0
        else:
            factors[key] = 1.0
    return factors


def conn_values(tokens, factors):
    result = tokens[:3] if tokens[0] != "*N" else tokens[:2]
    position = len(result)
    while position < len(tokens):
        key = tokens[position]
        if key == "*L" and position + 1 < len(tokens):
            result += [key, scaled(tokens[position + 1], factors["C_UNIT"])]
            position += 2
        elif key == "*S" and position + 2 < len(tokens):
            result += [key] + [scaled(value, factors["T_UNIT"]) for value in tokens[position + 1:position + 3]]
            position += 3
        elif key == "*C" and position + 2 < len(tokens):
            result += tokens[position:position + 3]
            position += 3
        elif key == "*D" and position + 1 < len(tokens):
            result += tokens[position:position + 2]
            position += 2
        else:
            raise ValueError(" ".join(tokens))
    return result


def node_number(token, net_token, delimiter):
    head, tail = split_last(token, delimiter)
    if head == net_token and tail.isdigit():
        return int(tail)
    return -1


# Highest internal node number of a net, -1 without internal nodes
def highest_node(net, delimiter):
    highest = -1
    for tokens in net[3]:
        for token in tokens[1:-1]:
            highest = max(highest, node_number(token, net[0], delimiter))
    for group in (net[4], net[5]):
        for tokens in group:
            highest = max(highest, node_number(tokens[1], net[0], delimiter), node_number(tokens[2], net[0], delimiter))
    for tokens in net[2]:
        if tokens[0] == "*N":
            highest = max(highest, node_number(tokens[1], net[0], delimiter))
    return highest


# Nets named like an instance lose their internal nodes in read_spef, which looks for an
# instance first, so they are found before anything is written.
class NameClashes:
    def __init__(self, spef):
        self.spef = spef
        self.instances = set()
        self.nets = []

    def add(self, net):
        for tokens in net[2]:
            if tokens[0] == "*I":
                head, _ = split_last(tokens[1], self.spef.delimiter)
                if head is not None:
                    self.instances.add(plain(self.spef.name(head)))
        if highest_node(net, self.spef.delimiter) >= 0:
            self.nets.append(net[0])

    def error(self):
        clashes = sorted({plain(self.spef.name(token)) for token in self.nets} & self.instances)
        if not clashes:
            return None
        return (f"{self.spef.path}: {len(clashes)} nets with internal nodes share their name with an instance, "
                f"so read_spef would take their nodes for pins, first: {' '.join(clashes[:5])}")


# One placement of a partition, with its prefix and the joins at its ports
class Partition:

    def __init__(self, instance, spef, output, index_offset):
        self.instance = instance
        self.spef = spef
        self.index_offset = index_offset
        self.divider = output.divider
        self.delimiter = output.delimiter
        self.translate = spef.divider != output.divider or spef.delimiter != output.delimiter
        self.factors = unit_factors(spef, output)
        self.port_nodes = {}
        self.net_joins = {}
        self.merged = []
        self.unconnected = []

    def name(self, text):
        if not self.translate:
            return text
        result = []
        escaped = False
        for character in text:
            if escaped:
                result.append(character)
                escaped = False
            elif character == "\\":
                result.append(character)
                escaped = True
            elif character == self.spef.divider:
                result.append(self.divider)
            elif character in (self.divider, self.delimiter):
                result.append("\\" + character)
            else:
                result.append(character)
        return "".join(result)

    def rename(self, token):
        if is_index(token):
            return f"*{int(token[1:]) + self.index_offset}"
        return self.instance + self.divider + self.name(token)

    def node(self, token):
        head, tail = split_last(token, self.spef.delimiter)
        if head is None:
            port = plain(self.spef.name(token))
            if port not in self.port_nodes:
                self.spef.fail(f"node {token} names port {port}, which has no net")
            return self.port_nodes[port]
        if tail.isdigit() and head in self.net_joins:
            target, base = self.net_joins[head]
            return f"{target}{self.delimiter}{base + int(tail)}"
        return self.rename(head) + self.delimiter + tail

    def conn(self, tokens):
        try:
            tokens = conn_values(tokens, self.factors)
        except ValueError:
            raise MergeError(f"{self.spef.path}: unparsed connection: {' '.join(tokens)}")
        return [tokens[0], self.node(tokens[1])] + tokens[2:]

    def values(self, tokens, key):
        return [tokens[0]] + [self.node(token) for token in tokens[1:-1]] + [scaled(tokens[-1], self.factors[key])]


# Ground the coupling capacitors on a port net's leaf pins
# read_spef counts a coupling capacitor only at a node of the net being read, and takes a
# leaf pin for a node of the partition's own net, not of the top net that it joins. Those
# capacitors are written to ground instead, which is how read_spef takes every coupling
# capacitor unless -keep_capacitive_coupling is given.
def grounded(net, counts):
    pins = {tokens[1] for tokens in net[2] if tokens[0] == "*I"}
    caps = []
    for tokens in net[3]:
        if len(tokens) == 4 and (tokens[1] in pins or tokens[2] in pins):
            tokens = [tokens[0], tokens[1] if tokens[1] in pins else tokens[2], tokens[3]]
            counts["grounded"] += 1
        caps.append(tokens)
    return caps


def total_of(texts):
    sums = [0.0, 0.0, 0.0]
    triple = False
    for text in texts:
        values = parse_value(text)
        if len(values) == 3:
            triple = True
        else:
            values = values * 3
        sums = [total + value for total, value in zip(sums, values)]
    return format_value(sums if triple else sums[:1])


def write_net(output, name, total, conn, caps, resistors, inductors):
    lines = [f"*D_NET {name} {total}", "*CONN"]
    lines += [" ".join(tokens) for tokens in conn]
    for section, group in (("*CAP", caps), ("*RES", resistors), ("*INDUC", inductors)):
        if group:
            lines.append(section)
            lines += [f"{number} {' '.join(tokens)}" for number, tokens in enumerate(group, 1)]
    lines.append("*END")
    output.write("\n".join(lines) + "\n\n")


def parse_blocks(texts):
    blocks = []
    for text in texts:
        instance, separator, path = text.partition("=")
        if not separator or not instance or not path:
            raise MergeError(f"--block {text} is not INSTANCE=FILE")
        if instance in [block[0] for block in blocks]:
            raise MergeError(f"instance {instance} is given twice")
        blocks.append((instance, path))
    return blocks


def merge(top_path, blocks, output_path):
    start = time.time()
    errors = []
    instances = [instance for instance, _ in blocks]

    # Scan the top for the partition pins
    say(f"reading {top_path}")
    top = Spef(top_path)
    top.open()
    part_heads = {}
    for index, name in top.name_map.items():
        if plain(name) in instances:
            part_heads[f"*{index}"] = plain(name)
    for instance in instances:
        part_heads[instance] = instance
    pins = {}
    pin_tokens = {}
    join_nets = {}
    top_nets = 0
    clashes = NameClashes(top)
    for net in top.nets():
        top_nets += 1
        clashes.add(net)
        for tokens in net[2]:
            if tokens[0] != "*I":
                continue
            head, tail = split_last(tokens[1], top.delimiter)
            if head not in part_heads:
                continue
            key = (part_heads[head], plain(tail))
            if key in pins:
                errors.append(f"partition pin {key[0]}:{key[1]} is on top nets {pins[key]} and {net[0]}")
            pins[key] = net[0]
            pin_tokens[tokens[1]] = key
        if any(tokens[1] in pin_tokens for tokens in net[2] if tokens[0] == "*I"):
            join_nets[net[0]] = max(highest_node(net, top.delimiter), 0)
    top.close()
    if clashes.error():
        errors.append(clashes.error())
    say(f"top: {top_nets} nets, {len(pins)} partition pins on {len(join_nets)} nets")

    # Scan each partition file once for its port nets
    files = {}
    for instance, path in blocks:
        if path in files:
            continue
        say(f"reading {path}")
        spef = Spef(path)
        spef.open()
        port_nets = {}
        count = 0
        clashes = NameClashes(spef)
        for net in spef.nets():
            count += 1
            clashes.add(net)
            ports = [tokens for tokens in net[2] if tokens[0] == "*P"]
            if not ports:
                continue
            if len(ports) > 1:
                errors.append(f"{path}: net {spef.name(net[0])} reaches {len(ports)} ports, a feedthrough is not merged")
                continue
            net.append(plain(spef.name(ports[0][1])))
            net.append(max(highest_node(net, spef.delimiter), 0))
            port_nets[net[6]] = net
        spef.close()
        if clashes.error():
            errors.append(clashes.error())
        if spef.bus != top.bus:
            errors.append(f"{path} has bus delimiters {spef.bus}, the top {top.bus}")
        files[path] = (spef, port_nets, count)
        say(f"{path}: {count} nets, {len(port_nets)} port nets, design {' '.join(spef.header.get('DESIGN', ['?']))}")

    # Join each port net to the top net on its pin
    partitions = []
    index_offset = max(top.name_map, default=0)
    counters = dict(join_nets)
    for instance, path in blocks:
        spef, port_nets, _ = files[path]
        partition = Partition(instance, spef, top, index_offset)
        index_offset += max(spef.name_map, default=0)
        for port, net in port_nets.items():
            if (instance, port) in pins:
                target = pins[(instance, port)]
                junction = counters[target] + 1
                partition.port_nodes[port] = f"{target}{top.delimiter}{junction}"
                partition.net_joins[net[0]] = (target, junction + 1)
                partition.net_joins[spef.name(net[0])] = (target, junction + 1)
                counters[target] = junction + 1 + net[7]
                partition.merged.append((target, net))
            else:
                partition.port_nodes[port] = f"{partition.rename(net[0])}{top.delimiter}{net[7] + 1}"
                partition.unconnected.append(port)
        for key, net_name in pins.items():
            if key[0] == instance and key[1] not in port_nets:
                errors.append(f"top net {top.name(net_name)} reaches {instance}:{key[1]}, which has no partition net")
        if not partition.merged:
            errors.append(f"{instance} is on no top net")
        partitions.append(partition)
        say(f"{instance}: {len(partition.merged)} port nets joined to the top, {len(partition.unconnected)} left unconnected")
        if partition.unconnected:
            say(f"{instance}: unconnected at the top: {' '.join(sorted(partition.unconnected)[:10])}"
                + (" ..." if len(partition.unconnected) > 10 else ""))
    if errors:
        raise MergeError("\n".join(errors))

    # Gather the partition side of every joined top net
    joins = {}
    for partition in partitions:
        for target, net in partition.merged:
            joins.setdefault(target, []).append((partition, net))
    pin_nodes = {}
    for partition in partitions:
        for port, node in partition.port_nodes.items():
            pin_nodes[(partition.instance, port)] = node

    def top_node(token):
        if token in pin_tokens:
            return pin_nodes[pin_tokens[token]]
        head, tail = split_last(token, top.delimiter)
        if head in part_heads:
            key = (part_heads[head], plain(tail))
            if key not in pin_nodes:
                top.fail(f"node {token} is a partition pin on no net")
            return pin_nodes[key]
        return token

    # Write the header and the name map
    temporary = f"{output_path}.{os.getpid()}.part"
    say(f"writing {output_path}")
    output = gzip.open(temporary, "wt", encoding="latin-1") if output_path.endswith(".gz") else open_text(temporary, "w")
    output.write(f"// Generated by scripts/merge_spef.py from {top_path} and "
                 + ", ".join(f"{instance}={path}" for instance, path in blocks) + "\n")
    for line in top.header_lines:
        if line.startswith("*PROGRAM"):
            line = '*PROGRAM "merge_spef.py"'
        output.write(line + "\n")
    if top.name_map or any(partition.spef.name_map for partition in partitions):
        output.write("\n*NAME_MAP\n")
    output.write("".join(f"*{index} {name}\n" for index, name in sorted(top.name_map.items())))
    for partition in partitions:
        output.write("".join(f"*{index + partition.index_offset} {partition.instance}{top.divider}{partition.name(name)}\n"
                             for index, name in sorted(partition.spef.name_map.items())))
    for tokens in top.supply_lines:
        output.write("\n" + " ".join(tokens) + "\n")
    if top.ports:
        output.write("\n*PORTS\n" + "".join(" ".join(tokens) + "\n" for tokens in top.ports))
    output.write("\n")

    # Copy the top's nets, joined with the port nets at their pins
    top.open()
    written = 0
    counts = {"grounded": 0}
    for net in top.nets():
        written += 1
        name, total, conn, caps, resistors, inductors = net
        caps = [[top_node(token) for token in tokens[1:-1]] + tokens[-1:] for tokens in caps]
        resistors = [[top_node(token) for token in tokens[1:-1]] + tokens[-1:] for tokens in resistors]
        inductors = [[top_node(token) for token in tokens[1:-1]] + tokens[-1:] for tokens in inductors]
        if name not in joins:
            write_net(output, name, total, conn, caps, resistors, inductors)
            continue
        conn = [tokens for tokens in conn if tokens[1] not in pin_tokens]
        totals = [total]
        for partition, port_net in joins[name]:
            totals.append(scaled(port_net[1], partition.factors["C_UNIT"]))
            conn += [partition.conn(tokens) for tokens in port_net[2] if tokens[0] != "*P"]
            caps += [partition.values(tokens, "C_UNIT")[1:] for tokens in grounded(port_net, counts)]
            resistors += [partition.values(tokens, "R_UNIT")[1:] for tokens in port_net[4]]
            inductors += [partition.values(tokens, "L_UNIT")[1:] for tokens in port_net[5]]
        write_net(output, name, total_of(totals), conn, caps, resistors, inductors)
    top.close()
    say(f"top: {written} nets written, {len(joins)} of them joined, "
        f"{counts['grounded']} coupling capacitors on partition pins grounded")

    # Copy every placement of the partitions
    for partition in partitions:
        spef = partition.spef
        spef.open()
        copied = 0
        for net in spef.nets():
            if net[0] in partition.net_joins:
                continue
            name, total, conn, caps, resistors, inductors = net
            write_net(output, partition.rename(name), scaled(total, partition.factors["C_UNIT"]),
                      [partition.conn(tokens) for tokens in conn if tokens[0] != "*P"],
                      [partition.values(tokens, "C_UNIT")[1:] for tokens in caps],
                      [partition.values(tokens, "R_UNIT")[1:] for tokens in resistors],
                      [partition.values(tokens, "L_UNIT")[1:] for tokens in inductors])
            copied += 1
        spef.close()
        written += copied
        say(f"{partition.instance}: {copied} nets written")
    output.close()
    os.replace(temporary, output_path)
    say(f"wrote {written} nets to {output_path}, {os.path.getsize(output_path) / 1e6:.1f} MB in {time.time() - start:.1f} s")


def main():
    parser = argparse.ArgumentParser(description="Merge the SPEF of mtr_top and its partitions into one flat SPEF")
    parser.add_argument("--top", required=True, help="SPEF of the top level")
    parser.add_argument("--block", action="append", default=[], metavar="INSTANCE=FILE",
                        help="SPEF of one partition placement, by instance path")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        merge(args.top, parse_blocks(args.block), args.output)
    except (MergeError, OSError, ValueError) as error:
        for line in str(error).splitlines()[:20]:
            print(f"merge_spef: error: {line}", file=sys.stderr, flush=True)
        if os.path.exists(f"{args.output}.{os.getpid()}.part"):
            os.remove(f"{args.output}.{os.getpid()}.part")
        print("merge_spef: FAIL", flush=True)
        sys.exit(1)


if __name__ == "__main__":
    main()
