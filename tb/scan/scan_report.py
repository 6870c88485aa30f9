#!/usr/bin/env python3
import argparse
import re
import sys


def plan_domains(path):
    """Chain bits by clock from a scan plan's scan_domains list."""
    with open(path) as plan:
        text = plan.read()
    block = re.search(r"set scan_domains \{(.*?)\n\}", text, re.DOTALL)
    if not block:
        sys.exit(f"scan_report: no scan_domains list in {path}")
    domains = {}
    for clock, bits in re.findall(r"(\w+)\s*\{([\d\s]+)\}", block.group(1)):
        for bit in bits.split():
            domains[int(bit)] = clock
    return domains


def layout_lengths(path):
    """Chain lengths that the layout wrote when it stitched the chains."""
    lengths = {}
    with open(path) as chains:
        for line in chains:
            match = re.fullmatch(r"chain (\d+) clock (\w+) flops (\d+)", line.strip())
            if not match:
                sys.exit(f"scan_report: unread line in {path}: {line.strip()}")
            lengths[int(match.group(1))] = int(match.group(3))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-plan")
    parser.add_argument("--partition-chains")
    parser.add_argument("--partitions", type=int, default=0)
    args = parser.parse_args()

    # EXPECTED CHAINS
    # A partition instance k takes the top's scan bits 4k to 4k+3.
    domains = plan_domains(args.plan)
    expected = layout_lengths(args.chains)
    if args.partitions:
        partition_domains = plan_domains(args.partition_plan)
        partition_lengths = layout_lengths(args.partition_chains)
        width = len(partition_domains)
        for instance in range(args.partitions):
            for bit, clock in partition_domains.items():
                domains[instance * width + bit] = clock
                if bit in partition_lengths:
                    expected[instance * width + bit] = partition_lengths[bit]

    # SIMULATION LOG
    measured = {}
    broken = []
    passed = False
    failures = []
    with open(args.log, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            match = re.fullmatch(r"CHAIN (\d+) LENGTH (\d+)", line)
            if match:
                measured[int(match.group(1))] = int(match.group(2))
            elif line.startswith("CHAIN "):
                broken.append(line)
            elif line.startswith("PLL RESET NOT HIGH"):
                failures.append(line)
            elif line == "SCAN PASS":
                passed = True
            elif line.startswith("ERROR") or "SCAN FAIL" in line:
                failures.append(line)

    # TABLE
    print(f"{'chain':>5}  {'clock':<10}  {'measured':>8}  {'layout':>6}")
    for chain in sorted(set(domains) | set(expected) | set(measured)):
        length = measured.get(chain)
        listed = expected.get(chain)
        verdict = "ok"
        if chain not in domains:
            verdict = "not in the plan"
        elif length is None:
            verdict = "not returned"
        elif listed is None:
            verdict = "not in the layout's list"
        elif length != listed:
            verdict = "differs"
        print(f"{chain:>5}  {domains.get(chain, '-'):<10}  {length if length else '-':>8}  {listed if listed else '-':>6}  {verdict}")
        if verdict != "ok":
            failures.append(f"chain {chain}: {verdict}")

    for line in broken + failures:
        print(line)
    if not passed:
        failures.append("no SCAN PASS in the log")
    if failures or broken:
        print("SCAN CHECK FAILED")
        sys.exit(1)
    print(f"SCAN CHECK PASSED: {len(measured)} chains")


if __name__ == "__main__":
    main()
