"""Cell count and area of each top-level unit, from yosys's hierarchical stat before flattening."""
import json
import sys
from pathlib import Path

synth_dir = Path(sys.argv[1])
text = (synth_dir / "stat_units.json").read_text()
stat = json.loads(text[text.index("{"):])
modules = {name.lstrip("\\"): entry for name, entry in stat["modules"].items()}
units = [line.split() for line in (synth_dir / "units.txt").read_text().splitlines() if line.strip()]

def cells(module):
    entry = modules[module]
    count = 0
    for kind, number in entry["num_cells_by_type"].items():
        name = kind.lstrip("\\")
        if name in modules:
            count += number * cells(name)
        else:
            count += number
    return count

def area(module):
    return float(modules[module].get("area", 0.0))

top = units[0][1].split("$", 1)[1].split(".")[0]
unit_modules = {module for _, module in units}
rows = [(instance, cells(module), area(module)) for instance, module in units]
glue = sum(number for kind, number in modules[top]["num_cells_by_type"].items() if kind.lstrip("\\") not in unit_modules)
rows.append(("top level", glue, float(modules[top].get("area", 0.0)) - sum(area(m) for m in unit_modules)))

rule = f"{'=' * 16} {'=' * 8} {'=' * 10}"
print(rule)
print(f"{'unit':<16} {'cells':>8} {'area_um2':>10}")
print(rule)
for instance, count, size in sorted(rows, key=lambda row: -row[1]):
    print(f"{instance:<16} {count:>8} {size:>10.1f}")
print(rule)
print(f"{'total':<16} {sum(row[1] for row in rows):>8} {sum(row[2] for row in rows):>10.1f}")
print(rule)
