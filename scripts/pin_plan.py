"""Pin groups of calpe_fdc: edge, span along the edge as fractions of the box, and port pattern."""
import fnmatch

# edge, start, end, patterns; the span runs south to north on west and east, west to east on south
GROUPS = [
    ("branch_a", "west", 0.58, 0.92, ["br_a_*"]),
    ("branch_strobe", "west", 0.50, 0.50, ["br_valid"]),
    ("branch_b", "west", 0.08, 0.42, ["br_b_*"]),
    ("output", "east", 0.27, 0.46, ["out_*"]),
    ("error_return", "east", 0.04, 0.23, ["err_*"]),
    ("clock_reset", "south", 0.49, 0.51, ["clk", "rst_n"]),
    ("scan_enable", "south", 0.10, 0.10, ["scan_en"]),
    ("scan_in", "south", 0.13, 0.29, ["scan_in*"]),
    ("scan_out", "south", 0.31, 0.47, ["scan_out*"]),
]

LAYERS = {"west": "M4", "east": "M4", "south": "M5"}
SIZES = {"M4": (0.084, 0.024), "M5": (0.024, 0.084)}


def group_of(port):
    for name, edge, start, end, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns):
            return name, edge, start, end
    return None


def bit_order(port):
    base, _, rest = port.partition("[")
    return (base, int(rest.rstrip("]")) if rest else -1)


def locations(ports, width, height):
    """Pin name -> (layer, x, y, edge) in um, for every port that belongs to a group."""
    placed = {}
    for name, edge, start, end, _ in GROUPS:
        members = sorted((p for p in ports if group_of(p) and group_of(p)[0] == name), key=bit_order)
        if not members:
            continue
        span = width if edge == "south" else height
        first, last = start * span, end * span
        step = (last - first) / (len(members) - 1) if len(members) > 1 else 0.0
        centre = (first + last) / 2 if len(members) == 1 else None
        for index, port in enumerate(members):
            along = centre if centre is not None else first + index * step
            x, y = {"west": (0.0, along), "east": (width, along), "south": (along, 0.0)}[edge]
            placed[port] = (LAYERS[edge], x, y, edge)
    return placed
