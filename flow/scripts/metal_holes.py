#!/usr/bin/env python3
"""Signal nets whose own metal encloses a hole below the kit's minimum.

The technology LEF states a minimum enclosed area for met1 and met2 only, so
the router never checks holes on met3 to met5, while the kit's rules do
(m3.? and m4.7 at 0.2 um2, m5.7 at 0.14 um2 in the deck's terms). Reads a
DEF and the technology LEF, and prints one line per hole: the net, the
layer, the hole's area in um2 and its bounding box in database units.
"""
import argparse
import collections
import re
import sys

MIN_HOLE_UM2 = {"met3": 0.2, "met4": 0.2, "met5": 0.14}


def read_lef(path):
    widths = {}
    vias = {}
    text = open(path).read()
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        width = re.search(r"^\s*WIDTH ([\d.]+) ;", match.group(2), re.M)
        if width:
            widths[match.group(1)] = float(width.group(1))
    for match in re.finditer(r"^VIA (\S+)(?: DEFAULT)?\n(.*?)^END \1", text, re.S | re.M):
        shapes = []
        for layer, body in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT [^;]+;\n)+)", match.group(2)):
            for rect in re.findall(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body):
                shapes.append((layer, tuple(float(value) for value in rect)))
        vias[match.group(1)] = shapes
    return widths, vias


def read_def(path, widths, vias):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = {}
    section = re.search(r"\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES", text, re.S)
    if section:
        for name, body in re.findall(r"- (\S+)(.*?);", section.group(1), re.S):
            rules[name] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split()[0]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", block)
        rule_widths = rules.get(rule.group(1), {}) if rule else {}
        shapes = collections.defaultdict(list)
        for statement in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not tokens or tokens[0] not in widths and tokens[0] not in ("li1",):
                continue
            layer = tokens[0]
            taper = "TAPER" in tokens
            default = round(widths.get(layer, 0.0) * units)
            width = default if taper else rule_widths.get(layer, default)
            points = []
            index = 1
            rect = None
            via = None
            while index < len(tokens):
                token = tokens[index]
                if token == "(":
                    values = []
                    index += 1
                    while tokens[index] != ")":
                        values.append(tokens[index])
                        index += 1
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    points.append((x, y))
                elif token == "RECT":
                    values = []
                    index += 1
                    while tokens[index] != ")" or len(values) < 4:
                        if tokens[index] not in "()":
                            values.append(int(tokens[index]))
                        index += 1
                    rect = values
                elif token in vias:
                    via = token
                index += 1
            if rect and points:
                x, y = points[0]
                shapes[layer].append((x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
            elif len(points) >= 2:
                half = width // 2
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    shapes[layer].append((min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
            if via and points:
                x, y = points[-1]
                for via_layer, (x1, y1, x2, y2) in vias[via]:
                    shapes[via_layer].append((x + round(x1 * units), y + round(y1 * units), x + round(x2 * units), y + round(y2 * units)))
        nets[name] = shapes
    return nets, units


def components(rects):
    parent = list(range(len(rects)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    order = sorted(range(len(rects)), key=lambda item: rects[item][0])
    for position, first in enumerate(order):
        for second in order[position + 1:]:
            if rects[second][0] > rects[first][2]:
                break
            a, b = rects[first], rects[second]
            if a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                parent[find(first)] = find(second)
    groups = collections.defaultdict(list)
    for item in range(len(rects)):
        groups[find(item)].append(rects[item])
    return list(groups.values())


def holes(rects):
    xs = sorted({value for rect in rects for value in (rect[0], rect[2])})
    ys = sorted({value for rect in rects for value in (rect[1], rect[3])})
    covered = [[False] * (len(ys) - 1) for _ in range(len(xs) - 1)]
    for x1, y1, x2, y2 in rects:
        for i in range(xs.index(x1), xs.index(x2)):
            for j in range(ys.index(y1), ys.index(y2)):
                covered[i][j] = True
    outside = set()
    stack = [(i, j) for i in range(len(xs) - 1) for j in range(len(ys) - 1)
             if (i in (0, len(xs) - 2) or j in (0, len(ys) - 2)) and not covered[i][j]]
    outside.update(stack)
    while stack:
        i, j = stack.pop()
        for di, dj in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            k, l = i + di, j + dj
            if 0 <= k < len(xs) - 1 and 0 <= l < len(ys) - 1 and not covered[k][l] and (k, l) not in outside:
                outside.add((k, l))
                stack.append((k, l))
    found = []
    seen = set()
    for i in range(len(xs) - 1):
        for j in range(len(ys) - 1):
            if covered[i][j] or (i, j) in outside or (i, j) in seen:
                continue
            area = 0
            box = [xs[i], ys[j], xs[i + 1], ys[j + 1]]
            stack = [(i, j)]
            seen.add((i, j))
            while stack:
                k, l = stack.pop()
                area += (xs[k + 1] - xs[k]) * (ys[l + 1] - ys[l])
                box = [min(box[0], xs[k]), min(box[1], ys[l]), max(box[2], xs[k + 1]), max(box[3], ys[l + 1])]
                for dk, dl in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                    m, n = k + dk, l + dl
                    if 0 <= m < len(xs) - 1 and 0 <= n < len(ys) - 1 and not covered[m][n] and (m, n) not in seen:
                        seen.add((m, n))
                        stack.append((m, n))
            found.append((area, box))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    widths, vias = read_lef(arguments.lef)
    count = 0
    nets, units = read_def(arguments.def_file, widths, vias)
    for name, shapes in nets.items():
        for layer, limit in MIN_HOLE_UM2.items():
            for group in components(shapes.get(layer, [])):
                if len(group) < 3:
                    continue
                for area, box in holes(group):
                    area_um2 = area / units / units
                    if 0 < area_um2 < limit:
                        print(name, layer, f"{area_um2:.4f}", *box)
                        count += 1
    print(f"holes {count}", file=sys.stderr)


if __name__ == "__main__":
    main()
