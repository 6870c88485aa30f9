import re
import sys

TRANSISTOR = re.compile(r"^sky130_fd_pr__\w*fet\w*$")


def fail(message):
    sys.exit(f"sram_antenna.py: {message}")


# NETLIST
# Names are kept in lower case, as SPICE reads them.
def read_netlist(path):
    lines = []
    for raw in open(path):
        line = raw.strip()
        if not line or line.startswith("*"):
            continue
        if line.startswith("+"):
            if not lines:
                fail(f"{path}: continuation line before any statement")
            lines[-1] += " " + line[1:]
        else:
            lines.append(line)

    subcircuits = {}
    current = None
    for line in lines:
        words = line.split()
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = {
                "ports": [word.lower() for word in words[2:] if "=" not in word],
                "instances": [],
            }
            subcircuits[words[1].lower()] = current
        elif keyword == ".ends":
            current = None
        elif keyword.startswith("."):
            continue
        elif current is None:
            fail(f"{path}: statement outside a subcircuit: {line[:60]}")
        elif keyword.startswith("x"):
            nodes = [word for word in words[1:] if "=" not in word]
            parameters = dict(
                word.lower().split("=", 1) for word in words[1:] if "=" in word
            )
            model = nodes.pop()
            current["instances"].append((model, [node.lower() for node in nodes], parameters, line))
        else:
            fail(f"{path}: device that is no subcircuit or transistor: {line[:60]}")
    return subcircuits


def number(value, line):
    try:
        return float(value)
    except ValueError:
        fail(f"value {value} is no plain number in: {line[:80]}")


# GATE AREA
# A net is followed into the subcircuits that it enters and ends at the first
# transistor gates. Drains and sources end it too, because the channel does
# not carry the charge of an antenna to the gates behind it.
def gate_area(subcircuits, name, net, memo, path=()):
    key = (name, net)
    if key in memo:
        return memo[key]
    if name in path:
        fail(f"subcircuit {name} contains itself")
    total = 0.0
    for model, nodes, parameters, line in subcircuits[name]["instances"]:
        if TRANSISTOR.match(model.lower()):
            if len(nodes) != 4:
                fail(f"transistor without four nodes: {line[:80]}")
            if nodes[1] != net:
                continue
            if "w" not in parameters or "l" not in parameters:
                fail(f"transistor without W or L: {line[:80]}")
            if "nf" in parameters or "mult" in parameters:
                fail(f"transistor with fingers or a multiplier other than m: {line[:80]}")
            width = number(parameters["w"], line)
            length = number(parameters["l"], line)
            total += width * length * number(parameters.get("m", "1"), line)
            continue
        child = subcircuits.get(model.lower())
        if child is None:
            fail(f"instance of an unknown subcircuit or model {model}: {line[:80]}")
        if len(nodes) != len(child["ports"]):
            fail(f"{len(nodes)} nodes against {len(child['ports'])} ports of {model}: {line[:80]}")
        for node, port in zip(nodes, child["ports"]):
            if node == net:
                total += gate_area(subcircuits, model.lower(), port, memo, path + (name,))
    memo[key] = total
    return total


# LEF COPY
netlist, lef, output = sys.argv[1:4]
subcircuits = read_netlist(netlist)
text = open(lef).read()
macro = re.search(r"^\s*MACRO\s+(\S+)", text, re.M)
if macro is None:
    fail(f"{lef}: no MACRO")
top = macro.group(1).lower()
if top not in subcircuits:
    fail(f"{netlist}: no subcircuit {macro.group(1)}")
ports = set(subcircuits[top]["ports"])

memo = {}
areas = {}


def add_area(match):
    pin = match.group(1)
    if pin.lower() not in ports:
        fail(f"input pin {pin} of {lef} is no port of {macro.group(1)} in {netlist}")
    area = gate_area(subcircuits, top, pin.lower(), memo)
    if area <= 0.0:
        fail(f"input pin {pin} reaches no transistor gate in {netlist}")
    areas[pin] = area
    return f"{match.group(0)}\n{match.group(2)}ANTENNAGATEAREA {area:.4f} ;"


pin_input = re.compile(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*\n([ \t]*)DIRECTION[ \t]+INPUT[ \t]*;", re.M)
result = pin_input.sub(add_area, text)
inputs = len(re.findall(r"DIRECTION\s+INPUT\s*;", text))
if not areas or len(areas) != inputs:
    fail(f"{lef}: an area for {len(areas)} of {inputs} input pins")
open(output, "w").write(result)

smallest = min(areas, key=areas.get)
largest = max(areas, key=areas.get)
print(f"{macro.group(1)}: {len(areas)} input pins, gate area "
      f"{areas[smallest]:.4f} um2 ({smallest}) to {areas[largest]:.4f} um2 ({largest})")
