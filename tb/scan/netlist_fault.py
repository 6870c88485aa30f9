#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) *\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def scan_flops(text):
    flops = []
    for instance in INSTANCE.finditer(text):
        pins = {}
        for pin in PIN.finditer(instance.group(3)):
            start = instance.start(3) + pin.start(2)
            pins[pin.group(1)] = (pin.group(2), start, start + len(pin.group(2)))
        if "SCD" in pins and "Q" in pins:
            flops.append({"name": instance.group(2).strip(), "scd": pins["SCD"], "q": pins["Q"][0].strip()})
    return flops


def chain_positions(flops):
    """Chain head net and position of every flop, following SCD back through flops."""
    by_output = {flop["q"]: flop for flop in flops}
    for flop in flops:
        steps = 0
        net = flop["scd"][0].strip()
        seen = set()
        while net in by_output and net not in seen:
            seen.add(net)
            net = by_output[net]["scd"][0].strip()
            steps += 1
        flop["head"] = net
        flop["position"] = steps


def middle_flop(flops, head):
    members = sorted((flop for flop in flops if flop["head"] == head), key=lambda flop: flop["position"])
    return members[len(members) // 2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("fault", choices=["open", "swap", "pll"])
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # EDITS
    # Each edit is a span of the text and its new content.
    edits = []
    if args.fault == "pll":
        register = re.search(r"\.Q\((\\\S*\.pll_reset )\)", text)
        pll = re.search(r"^ abf_pll u_pll \(\.reset\(([^()]*)\)", text, re.MULTILINE)
        if not register or not pll:
            sys.exit("netlist_fault: no PLL instance or PLL reset register found")
        edits.append((pll.start(1), pll.end(1), register.group(1)))
        print(f"u_pll.reset moved from {pll.group(1)} to {register.group(1).strip()}")
    else:
        flops = scan_flops(text)
        if not flops:
            sys.exit("netlist_fault: no scan flops found")
        chain_positions(flops)
        heads = sorted({flop["head"] for flop in flops},
                       key=lambda head: -sum(flop["head"] == head for flop in flops))
        first = middle_flop(flops, heads[0])
        if args.fault == "open":
            edits.append((first["scd"][1], first["scd"][2], "1'b0"))
            print(f"{first['name']}: scan input tied low, position {first['position']} behind {heads[0]}")
        else:
            if len(heads) < 2:
                sys.exit("netlist_fault: only one chain found")
            second = middle_flop(flops, heads[1])
            edits.append((first["scd"][1], first["scd"][2], second["scd"][0]))
            edits.append((second["scd"][1], second["scd"][2], first["scd"][0]))
            print(f"scan inputs of {first['name']} and {second['name']} exchanged")

    # COPY
    pieces = []
    last = 0
    for start, end, content in sorted(edits):
        pieces.append(text[last:start])
        pieces.append(content)
        last = end
    pieces.append(text[last:])
    with open(args.output, "w") as output:
        output.write("".join(pieces))


if __name__ == "__main__":
    main()
