#!/usr/bin/env python3
# =============================================================================
# leakage_split.py: leakage of standard cells and SRAMs from power reports
# =============================================================================

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("reports", nargs="+", help="instances.tsv of a sign-off power run")
parser.add_argument("--macro", default="fakeram7_64x256")
parser.add_argument("--macros", type=int, default=4, help="macro instances expected")
arguments = parser.parse_args()


def fail(message):
    print(f"leakage_split: FAIL ({message})")
    sys.exit(1)


# Sums by kind
print(f"{'report':48s} {'cells mW':>10s} {'SRAMs mW':>10s} {'total mW':>10s}")
for path in arguments.reports:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[:5] != ["instance", "cell", "internal_w", "switching_w", "leakage_w"]:
        fail(f"unexpected header in {path}")

    cells = macros = 0.0
    count = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            leakage = float(fields[4])
        except (IndexError, ValueError):
            fail(f"unparsed line {number} of {path}")
        if fields[1] == arguments.macro:
            macros += leakage
            count += 1
        else:
            cells += leakage
    if count != arguments.macros:
        fail(f"{count} instances of {arguments.macro} in {path}, {arguments.macros} expected")

    print(f"{path:48s} {cells * 1e3:10.4f} {macros * 1e3:10.4f} {(cells + macros) * 1e3:10.4f}")
