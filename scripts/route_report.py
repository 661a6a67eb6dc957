# Violations left in a detailed router's report (detailed_route -output_drc)
# Usage: route_report.py REPORT; exits 1 when the report lists a violation or cannot be read.
#        route_report.py --nets REPORT OUT; writes the nets that the markers name to OUT.
# Lines starting with # are comments, which the router does not write.
import re
import sys


def markers(path):
    """Source lists of a router report's markers; every line must belong to one."""
    try:
        with open(path) as report:
            lines = [line.rstrip("\n") for line in report if line.strip() and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"ERROR: no router report {path}: {error}")
    found = []
    index = 0
    while index < len(lines):
        if not lines[index].startswith("violation type: "):
            sys.exit(f"ERROR: unparsed line {index + 1} of {path}: {lines[index]}")
        if index + 2 >= len(lines) or not lines[index + 1].strip().startswith("srcs:") \
                or not re.match(r"\s*bbox = \(", lines[index + 2]):
            sys.exit(f"ERROR: unparsed marker at line {index + 1} of {path}")
        sources = lines[index + 1].strip()[len("srcs:"):].split()
        for source in sources:
            if not re.match(r"[a-z]+:", source):
                sys.exit(f"ERROR: unparsed source {source} at line {index + 2} of {path}")
        found.append(sources)
        index += 3
    return found


def violations(path):
    return len(markers(path))


def marker_nets(path, out):
    """Write the nets named by a report's markers, one a line, and say how many markers name none."""
    found = markers(path)
    names = []
    without = 0
    for sources in found:
        nets = [source[len("net:"):] for source in sources if source.startswith("net:") and len(source) > 4]
        if not nets:
            without += 1
        names.extend(name for name in nets if name not in names)
    with open(out, "w") as target:
        target.write("".join(f"{name}\n" for name in names))
    print(f"{len(found)} markers in {path} name {len(names)} nets, {without} markers name no net")


if __name__ == "__main__":
    if sys.argv[1] == "--nets":
        marker_nets(sys.argv[2], sys.argv[3])
        sys.exit(0)
    left = violations(sys.argv[1])
    print(f"{left} violations in {sys.argv[1]}")
    sys.exit(1 if left else 0)
