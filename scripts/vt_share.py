"""SLVT share of the standard cells in a database, against the specification's limit."""
import argparse
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
if block is None:
    sys.exit(f"{arguments.odb}: no block")

# Cells by kind
# Logic and clock cells (buffers, clock gates, flops, tie cells) are counted. Fill and decap
# (CORE SPACER), taps (CORE WELLTAP) and macros (BLOCK) are not.
counted_types = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
left_out_types = {"CORE_SPACER": "fill and decap cells", "CORE_WELLTAP": "taps", "BLOCK": "macros"}
suffixes = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
by_vt = dict.fromkeys(suffixes.values(), 0)
left_out = dict.fromkeys(left_out_types.values(), 0)

for inst in block.getInsts():
    master = inst.getMaster()
    kind = master.getType()
    if kind in left_out_types:
        left_out[left_out_types[kind]] += 1
        continue
    if kind not in counted_types:
        sys.exit(f"{inst.getName()}: master {master.getName()} of class {kind}, neither counted nor left out")
    suffix = master.getName().rsplit("_", 1)[-1]
    if suffix not in suffixes:
        sys.exit(f"{inst.getName()}: no Vt in the name of {master.getName()}")
    by_vt[suffixes[suffix]] += 1

cells = sum(by_vt.values())
if cells == 0:
    sys.exit(f"{arguments.odb}: no standard cells")
share = 100.0 * by_vt["SLVT"] / cells

mix = ", ".join(f"{vt} {count:,}" for vt, count in by_vt.items() if count)
skipped = ", ".join(f"{count:,} {kind}" for kind, count in left_out.items())
print(f"counted: {cells:,} logic and clock cells ({mix}); not counted: {skipped}")
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"vt-share: SLVT {share:.2f}% of {cells:,} cells, limit {arguments.limit:g}%, {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
