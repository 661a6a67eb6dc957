"""Stimulus and expected writes for the unit test of weight_solver."""

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith  # noqa: E402

FRAME = 128
LATENCY = 64
STATS_LATENCY = 6
EVENT_CYCLE = 80
FIRST_BIN_FRAME = 11
TAIL_FRAMES = 2
LIMIT = 32767

# One entry per frame of the stream. Every kind is a solve frame unless it
# is named select or idle.
PLAN = [
    "psd", "psd", "near", "select_a", "psd", "saturate", "tiny", "raw",
    "idle", "near", "psd", "full", "select_b", "psd", "edge", "tiny",
    "near", "saturate", "psd", "raw", "full", "psd", "edge", "near",
    "select_a", "boundary", "psd", "boundary",
]


def clip(value, low, high):
    return max(low, min(high, value))


def psd_matrix(generator, scale):
    """R11, R22, R12 of a PSD matrix with |R12|^2 close to R11 R22 at most."""
    r11 = clip(int(scale * generator.random() ** 2), 0, LIMIT)
    r22 = clip(int(scale * generator.random() ** 2), 0, LIMIT)
    rho = generator.random() ** 0.3
    angle = generator.uniform(0, 2 * math.pi)
    magnitude = rho * math.sqrt(r11 * r22)
    r12 = (clip(int(magnitude * math.cos(angle)), -LIMIT, LIMIT),
           clip(int(magnitude * math.sin(angle)), -LIMIT, LIMIT))
    return r11, r22, r12


