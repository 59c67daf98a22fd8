#!/usr/bin/env python3
# Scan shift simulation of stitched netlists

import argparse
import glob
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.environ.get("FLOW_ROOT", os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT_LIB = os.environ.get("FLOW_KIT_LIB", os.path.join(ROOT, "build", "kit", "lib"))
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, "tb", "sram", "*.v")))
# The kit's clock gate is a statetable, which the Liberty reader below does not turn
# into a model, so the testbench's own latch model is used
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "cells", "ICGx1_ASAP7_75t_R.v")
PARTITION_CHAINS = {"mtr_lookup": [0, 1], "mtr_meter": [2, 3, 4, 5, 6, 7, 8, 9]}
PATTERN_LENGTH = 96
SHIFT_PERIOD = {"clk": 1, "axi_clk": 2}


def log(message):
    print(f"[scan-shift] {message}", flush=True)


def fail(message):
    log(f"ERROR {message}")
    print("0 passed, 1 failed", flush=True)
    sys.exit(1)


# Translate a Liberty function into a Verilog expression; juxtaposed operands are ANDed
def liberty_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]|\S", text.replace('"', ""))
    out = []
    previous_ends_operand = False
    for token in tokens:
        if not re.fullmatch(r"[A-Za-z_0-9]+|[!*&+|^()]", token):
            fail(f"unparsed Liberty function {text}")
        starts_operand = re.fullmatch(r"[A-Za-z_0-9]+|[(!]", token) is not None
        if starts_operand and previous_ends_operand:
            out.append("&")
        out.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
        previous_ends_operand = re.fullmatch(r"[A-Za-z_0-9]+|\)", token) is not None
    return " ".join(out)


# Read the cells that the netlists use from the kit's Liberty (function and ff groups)
def read_cells(wanted):
    cells = {}
    files = sorted(glob.glob(os.path.join(KIT_LIB, "*_SS_*.lib")))
    if not files:
        fail(f"no Liberty files in {KIT_LIB}")
    for path in files:
        flavor = re.search(r"_(RVT|LVT|SLVT)_", path).group(1)
        suffix = {"RVT": "_R", "LVT": "_L", "SLVT": "_SL"}[flavor]
        if not any(name.endswith(suffix) for name in wanted - set(cells)):
            continue
        cell = None
        group = None
        depth = 0
        pending = ""
        for line in open(path):
            line = pending + line
            if line.rstrip().endswith("\\"):
                pending = line.rstrip()[:-1]
                continue
            pending = ""
            stripped = line.strip()
            match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
            if match and depth == 1:
                name = match.group(1)
                cell = {"pins": {}, "ff": None, "latch": False} if name in wanted and name not in cells else None
                if cell is not None:
                    cells[name] = cell
                group = None
            elif cell is not None and depth == 2:
                pin = re.match(r"pin\s*\(\s*\"?(\w+)\"?\s*\)", stripped)
                ff = re.match(r"ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)", stripped)
                if pin:
                    group = cell["pins"].setdefault(pin.group(1), {})
                elif ff:
                    cell["ff"] = {"state": ff.group(1), "inverse": ff.group(2)}
                    group = cell["ff"]
                elif re.match(r"(latch|statetable)\s*\(", stripped):
                    cell["latch"] = True
                    group = None
                elif stripped.endswith("{"):
                    group = None
            elif cell is not None and depth == 3 and group is not None:
                attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;", stripped)
                if attribute and attribute.group(1) in ("direction", "function", "clocked_on", "next_state",
                                                        "clear", "preset"):
                    group[attribute.group(1)] = attribute.group(2).strip('"')
            depth += line.count("{") - line.count("}")
    return cells


def cell_model(name, cell):
    pins = cell["pins"]
    ports = [pin for pin in pins if pins[pin].get("direction") in ("input", "output")]
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in ports:
        lines.append(f"  {pins[pin]['direction']} {pin};")
    ff = cell["ff"]
    if ff:
        if "clear" in ff or "preset" in ff:
            fail(f"{name} has an asynchronous clear or preset, which the models do not cover")
        clock = ff["clocked_on"].strip()
        if not re.fullmatch(r"\w+", clock):
            fail(f"{name} is clocked on {clock}, which the models do not cover")
        lines.append(f"  reg {ff['state']};")
        lines.append(f"  wire {ff['inverse']} = ~{ff['state']};")
        lines.append(f"  always @(posedge {clock}) {ff['state']} <= {liberty_expression(ff['next_state'])};")
    for pin in ports:
        if pins[pin]["direction"] == "output":
            if "function" not in pins[pin]:
                fail(f"{name}/{pin} has no function in the Liberty")
            lines.append(f"  assign {pin} = {liberty_expression(pins[pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def netlist_ports(path, module):
    text = open(path).read()
    start = text.find(f"module {module} ")
    if start < 0:
        fail(f"no module {module} in {path}")
    end = text.find("endmodule", start)
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);",
                                                text[start:end], re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    return ports


