#!/usr/bin/env python3
# =============================================================================
# drop_bench_define.py: bench define taken out of a design description
# =============================================================================

import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("define")
args = parser.parse_args()

try:
    with open(args.design) as stream:
        design = json.load(stream)
except (OSError, ValueError) as error:
    sys.exit("drop_bench_define: cannot read %s (%s)" % (args.design, error))

defines = design.get("bench", {}).get("defines", {})
if args.define not in defines:
    sys.exit("drop_bench_define: %s defines no %s for the bench" % (args.design, args.define))
value = defines.pop(args.define)

with open(args.design, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print("drop_bench_define: %s=%s taken out of %s" % (args.define, value, args.design))
