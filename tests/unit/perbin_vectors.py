"""Stimulus and expected values for the unit tests of the per-bin units."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import arith  # noqa: E402

FRAME = arith.FRAME
INIT_CYCLES = 128
BIN_OFFSET = 152


def pack(fields):
    """Pack (value, width) fields, the first in the low bits, into one hex word."""
    word = 0
    position = 0
    for value, width in fields:
        word |= (value & ((1 << width) - 1)) << position
        position += width
    return f"{word:0{(position + 3) // 4}x}"


def write(directory, name, inputs, outputs):
    with open(os.path.join(directory, name + ".in"), "w") as handle:
        handle.write("\n".join(inputs) + "\n")
    with open(os.path.join(directory, name + ".out"), "w") as handle:
        handle.write("\n".join(outputs) + "\n")
    with open(os.path.join(directory, name + ".len"), "w") as handle:
        handle.write(f"{len(inputs):08x}\n")


def signed(generator, bits):
    return generator.randint(-(1 << (bits - 1)), (1 << (bits - 1)) - 1)


# Frame timing
#
# Every epoch starts with a reset of reset_length cycles. The memories are
# initialised in the 128 cycles after it, frame 0 starts gap cycles later,
# and the next reset cuts the epoch after length cycles. Timing signals
# that the sequencer leaves undefined (counters before their valid) are
# random, so no unit may rely on them.

class Cycle:
    def __init__(self):
        self.epoch = None
        self.rst = 0
        self.init_busy = 0
        self.init_address = 0
        self.frame_valid = 0
        self.frame_cycle = 0
        self.frame_number = 0
        self.bin_valid = 0
        self.bin_slot = 0
        self.bin_frame = 0
        self.bin_start_next = 0
        self.block = None
        self.slot = None

    def timing(self):
        return [(self.rst, 1), (self.init_busy, 1), (self.init_address, 7),
                (self.frame_valid, 1), (self.frame_cycle, 7), (self.frame_number, 4),
                (self.bin_valid, 1), (self.bin_slot, 7), (self.bin_frame, 4),
                (self.bin_start_next, 1)]


class Epoch:
    def __init__(self, index, start, frame_zero, end):
        self.index = index
        self.start = start
        self.frame_zero = frame_zero
        self.end = end

    def frame_start(self, block):
        return self.frame_zero + FRAME * block

    def bin_start(self, block):
        return self.frame_zero + BIN_OFFSET + FRAME * block

    def bin_frames(self):
        """Bin frames that start inside the epoch."""
        block = 0
        while self.bin_start(block) < self.end:
            yield block
            block += 1


def timeline(generator, plan):
    """Cycles and epochs for a list of (reset_length, gap, length)."""
    cycles = []
    epochs = []
    for reset_length, gap, length in plan:
        for _ in range(reset_length):
            cycle = Cycle()
            cycle.rst = 1
            cycle.init_address = generator.randrange(128)
            cycle.frame_cycle = generator.randrange(128)
            cycle.frame_number = generator.randrange(16)
            cycle.bin_slot = generator.randrange(128)
            cycle.bin_frame = generator.randrange(16)
            cycles.append(cycle)
        start = len(cycles)
        epoch = Epoch(len(epochs), start, start + INIT_CYCLES + gap, start + length)
        epochs.append(epoch)
        for time in range(start, epoch.end):
            cycle = Cycle()
            cycle.epoch = epoch
            offset = time - start
            cycle.init_busy = int(offset < INIT_CYCLES)
            cycle.init_address = offset if offset < INIT_CYCLES else generator.randrange(128)
            frame_offset = time - epoch.frame_zero
            if frame_offset >= 0:
                cycle.frame_valid = 1
                cycle.frame_cycle = frame_offset % FRAME
                cycle.frame_number = (frame_offset // FRAME) % 16
            else:
                cycle.frame_cycle = generator.randrange(128)
                cycle.frame_number = generator.randrange(16)
            bin_offset = frame_offset - BIN_OFFSET
            if bin_offset >= 0:
                cycle.bin_valid = 1
                cycle.bin_slot = bin_offset % FRAME
                cycle.bin_frame = (bin_offset // FRAME) % 16
                cycle.block = bin_offset // FRAME
                cycle.slot = bin_offset % FRAME
            else:
                cycle.bin_slot = generator.randrange(128)
                cycle.bin_frame = generator.randrange(16)
            cycle.bin_start_next = int(bin_offset >= -1 and (bin_offset + 1) % FRAME == 0)
            cycles.append(cycle)
    return cycles, epochs


# Wrapper

def ram(generator, directory):
    cycles = 2400
    words = [0] * 128
    read_at = {}
    inputs = []
    outputs = []
    held = None
    for time in range(cycles):
        filling = time < 128
        read_enable = 0 if filling else int(generator.random() < 0.7)
        read_address = generator.randrange(128)
        write_enable = 1 if filling else int(generator.random() < 0.6)
        write_address = time if filling else generator.randrange(128)
        if read_enable and write_enable and write_address == read_address:
            write_address = (write_address + 1 + generator.randrange(127)) % 128
        write_data = generator.getrandbits(64)
        choice = generator.random()
        if filling or choice < 0.3:
            write_mask = (1 << 64) - 1
        elif choice < 0.4:
            write_mask = 0
        else:
            write_mask = generator.getrandbits(64)

        if read_enable:
            read_at[time + 2] = words[read_address]
        if write_enable:
            words[write_address] = (words[write_address] & ~write_mask) | (write_data & write_mask)

        if time in read_at:
            held = read_at.pop(time)
        inputs.append(pack([(read_enable, 1), (read_address, 7), (write_enable, 1), (write_address, 7),
                            (write_data, 64), (write_mask, 64)]))
        outputs.append(pack([(held or 0, 64), (int(held is not None), 1)]))
    write(directory, "ram_128x64", inputs, outputs)


# Combiner

def combiner(generator, directory):
    cycles = 3000
    inputs = []
    outputs = []
    for time in range(cycles):
        style = (time // 250) % 5
        if style == 4:
            # Sums that end exactly on a rounding tie (2048 mod 4096)
            x = [generator.randrange(-511, 511, 2) for _ in range(4)]
            odd = 2 * generator.randrange(-8, 8) + 1
            w = [2048 * odd, 0, 0, 0] if time % 2 else [0, 2048 * odd, 0, 0]
        elif style == 3:
            x = [generator.choice((-512, 511)) for _ in range(4)]
            w = [generator.choice((-32767, 32767, -32768, 0)) for _ in range(4)]
        elif style == 2:
            x = [signed(generator, 10) for _ in range(4)]
            w = [signed(generator, 14) for _ in range(4)]
        else:
            x = [signed(generator, 10) for _ in range(4)]
            w = [signed(generator, 16) for _ in range(4)]
        y = arith.combiner((w[0], w[1]), (w[2], w[3]), (x[0], x[1]), (x[2], x[3]))
        inputs.append(pack([(value, 10) for value in x] + [(value, 16) for value in w]))
        outputs.append(pack([(y[0], 10), (y[1], 10)]))
    write(directory, "combiner", inputs, outputs)


# Spectrum store

def spectrum_store(generator, directory):
    # The first epoch ends inside the 24 cycles between the fault of block 7
    # and bin frame 7, so the reset must drop the pending fault.
    first_end = INIT_CYCLES + 40 + FRAME * 8 + 10
    plan = [(3, 40, first_end), (2, 7, INIT_CYCLES + 7 + BIN_OFFSET + FRAME * 20 + 12)]
    faults = [{0, 3, 4, 7}, {2, 5, 6, 13, 19}]
    cycles, epochs = timeline(generator, plan)

    spectra = [[signed(generator, 10) for _ in range(6)] for _ in cycles]
    block_fault = [0] * len(cycles)
    for epoch, blocks in zip(epochs, faults):
        for block in blocks:
            time = epoch.frame_start(block + 1)
            if time < epoch.end:
                block_fault[time] = 1

    expected = [None] * len(cycles)
    for epoch, blocks in zip(epochs, faults):
        memories = [[8 << 60] * 128 for _ in range(4)]
        reads = {}
        writes = {}
        for block in epoch.bin_frames():
            for slot in range(FRAME):
                time = epoch.bin_start(block) + slot
                reads[time - 2] = (block % 4, slot, time)
                if time + 5 >= epoch.end:
                    continue
                x1 = spectra[time][0:2]
                x2 = spectra[time][2:4]
                y = spectra[time + 4][4:6]
                number = (block + 8) % 16 if block in blocks else block % 16
                word = pack([(x1[0], 10), (x1[1], 10), (x2[0], 10), (x2[1], 10),
                             (y[0], 10), (y[1], 10), (number, 4)])
                writes[time + 5] = (block % 4, slot, int(word, 16))
        for time in range(epoch.start, epoch.end):
            if time in reads:
                memory, slot, when = reads[time]
                if when < epoch.end:
                    expected[when] = memories[memory][slot]
            if time in writes:
                memory, slot, word = writes[time]
                memories[memory][slot] = word

    inputs = []
    outputs = []
    for time, cycle in enumerate(cycles):
        inputs.append(pack(cycle.timing() + [(block_fault[time], 1)] + [(value, 10) for value in spectra[time]]))
        word = expected[time]
        outputs.append(pack([(word or 0, 64), (int(word is not None), 1)]))
    write(directory, "spectrum_store", inputs, outputs)


# Bin statistics

def bin_statistics(generator, directory):
    plan = [(2, 25, INIT_CYCLES + 25 + BIN_OFFSET + FRAME * 6 + 70),
            (4, 3, INIT_CYCLES + 3 + BIN_OFFSET + FRAME * 22 + 8)]
    cycles, epochs = timeline(generator, plan)
    count = len(cycles)

    stored = [[signed(generator, 10) for _ in range(6)] for _ in range(count)]
    numbers = [generator.randrange(16) for _ in range(count)]
    errors = [[signed(generator, 13) for _ in range(2)] for _ in range(count)]
    update = [generator.randrange(2) for _ in range(count)]
    k_r = [generator.randrange(16) for _ in range(count)]
    k_p = [generator.randrange(16) for _ in range(count)]
    expected = [None] * count
    expected_match = [None] * count

    for epoch in epochs:
        r = [(0, 0, 0, 0)] * FRAME
        p = [(0, 0, 0, 0)] * FRAME
        for block in epoch.bin_frames():
            start = epoch.bin_start(block)
            style = generator.choice(["full", "full", "small", "extreme", "loud_error"])
            frame_update = int(generator.random() < 0.8)
            frame_k_r = generator.choice([0, 0, 1, 2, 3, 5, 7, 10, generator.randrange(11)])
            frame_k_p = generator.choice([0, 1, 2, 4, 6, 8, 9, 10, generator.randrange(11)])
            slot0_matches = generator.random() < 0.85
            for offset in range(2, FRAME + 2):
                if start + offset < count:
                    update[start + offset] = frame_update
                    k_r[start + offset] = frame_k_r
                    k_p[start + offset] = frame_k_p

            for slot in range(FRAME):
                time = start + slot
                if time >= epoch.end:
                    break
                if style == "small":
                    stored[time] = [generator.randint(-20, 20) for _ in range(6)]
                elif style == "extreme":
                    stored[time] = [generator.choice((-512, 511)) for _ in range(6)]
                    errors[time] = [generator.choice((-4096, 4095, 0)) for _ in range(2)]
                elif style == "loud_error":
                    errors[time] = [generator.choice((-4096, 4095)) for _ in range(2)]
                match = slot0_matches if slot == 0 else generator.random() < 0.9
                wanted = (block - 4) % 16
                numbers[time] = wanted if match else (wanted + 1 + generator.randrange(15)) % 16
                if slot == 0 and time + 1 < epoch.end:
                    expected_match[time + 1] = int(match)

                updated = frame_update and match
                if updated:
                    value = stored[time]
                    r[slot], p[slot] = arith.stats_update(
                        r[slot], p[slot], value[0:2], value[2:4], value[4:6], errors[time],
                        frame_k_r, frame_k_p)
                if time + 6 < epoch.end:
                    expected[time + 6] = (r[slot], p[slot], int(bool(updated)), slot)

    inputs = []
    outputs = []
    for time, cycle in enumerate(cycles):
        inputs.append(pack(cycle.timing()
                           + [(value, 10) for value in stored[time]]
                           + [(numbers[time], 4)]
                           + [(value, 13) for value in errors[time]]
                           + [(update[time], 1), (k_r[time], 4), (k_p[time], 4)]))
        result = expected[time]
        if result is None:
            fields = [(0, 16)] * 8 + [(0, 1), (0, 7), (0, 1)]
        else:
            averages = list(result[0]) + list(result[1])
            fields = [(value, 16) for value in averages] + [(result[2], 1), (result[3], 7), (1, 1)]
        match = expected_match[time]
        fields += [(match or 0, 1), (int(match is not None), 1)]
        outputs.append(pack(fields))
    write(directory, "bin_statistics", inputs, outputs)


# Weight memory

def weight_memory(generator, directory):
    plan = [(3, 60, INIT_CYCLES + 60 + BIN_OFFSET + FRAME * 5 + 31),
            (2, 11, INIT_CYCLES + 11 + BIN_OFFSET + FRAME * 12 + 4)]
    cycles, epochs = timeline(generator, plan)
    count = len(cycles)
    interval = 128 // arith.SOLVER_BINS

    solver = [(0, generator.randrange(128), generator.getrandbits(64)) for _ in range(count)]
    expected = [None] * count
    initial = pack([(4096, 16), (0, 16), (0, 16), (0, 16)])

    for epoch in epochs:
        words = [int(initial, 16)] * 128
        reads = {}
        writes = {}
        for block in epoch.bin_frames():
            # Most frames refresh the due slots, some every slot.
            every = generator.random() < 0.2
            for slot in range(FRAME):
                time = epoch.bin_start(block) + slot
                reads[time - 2] = (slot, time)
                if (every or slot % interval == block % interval) and time + 70 < epoch.end:
                    weights = [generator.choice((-32767, 32767, signed(generator, 16))) for _ in range(4)]
                    data = int(pack([(value, 16) for value in weights]), 16)
                    writes[time + 70] = (slot, data)
                    solver[time + 70] = (1, slot, data)
        for time in range(epoch.start, epoch.end):
            if time in reads:
                slot, when = reads[time]
                if when < epoch.end:
                    expected[when] = words[slot]
            if time in writes:
                slot, data = writes[time]
                words[slot] = data

    inputs = []
    outputs = []
    for time, cycle in enumerate(cycles):
        enable, slot, data = solver[time]
        inputs.append(pack(cycle.timing() + [(enable, 1), (slot, 7), (data, 64)]))
        word = expected[time]
        outputs.append(pack([(word or 0, 64), (int(word is not None), 1)]))
    write(directory, "weight_memory", inputs, outputs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "unit"))
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    generator = random.Random(arguments.seed)
    ram(generator, arguments.out)
    combiner(generator, arguments.out)
    spectrum_store(generator, arguments.out)
    bin_statistics(generator, arguments.out)
    weight_memory(generator, arguments.out)


if __name__ == "__main__":
    main()