def near_matrix(generator):
    """R with R11 R22 - |R12|^2 within a few counts of zero, either side."""
    while True:
        r12 = (generator.randint(-LIMIT, LIMIT), generator.randint(-LIMIT, LIMIT))
        square = r12[0] ** 2 + r12[1] ** 2
        if square >= LIMIT * LIMIT:
            continue
        r11 = generator.randint(square // LIMIT + 1, LIMIT)
        r22 = square // r11 + generator.choice([0, 0, 1])
        if r22 <= LIMIT:
            return r11, r22, r12


def vector(generator, size):
    return (generator.randint(-size, size), generator.randint(-size, size))


def slot_values(generator, kind, delta):
    """Statistics of one slot: (r11, r22, r12, p1, p2)."""
    if kind == "near":
        r11, r22, r12 = near_matrix(generator)
        return r11, r22, r12, vector(generator, LIMIT), vector(generator, LIMIT)
    if kind == "saturate":
        r11, r22, r12 = psd_matrix(generator, 64)
        return r11, r22, r12, vector(generator, LIMIT), vector(generator, LIMIT)
    if kind == "tiny":
        r11, r22, r12 = psd_matrix(generator, 8)
        return r11, r22, r12, vector(generator, 64), vector(generator, 64)
    if kind == "full":
        r11 = generator.randint(LIMIT - 64, LIMIT)
        r22 = generator.randint(LIMIT - 64, LIMIT)
        r12 = (generator.choice([-LIMIT, LIMIT]), generator.randint(-64, 64))
        p1 = (generator.choice([-LIMIT, LIMIT]), generator.choice([-LIMIT, LIMIT]))
        p2 = (generator.choice([-LIMIT, LIMIT]), generator.choice([-LIMIT, LIMIT]))
        return r11, r22, r12, p1, p2
    if kind == "edge":
        # det equal to the bound: R11 = R22 = |R12| with R12 real
        size = generator.randint(0, LIMIT)
        return size, size, (generator.choice([-size, size]), 0), vector(generator, LIMIT), vector(generator, LIMIT)
    if kind == "boundary":
        # w1 and w2 close to +-32767, where the clamp starts
        a = generator.randint(64, 4095)
        d = generator.randint(64, 4095)
        p1 = (generator.choice([-1, 1]) * (8 * a + generator.randint(-2, 2)), generator.randint(-LIMIT, LIMIT))
        p2 = (generator.randint(-LIMIT, LIMIT), generator.choice([-1, 1]) * (8 * d + generator.randint(-2, 2)))
        return a - delta, d - delta, (0, 0), p1, p2
    if kind == "raw":
        return (generator.randint(0, LIMIT), generator.randint(0, LIMIT), vector(generator, LIMIT),
                vector(generator, LIMIT), vector(generator, LIMIT))
    # p = R w for a weight pair within +-6, so most weights stay unclamped
    r11, r22, r12 = psd_matrix(generator, LIMIT)
    w1 = complex(generator.uniform(-6, 6), generator.uniform(-6, 6))
    w2 = complex(generator.uniform(-6, 6), generator.uniform(-6, 6))
    r12_complex = complex(*r12)
    p1 = r11 * w1 + r12_complex * w2
    p2 = r12_complex.conjugate() * w1 + r22 * w2
    noise = 64

    def part(value):
        return clip(int(value) + generator.randint(-noise, noise), -LIMIT, LIMIT)

    return r11, r22, r12, (part(p1.real), part(p1.imag)), (part(p2.real), part(p2.imag))


def frame_delta(generator, kind):
    if kind in ("saturate", "tiny", "boundary"):
        return generator.randint(1, 4)
    if kind == "full":
        return generator.choice([1, 65535])
    if kind == "edge":
        return generator.choice([1, 16, 65535])
    return generator.choice([1, 16, 256, generator.randint(1, 65535)])


def hex_word(fields):
    """Pack (value, width) fields, the first in the low bits."""
    word = 0
    position = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << position
        position += width
    return f"{word:0{(position + 3) // 4}x}"


def build(generator):
    frames = len(PLAN) + TAIL_FRAMES
    cycles = frames * FRAME
    slots = []
    frame_info = []
    for index in range(frames):
        kind = PLAN[index] if index < len(PLAN) else "idle"
        delta = frame_delta(generator, kind)
        info = {
            "solve": kind not in ("idle", "select_a", "select_b"),
            "select": kind in ("select_a", "select_b"),
            "branch": 1 if kind == "select_b" else 0,
            "delta": delta,
        }
        frame_info.append(info)
        for slot in range(FRAME):
            values = slot_values(generator, kind, delta)
            # the frame edges are always updated, so the last and first due slots are solved
            updated = slot < 8 or slot >= FRAME - 8 or generator.random() < 0.8
            slots.append((values, updated))

    stimulus = []
    for cycle in range(cycles):
        frame = cycle // FRAME
        slot = cycle % FRAME
        info = frame_info[frame]
        (r11, r22, r12, p1, p2), updated = slots[cycle]
        bin_frame = (FIRST_BIN_FRAME + (cycle + STATS_LATENCY) // FRAME) % 16
        stimulus.append(hex_word([
            (r11, 16), (r22, 16), (r12[0], 16), (r12[1], 16),
            (p1[0], 16), (p1[1], 16), (p2[0], 16), (p2[1], 16),
            (slot, 7), (int(updated), 1), (int(info["solve"]), 1), (int(info["select"]), 1),
            (info["branch"], 1), (info["delta"], 16), (bin_frame, 4),
        ]))
    return cycles, slots, frame_info, stimulus


def expected_writes(bins, cycles, slots, frame_info):
    interval = FRAME // bins
    writes = [None] * cycles
    events = [0] * cycles
    counts = {"solved": 0, "kept": 0, "selected": 0, "clamped": 0}
    for cycle in range(cycles):
        frame = cycle // FRAME
        slot = cycle % FRAME
        info = frame_info[frame]
        write_cycle = cycle + LATENCY
        if write_cycle >= cycles:
            continue
        (r11, r22, r12, p1, p2), updated = slots[cycle]
        bin_frame = FIRST_BIN_FRAME + frame
        if info["select"]:
            weights = ((4096, 0), (0, 0)) if info["branch"] == 0 else ((0, 0), (4096, 0))
            writes[write_cycle] = (slot, weights)
            counts["selected"] += 1
        elif info["solve"] and slot % interval == bin_frame % interval and updated:
            weights = arith.solve(r11, r22, r12, p1, p2, info["delta"])
            if weights is None:
                event_cycle = (frame + 1) * FRAME - STATS_LATENCY + EVENT_CYCLE
                if event_cycle < cycles:
                    events[event_cycle] = 1
                counts["kept"] += 1
            else:
                writes[write_cycle] = (slot, weights)
                counts["solved"] += 1
                counts["clamped"] += sum(abs(part) == LIMIT for pair in weights for part in pair)
    lines = []
    for cycle in range(cycles):
        write = writes[cycle]
        if write is None:
            fields = [(0, 64), (0, 7), (0, 1), (events[cycle], 1)]
        else:
            slot, ((w1_re, w1_im), (w2_re, w2_im)) = write
            fields = [(w1_re, 16), (w1_im, 16), (w2_re, 16), (w2_im, 16), (slot, 7), (1, 1), (events[cycle], 1)]
        lines.append(hex_word(fields))
    return lines, counts


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "unit"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    generator = random.Random(arguments.seed)
    cycles, slots, frame_info, stimulus = build(generator)
    write(os.path.join(arguments.out, "weight_solver.len"), [f"{cycles:08x}"])
    write(os.path.join(arguments.out, "weight_solver.in"), stimulus)
    for bins in (16, 32, 64):
        lines, counts = expected_writes(bins, cycles, slots, frame_info)
        write(os.path.join(arguments.out, f"weight_solver_{bins}.out"), lines)
        print(f"{bins} bins: {cycles} cycles, {counts}")


if __name__ == "__main__":
    main()