def netlist_masters(paths):
    masters = set()
    for path in paths:
        masters.update(re.findall(r"^\s*(\w+)\s+\S+\s*\(", open(path).read(), re.M))
    return masters - {"module", "input", "output", "wire", "assign"}


# Copy a netlist with instances renamed where a net has the same name, which Verilator rejects
def simulation_copy(path, work):
    text = open(path).read()
    nets = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+);", text, re.M))
    renamed = 0

    def rename(match):
        nonlocal renamed
        if match.group(2) not in nets:
            return match.group(0)
        renamed += 1
        return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"

    text = re.sub(r"^(\s*\w+\s+)(\S+)(\s*\()", rename, text, flags=re.M)
    copy = os.path.join(work, os.path.basename(os.path.dirname(path)) + "_" + os.path.basename(path))
    with open(copy, "w") as out:
        out.write(text)
    return copy, renamed


def read_chains(path):
    chains = []
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4:
            fail(f"{path}: unparsed line {line.strip()}")
        chains.append({"in": fields[0], "out": fields[1], "clock": fields[2], "length": int(fields[3])})
    return chains


def bit_index(port):
    match = re.fullmatch(r"\w+\[(\d+)\]", port)
    if not match:
        fail(f"scan port {port} is not a bus bit")
    return int(match.group(1))


def patterns(count, seed):
    # A walking one in zeros, then a pseudo-random sequence
    walking = [0] * 12 + [1] + [0] * 11
    generator = random.Random(seed)
    return walking + [generator.randint(0, 1) for _ in range(count - len(walking))]


def testbench(module, ports, chains):
    lines = ["module scan_tb;", "  logic clk = 1'b0;"]
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        vector = f"[{width - 1}:0] " if width > 1 else ""
        initial = " = '0" if direction == "input" and name != "clk" else ""
        if name != "clk":
            lines.append(f"  {kind} {vector}{name}{initial};")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in ports)
    lines.append(f"  {module} dut (\n{connections}\n  );")
    lines.append("  always #5 clk = ~clk;")
    lines.append("  integer errors [0:%d];" % (len(chains) - 1))
    lines.append("  integer first [0:%d];" % (len(chains) - 1))
    lines.append("  integer cycle = 0;")
    lines.append("  initial begin")
    lines.append("    scan_en = 1'b1;")
    if any(name == "rst_n" for _, name, _ in ports):
        lines.append("    rst_n = 1'b1;")
    for index in range(len(chains)):
        lines.append(f"    errors[{index}] = 0; first[{index}] = -1;")
    lines.append("  end")

    # Drive and sample at the falling edge, once per shift of each chain
    total = 0
    lines.append("  always @(negedge clk) begin")
    for index, chain in enumerate(chains):
        period = SHIFT_PERIOD[chain["clock"]]
        length = chain["length"]
        bits = patterns(PATTERN_LENGTH, 1000 + index)
        shifts = length + len(bits)
        total = max(total, (shifts + 1) * period)
        # SDFH loads the inverse of SI into QN, so an odd chain returns the pattern inverted
        invert = length % 2
        vector = "".join(str(bit) for bit in reversed(bits))
        lines.append(f"    if (cycle % {period} == 0) begin : chain_{index}")
        lines.append(f"      automatic integer shift = cycle / {period};")
        lines.append(f"      automatic logic [{len(bits) - 1}:0] pattern = {len(bits)}'b{vector};")
        lines.append(f"      if (shift >= {length} && shift < {shifts}) begin")
        lines.append(f"        if ({chain['out']} !== (pattern[shift - {length}] ^ 1'b{invert})) begin")
        lines.append(f"          if (first[{index}] < 0) first[{index}] = shift;")
        lines.append(f"          errors[{index}] = errors[{index}] + 1;")
        lines.append("        end")
        lines.append("      end")
        lines.append(f"      {chain['in']} <= shift < {len(bits)} ? pattern[shift] : 1'b0;")
        lines.append("    end")
    lines.append("    cycle = cycle + 1;")
    lines.append(f"    if (cycle % 2000 == 0) $display(\"cycle %0d of {total}\", cycle);")
    lines.append(f"    if (cycle > {total}) begin")
    for index, chain in enumerate(chains):
        label = f"chain {chain['in']} -> {chain['out']} ({chain['length']} flops on {chain['clock']})"
        lines.append(f"      if (errors[{index}] == 0) $display(\"PASS {label}\");")
        lines.append(f"      else $display(\"FAIL {label}: %0d of {len(bits)} bits wrong, first at shift %0d\","
                     f" errors[{index}], first[{index}]);")
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", total


# The routed netlist once the level is finished, else the stitched one
def level_netlist(build):
    final = os.path.join(build, "12_final.v")
    return final if os.path.exists(final) else os.path.join(build, "8_stitch.v")


