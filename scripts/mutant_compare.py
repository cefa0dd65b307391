#!/usr/bin/env python3
# =============================================================================
# mutant_compare.py: run table, sources and port dump comparison
# =============================================================================

import argparse
import json
import os
import sys

# Start states of the registers for each plusargs entry of the design
ENTRY_STARTS = ["zeros", "ones", "random:1", "random:2"]


def read_design(path):
    with open(path) as stream:
        return json.load(stream)


def runs(args):
    design = read_design(args.design)
    rows = []
    for plusargs in design["bench"]["plusargs"]:
        for start in ENTRY_STARTS:
            rows.append((start, plusargs))

    # Extra runs: a start state, then the plusargs
    for path in args.extra:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                line = line.split("#", 1)[0].strip()
                if not line:
                    continue
                start, _, plusargs = line.partition(" ")
                if not plusargs.strip().startswith("+"):
                    sys.exit(f"mutant_compare: {path}:{number}: no plusargs after the start state")
                rows.append((start, plusargs.strip()))

    for start, plusargs in rows:
        if start not in ("x", "zeros", "ones") and not (start.startswith("random:")
                                                        and start[7:].isdigit()):
            sys.exit(f"mutant_compare: unknown start state {start}")
    for index, (start, plusargs) in enumerate(rows, 1):
        print(f"{index:03d}\t{start}\t{plusargs}")


def files(args):
    design = read_design(args.design)
    lines = [f"+define+{name}={value}" for name, value in design["bench"]["defines"].items()]
    for path in design["files"]:
        if args.copy:
            lines.append(os.path.join(args.copy, os.path.relpath(path, args.source)))
        else:
            lines.append(path)
    lines += design["bench"]["files"]
    print("\n".join(lines))


def source_folder(args):
    design = read_design(args.design)
    folders = {os.path.dirname(path) for path in design["files"]}
    if len(folders) != 1:
        sys.exit(f"mutant_compare: the design's files lie in {len(folders)} folders, not one")
    print(folders.pop())


def read_dump(path):
    """Return the start line, the port names and the sample rows of a dump."""
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        return None, None, f"cannot read {path}: {error.strerror}"
    if len(lines) < 2 or not lines[0].startswith("start ") or not lines[1].startswith("ports "):
        return None, None, f"{path} has no header"
    names = ["cycle", "clk"] + lines[1].split()[1:]
    return lines[0], names, lines[2:]


def compare(args):
    reference_start, names, reference = read_dump(args.reference)
    if names is None:
        print(f"unusable: {reference}")
        return 2
    mutant_start, _, mutant = read_dump(args.mutant)
    if mutant_start is None:
        print(f"unusable: {mutant}")
        return 2

    # The registers must start alike, or every difference is the fill's
    if reference_start != mutant_start:
        print("unusable: the start states differ, so the fills do not line up")
        return 2

    for row, (left, right) in enumerate(zip(reference, mutant)):
        if left == right:
            continue
        left_fields, right_fields = left.split(), right.split()
        differing = [name for name, a, b in zip(names, left_fields, right_fields)
                     if a != b and name != "|"]
        cycle, edge = left_fields[0], "rising" if left_fields[1] == "1" else "falling"
        detail = ", ".join(f"{name} {a} against {b}" for name, a, b in
                           zip(names, left_fields, right_fields) if name in differing[:3])
        print(f"differs: {' '.join(differing)} at clk edge {cycle} ({edge}, sample {row + 1}): "
              f"{detail}")
        return 1

    if len(reference) != len(mutant):
        shorter = "mutant" if len(mutant) < len(reference) else "reference"
        print(f"differs: the {shorter} run ends after sample {min(len(reference), len(mutant))} "
              f"of {max(len(reference), len(mutant))}")
        return 1

    print(f"same: {len(reference)} samples")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Mutant comparison helpers")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("runs", help="run table: number, start state, plusargs")
    command.add_argument("design")
    command.add_argument("extra", nargs="*", help="files of extra runs")

    command = commands.add_parser("files", help="file list of the bench and the design")
    command.add_argument("design")
    command.add_argument("--source", help="folder of the design's files")
    command.add_argument("--copy", help="patched copy of that folder")

    command = commands.add_parser("source", help="the one folder of the design's files")
    command.add_argument("design")

    command = commands.add_parser("compare", help="two port dumps, sample by sample")
    command.add_argument("reference")
    command.add_argument("mutant")

    args = parser.parse_args()
    if args.command == "runs":
        runs(args)
    elif args.command == "files":
        files(args)
    elif args.command == "source":
        source_folder(args)
    else:
        sys.exit(compare(args))


if __name__ == "__main__":
    main()
