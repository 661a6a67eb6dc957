# Violations left in a detailed router's report (detailed_route -output_drc)
# Usage: route_report.py REPORT; exits 1 when the report lists a violation or cannot be read.
# Lines starting with # are comments, which the router does not write.
import re
import sys


def violations(path):
    """Count the markers of a router report; every line must belong to one."""
    try:
        with open(path) as report:
            lines = [line.rstrip("\n") for line in report if line.strip() and not line.startswith("#")]
    except OSError as error:
        sys.exit(f"ERROR: no router report {path}: {error}")
    count = 0
    index = 0
    while index < len(lines):
        if not lines[index].startswith("violation type: "):
            sys.exit(f"ERROR: unparsed line {index + 1} of {path}: {lines[index]}")
        if index + 2 >= len(lines) or not lines[index + 1].strip().startswith("srcs:") \
                or not re.match(r"\s*bbox = \(", lines[index + 2]):
            sys.exit(f"ERROR: unparsed marker at line {index + 1} of {path}")
        count += 1
        index += 3
    return count


if __name__ == "__main__":
    left = violations(sys.argv[1])
    print(f"{left} violations in {sys.argv[1]}")
    sys.exit(1 if left else 0)
