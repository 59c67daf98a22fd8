#!/usr/bin/env python3
# Scan-in false path proof

import argparse
import re
import sys
import time

KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB[1-4]xp67)$")
INVERTER = re.compile(r"^(INVx\d+|INVxp\d+|CKINVDCx\w+)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d$")
LATCH = re.compile(r"^D[HL]Lx\d$")
KIT_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
TIE_OUTPUTS = {"TIEHIx1": "H", "TIELOx1": "L"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<mark>[()\[\]{},;.:=\#])
""", re.VERBOSE | re.DOTALL)


class ProofError(Exception):
    pass


class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits_of(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [(name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


# Split one netlist into tokens
def tokenize(text, source):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ProofError(f"{source}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind in ("name", "number", "mark"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, source):
        self.tokens = tokens
        self.source = source
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None, kind=None):
        token = self.peek()
        if (value is not None and token[1] != value) or (kind is not None and token[0] != kind) or token[0] == "end":
            expected = value or kind or "a token"
            raise ProofError(f"{self.source}:{token[2]}: expected {expected}, found {token[1]!r}")
        self.position += 1
        return token

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] != "module":
                raise ProofError(f"{self.source}:{token[2]}: unparsed text outside a module: {token[1]!r}")
            found.append(self.module())
        return found

    def module(self):
        name = self.take(kind="name")[1]
        module = Module(name, self.source)
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take(kind="name")[1])
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                break
            if token[1] in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token[1] == "assign":
                self.assign(module)
            elif token[0] == "name" and self.peek(1)[0] == "name" and self.peek(2)[1] == "(":
                self.instance(module)
            else:
                raise ProofError(f"{self.source}:{token[2]}: unparsed statement in {name} at {token[1]!r}")
        for port in module.ports:
            if port not in module.direction:
                raise ProofError(f"{self.source}: port {port} of {name} has no direction")
        return module

    def constant_int(self):
        token = self.take(kind="number")
        if not token[1].isdigit():
            raise ProofError(f"{self.source}:{token[2]}: expected a plain number, found {token[1]!r}")
        return int(token[1])

    def declaration(self, module):
        keyword = self.take()[1]
        span = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.constant_int()
            self.take(":")
            lsb = self.constant_int()
            self.take("]")
            span = (msb, lsb)
        while True:
            name = self.take(kind="name")[1]
            if span is not None:
                module.ranges[name] = span
            if keyword != "wire":
                module.direction[name] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def assign(self, module):
        line = self.take("assign")[2]
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                raise ProofError(f"{self.source}:{line}: assign of {len(right)} bits to {len(left)} bits")
            module.assigns.append((left, right, line))
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            break

    def instance(self, module):
        cell, line = self.take(kind="name")[1:]
        name = self.take(kind="name")[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise ProofError(f"{self.source}:{line}: instance {name} has a connection by position")
            self.take(".")
            pin = self.take(kind="name")[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins, line))

    # Bits of an expression, most significant first
    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                    raise ProofError(f"{self.source}:{token[2]}: replication is not supported")
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "number":
            self.take()
            match = re.fullmatch(r"(\d+)'[sS]?([bB])\s*([01xXzZ_]+)", token[1])
            if not match or len(match.group(3).replace("_", "")) != int(match.group(1)):
                raise ProofError(f"{self.source}:{token[2]}: unsupported constant {token[1]!r}")
            return [("const", value) for value in match.group(3).replace("_", "")]
        name = self.take(kind="name")[1]
        if self.peek()[1] != "[":
            return module.bits_of(name)
        self.take("[")
        first = self.constant_int()
        if self.peek()[1] == ":":
            self.take(":")
            second = self.constant_int()
            self.take("]")
            step = -1 if first >= second else 1
            bits = [(name, index) for index in range(first, second + step, step)]
        else:
            self.take("]")
            bits = [(name, first)]
        if name not in module.ranges:
            raise ProofError(f"{self.source}:{token[2]}: {name} is indexed but not declared as a vector")
        return bits


# One module with its nets joined across assign statements
class Netlist:
    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        self.connections = {}
        self.pin_nets = []
        for left, right, line in module.assigns:
            for target, source in zip(left, right):
                if target[0] == "const":
                    raise ProofError(f"{module.source}:{line}: assign to a constant")
                if source[0] == "const":
                    self.attach(target, ("const", source[1]))
                else:
                    self.join(target, source)
        for port in module.ports:
            for bit in module.bits_of(port):
                self.attach(bit, ("port", port, bit[1]))
        for number, (cell, name, pins, line) in enumerate(module.instances):
            child = library.get(cell)
            nets = {}
            for pin, bits in pins.items():
                if child is not None:
                    if pin not in child.direction:
                        raise ProofError(f"{module.source}:{line}: {name} connects {pin}, which {cell} does not have")
                    targets = child.bits_of(pin)
                    if len(targets) != len(bits):
                        raise ProofError(f"{module.source}:{line}: {name}.{pin} has {len(bits)} bits, the port {len(targets)}")
                elif len(bits) == 1:
                    targets = [(pin, None)]
                else:
                    targets = [(pin, index) for index in range(len(bits) - 1, -1, -1)]
                for bit, target in zip(bits, targets):
                    if bit[0] == "const":
                        nets[target] = ("const", bit[1])
                        continue
                    nets[target] = bit
                    self.attach(bit, ("pin", number, target))
            self.pin_nets.append(nets)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            bit, self.parent[bit] = self.parent[bit], root
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second
            self.connections.setdefault(second, []).extend(self.connections.pop(first, []))

    def attach(self, bit, connection):
        self.connections.setdefault(self.find(bit), []).append(connection)

    def net_of_pin(self, number, target):
        bit = self.pin_nets[number].get(target)
        if bit is None or bit[0] == "const":
            return bit
        return self.find(bit)

    def on_net(self, net):
        return self.connections.get(net, [])


def kit_kind(cell):
    match = KIT_CELL.match(cell)
    if not match:
        return None
    base = match.group(1)
    if BUFFER.match(base):
        return "buffer"
    if INVERTER.match(base):
        return "inverter"
    if SCAN_FLOP.match(base):
        return "scan_flop"
    if LATCH.match(base):
        return "latch"
    return "cell"


# Direction of one kit cell pin, None where the kit's naming leaves it open
def kit_pin_is_output(cell, pin):
    base = KIT_CELL.match(cell).group(1)
    if base in TIE_OUTPUTS:
        return pin == TIE_OUTPUTS[base]
    if re.match(r"DFFHQNV\dX|DFFHQNH2V2X", base):
        return None
    return pin in KIT_OUTPUTS


def count(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def bit_name(bit):
    return bit[0] if bit[1] is None else f"{bit[0]}[{bit[1]}]"


def place(context, text):
    return "/".join(context + (text,))


class Proof:
    def __init__(self, library, top, scan_in, scan_en, macro_prefix):
        self.library = library
        self.top = top
        self.scan_in = scan_in
        self.scan_en = scan_en
        self.macro_prefix = macro_prefix
        self.netlists = {}
        self.enable_memo = {}

    def netlist(self, name):
        if name not in self.netlists:
            self.netlists[name] = Netlist(self.library[name], self.library)
        return self.netlists[name]

    def check_cells(self):
        for module in self.library.values():
            seen = set()
            for cell, name, pins, line in module.instances:
                if name in seen:
                    raise ProofError(f"{module.source}:{line}: instance {name} appears twice in {module.name}")
                seen.add(name)
                if cell in self.library or KIT_CELL.match(cell) or cell.startswith(self.macro_prefix):
                    continue
                raise ProofError(f"{module.source}:{line}: module {cell} of instance {name} not found")

    # Follow one scan_in port to every scan flop SI it reaches
    def trace_port(self, bit):
        failures = []
        endpoints = []
        cells = 0
        start = self.netlist(self.top).find(bit)
        queue = [((), self.top, start, ("port",) + bit, [bit_name(bit)])]
        visited = set()
        while queue:
            context, module_name, net, entry, path = queue.pop()
            if (context, net) in visited:
                continue
            visited.add((context, net))
            netlist = self.netlist(module_name)
            module = netlist.module
            route = " > ".join(path)
            for connection in netlist.on_net(net):
                if connection == entry:
                    continue
                if connection[0] == "const":
                    failures.append(f"meets 1'b{connection[1]} in {place(context, module_name)}, via {route}")
                    continue
                if connection[0] == "port":
                    direction = module.direction[connection[1]]
                    failures.append(f"reaches {direction} port {place(context, bit_name(connection[1:]))}, via {route}")
                    continue
                number, target = connection[1], connection[2]
                cell, name, pins, line = module.instances[number]
                pin = bit_name(target)

                # Descend into a partition through its scan_in port only
                if cell in self.library:
                    if target[0] == self.scan_in and self.library[cell].direction[target[0]] == "input":
                        inner = self.netlist(cell).find(target)
                        queue.append((context + (name,), cell, inner, ("port",) + target,
                                      path + [place(context, f"{name}/{pin}")]))
                    else:
                        failures.append(f"reaches {place(context, name)}/{pin} ({cell}), via {route}")
                    continue

                # Pass buffers and inverters, stop at SI
                kind = kit_kind(cell)
                if kind in ("buffer", "inverter") and pin == "A":
                    cells += 1
                    output = netlist.net_of_pin(number, ("Y", None))
                    if output is None:
                        continue
                    if output[0] == "const":
                        failures.append(f"{place(context, name)} ({cell}) drives a constant, via {route}")
                        continue
                    queue.append((context, module_name, output, ("pin", number, ("Y", None)),
                                  path + [place(context, name)]))
                elif kind == "scan_flop" and pin == "SI":
                    endpoints.append((context, module_name, number, route))
                elif kind == "latch":
                    failures.append(f"stops at latch {place(context, name)}/{pin} ({cell}), "
                                    f"which is not argued as a lockup latch, via {route}")
                else:
                    failures.append(f"reaches {place(context, name)}/{pin} ({cell}), via {route}")
        return cells, endpoints, failures

    # Follow a scan flop SE back to the scan_en port
    def trace_enable(self, context, module_name, number):
        netlist = self.netlist(module_name)
        name = netlist.module.instances[number][1]
        net = netlist.net_of_pin(number, ("SE", None))
        if net is None:
            return 0, 0, f"SE of {place(context, name)} is not connected"
        if net[0] == "const":
            return 0, 0, f"SE of {place(context, name)} is tied to 1'b{net[1]}"
        key = (context, net)
        if key not in self.enable_memo:
            chain, failure = self.enable_chain(context, module_name, net)
            cells = sum(1 for kind in chain if kind != "port")
            inversions = chain.count("inverter")
            self.enable_memo[key] = (cells, inversions, failure)
        return self.enable_memo[key]

    def enable_chain(self, context, module_name, net):
        chain = []
        while True:
            netlist = self.netlist(module_name)
            module = netlist.module
            where = place(context, module_name)

            # Find the one driver of the net
            drivers = []
            for connection in netlist.on_net(net):
                if connection[0] == "const":
                    drivers.append(connection)
                elif connection[0] == "port":
                    if module.direction[connection[1]] != "output":
                        drivers.append(connection)
                else:
                    number, target = connection[1], connection[2]
                    cell, name = module.instances[number][:2]
                    if cell in self.library:
                        output = self.library[cell].direction[target[0]] != "input"
                    elif KIT_CELL.match(cell):
                        output = kit_pin_is_output(cell, target[0])
                    else:
                        output = None
                    if output is None:
                        return chain, (f"scan enable net in {where} meets {place(context, name)}/{bit_name(target)} "
                                       f"({cell}), whose direction is not known")
                    if output:
                        drivers.append(("pin", number, target))
            if len(drivers) != 1:
                return chain, f"scan enable net in {where} has {len(drivers)} drivers"
            driver = drivers[0]
            if driver[0] == "const":
                return chain, f"scan enable is tied to 1'b{driver[1]} in {where}"

            # Leave a partition through its input port
            if driver[0] == "port":
                port = bit_name(driver[1:])
                if not context:
                    if driver[1:] == (self.scan_en, None):
                        return chain, None
                    return chain, f"scan enable comes from top port {port}, not {self.scan_en}"
                parent_context = context[:-1]
                parent_name = self.module_at(parent_context)
                parent = self.netlist(parent_name)
                number = next(index for index, instance in enumerate(parent.module.instances)
                              if instance[1] == context[-1])
                upper = parent.net_of_pin(number, driver[1:])
                if upper is None or upper[0] == "const":
                    state = "not connected" if upper is None else "tied to a constant"
                    return chain, f"port {place(context, port)} is {state}"
                chain.append("port")
                context, module_name, net = parent_context, parent_name, upper
                continue

            # Pass back through a buffer or inverter
            cell, name = module.instances[driver[1]][:2]
            kind = kit_kind(cell)
            if kind not in ("buffer", "inverter") or driver[2] != ("Y", None):
                return chain, f"scan enable is driven by {place(context, name)}/{bit_name(driver[2])} ({cell})"
            source = netlist.net_of_pin(driver[1], ("A", None))
            if source is None or source[0] == "const":
                state = "open" if source is None else "tied to a constant"
                return chain, f"input of {place(context, name)} ({cell}) on the scan enable is {state}"
            chain.append(kind)
            net = source

    def module_at(self, context):
        module_name = self.top
        for name in context:
            module = self.library[module_name]
            module_name = next(instance[0] for instance in module.instances if instance[1] == name)
        return module_name


def read_sdc(path, scan_en):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ProofError(f"cannot read {path}: {error.strerror}")
    pattern = rf"^\s*set_case_analysis\s+0\s+\[get_ports\s+\{{?{re.escape(scan_en)}\}}?\]"
    if not re.search(pattern, text, re.MULTILINE):
        raise ProofError(f"{path} does not hold {scan_en} at 0 by case analysis")


def main():
    parser = argparse.ArgumentParser(description="Prove that the scan_in ports reach only scan flop SI pins.")
    parser.add_argument("netlists", nargs="+", help="top netlist first, then the partitions' netlists")
    parser.add_argument("--top", default="mtr_top")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--sdc", help="functional constraints that must hold the scan enable at 0")
    parser.add_argument("--macro-prefix", default="fakeram")
    arguments = parser.parse_args()
    started = time.time()
    tag = "[scan-in-proof]"

    try:
        # Read the constraints and netlists
        if arguments.sdc:
            read_sdc(arguments.sdc, arguments.scan_en)
            print(f"{tag} {arguments.sdc}: {arguments.scan_en} is held at 0 by case analysis")
        library = {}
        for path in arguments.netlists:
            try:
                with open(path) as handle:
                    text = handle.read()
            except OSError as error:
                raise ProofError(f"cannot read {path}: {error.strerror}")
            except UnicodeDecodeError:
                raise ProofError(f"cannot read {path}: not a text file")
            modules = Parser(tokenize(text, path), path).modules()
            if not modules:
                raise ProofError(f"{path} holds no module")
            for module in modules:
                if module.name in library:
                    raise ProofError(f"module {module.name} is defined in {library[module.name].source} and {path}")
                library[module.name] = module
            names = ", ".join(f"{module.name} ({len(module.instances)} instances)" for module in modules)
            print(f"{tag} read {path}: {names}")
        if arguments.top not in library:
            raise ProofError(f"top module {arguments.top} not found")
        top = library[arguments.top]
        if top.direction.get(arguments.scan_en) != "input":
            raise ProofError(f"{arguments.top} has no input port {arguments.scan_en}")
        if top.direction.get(arguments.scan_in) != "input":
            raise ProofError(f"{arguments.top} has no input port {arguments.scan_in}")
        proof = Proof(library, arguments.top, arguments.scan_in, arguments.scan_en, arguments.macro_prefix)
        proof.check_cells()
        partitions = [f"{name} ({cell})" for cell, name, pins, line in top.instances if cell in library]
        print(f"{tag} partitions of {arguments.top}: {', '.join(partitions) or 'none'}")

        # Trace every scan_in port
        failures = []
        total_endpoints = 0
        for bit in top.bits_of(arguments.scan_in):
            port = bit_name(bit)
            cells, endpoints, port_failures = proof.trace_port(bit)
            enable_cells = 0
            for context, module_name, number, route in endpoints:
                chain, inversions, failure = proof.trace_enable(context, module_name, number)
                flop = "/".join(context + (library[module_name].instances[number][1],))
                if failure is None and inversions % 2:
                    failure = f"inverted from {arguments.scan_en} by an odd number of inverters ({inversions})"
                if failure:
                    port_failures.append(f"SE of {flop} (reached via {route}): {failure}")
                enable_cells = max(enable_cells, chain)
            if not endpoints:
                port_failures.append("reaches no scan flop")
            flops = ["/".join(context + (library[module_name].instances[number][1],))
                     for context, module_name, number, _ in endpoints]
            shown = ", ".join(flops[:3]) + (f" and {len(flops) - 3} more" if len(flops) > 3 else "")
            enable = f"SE from {arguments.scan_en} through at most {count(enable_cells, 'cell')}" if endpoints else "no SE to check"
            print(f"{tag} {port}: {count(cells, 'buffering cell')} passed, {count(len(endpoints), 'SI endpoint')}"
                  f"{f' ({shown})' if shown else ''}, {enable}")
            for failure in port_failures:
                print(f"FAIL {port}: {failure}")
            failures.extend(port_failures)
            total_endpoints += len(endpoints)
    except ProofError as error:
        print(f"FAIL input: {error}")
        print(f"scan-in-proof: FAIL, the proof could not be run ({time.time() - started:.1f} s)")
        return 1

    seconds = time.time() - started
    ports = len(top.bits_of(arguments.scan_in))
    if failures:
        print(f"scan-in-proof: FAIL, {count(len(failures), 'failure')} on {ports} {arguments.scan_in} ports ({seconds:.1f} s)")
        return 1
    print(f"scan-in-proof: PASS, {ports} {arguments.scan_in} ports reach {total_endpoints} scan flop SI pins "
          f"only, each with SE from {arguments.scan_en} through buffers ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
