#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("register")
    parser.add_argument("output")
    args = parser.parse_args()

    # RESET BRANCHES
    # The lines after an active-low reset test up to its else branch clear the
    # registers; the register's own line is left out of each of them.
    reset_test = re.compile(r"^\s*if \(!\w*rst\w*\) begin")
    branch_end = re.compile(r"^\s*end else")
    assignment = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=")
    kept = []
    removed = 0
    in_reset = False
    with open(args.source) as source:
        for line in source:
            if reset_test.match(line):
                in_reset = True
            elif in_reset and branch_end.match(line):
                in_reset = False
            elif in_reset and assignment.match(line):
                removed += 1
                continue
            kept.append(line)
    if removed == 0:
        sys.exit(f"rtl_fault: no reset of {args.register} in {args.source}")

    with open(args.output, "w") as output:
        output.writelines(kept)
    print(f"{args.source}: reset of {args.register} removed ({removed} lines)")


if __name__ == "__main__":
    main()
