#!/usr/bin/env python3
"""Compare the top's estimated endpoint slacks with its extraction's.

Reads two files of flow/dpd/estimate_slacks.tcl (the estimate of a global-
routed top and the extraction of the same top routed) and prints, for hold
at FF and setup at SS and separately for the tiles' inputs and the top's own
endpoints: how many endpoints both list, the median and the 10th and 90th
percentiles of estimate minus extraction (positive: the estimate reads more
slack), and how many endpoints the extraction reads under the ECO stage's
10 ps hold margin. Standard library only.
"""

import argparse
import sys


def read(path):
    slacks = {"FFmin": {}, "SSmax": {}}
    with open(path) as f:
        for number, line in enumerate(f, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3 or fields[0] not in slacks:
                sys.exit(f"estimate_compare: {path} line {number}: cannot read {line.strip()!r}")
            try:
                slacks[fields[0]][fields[1]] = float(fields[2])
            except ValueError:
                sys.exit(f"estimate_compare: {path} line {number}: slack {fields[2]!r} is not a number")
    if not slacks["FFmin"] or not slacks["SSmax"]:
        sys.exit(f"estimate_compare: {path} lists no hold or no setup endpoint")
    return slacks


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimate")
    parser.add_argument("extraction")
    args = parser.parse_args()
    estimate = read(args.estimate)
    extraction = read(args.extraction)
    for check in ("FFmin", "SSmax"):
        for label, is_tile in (("tile inputs", True), ("top endpoints", False)):
            names = [n for n in extraction[check] if ("u_tile/" in n) == is_tile]
            both = [n for n in names if n in estimate[check]]
            line = f"{check} {label:13s}: {len(both):5d} in both"
            if both:
                diffs = sorted(estimate[check][n] - extraction[check][n] for n in both)
                line += (f", estimate minus extraction median {percentile(diffs, 0.5):+.1f} ps,"
                         f" p10 {percentile(diffs, 0.1):+.1f}, p90 {percentile(diffs, 0.9):+.1f}")
            if check == "FFmin":
                under = [n for n in names if extraction[check][n] < 10.0]
                line += f"; {len(under)} under 10 ps extracted"
            print(line)


if __name__ == "__main__":
    main()
