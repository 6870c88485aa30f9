#!/usr/bin/env python3
import argparse
import collections
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
LAYOUT = ROOT / "build/layout"
DOCUMENT = ROOT / "doc/integration.rst"

KEEP_OUT_UM = 15.0
SHIFT_PERIOD_NS = 40.0
ROUTING_LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
BEGIN = ".. generated table {} begins"
END = ".. generated table {} ends"


class InputError(Exception):
    pass


def read_text(path):
    if not path.is_file():
        raise InputError(f"no file {path}")
    return path.read_text()


def number(value):
    text = f"{value:.2f}".rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def bit_ranges(bits):
    bits = sorted(bits)
    ranges = []
    start = previous = bits[0]
    for bit in bits[1:] + [None]:
        if bit is not None and bit == previous + 1:
            previous = bit
            continue
        ranges.append(str(start) if start == previous else f"{start}-{previous}")
        if bit is not None:
            start = previous = bit
    return ",".join(ranges)


def port_names(names):
    buses = collections.OrderedDict()
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in buses.items():
        parts.append(base if bits == [None] else f"{base}[{bit_ranges(bits)}]")
    return ", ".join(parts)


# ABSTRACT
def read_lef(path):
    text = read_text(path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise InputError(f"{path}: no SIZE")
    pins = []
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        name, body = match.groups()
        use = re.search(r"USE (\w+)", body)
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = []
        for port in re.findall(r"PORT\n(.*?)END", body, re.S):
            layer = None
            for line in port.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    if layer is None or len(words) < 5:
                        raise InputError(f"{path}: pin {name}: cannot read '{line.strip()}'")
                    shapes.append((layer, *map(float, words[1:5])))
        if not shapes or not use or not direction:
            raise InputError(f"{path}: pin {name} has no shape, use or direction")
        pins.append({"name": name, "use": use.group(1), "direction": direction.group(1), "shapes": shapes})
    declared = len(re.findall(r"^  PIN ", text, re.M))
    if declared != len(pins) or not pins:
        raise InputError(f"{path}: read {len(pins)} of {declared} pins")
    obstruction = re.search(r"^  OBS\n(.*?)^  END", text, re.M | re.S)
    blocked = {}
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                blocked.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return float(size.group(1)), float(size.group(2)), pins, blocked


def edge_of(shape, width, height):
    _, x1, y1, x2, y2 = shape
    if y1 == 0:
        return "south"
    if y2 == height:
        return "north"
    if x1 == 0:
        return "west"
    if x2 == width:
        return "east"
    return "inside"


# ROUTED LAYOUT
def read_def(path):
    if not path.is_file():
        raise InputError(f"no file {path}")
    units = None
    die = None
    components = {}
    blockages = []
    stripes = []
    wire_um = collections.Counter()
    section = None
    statement = []

    def wire_length(words):
        layer = words[0]
        if layer not in ROUTING_LAYERS:
            raise InputError(f"{path}: cannot read wire '{' '.join(words)}'")
        points = []
        index = 1
        while index < len(words):
            if words[index] == "RECT":
                index += 6
                continue
            if words[index] == "(":
                close = words.index(")", index)
                points.append(words[index + 1:close])
                index = close + 1
                continue
            index += 1
        length = 0
        previous = None
        for point in points:
            if len(point) < 2:
                raise InputError(f"{path}: cannot read point {point}")
            x = previous[0] if point[0] == "*" else int(point[0])
            y = previous[1] if point[1] == "*" else int(point[1])
            if previous:
                length += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
        wire_um[layer] += length

    def end_statement():
        if section == "SPECIALNETS":
            net = statement[1]
            parts = " ".join(statement).split("+ ROUTED")[1:]
            for part in " ".join(parts).split(" NEW "):
                match = re.match(r"\s*(\w+) (\d+) \+ SHAPE (\w+) \( (\d+) (\d+) \) \( (\S+) (\S+) \)", part)
                if match:
                    layer, width, shape, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    stripes.append((net, layer, int(width), shape, int(x1), int(y1), int(x2), int(y2)))
        elif section == "NETS":
            text = " ".join(statement)
            for part in re.split(r" \+ ROUTED | NEW ", text)[1:]:
                part = re.split(r" \+ (?!RECT)", part)[0].replace(";", " ")
                wire_length(part.split())

    with path.open() as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [int(words[i]) for i in (2, 3, 6, 7)]
                elif words[0] in ("COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "BLOCKAGES" and words[0] == "-":
                match = re.fullmatch(r"- PLACEMENT (\+ SOFT )?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", " ".join(words))
                if match:
                    blockages.append((bool(match.group(1)), *[int(match.group(i)) for i in range(2, 6)]))
            elif section in ("SPECIALNETS", "NETS"):
                if words[0] == "-":
                    statement = words
                else:
                    statement += words
                if words[-1] == ";":
                    end_statement()
                    statement = []
    if not units or not die:
        raise InputError(f"{path}: no UNITS or DIEAREA")
    if not stripes or not wire_um:
        raise InputError(f"{path}: no special or regular wires read")
    return units, die, components, blockages, stripes, wire_um


def read_chains(path):
    chains = {}
    for line in read_text(path).splitlines():
        match = re.fullmatch(r"chain (\d+) clock (\w+) flops (\d+)", line.strip())
        if not match:
            raise InputError(f"{path}: cannot read '{line}'")
        chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise InputError(f"{path}: no chains")
    return chains


def pll_size(path):
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", read_text(path))
    if not size:
        raise InputError(f"{path}: no SIZE")
    return float(size.group(1)), float(size.group(2))


# TABLES
def outline_table(width, height, pins):
    supply = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    rows = [
        ["outline", f"{number(width)} x {number(height)} um"],
        ["area", f"{width * height / 1e6:.3f} mm2"],
        ["aspect ratio", f"{width / height:.2f}"],
        ["signal pins", str(len(pins) - len(supply))],
        ["supply nets", ", ".join(pin["name"] for pin in supply)],
    ]
    return table(["item", "value"], rows)


def pin_table(width, height, pins):
    placed = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise InputError(f"pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edge = edge_of(shape, width, height)
        if edge not in ("north", "south"):
            raise InputError(f"pin {pin['name']} is on the {edge} edge")
        centre = (shape[1] + shape[3]) / 2.0
        placed.append((edge, centre, pin["name"], shape))
    rows = []
    for edge in ("north", "south"):
        run = []
        on_edge = sorted(item for item in placed if item[0] == edge)
        for item in on_edge + [None]:
            # The north row is split into the neighbours' port groups.
            regrouped = edge == "north" and item is not None and run and \
                item[2].split("_")[0] != run[-1][2].split("_")[0]
            if run and (item is None or item[1] - run[-1][1] > 5.0 or regrouped):
                steps = sorted({round(b[1] - a[1], 2) for a, b in zip(run, run[1:])})
                shape = run[0][3]
                rows.append([
                    edge, shape[0], number(run[0][1]), number(run[-1][1]), len(run),
                    "/".join(number(step) for step in steps) if steps else "--",
                    f"{number(shape[3] - shape[1])} x {number(shape[4] - shape[2])}",
                    port_names([entry[2] for entry in run]),
                ])
                run = []
            if item is not None:
                run.append(item)
    return table(["edge", "layer", "first x", "last x", "pins", "step", "size", "ports, west to east"], rows)


def supply_table(width, height, pins, pll_box):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_width = collections.defaultdict(list)
        for shape in pin["shapes"]:
            if edge_of(shape, width, height) != "south":
                raise InputError(f"supply pin {pin['name']} is not on the south edge")
            by_width[(shape[0], round(shape[3] - shape[1], 2))].append(shape)
        for (layer, pin_width), shapes in sorted(by_width.items()):
            xs = sorted(shape[1] for shape in shapes)
            steps = collections.Counter(round(b - a, 2) for a, b in zip(xs, xs[1:]))
            west = sum(1 for x in xs if x < pll_box[0] - KEEP_OUT_UM)
            rows.append([
                pin["name"], layer, number(pin_width), len(shapes), number(xs[0]), number(xs[-1]),
                number(steps.most_common(1)[0][0]) if steps else "--", west,
            ])
    return table(["net", "layer", "width", "pins", "first x", "last x", "usual step", "west of keep-out"], rows)


def layer_table(blocked, stripes, wire_um, width, height, units):
    rows = []
    power_layers = {stripe[1] for stripe in stripes}
    for layer in ROUTING_LAYERS:
        whole = any(rect == (0.0, 0.0, width, height) for rect in blocked.get(layer, []))
        rows.append([
            layer, f"{wire_um[layer] / units / 1000.0:.1f}",
            "yes" if layer in power_layers else "no",
            "whole outline" if whole else ("part" if layer in blocked else "none"),
        ])
    return table(["layer", "signal wire (mm)", "supply wires", "obstruction in the LEF"], rows)


def grid_table(stripes, units):
    groups = collections.defaultdict(set)
    for net, layer, wire_width, shape, x1, y1, x2, y2 in stripes:
        if shape not in ("STRIPE", "FOLLOWPIN") or (x1 != x2 and y1 != y2):
            continue
        # Pieces under 20 um (the trunks' feet at the pins and the PLL's
        # supply stubs) are no part of the grid's pattern.
        if abs(x2 - x1) + abs(y2 - y1) < 20 * units:
            continue
        direction = "north-south" if x1 == x2 else "east-west"
        groups[(layer, direction, wire_width, net)].add(x1 if x1 == x2 else y1)
    merged = collections.OrderedDict()
    for (layer, direction, wire_width, net), centres in sorted(groups.items()):
        centres = sorted(centres)
        steps = collections.Counter(b - a for a, b in zip(centres, centres[1:]))
        entry = merged.setdefault((layer, direction, wire_width), {"nets": [], "pitches": set()})
        entry["nets"].append(f"{net} {len(centres)}")
        if steps:
            entry["pitches"].add(number(steps.most_common(1)[0][0] / units))
    rows = []
    for (layer, direction, wire_width), entry in merged.items():
        rows.append([
            layer, direction, number(wire_width / units), ", ".join(entry["nets"]),
            "/".join(sorted(entry["pitches"])) or "--",
        ])
    return table(["layer", "direction", "width", "wires per net", "usual pitch"], rows)


def pll_table(components, blockages, units, die, size):
    found = [(name, entry) for name, entry in components.items() if entry[0] == "abf_pll"]
    if len(found) != 1:
        raise InputError(f"{len(found)} abf_pll instances in the DEF")
    name, (_, x, y, orientation) = found[0]
    if orientation not in ("N", "S", "FN", "FS"):
        size = (size[1], size[0])
    body = (x / units, y / units, x / units + size[0], y / units + size[1])
    keep = (body[0] - KEEP_OUT_UM, body[1] - KEEP_OUT_UM, body[2] + KEEP_OUT_UM, body[3] + KEEP_OUT_UM)
    die_um = [value / units for value in die]
    inside = (max(keep[0], die_um[0]), max(keep[1], die_um[1]), min(keep[2], die_um[2]), min(keep[3], die_um[3]))
    hard = [tuple(value / units for value in blockage[1:]) for blockage in blockages if not blockage[0]]
    if not any(all(abs(a - b) < 0.01 for a, b in zip(box, inside)) for box in hard):
        raise InputError(f"no placement blockage equals the keep-out inside the outline {inside}; found {hard}")

    def box(rect):
        return f"({number(rect[0])}, {number(rect[1])}) to ({number(rect[2])}, {number(rect[3])})"

    rows = [[f"{name} ({orientation})", box(body)], ["keep-out, 15 um around it", box(keep)]]
    if keep[2] > die_um[2]:
        rows.append(["keep-out east of the outline", box((die_um[2], keep[1], keep[2], keep[3]))])
    if keep[1] < die_um[1]:
        rows.append(["keep-out south of the outline", box((keep[0], keep[1], min(keep[2], die_um[2]), die_um[1]))])
    if keep[0] < die_um[0] or keep[3] > die_um[3]:
        raise InputError("the keep-out crosses the west or north edge")
    return table(["area", "corners (um, engine origin)"], rows), body


def scan_table(top_chains, partition_chains, partitions):
    groups = []
    for index in range(partitions):
        for chain, (clock, flops) in sorted(partition_chains.items()):
            groups.append((4 * index + chain, f"u_rotate{index}", clock, flops))
    for chain, (clock, flops) in sorted(top_chains.items()):
        if chain < 4 * partitions:
            raise InputError(f"top chain {chain} overlaps the partitions' chains")
        groups.append((chain, "top", clock, flops))
    test_clock = {"core_clk": "test_clk"}
    rows = []
    merged = collections.OrderedDict()
    for chain, owner, clock, flops in sorted(groups):
        key = (owner if owner == "top" else "partitions", clock)
        merged.setdefault(key, []).append((chain, flops))
    for (owner, clock), entries in merged.items():
        chains = [chain for chain, _ in entries]
        flops = [count for _, count in entries]
        rows.append([
            bit_ranges(chains), "u_rotate0 to u_rotate3" if owner == "partitions" else "top",
            test_clock.get(clock, clock), number(min(flops)) if min(flops) == max(flops) else f"{min(flops)}-{max(flops)}",
            sum(flops),
        ])
    longest = max(flops for _, _, _, flops in groups)
    rows.append(["all", "", "", f"longest {longest}", sum(flops for _, _, _, flops in groups)])
    note = (f"One load or unload takes {longest} shift cycles, "
            f"{longest * SHIFT_PERIOD_NS / 1000.0:.2f} us at {1000.0 / SHIFT_PERIOD_NS:.0f} MHz.")
    return table(["chains", "owner", "shift clock", "flops per chain", "flops"], rows) + "\n\n" + note


def build(args):
    width, height, pins, blocked = read_lef(args.lef)
    units, die, components, blockages, stripes, wire_um = read_def(args.def_file)
    if [value / units for value in die] != [0.0, 0.0, width, height]:
        raise InputError(f"the DEF's die {die} is not the LEF's outline {width} x {height}")
    pll, pll_box = pll_table(components, blockages, units, die, pll_size(args.pll_lef))
    return {
        "outline": outline_table(width, height, pins),
        "pins": pin_table(width, height, pins),
        "layers": layer_table(blocked, stripes, wire_um, width, height, units),
        "supplies": supply_table(width, height, pins, pll_box),
        "grid": grid_table(stripes, units),
        "pll": pll,
        "scan": scan_table(read_chains(args.chains), read_chains(args.partition_chains), args.partitions),
    }


def replace_blocks(text, blocks):
    for name, body in blocks.items():
        pattern = re.compile(rf"^{re.escape(BEGIN.format(name))}\n.*?^{re.escape(END.format(name))}$", re.M | re.S)
        if len(pattern.findall(text)) != 1:
            raise InputError(f"{DOCUMENT}: the markers of table {name} are missing or repeated")
        text = pattern.sub(lambda _: f"{BEGIN.format(name)}\n\n{body}\n\n{END.format(name)}", text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", type=pathlib.Path, default=LAYOUT / "celadon_abf/celadon_abf.lef")
    parser.add_argument("--def", dest="def_file", type=pathlib.Path, default=LAYOUT / "celadon_abf/6_final.def")
    parser.add_argument("--pll-lef", type=pathlib.Path, default=ROOT / "views/abf_pll.lef")
    parser.add_argument("--chains", type=pathlib.Path,
                        default=LAYOUT / "celadon_abf/flow/reports/sky130hd/celadon_abf/base/scan_chains.txt")
    parser.add_argument("--partition-chains", type=pathlib.Path,
                        default=LAYOUT / "rotate_cell/flow/reports/sky130hd/rotate_cell/base/scan_chains.txt")
    parser.add_argument("--partitions", type=int, default=4)
    parser.add_argument("--document", type=pathlib.Path, default=DOCUMENT)
    action = parser.add_mutually_exclusive_group()
    action.add_argument("--write", action="store_true")
    action.add_argument("--check", action="store_true")
    args = parser.parse_args()

    try:
        blocks = build(args)
        if not (args.write or args.check):
            for name, body in blocks.items():
                print(f"{name}\n\n{body}\n")
            return 0
        text = read_text(args.document)
        updated = replace_blocks(text, blocks)
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 1
    if args.write:
        args.document.write_text(updated)
        print(f"wrote {len(blocks)} tables into {args.document}")
        return 0
    if updated != text:
        print(f"STALE {args.document}: its layout tables differ from the routed layout; run with --write")
        return 1
    print(f"CURRENT {args.document}: {len(blocks)} layout tables equal the routed layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
