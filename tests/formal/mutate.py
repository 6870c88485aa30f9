#!/usr/bin/env python3
import argparse
import sys


def read_mutation(path):
    text = open(path).read()
    try:
        _, rest = text.split("<<<\n", 1)
        old, rest = rest.split("===\n", 1)
        new, _ = rest.split(">>>\n", 1)
    except ValueError:
        sys.exit(f"{path}: expected blocks <<<, === and >>>")
    return old, new


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("mutation")
    parser.add_argument("output")
    args = parser.parse_args()

    old, new = read_mutation(args.mutation)
    text = open(args.source).read()
    found = text.count(old)
    if found != 1:
        sys.exit(f"{args.mutation}: text found {found} times in {args.source}, expected once")
    if old == new:
        sys.exit(f"{args.mutation}: the new text equals the old")

    with open(args.output, "w") as out:
        out.write(text.replace(old, new))
    line = text[:text.index(old)].count("\n") + 1
    print(f"{args.output}: {args.mutation} applied at {args.source}:{line}")


if __name__ == "__main__":
    main()
