#!/usr/bin/env python3
"""Derated Liberty copies for the timing models"""

import argparse
import gzip
import os
import re
import sys

# write_timing_model sets the SDC's derates aside while it times the block,
# so each model session reads the corner's libraries twice, with the late
# factor folded into the max copy and the early factor into the min copy.
# Only cell_rise and cell_fall are scaled, as set_timing_derate -cell_delay
# scales delays and leaves slews and checks alone.

DELAY_GROUP = re.compile(r"^\s*cell_(rise|fall)\s*\(")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")

# Drop the enable condition of the ICG clock arcs
# OpenSTA passes no edge through an ICG whose condition it reads as held,
# so these copies time the gated registers as sign-off does.
ICG_CONDITION = re.compile(r'^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$')


def open_text(path, mode):
    if path.endswith(".gz"):
        return gzip.open(path, mode + "t")
    return open(path, mode)


def scale_values(line, factor):
    head, quote, rest = line.partition('"')
    if not quote:
        return line
    body, quote_end, tail = rest.rpartition('"')
    scaled = NUMBER.sub(lambda match: f"{float(match.group()) * factor:.6g}", body)
    return head + quote + scaled + quote_end + tail


def derate(source, target, factor):
    in_delay = False
    in_values = False
    depth = 0
    scaled_tables = 0
    dropped = 0
    with open_text(source, "r") as reader, open(target, "w") as writer:
        for line in reader:
            if ICG_CONDITION.match(line):
                dropped += 1
                writer.write("\n")
                continue
            if not in_delay and DELAY_GROUP.match(line):
                in_delay = True
                depth = 0
                scaled_tables += 1
            if in_delay:
                if "values" in line and "(" in line:
                    in_values = True
                if in_values:
                    line = scale_values(line, factor)
                    if ")" in line.split('"')[-1]:
                        in_values = False
                depth += line.count("{") - line.count("}")
                if depth <= 0 and "}" in line:
                    in_delay = False
                    in_values = False
            writer.write(line)
    return scaled_tables, dropped


# Corner libraries and their derates, as constraints/environment.sdc sets them
# The nominal copies only drop the ICG conditions.
LIBRARY_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
CELL_FILES = [f"asap7sc7p5t_{group}_{vt}_{{corner}}_nldm_{stamp}"
              for vt in ("LVT", "SLVT")
              for group, stamp in (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"),
                                   ("OA", "211120.lib.gz"), ("SEQ", "220123.lib"),
                                   ("SIMPLE", "211120.lib.gz"))]
CELL_FILES.append("asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz")
MEMORY_FILES = ["fakeram_256x64.lib", "fakeregfile_64x64.lib"]
CELL_FACTORS = {"SS": {"late": 1.10, "early": 0.95}, "TT": {"late": 1.05, "early": 0.95},
                "FF": {"late": 1.05, "early": 0.95}}
# The memories' views are typical only: 10% both ways at every corner, and
# at SS the 5% aging on top late (1.10 x 1.05)
MEMORY_FACTORS = {"SS": {"late": 1.155, "early": 0.90}, "TT": {"late": 1.10, "early": 0.90},
                  "FF": {"late": 1.10, "early": 0.90}}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", choices=sorted(CELL_FACTORS), required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for variant in ("nominal", "late", "early"):
        folder = os.path.join(args.out, variant)
        os.makedirs(folder, exist_ok=True)
        jobs = [(name.format(corner=args.corner), CELL_FACTORS[args.corner].get(variant, 1.0))
                for name in CELL_FILES]
        jobs += [(name, MEMORY_FACTORS[args.corner].get(variant, 1.0)) for name in MEMORY_FILES]
        for name, factor in jobs:
            if variant == "nominal" and "_SEQ_" not in name:
                continue
            source = os.path.join(LIBRARY_DIR, name)
            target = os.path.join(folder, name[:-3] if name.endswith(".gz") else name)
            tables, dropped = derate(source, target, factor)
            if tables == 0:
                print(f"derate_liberty: FAIL: no delay table in {source}", file=sys.stderr)
                return 1
            print(f"derate_liberty: {args.corner} {variant} {name}: {tables} delay tables "
                  f"times {factor:g}, {dropped} ICG conditions dropped", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
