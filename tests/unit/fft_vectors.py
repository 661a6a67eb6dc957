"""Stimulus and expected values for the unit tests of the three transforms."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith  # noqa: E402

BLOCKS = 8


def hex_word(parts, width):
    """Pack signed parts, the first in the low bits, into one hex word."""
    word = 0
    for position, value in enumerate(parts):
        word |= (value & ((1 << width) - 1)) << (position * width)
    digits = (len(parts) * width + 3) // 4
    return f"{word:0{digits}x}"


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def block(generator, kind, amplitude, count=128):
    low = -amplitude
    high = amplitude - 1
    if kind == "random":
        return [(generator.randint(low, high), generator.randint(low, high)) for _ in range(count)]
    if kind == "high":
        return [(high, high)] * count
    if kind == "low":
        return [(low, low)] * count
    if kind == "alternating":
        return [(high, low) if n % 2 else (low, high) for n in range(count)]
    if kind == "tone":
        return [(low, 0) if (n // 4) % 2 else (high, 0) for n in range(count)]
    if kind == "impulse":
        return [(high, low) if n == 0 else (0, 0) for n in range(count)]
    raise ValueError(kind)


KINDS = ["random", "high", "random", "low", "alternating", "tone", "impulse", "random"]


def forward(generator, directory):
    inputs = []
    expected = []
    for kind in KINDS[:BLOCKS]:
        samples = block(generator, kind, 128)
        inputs += [hex_word(sample, 8) for sample in samples]
        expected += [hex_word(value, 10) for value in arith.fft_forward(samples)]
    write(os.path.join(directory, "fft_forward.in"), inputs)
    write(os.path.join(directory, "fft_forward.out"), expected)


def error(generator, directory):
    inputs = []
    expected = []
    for kind in KINDS[:BLOCKS]:
        errors = block(generator, kind, 512, 96)
        inputs += [hex_word((0, 0), 10)] * 32 + [hex_word(value, 10) for value in errors]
        expected += [hex_word(value, 13) for value in arith.fft_error(errors)]
    write(os.path.join(directory, "fft_error.in"), inputs)
    write(os.path.join(directory, "fft_error.out"), expected)


def inverse(generator, directory):
    inputs = []
    expected = []
    for kind in KINDS[:BLOCKS]:
        slots = block(generator, kind, 512)
        inputs += [hex_word(value, 10) for value in slots]
        expected += [hex_word(value, 16) for value in arith.fft_inverse(slots)]
    write(os.path.join(directory, "fft_inverse.in"), inputs)
    write(os.path.join(directory, "fft_inverse.out"), expected)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "unit"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    generator = random.Random(arguments.seed)
    forward(generator, arguments.out)
    error(generator, arguments.out)
    inverse(generator, arguments.out)


if __name__ == "__main__":
    main()
