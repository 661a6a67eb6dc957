"""Compare the results of two build folders, for a rebuild of record.

Usage: compare_builds.py REFERENCE NEW [STAGE ...]

For each stage folder (default: every stage of the flow, both revisions,
their views and the sign-off runs) it compares every result file of REFERENCE's folder with the
same file in NEW by content. Logs, run times, stamps and pictures are left
out, since they hold dates and times. A file whose bytes differ only in its
write date counts as the same, and is listed as dated: a GDS with the same
geometry (KLayout's LayoutDiff), and a SPEF or Liberty file that is the
same without its date line. For each sign-off run under signoff/ it compares the
verdict, each check's state, each check's items (state and text, with each
folder's own path written BUILD) and every figure of report.json, leaving
out the figures that are run times (the stage 'signoff').

Prints one line per file and per sign-off item that differs or is dated,
a count of those that are the same, and ends with 'compare-builds: SAME' or
'compare-builds: DIFFERENT (N)'. Exit 0 when the same, 1 when different,
2 when a file or report of REFERENCE is missing in NEW or cannot be read.
"""
import hashlib
import json
import os
import sys

STAGES = ["synth", "floorplan", "place", "cts", "route", "close", "final", "views", "revb", "views_revb", "signoff"]
SIGNOFF_RUNS = ["calpe_fdc", "calpe_fdc_revb"]
RESULTS = (".odb", ".def", ".v", ".gds", ".lef", ".spef", ".lib", ".sdc", ".rpt", ".guide", ".txt", ".json", ".constr")
LEFT_OUT = ("runtimes.txt",)
# Figures that time the sign-off run itself rather than measure the design
RUN_TIME_FIGURES = ("_s", "_seconds")
DATE_LINES = {".spef": b"*DATE ", ".lib": b"  date "}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def same_geometry(reference, new):
    import klayout.db as db
    a = db.Layout()
    a.read(reference)
    b = db.Layout()
    b.read(new)
    return db.LayoutDiff().compare(a, b, db.LayoutDiff.Silent)


def result_files(folder):
    names = []
    for root, _, files in os.walk(folder):
        for name in files:
            if name.startswith("stamp-") or name in LEFT_OUT:
                continue
            if name.endswith(RESULTS) or ".rpt-" in name:
                names.append(os.path.relpath(os.path.join(root, name), folder))
    return sorted(names)


def without_date(path, prefix):
    with open(path, "rb") as handle:
        return b"".join(line for line in handle if not line.lstrip().startswith(prefix.strip()))


def compare_stage(reference, new, stage, differ, missing, dated):
    same = 0
    ref_dir = os.path.join(reference, stage)
    if not os.path.isdir(ref_dir):
        missing.append(f"{stage}/ (no reference folder)")
        return 0
    for name in result_files(ref_dir):
        path_a = os.path.join(ref_dir, name)
        path_b = os.path.join(new, stage, name)
        label = f"{stage}/{name}"
        if not os.path.isfile(path_b):
            missing.append(label)
            continue
        if digest(path_a) == digest(path_b):
            same += 1
            continue
        size = f"{os.path.getsize(path_a)} and {os.path.getsize(path_b)} bytes"
        extension = os.path.splitext(name)[1]
        if extension == ".gds":
            if same_geometry(path_a, path_b):
                dated.append(f"{label}: bytes differ ({size}), same geometry")
                same += 1
            else:
                differ.append(f"{label}: bytes differ ({size}), geometry differs")
            continue
        if extension in DATE_LINES and without_date(path_a, DATE_LINES[extension]) == without_date(path_b, DATE_LINES[extension]):
            dated.append(f"{label}: bytes differ ({size}), the same without its date line")
            same += 1
            continue
        differ.append(f"{label}: bytes differ ({size})")
    return same


def is_run_time(key):
    return key.endswith(RUN_TIME_FIGURES)


def item_table(check, build):
    """Each item of a check as 'status: text', with the build folder's own path written BUILD."""
    roots = sorted({build.rstrip("/"), os.path.realpath(build)}, key=len, reverse=True)
    table = {}
    for item in check.get("items", []):
        text = str(item.get("text", ""))
        for root in roots:
            text = text.replace(root + "/", "BUILD/")
        table[item["name"]] = f"{item.get('status')}: {text}"
    return table


def compare_signoff(reference, new, run, differ, missing):
    same = 0
    path_a = os.path.join(reference, "signoff", run, "report.json")
    path_b = os.path.join(new, "signoff", run, "report.json")
    reports = []
    for path in (path_a, path_b):
        try:
            with open(path) as handle:
                reports.append(json.load(handle))
        except (OSError, ValueError) as error:
            missing.append(f"signoff/{run}/report.json: {error}")
            return 0
    a, b = reports
    for key in ("verdict", "release"):
        if a.get(key) != b.get(key):
            differ.append(f"signoff/{run} {key}: {a.get(key)} and {b.get(key)}")
        else:
            same += 1
    for name in sorted(set(a["checks"]) | set(b["checks"])):
        state_a = a["checks"].get(name, {}).get("status", "absent")
        state_b = b["checks"].get(name, {}).get("status", "absent")
        if state_a != state_b:
            differ.append(f"signoff/{run} check {name}: {state_a} and {state_b}")
        else:
            same += 1
    for name in sorted(set(a["checks"]) | set(b["checks"])):
        items_a = item_table(a["checks"].get(name, {}), reference)
        items_b = item_table(b["checks"].get(name, {}), new)
        for item in sorted(set(items_a) | set(items_b)):
            value_a = items_a.get(item, "absent")
            value_b = items_b.get(item, "absent")
            if value_a != value_b:
                differ.append(f"signoff/{run} item {name}/{item}: {value_a} and {value_b}")
            else:
                same += 1
    for key in sorted(set(a["figures"]) | set(b["figures"])):
        if is_run_time(key):
            continue
        value_a = a["figures"].get(key, "absent")
        value_b = b["figures"].get(key, "absent")
        if value_a != value_b:
            differ.append(f"signoff/{run} figure {key}: {value_a} and {value_b}")
        else:
            same += 1
    return same


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    reference, new = sys.argv[1], sys.argv[2]
    stages = sys.argv[3:] or STAGES
    differ, missing, dated = [], [], []
    same = 0
    for stage in stages:
        if stage == "signoff":
            for run in SIGNOFF_RUNS:
                same += compare_signoff(reference, new, run, differ, missing)
            continue
        same += compare_stage(reference, new, stage, differ, missing, dated)
    for line in dated:
        print(f"dated: {line}")
    for line in differ:
        print(f"differs: {line}")
    for line in missing:
        print(f"ERROR: missing or unreadable: {line}")
    print(f"{same} items the same ({len(dated)} of them apart from their write date), {len(differ)} differ, {len(missing)} missing")
    if missing:
        print("compare-builds: INCOMPLETE")
        sys.exit(2)
    if differ:
        print(f"compare-builds: DIFFERENT ({len(differ)})")
        sys.exit(1)
    print("compare-builds: SAME")


main()
