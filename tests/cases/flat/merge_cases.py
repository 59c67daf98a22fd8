# SPEF merge cases on the tiny design

import importlib.util
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
SCRIPT = os.path.join(ROOT, "scripts", "merge_spef.py")
TINY = os.path.join(HERE, "tiny")
INSTANCES = ["u_lookup", "u_meter0", "u_meter1", "u_meter2", "u_meter3"]

spec = importlib.util.spec_from_file_location("merge_spef", SCRIPT)
merge_spef = importlib.util.module_from_spec(spec)
spec.loader.exec_module(merge_spef)

work = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "flat", "check", "merge_cases")
os.makedirs(work, exist_ok=True)
passed = 0
failed = 0


def report(name, ok, detail):
    global passed, failed
    print(f"[merge_cases] {name}: {'PASS' if ok else 'FAIL'}, {detail}", flush=True)
    if ok:
        passed += 1
    else:
        failed += 1


def source(level):
    return open(os.path.join(TINY, level, "SS.spef")).read()


def write(name, text):
    path = os.path.join(work, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(output, top=None, lookup=None, meter=None, extra=()):
    top = top or os.path.join(TINY, "top", "SS.spef")
    lookup = lookup or os.path.join(TINY, "lookup", "SS.spef")
    meter = meter or os.path.join(TINY, "meter", "SS.spef")
    arguments = [sys.executable, SCRIPT, "--top", top, "--block", f"u_lookup={lookup}"]
    arguments += [item for index in range(4) for item in ("--block", f"u_meter{index}={meter}")]
    arguments += list(extra) + ["--output", os.path.join(work, output)]
    result = subprocess.run(arguments, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# Read a merged file back into plain names
def read_back(path):
    spef = merge_spef.Spef(path)
    spef.open()
    nets = {}
    for net in spef.nets():
        name = spef.name(net[0])
        if name in nets:
            raise merge_spef.MergeError(f"net {name} written twice")

        def node(token):
            head, tail = merge_spef.split_last(token, spef.delimiter)
            if head is None:
                return spef.name(token)
            return spef.name(head) + ":" + tail

        nets[name] = {
            "total": merge_spef.parse_value(net[1])[0],
            "conn": [(tokens[0], node(tokens[1])) for tokens in net[2]],
            "caps": [([node(token) for token in tokens[1:-1]], float(tokens[-1])) for tokens in net[3]],
            "resistors": [(node(tokens[1]), node(tokens[2]), float(tokens[3])) for tokens in net[4]],
        }
    spef.close()
    return spef, nets


# Every pin of a net must reach the others through its resistors
def connected(net):
    pins = [name for kind, name in net["conn"] if kind in ("*I", "*P")]
    links = {}
    for first, second, _ in net["resistors"]:
        links.setdefault(first, set()).add(second)
        links.setdefault(second, set()).add(first)
    if len(pins) < 2:
        return True
    seen = {pins[0]}
    stack = [pins[0]]
    while stack:
        for other in links.get(stack.pop(), ()):
            if other not in seen:
                seen.add(other)
                stack.append(other)
    return all(pin in seen for pin in pins)


def expect_failure(name, message, **arguments):
    output = f"{name}.spef"
    code, text = run(output, **arguments)
    left = os.path.exists(os.path.join(work, output)) or any(
        entry.startswith(output + ".") for entry in os.listdir(work))
    ok = code != 0 and re.search(message, text) is not None and "merge_spef: FAIL" in text and not left
    errors = [line for line in text.splitlines() if "error:" in line]
    report(name, ok, errors[0] if errors else f"exit {code}, no error line")


# Merge the tiny case
print("[merge_cases] merging the tiny case", flush=True)
code, text = run("tiny.spef")
if code != 0:
    report("tiny", False, text.strip().splitlines()[-1])
    sys.exit(1)
spef, nets = read_back(os.path.join(work, "tiny.spef"))
report("tiny", len(nets) == 31, f"{len(nets)} nets written, 31 expected")

# Check the joined nets
leftover = [name for name, net in nets.items()
            for _, node in net["conn"] + [(None, pin) for resistor in net["resistors"] for pin in resistor[:2]]
            if re.match(r"^u_(lookup|meter\d):[^/]", node)]
report("partition pins gone", not leftover, f"{len(leftover)} nodes still on a partition pin")
ports = [name for name, net in nets.items() for kind, node in net["conn"] if kind == "*P"]
report("ports", sorted(ports) == ["axi_clk", "clk", "din", "dout"], f"ports {sorted(ports)}")
clock = nets["clk_tree"]
loads = sorted(node for kind, node in clock["conn"] if kind == "*I")
expected = sorted(["clk_buf:Y", "top_reg:CLK", "top_cap:CLK", "u_lookup/reg_q:CLK"]
                  + [f"u_meter{index}/reg_q:CLK" for index in range(4)])
report("clock net", loads == expected and abs(clock["total"] - 17.0) < 1e-9,
       f"{len(loads)} pins, total {clock['total']} fF (7 + 2 + 4 x 2 expected)")
chain = nets["lk_out"]
resistance = sorted(value for _, _, value in chain["resistors"])
pins = sorted(node for kind, node in chain["conn"] if kind == "*I")
report("lookup to meter", pins == ["u_lookup/out_buf:Y", "u_meter0/in_buf:A"]
       and resistance == [300.0, 300.0, 400.0, 400.0, 500.0, 500.0] and abs(chain["total"] - 7.0) < 1e-9,
       f"pins {pins}, resistors {resistance} ohm, total {chain['total']} fF")
broken = [name for name, net in nets.items() if not connected(net)]
report("connectivity", not broken, f"{len(broken)} nets with a pin cut off the resistors: {broken[:5]}")
kept = nets.get("u_meter2/spare_in")
report("unconnected port", kept is not None and not [kind for kind, _ in kept["conn"] if kind == "*P"]
       and "u_meter2/spare_in:2" in [pin for resistor in kept["resistors"] for pin in resistor[:2]],
       "u_meter2/spare_in kept as its own net, port node u_meter2/spare_in:2")

# Coupling to a partition pin of another net follows the join
coupling = [caps for caps in nets["m1_out"]["caps"] if len(caps[0]) == 2]
report("coupling", (["m1_out:1", "m0_out:2"], 0.5) in coupling and len(coupling) == 3,
       f"m1_out couples to {', '.join(caps[0][1] for caps in coupling)}")
grounded = [caps for caps in nets["lk_out"]["caps"] if caps[0] == ["u_meter0/in_buf:A"]]
report("pin coupling", grounded == [(["u_meter0/in_buf:A"], 0.1)],
       f"coupling on u_meter0/in_buf:A written as {grounded}")
inside = [caps for caps in nets["u_meter1/n2"]["caps"] if len(caps[0]) == 2]
report("coupling inside", inside == [(["u_meter1/n2:1", "m1_out:2"], 0.2), (["u_meter1/n2:1", "u_meter1/in_buf:A"], 0.1)],
       f"u_meter1/n2 couples to {inside[0][0][1] if inside else 'nothing'}")

# The same meter in other units must merge to the same values
print("[merge_cases] converting the meter to OHM, FF and PS", flush=True)
text = source("meter")
text = text.replace("*T_UNIT 1 NS", "*T_UNIT 1 PS").replace("*C_UNIT 1 PF", "*C_UNIT 1 FF").replace("*R_UNIT 1 KOHM", "*R_UNIT 1 OHM")
lines = []
for line in text.splitlines():
    fields = line.split()
    if fields and (fields[0].isdigit() or fields[0] == "*D_NET"):
        fields[-1] = f"{float(fields[-1]) * 1000:g}"
    elif fields and fields[0] == "*I" and "*L" in fields:
        position = fields.index("*L") + 1
        fields[position] = f"{float(fields[position]) * 1000:g}"
    lines.append(" ".join(fields))
code, text = run("units.spef", meter=write("meter_ohm.spef", "\n".join(lines) + "\n"))
if code == 0:
    _, converted = read_back(os.path.join(work, "units.spef"))
    differences = [name for name in nets if name not in converted
                   or abs(nets[name]["total"] - converted[name]["total"]) > 1e-9
                   or [value for *_, value in nets[name]["resistors"]] != [value for *_, value in converted[name]["resistors"]]
                   or [caps[1] for caps in nets[name]["caps"]] != [caps[1] for caps in converted[name]["caps"]]]
    report("units", not differences, f"{len(differences)} nets differ between KOHM/PF/NS and OHM/FF/PS")
else:
    report("units", False, text.strip().splitlines()[-1])

# A partition written with another divider gets the top's
text = source("lookup").replace("*DIVIDER /", "*DIVIDER .").replace("in_buf", "core.in_buf")
code, text = run("divider.spef", lookup=write("lookup_dot.spef", text))
merged = open(os.path.join(work, "divider.spef")).read() if code == 0 else ""
report("divider", code == 0 and "u_lookup/core/in_buf:A" in merged and "core.in_buf" not in merged,
       "u_lookup/core/in_buf:A written for core.in_buf:A under *DIVIDER .")

# Node numbers from zero must not meet the junction
text = source("lookup").replace("d_in:1", "d_in:0").replace("d_in:2", "d_in:1")
code, text = run("zero.spef", lookup=write("lookup_zero.spef", text))
if code == 0:
    _, zero = read_back(os.path.join(work, "zero.spef"))

    def nodes(net):
        return {pin for resistor in net["resistors"] for pin in resistor[:2]}

    report("node zero", len(nodes(zero["top_q"])) == len(nodes(nets["top_q"])) and connected(zero["top_q"]),
           f"top_q has {len(nodes(zero['top_q']))} nodes, {len(nodes(nets['top_q']))} with numbers from one")
else:
    report("node zero", False, text.strip().splitlines()[-1])

# Bad inputs
print("[merge_cases] bad inputs, each must fail", flush=True)
expect_failure("unmatched_pin", r"reaches u_meter1:d_inx, which has no partition net",
               top=write("top_unmatched.spef", source("top").replace("*27:d_in ", "*27:d_inx ")))
expect_failure("unknown_unit", r"C_UNIT 1 AF is not a known unit",
               meter=write("meter_unit.spef", source("meter").replace("*C_UNIT 1 PF", "*C_UNIT 1 AF")))
expect_failure("unparsed_line", r"unparsed line in net",
               lookup=write("lookup_garbage.spef", source("lookup").replace("1 n1:1 1.0", "1 n1:1 one")))
expect_failure("feedthrough", r"reaches 2 ports, a feedthrough",
               meter=write("meter_feedthrough.spef", source("meter").replace("*P *4 I\n", "*P *4 I\n*P *7 O\n")))
expect_failure("bus_delimiter", r"bus delimiters",
               lookup=write("lookup_bus.spef", source("lookup").replace("*BUS_DELIMITER [ ]", "*BUS_DELIMITER < >")))
expect_failure("absent_instance", r"u_meter4 is on no top net",
               extra=["--block", "u_meter4=" + os.path.join(TINY, "meter", "SS.spef")])
expect_failure("truncated", r"has no \*END",
               meter=write("meter_truncated.spef", source("meter").rstrip()[:-len("*END")]))
expect_failure("pin_twice", r"partition pin u_meter0:q_out is on top nets",
               top=write("top_twice.spef", source("top").replace("*I *27:q_out O", "*I *27:q_out O\n*I *26:q_out O")))

expect_failure("name_clash", r"1 nets with internal nodes share their name with an instance.*first: in_buf",
               lookup=write("lookup_clash.spef", source("lookup").replace("n1", "in_buf")))

print(f"merge_cases: {passed} passed, {failed} failed", flush=True)
sys.exit(1 if failed else 0)
