# Memory check ahead of the detailed route, adding a swap file where it may
# Usage: route_memory.py NEED_GB [SWAP_FILE]; exits 1 when the route would run short.
import math
import os
import subprocess
import sys

# Sizes are in GB of 10^6 kB, as /proc/meminfo and GNU time count them.
KB_PER_GB = 1_000_000
SWAP_MARGIN_GB = 1
DISK_RESERVE_GB = 5
# mkswap writes this label, and only a file that carries it is ever reused.
SWAP_LABEL = "calpe-route"


def stop(message):
    print(f"route-memory: FAIL {message}")
    sys.exit(1)


def meminfo():
    fields = {}
    with open("/proc/meminfo") as info:
        for line in info:
            name, _, value = line.partition(":")
            fields[name] = int(value.split()[0])
    for name in ("MemAvailable", "SwapFree"):
        if name not in fields:
            stop(f"no {name} in /proc/meminfo")
    return fields["MemAvailable"] / KB_PER_GB, fields["SwapFree"] / KB_PER_GB


def active_swaps():
    with open("/proc/swaps") as swaps:
        return {line.split()[0] for line in list(swaps)[1:] if line.strip()}


def swap_label(path):
    """The label of a swap file, or None when the file carries no swap signature."""
    page = os.sysconf("SC_PAGE_SIZE")
    with open(path, "rb") as swap:
        header = swap.read(page)
    if len(header) < page or header[page - 10:] != b"SWAPSPACE2":
        return None
    return header[1052:1068].split(b"\0")[0].decode(errors="replace")


def run(command):
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode == 0, (result.stderr or result.stdout).strip()


def add_swap(path, size_gb):
    # Create the file exclusively first, so that a file that appeared since the check is never overwritten.
    try:
        os.close(os.open(path, os.O_WRONLY | os.O_CREAT | os.O_EXCL, 0o600))
    except OSError as error:
        return False, str(error)
    ok, error = run(["fallocate", "-l", str(size_gb * KB_PER_GB * 1024), path])
    if ok:
        ok, error = run(["mkswap", "-L", SWAP_LABEL, path])
    if ok:
        ok, error = run(["swapon", path])
    if not ok:
        os.remove(path)
    return ok, error


if len(sys.argv) not in (2, 3):
    sys.exit("usage: route_memory.py NEED_GB [SWAP_FILE]")
need = float(sys.argv[1])
swap_file = sys.argv[2] if len(sys.argv) == 3 else ""
path = os.path.realpath(swap_file) if swap_file else ""
memory, swap = meminfo()
available = memory + swap
if available >= need:
    in_use = f", swap file {path} in use" if path and path in active_swaps() else ""
    print(f"route-memory: {available:.1f} GB of memory and swap free (memory {memory:.1f}, swap {swap:.1f}), "
          f"need {need:g} GB{in_use}")
    sys.exit(0)

short = need - available
advice = f"add {math.ceil(short) + SWAP_MARGIN_GB} GB of swap as root, or free memory, before the route"
summary = f"need {need:g} GB of memory and swap for the detailed route, {available:.1f} GB free (memory {memory:.1f}, swap {swap:.1f})"
if not swap_file:
    stop(f"{summary}; ROUTE_SWAP_FILE is empty, so no swap is added: {advice}")

# Reuse of an earlier swap file
if os.path.exists(path):
    if swap_label(path) != SWAP_LABEL:
        stop(f"{summary}; {path} exists and is no swap file of this check, so it is left alone: "
             f"set ROUTE_SWAP_FILE to another path, or {advice}")
    if path in active_swaps():
        stop(f"{summary} with {path} already in use: {advice}")
    ok, error = run(["swapon", path])
    if not ok:
        stop(f"{summary}; swapon {path} failed ({error}): {advice}")
    memory, swap = meminfo()
    available = memory + swap
    if available < need:
        stop(f"need {need:g} GB, {available:.1f} GB free with {path} reused: {advice}")
    print(f"route-memory: reused swap file {path}, {available:.1f} GB of memory and swap free, need {need:g} GB")
    sys.exit(0)

# New swap file
size_gb = math.ceil(short) + SWAP_MARGIN_GB
if os.geteuid() != 0:
    stop(f"{summary}; only root can add the {size_gb} GB swap file {path}: {advice}")
if not os.path.isdir(os.path.dirname(path)):
    stop(f"{summary}; no folder for the swap file {path}: {advice}")
disk = os.statvfs(os.path.dirname(path))
disk_free_gb = disk.f_bavail * disk.f_frsize / 1024 / KB_PER_GB
if disk_free_gb < size_gb + DISK_RESERVE_GB:
    stop(f"{summary}; {disk_free_gb:.1f} GB of disk free at {path}, short of {size_gb} GB for swap "
         f"and {DISK_RESERVE_GB} GB kept free: {advice}")
ok, error = add_swap(path, size_gb)
if not ok:
    stop(f"{summary}; adding the {size_gb} GB swap file {path} failed ({error}): {advice}")
memory, swap = meminfo()
available = memory + swap
if available < need:
    stop(f"need {need:g} GB, {available:.1f} GB free with the new swap file {path}: {advice}")
print(f"route-memory: added swap file {path} of {size_gb} GB, {available:.1f} GB of memory and swap free, need {need:g} GB")
