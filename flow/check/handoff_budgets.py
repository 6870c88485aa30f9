#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib

DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)\[get_ports \{([^}]*)\}\]\s*$")
KEYS = {"input": "input_ns", "output": "output_ns"}


def read_entries(path):
    with open(path, "rb") as source:
        table = tomllib.load(source)
    entries = []
    if "include" in table:
        entries += read_entries(table["include"])
    return entries + table.get("timing", {}).get("port", [])


def names_of(entry):
    name = entry["name"]
    return [name] if isinstance(name, str) else name


def budget(entries, port, mode, key):
    for entry in entries:
        if key not in entry or mode not in entry.get("modes", [mode]):
            continue
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in names_of(entry)):
            return entry[key]
    return None


def read_delays(path):
    delays = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line.strip())
            if not match:
                raise ValueError(f"{path} line {number}: unread delay: {line.strip()}")
            direction, value, options, ports = match.groups()
            if "-reference_pin" not in options:
                raise ValueError(f"{path} line {number}: a delay without a reference pin: {line.strip()}")
            sides = [side for side in ("max", "min") if f"-{side}" in options.split()] or ["max", "min"]
            for port in ports.split():
                for side in sides:
                    delays.setdefault((direction, port), {}).setdefault(side, []).append(float(value))
    return delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    entries = read_entries(args.config)
    delays = read_delays(args.sdc)
    if not delays:
        print(f"HANDOFF BUDGET MISS no port delay in {args.sdc}")
        return 1

    misses = 0
    judged = 0
    for (direction, port), sides in sorted(delays.items()):
        key = KEYS[direction]
        limits = budget(entries, port, args.mode, key)
        if limits is None:
            print(f"HANDOFF BUDGET MISS {args.mode} {port}: no {key} budget names it")
            misses += 1
            continue
        low, high = limits
        judged += 1
        late = sides.get("max", [])
        early = sides.get("min", [])
        if not late or not early or any(abs(value - high) > 1e-6 for value in late) or max(early) > low + 1e-6:
            print(f"HANDOFF BUDGET MISS {args.mode} {direction} {port}: -max {late} -min {early} against {key} {limits}")
            misses += 1

    # A port that an entry names by itself must carry a delay, so that no
    # budget is lost from the constraints.
    named = [pattern for entry in entries if args.mode in entry.get("modes", [args.mode])
             for key in KEYS.values() if key in entry for pattern in names_of(entry) if pattern != "*"]
    for pattern in named:
        if not any(fnmatch.fnmatchcase(port, pattern) for _, port in delays):
            print(f"HANDOFF BUDGET MISS {args.mode} no delay on any port of {pattern}")
            misses += 1

    print(f"HANDOFF BUDGET {args.mode} {judged} port delays judged, {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"HANDOFF BUDGET MISS {error}")
        sys.exit(1)