def run_level(level, netlist, chains_path, work, threads):
    netlists = [netlist]
    chains = read_chains(chains_path)
    for chain in chains:
        if chain["clock"] not in SHIFT_PERIOD:
            fail(f"chain {chain['in']} on unknown clock {chain['clock']}")

    # Partition chains pass through the top's ports
    if level == "mtr_top":
        for partition, bits in PARTITION_CHAINS.items():
            path = level_netlist(os.path.join(ROOT, "build", partition))
            table = os.path.join(ROOT, "build", partition, "8_stitch.chains")
            if not os.path.exists(path) or not os.path.exists(table):
                fail(f"{partition} is not stitched, so the top cannot be simulated")
            netlists.append(path)
            inner = read_chains(table)
            for position, bit in enumerate(bits):
                chain = inner[position % len(inner)]
                chains.append({"in": f"scan_in[{bit}]", "out": f"scan_out[{bit}]", "clock": chain["clock"],
                               "length": chain["length"]})
        chains.sort(key=lambda chain: bit_index(chain["in"]))

    log(f"{level}: {len(chains)} chains, lengths from the stitch stage: "
        + ", ".join(f"{chain['in']} {chain['length']}" for chain in chains))
    masters = netlist_masters(netlists)
    kit_masters = {name for name in masters if "_ASAP7_75t_" in name}
    cells = read_cells(kit_masters - {"ICGx1_ASAP7_75t_R"})
    models = []
    for name in sorted(kit_masters):
        if name == "ICGx1_ASAP7_75t_R":
            continue
        if name not in cells:
            if name.startswith("TAPCELL") or name.startswith("FILLER") or name.startswith("DECAP"):
                models.append(f"module {name} ();\nendmodule")
                continue
            fail(f"{name} is not in the kit's Liberty")
        if cells[name]["latch"]:
            fail(f"{name} is a latch or clock gate without a model")
        models.append(cell_model(name, cells[name]))
    log(f"{level}: {len(models)} cell models written from Liberty")

    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    with open(os.path.join(work, "cells.v"), "w") as out:
        out.write("// Generated by scripts/scan_shift.py from the kit's Liberty\n\n")
        out.write("\n\n".join(models) + "\n")
    ports = netlist_ports(netlist, level)
    text, cycles = testbench(level, ports, chains)
    with open(os.path.join(work, "scan_tb.sv"), "w") as out:
        out.write(text)

    # Build and run
    copies = []
    for path in netlists:
        copy, renamed = simulation_copy(path, work)
        copies.append(copy)
        log(f"{level}: {path}: {renamed} instances renamed apart from their nets")
    sources = [os.path.join(work, "scan_tb.sv"), os.path.join(work, "cells.v"), CLOCK_GATE_MODEL] \
        + MACRO_MODELS + copies
    command = ["verilator", "--binary", "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-assign", "0", "--x-initial", "0",
               "-j", str(threads), "--Mdir", os.path.join(work, "obj"), "-CFLAGS", "-O1"] + sources
    log(f"{level}: building the simulation ({len(netlists)} netlists, {cycles} cycles)")
    build_log = os.path.join(work, "build.log")
    with open(build_log, "w") as out:
        if subprocess.run(command, stdout=out, stderr=subprocess.STDOUT).returncode != 0:
            print(open(build_log).read()[-3000:])
            fail(f"{level}: verilator failed, log in {build_log}")
    log(f"{level}: shifting")
    result = subprocess.run([os.path.join(work, "obj", "Vscan_tb")], capture_output=True, text=True,
                            timeout=1800)
    passed = failed = 0
    for line in result.stdout.splitlines():
        passed += line.startswith("PASS")
        failed += line.startswith("FAIL")
        if re.match(r"(PASS|FAIL|cycle) ", line):
            log(f"{level}: {line}")
    if passed + failed != len(chains):
        log(f"{level}: {len(chains) - passed - failed} chains without a result (exit {result.returncode})")
        print(result.stderr[-2000:])
        failed = len(chains) - passed
    return passed, failed


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through the scan chains of stitched netlists")
    parser.add_argument("levels", nargs="+", help="mtr_meter, mtr_lookup or mtr_top")
    parser.add_argument("--netlist", help="netlist to simulate instead of build/LEVEL/12_final.v, or 8_stitch.v "
                        "before the level is finished (one level)")
    parser.add_argument("--work", help="work directory instead of build/LEVEL/scan_shift")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if shutil.which("verilator") is None:
        fail("verilator is not installed")
    if (args.netlist or args.work) and len(args.levels) != 1:
        fail("--netlist and --work take one level")
    passed = failed = 0
    for level in args.levels:
        build = os.path.join(ROOT, "build", level)
        netlist = args.netlist or level_netlist(build)
        chains = os.path.join(build, "8_stitch.chains")
        for path in (netlist, chains):
            if not os.path.exists(path):
                fail(f"{path} is missing; run the stitch stage of {level}")
        level_passed, level_failed = run_level(level, netlist, chains, args.work or os.path.join(build, "scan_shift"),
                                               min(args.threads, 4))
        passed += level_passed
        failed += level_failed
    print(f"{passed} passed, {failed} failed", flush=True)
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
