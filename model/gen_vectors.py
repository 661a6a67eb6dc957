"""Writes the test vectors of calpe_fdc into tests/cases."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith  # noqa: E402
from calpe_model import CalpeModel, FRAME, INIT_CYCLES  # noqa: E402

DONT_CARE = (1 << 30) - 1
FRAME_SAMPLES = 96
QPSK = "qpsk"
QAM16 = "qam16"


class Modem:
    """Two branch signals and a decision-directed demapper around the model."""

    def __init__(self, name, seed, cycles, taps_a, taps_b, level=32.0, noise=2.0,
                 slicer=128, constellation=QPSK, latency=100, valid_phase=0, offsets=(0j, 0j), k_stats=0x33,
                 known_decisions=False):
        self.name = name
        self.cycles = cycles
        self.random = np.random.default_rng(seed)
        self.slicer = slicer
        self.constellation = constellation
        self.level = level
        self.known_decisions = known_decisions
        self.latency = latency
        self.valid_phase = valid_phase
        self.k_stats = k_stats

        self.model = CalpeModel()
        self.inputs = []
        self.outputs = []
        self.link = {}
        self.requests = []
        self.reset_cycles = set(range(4))
        self.valid_force = {}
        self.accept_start = None
        self.release = None
        self.error_log = []
        self.output_log = []
        self.block_hooks = {}
        self.latency_steps = {}
        self.notes = []
        self.marker_source = {}
        self.accepted_stream = []

        # what the model did, for the notes
        self.update_log = []
        self.frame_log = []
        self.fault_log = []
        self.free_outputs = set()
        self.miss_log = {}
        self.weight_log = {}
        self.block_base = {}

        # branch streams, one sample per valid cycle
        length = cycles + 64
        if constellation == QPSK:
            symbols = self.random.choice([-1.0, 1.0], (length, 2))
        else:
            symbols = self.random.choice([-1.0, -1 / 3, 1 / 3, 1.0], (length, 2))
        symbols = symbols[:, 0] + 1j * symbols[:, 1]
        self.symbols = symbols
        self.branches = []
        for taps, offset in zip((taps_a, taps_b), offsets):
            signal = np.convolve(symbols, np.asarray(taps, dtype=complex))[:length] * level + offset
            signal = signal + noise * (self.random.standard_normal(length) + 1j * self.random.standard_normal(length))
            self.branches.append(signal)
        self.sample_index = 0
        self.branch_override = None

    # Branch samples

    def quantise(self, value):
        return (int(np.clip(np.round(value.real), -128, 127)), int(np.clip(np.round(value.imag), -128, 127)))

    def valid(self, t):
        if t in self.valid_force:
            return self.valid_force[t]
        return 1 if (t + self.valid_phase) % 4 != 3 else 0

    def branch_samples(self, valid):
        if not valid:
            junk = self.random.integers(-128, 128, 4)
            return tuple(int(v) for v in junk)
        index = self.sample_index
        self.sample_index += 1
        a = self.branches[0][index]
        b = self.branches[1][index]
        if self.branch_override is not None:
            a, b = self.branch_override(index, a, b)
        return self.quantise(a) + self.quantise(b)

    # Link

    def decide(self, value):
        if self.constellation == QPSK:
            return self.slicer if value >= 0 else -self.slicer
        levels = np.array([-1.0, -1 / 3, 1 / 3, 1.0]) * self.slicer
        return int(round(levels[np.argmin(np.abs(levels - value))]))

    def link_free(self, t, count=1):
        return all(t + k not in self.link for k in range(count))

    def request(self, cycle, items, placement="free"):
        """Send items (tag, i, q) on consecutive link cycles from cycle on, as soon as they fit."""
        self.requests.append([cycle, list(items), placement])

    def packet(self, cycle, address, data):
        self.request(cycle, [(2, address, 0), (3, data & 0x3FF, (data >> 10) & 0x3FF)])

    def place(self, cycle, items):
        """Put items on the link from exactly this cycle on."""
        for k, item in enumerate(items):
            expect(cycle + k not in self.link, "%s: link cycle %d is taken" % (self.name, cycle + k))
            self.link[cycle + k] = item

    def place_packet(self, cycle, address, data):
        """A packet whose data is at the port in this cycle."""
        self.place(cycle - 1, [(2, address, 0), (3, data & 0x3FF, (data >> 10) & 0x3FF)])

    def place_requests(self, t):
        for entry in list(self.requests):
            cycle, items, placement = entry
            if t < cycle:
                continue
            span = len(items)
            if placement == "free" and not self.link_free(t, span):
                continue
            if placement == "before_error" and not (self.link_free(t, span) and (t + span) in self.link):
                continue
            for k, item in enumerate(items):
                self.link[t + k] = item
            self.requests.remove(entry)

    def frame_start(self, block):
        return self.model.frame_start(block)

    # Reset

    def reset_at(self, cycle, length=2):
        self.reset_cycles.update(range(cycle, cycle + length))

    # Run

    def run(self, hook=None):
        for t in range(self.cycles):
            rst_n = 0 if t in self.reset_cycles else 1
            if rst_n == 0:
                self.release = None
            elif self.release is None:
                self.release = t
                self.accept_start = t + 2 + INIT_CYCLES
                self.accepted_stream = []
                # k values first thing after every reset
                self.link[self.accept_start] = (2, 0, 0)
                self.link[self.accept_start + 1] = (3, self.k_stats & 0x3FF, self.k_stats >> 10)
                if hook:
                    hook(self, "release", t)
            if hook:
                hook(self, "cycle", t)
            self.place_requests(t)

            valid = self.valid(t)
            samples = self.branch_samples(valid)
            if rst_n and valid and t >= self.accept_start:
                self.accepted_stream.append(self.sample_index - 1)
            item = self.link.pop(t, None)
            if item is None:
                err = (0, 0, 0, 0)
            else:
                err = (1, item[0], item[1] & 0x3FF, item[2] & 0x3FF)
            self.inputs.append((rst_n, valid) + samples + err)

            state = self.observe_before()
            out = self.model.step(rst_n, valid, *samples, *err)
            self.observe_after(t, state)
            self.outputs.append(out)
            if out is None or not out[0]:
                continue

            # demapper: error of this output sample, L cycles later
            if out[1]:
                block = (t - self.model.first_output(0)) // FRAME
                if hook:
                    hook(self, "block", t)
                self.current_block = block
                self.current_latency = self.latency(t) if callable(self.latency) else self.latency
                self.output_position = 0
            position = self.output_position
            self.output_position += 1
            if self.known_decisions:
                accepted = self.block_base[self.current_block] + 32 + position
                symbol = self.symbols[self.accepted_stream[accepted]] * 4 * self.level
                decision = (int(round(symbol.real)), int(round(symbol.imag)))
            else:
                decision = (self.decide(out[2]), self.decide(out[3]))
            error = (decision[0] - out[2], decision[1] - out[3])
            self.error_log.append((t, error[0] ** 2 + error[1] ** 2))
            self.output_log.append((t, out[2] ** 2 + out[3] ** 2))
            clamped = (int(np.clip(error[0], -512, 511)), int(np.clip(error[1], -512, 511)))
            tag = 1 if out[1] else 0
            action = self.block_hooks.get((self.current_block, position))
            target = t + self.current_latency
            step = self.latency_steps.get(self.current_block)
            if step is not None and position >= step[0]:
                target += step[1]
            if action == "drop":
                continue
            if action == "plain":
                tag = 0
            if action == "marker":
                tag = 1
            self.place(target, [(tag, clamped[0], clamped[1])])
            if tag == 1:
                self.marker_source[target] = self.current_block
            if action == "extra":
                self.place(target + 1, [(0, clamped[0], clamped[1])])
        return self

    # Model state around a step

    def observe_before(self):
        model = self.model
        return (model.summary["updates"], model.summary["frames"], model.count,
                {block for block, fault in model.fault.items() if fault}, set(model.missed_at))

    def observe_after(self, t, state):
        model = self.model
        updates, frames, count, faulted, missed = state
        if model.summary["updates"] != updates:
            # n' and the effective k of this update frame
            counted = min(count + 1, 1024)
            k_r = min(model.k_stats & 0xF, 10)
            k_p = min(model.k_stats >> 4, 10)
            self.update_log.append((model.summary["frames"] - 1, counted, arith.k_eff(k_r, counted),
                                    arith.k_eff(k_p, counted)))
        if model.summary["frames"] != frames:
            b = model.summary["frames"] - 1
            magnitude = np.hypot(model.weights[:, 0::2], model.weights[:, 1::2])
            spectra = np.concatenate([np.concatenate(x) for x in model.spectra[b]])
            self.frame_log.append((b, t + 1, int(magnitude.max()), model.delta, model.summary["solves"],
                                   int(np.count_nonzero(spectra == 511)), int(np.count_nonzero(spectra == -512))))
            self.weight_log[b] = model.weights.copy()
        if model.frame_zero is not None and t >= model.frame_zero and (t - model.frame_zero) % FRAME == 0:
            self.block_base[(t - model.frame_zero) // FRAME] = model.base
        for block, fault in model.fault.items():
            if fault and block not in faulted:
                self.fault_log.append((block, t - model.frame_start(block)))
                first = model.first_output(block)
                self.free_outputs.update(range(first, first + FRAME_SAMPLES))
        for block in set(model.missed_at) - missed:
            open_count = model.error_count if model.error_block == block else None
            self.miss_log[block] = (model.missed_at[block], open_count)

    def flag_at(self, cycle, bit):
        return (self.outputs[cycle][4] >> bit) & 1

    def config_effect(self, after):
        """B(b) of the bin frame in which the first packet whose data is at the port from cycle after on acts."""
        data = next(t for t in range(after, self.cycles) if self.inputs[t][6] and self.inputs[t][7] == 3)
        block = -(-(data + 3 - self.model.bin_start(0)) // FRAME)
        return self.model.bin_start(block)

    def updated_frames(self):
        return [entry[0] for entry in self.update_log]

    def matched(self, block):
        """The block whose marker was accepted for block, or None."""
        cycle = self.model.markers.get(block)
        return None if cycle is None else self.marker_source.get(cycle)

    # Files

    def input_lines(self):
        lines = []
        for rst_n, valid, a_i, a_q, b_i, b_q, e_valid, e_tag, e_i, e_q in self.inputs:
            word = rst_n
            word = (word << 1) | valid
            for part in (a_i, a_q, b_i, b_q):
                word = (word << 8) | (part & 0xFF)
            word = (word << 1) | e_valid
            word = (word << 2) | e_tag
            word = (word << 10) | (e_i & 0x3FF)
            word = (word << 10) | (e_q & 0x3FF)
            lines.append("%015x\n" % word)
        return lines

    def output_lines(self):
        lines = []
        # The samples of a block with an input fault are free, so they are not compared.
        for t, out in enumerate(self.outputs):
            if out is None or t in self.free_outputs:
                word = DONT_CARE
            else:
                valid, first, out_i, out_q, flags = out
                word = (valid << 29) | (first << 28) | ((out_i & 0xFFF) << 16) | ((out_q & 0xFFF) << 4) | flags
            lines.append("%08x\n" % word)
        return lines

    # Reporting

    def error_power(self, start, stop):
        values = [power for t, power in self.error_log if start <= t < stop]
        return float(np.mean(values)) if values else float("nan")

    def output_power(self, start, stop):
        values = [power for t, power in self.output_log if start <= t < stop]
        return float(np.mean(values)) if values else float("nan")

    def flags_seen(self):
        seen = 0
        for out in self.outputs:
            if out is not None:
                seen |= out[4]
        return seen

    def report(self):
        summary = self.model.summary
        links = ", ".join("%s %d" % item for item in sorted(summary["link_events"].items())) or "none"
        faults = ", ".join("%s %d" % item for item in sorted(summary["faults"].items())) or "none"
        line = ("%-13s %5d cycles, %3d frames, choice %s (branch %s), mmse from %s, updates %d, "
                "solves %d, clamps %d, input faults: %s, link events: %s, config events %d, flags seen %x"
                % (self.name, self.cycles, summary["frames"], summary["choice_frame"], summary["branch"],
                   summary["mmse_frame"], summary["updates"], summary["solves"], summary["clamps"], faults,
                   links, summary["config_events"],
                   self.flags_seen()))
        print(line)
        for note in self.notes:
            print("    " + note)


# Channels

MILD_A = [1.0, 0.25 - 0.15j, 0.1j]
MILD_B = [0.9, -0.3 + 0.2j, 0.15]
SELECTIVE_A = [1.0, 0.5j, -0.2]
SELECTIVE_B = [0.8, -0.5 + 0.3j, 0.2j]


def expect(condition, message):
    if not condition:
        raise SystemExit("vector generation failed: " + message)


# Tests

def workload():
    modem = Modem("workload", 101, 12000, SELECTIVE_A, SELECTIVE_B, noise=1.5, latency=120, valid_phase=0)
    modem.run()
    summary = modem.model.summary
    expect(summary["mmse_frame"] is not None, "workload never reached MMSE")
    mmse_start = modem.frame_start(summary["mmse_frame"] + 1)
    expect(mmse_start < modem.cycles / 2, "MMSE weights start after half of the workload")
    start_weights = modem.error_power(0, modem.frame_start(summary["choice_frame"] + 2))
    converged = modem.error_power(modem.cycles - 3000, modem.cycles)
    modem.notes.append("error power with start weights %.0f, after convergence %.0f (%.1f dB)"
                       % (start_weights, converged, 10 * np.log10(start_weights / converged)))
    expect(converged < start_weights / 4, "closed loop did not converge")
    return modem


def startup():
    # branch B is the stronger one, so training runs on branch B, with k_R = 4 and k_p = 2
    modem = Modem("startup", 202, 6000, [0.6, 0.3j, -0.15], [1.0, 0.2 - 0.1j, 0.1], latency=90, valid_phase=1,
                  k_stats=0x24)
    modem.run()
    summary = modem.model.summary
    expect(summary["branch"] == "B", "startup did not choose branch B")
    expect(summary["mmse_frame"] is not None, "startup never reached MMSE")

    choice = summary["choice_frame"]
    before = [entry for entry in modem.update_log if entry[0] <= choice]
    after = [entry for entry in modem.update_log if entry[0] > choice]
    expect(before[-1][1] == 16, "startup chose a branch at n' = %d, not 2^k_R" % before[-1][1])
    expect(any(k_r != k_p for _, _, k_r, k_p in before), "startup ramps have equal k")
    mmse = [entry for entry in after if entry[0] == summary["mmse_frame"]][0]
    expect(mmse[1] == 4, "startup solved first at n' = %d, not 2^k_p" % mmse[1])
    modem.notes.append("k_R 4, k_p 2: (n', k_R eff, k_p eff) before the choice %s"
                       % " ".join("%d/%d/%d" % entry[1:] for entry in before))
    modem.notes.append("after the choice in frame %d: %s, first solve in frame %d at n' = %d"
                       % (choice, " ".join("%d/%d/%d" % entry[1:] for entry in after[:6]), mmse[0], mmse[1]))
    return modem


def antiphase():
    modem = Modem("antiphase", 303, 6000, MILD_A, [-t for t in MILD_A], noise=3.0, latency=110, valid_phase=2)
    modem.run()
    summary = modem.model.summary
    expect(summary["choice_frame"] is not None and summary["mmse_frame"] is not None, "antiphase did not reach MMSE")
    end = modem.output_power(modem.cycles - 1500, modem.cycles)
    error = modem.error_power(modem.cycles - 1500, modem.cycles)
    modem.notes.append("output power at the end %.0f, error power %.0f" % (end, error))
    expect(end > 128 * 128, "antiphase output is degenerate")
    return modem


def dead_branch():
    modem = Modem("dead_branch", 404, 5000, MILD_A, [0.0], noise=2.0, latency=80, valid_phase=3)
    modem.branch_override = lambda index, a, b: (a, 0j)
    modem.run()
    summary = modem.model.summary
    expect(summary["branch"] == "A" and summary["mmse_frame"] is not None, "dead_branch did not reach MMSE on A")
    expect(not modem.model.r[:, 1].any() and not modem.model.weights[:, 2:].any(), "dead_branch weights B")
    return modem


def full_scale():
    # 16-QAM on top of a DC offset, so the DC bin drives R12 to its clamp
    offsets = (40 + 40j, 35 + 45j)
    modem = Modem("full_scale", 505, 6500, [1.0, 0.2 + 0.1j], [0.95, 0.25 + 0.05j], level=70.0, noise=1.0,
                  slicer=280, constellation=QAM16, latency=140, valid_phase=0, offsets=offsets)

    # the offsets change sign from block 36 on, so the DC bin also reaches the negative clamp
    flip = FRAME_SAMPLES * 36
    modem.branch_override = lambda index, a, b: ((a, b) if index < flip else
                                                  (a - 2 * offsets[0], b - 2 * offsets[1]))
    modem.run()
    summary = modem.model.summary
    largest = max(max(abs(v) for v in row[2:6]) for row in modem.inputs)
    correlation = int(np.abs(modem.model.r[:, 2:4]).max())
    high = sum(entry[5] for entry in modem.frame_log)
    low = sum(entry[6] for entry in modem.frame_log)
    modem.notes.append("largest branch sample %d, largest R12 part %d, spectrum parts at 511 %d, at -512 %d"
                       % (largest, correlation, high, low))
    expect(largest >= 127, "full_scale does not reach full scale")
    expect(correlation >= 16384, "full_scale leaves R12 in the lower half of its range")
    expect(high > 0 and low > 0, "full_scale does not clamp the spectrum both ways")
    expect(summary["mmse_frame"] is not None, "full_scale never reached MMSE")
    return modem


def link_faults():
    modem = Modem("link_faults", 606, 8700, MILD_A, MILD_B, latency=100, valid_phase=1)

    # the demapper returns nothing for blocks 34 to 45 while branch B turns by 90 degrees
    gap = range(34, 46)
    turn_start = FRAME_SAMPLES * (gap[0] + 1)
    turn_stop = FRAME_SAMPLES * gap[-1]

    def turn(index, a, b):
        share = min(max((index - turn_start) / (turn_stop - turn_start), 0.0), 1.0)
        return a, b * np.exp(0.5j * np.pi * share)

    modem.branch_override = turn

    def hook(modem, event, t):
        if event != "block":
            return
        block = (t - modem.model.first_output(0)) // FRAME
        if block == 8:
            modem.block_hooks[(8, 40)] = "drop"
        if block == 14:
            modem.block_hooks[(14, 95)] = "extra"
        if block == 20:
            modem.block_hooks[(20, 0)] = "plain"
        if block == 26:
            # In the gap after this block's errors, a stray marker while its window is still open, then
            # an early marker in the next block's window
            modem.request(t + 100 + 96 + 2, [(1, -5, 5)])
            modem.request(t + 100 + 96 + 8, [(1, 5, -5)])
        if block in (11, 17, 23, 29):
            modem.packet(t, 2, 0xF)
        if block in gap:
            for position in range(96):
                modem.block_hooks[(block, position)] = "drop"

    modem.run(hook)
    model = modem.model
    kinds = model.summary["link_events"]
    for kind in ("missed", "short", "long"):
        expect(kinds.get(kind, 0) > 0, "link_faults has no %s event" % kind)
    expect(kinds.get("stray") == 2, "link_faults has %s stray markers, not 2" % kinds.get("stray"))

    # Each fault costs the blocks it touches: the extra error block 14, the plain marker blocks 19 and
    # 20, and the early marker block 27, which its own marker then finds short. The stray marker is not
    # counted, so block 26 keeps its 96 errors.
    updated = modem.updated_frames()
    lost = [frame - 4 for frame in range(17, 34) if frame not in updated]
    expect(lost == [14, 19, 20, 27], "link_faults loses blocks %s" % lost)
    expect(20 not in model.markers and 27 in model.markers and modem.matched(27) is None,
           "link_faults: blocks 20 and 27 are matched to their own markers")
    expect(all(modem.matched(block) == block for block in (9, 15, 21, 26, 28, 46)),
           "link_faults: a block after a fault is not matched to its own marker")
    resumed = min(frame for frame in updated if frame > gap[0] + 4)
    skipped = resumed - max(frame for frame in updated if frame < resumed) - 1
    expect(skipped > 1 << 3, "link_faults gap of %d frames is not longer than 2^k_R" % skipped)
    after = [entry for entry in modem.frame_log if resumed <= entry[0] < resumed + 10]
    expect(len(after) == 10, "link_faults ends too soon after the gap")
    largest = max(entry[2] for entry in after)
    solves = after[-1][4] - after[0][4]
    modem.notes.append("no update in %d frames, branch B turned by 90 degrees, updates again from frame %d"
                       % (skipped, resumed))
    modem.notes.append("largest |w| in frames %d to %d: %d (%.2f), %d slots solved"
                       % (after[0][0], after[-1][0], largest, largest / 4096, solves))
    expect(solves > 0, "link_faults solves nothing after the gap")
    expect(largest < 1.2 * 4096, "link_faults weights reach %.2f after the gap" % (largest / 4096))
    return modem


def latency_min():
    # L = 72 puts each marker in the first cycle of its block's window, L = 71 in the last cycle of the
    # window before. The first marker at L = 71 finds that block taken and is dropped, its block's errors
    # are long errors of the block before, and every later marker is taken for the block before its own.
    modem = Modem("latency_min", 707, 4000, MILD_A, MILD_B, valid_phase=2)
    switch = 2400
    modem.latency = lambda t: 72 if t < switch else 71
    modem.run()
    model = modem.model
    kinds = model.summary["link_events"]
    expect(kinds == {"stray": 1, "long": 95}, "latency_min link events %s" % kinds)

    block = -(-(switch - model.first_output(0)) // FRAME)
    last = model.summary["frames"] - 1
    marker = model.first_output(block) + 71
    first = min(t for t, out in enumerate(modem.outputs) if out is not None and out[4] & 2)
    expect(first == marker + 4, "latency_min flagged in cycle %d, not after the first marker at L = 71" % first)
    expect(all(modem.matched(earlier) == earlier for earlier in range(block)),
           "latency_min: L = 72 takes a marker for another block")
    expect(block - 1 in model.errors_invalid
           and all(modem.matched(later) == later + 1 for later in range(block, last - 4)),
           "latency_min: L = 71 does not take each marker for the block before")
    updated = modem.updated_frames()
    expect(block + 2 in updated and block + 3 not in updated
           and all(frame in updated for frame in range(block + 4, last + 1)), "latency_min update frames %s" % updated)
    modem.notes.append("first marker at L = 71 in cycle %d dropped (flag 1 from cycle %d), block %d lost to long "
                       "errors, blocks %d to %d take the marker and errors of the next block without a flag"
                       % (marker, first, block - 1, block, last - 4))
    return modem


def latency_max():
    modem = Modem("latency_max", 808, 8700, MILD_A, MILD_B, valid_phase=3)
    overflow = 22
    open_miss = 28
    pause = 44
    resync = 56

    # 199 up to MMSE, then 200, back to 150 in two steps, 201, and 180 with one block lost at the demapper
    def latency(t):
        block = modem.current_block
        for last, value in ((31, 199), (37, 200), (38, 175), (pause, 150), (47, 180), (51, 201)):
            if block <= last:
                return value
        return 180

    modem.latency = latency
    marks = {}

    def hook(modem, event, t):
        if event != "block":
            return
        block = (t - modem.model.first_output(0)) // FRAME
        if block == overflow:
            # errors 40 on come 1 cycle late, so error 40 reaches its entry in the cycle of its
            # missed read and stays there, and the next block's error 40 overflows
            modem.latency_steps[block] = (40, 1)
        if block == open_miss:
            # errors 40 on come 6 cycles late while the block is open, and flag 1 is cleared after them
            modem.latency_steps[block] = (40, 6)
            marks["open_clear"] = t + 95 + 199 + 6 + 4
            modem.place_packet(marks["open_clear"], 2, 0x2)
        if block == pause:
            # the demapper pauses for 30 cycles in mid-block and stays at L = 180
            modem.latency_steps[block] = (48, 30)
        if block == 40:
            modem.packet(t, 2, 0x2)
            marks["pause_clear"] = modem.model.bin_start(block + 2)
        if block == resync:
            for position in range(96):
                modem.block_hooks[(block, position)] = "drop"
        if block == resync + 2:
            modem.packet(t, 2, 0x2)
            marks["resync_clear"] = modem.model.bin_start(block + 2)

    modem.run(hook)
    model = modem.model
    kinds = model.summary["link_events"]
    expect(kinds.get("missed", 0) > 0, "latency_max has no missed slot")
    expect(kinds.get("stray") == 2 and "short" not in kinds, "latency_max link events %s" % kinds)
    updated = modem.updated_frames()

    # late error left in its entry by the missed read, overflow of the next block
    expect(kinds.get("overflow") == 1 and overflow in model.missed_at and overflow + 1 in model.missed_at,
           "latency_max: no overflow after the late error of block %d" % overflow)
    expect(overflow + 4 not in updated and overflow + 5 not in updated and overflow + 6 in updated,
           "latency_max update frames around the overflow")
    modem.notes.append("block %d: error 40 one cycle late stays in its entry, block %d overflows there and "
                       "misses, bin frames %d and %d update nothing" % (overflow, overflow + 1, overflow + 4, overflow + 5))

    # open block missed in mid-block
    missed, open_count = modem.miss_log[open_miss]
    expect(open_count == 40, "latency_max: block %d is not open with 40 errors at its miss" % open_miss)
    clear = model.bin_start(open_miss + 4)
    expect(marks["open_clear"] + 3 <= clear < marks["open_clear"] + 3 + FRAME, "latency_max clear misplaced")
    quiet = [modem.flag_at(cycle, 1) for cycle in range(clear + 1, model.first_output(32) + 200)]
    expect(modem.flag_at(clear, 1) and not any(quiet), "latency_max flags after the open-block miss")
    modem.notes.append("block %d open with %d errors at its first miss in cycle %d, the %d late errors "
                       "dropped, flag 1 clear from cycle %d while block %d fills the same entries"
                       % (open_miss, open_count, missed, 96 - open_count, clear + 1, open_miss + 1))

    # L = 200 puts each marker in the next block's window. The first marker at L = 175 finds its block
    # taken and is dropped, its errors are long errors of that block, and from block 39 on every block
    # takes its own marker again.
    first_200 = modem.miss_log[32][0]
    expect(32 not in model.markers and all(modem.matched(block) == block - 1 for block in range(33, 39)),
           "latency_max: L = 200 does not take each marker for the next block")
    expect(all(modem.matched(block) == block for block in range(39, 48)),
           "latency_max: no return to own markers at L = 150")
    expect(36 not in updated and 42 not in updated and all(frame in updated for frame in range(37, 42))
           and all(frame in updated for frame in range(43, 52)), "latency_max update frames around L = 200")
    quiet = [modem.flag_at(cycle, 1) for cycle in range(marks["pause_clear"] + 1, model.first_output(48) + 200)]
    expect(not any(quiet), "latency_max flags after the return to L = 150 or the pause")
    modem.notes.append("L = 200 from block 32 (first miss in cycle %d), blocks 33 to 38 take the marker of the "
                       "block before, block 38's own marker at L = 175 dropped, no flag from cycle %d through the "
                       "pause of block %d" % (first_200, marks["pause_clear"] + 1, pause))

    # L = 201 from block 48 and back to 180 from block 52, then a block lost at the demapper
    shifted = sorted(block for block in model.missed_at if 48 <= block < resync + 2)
    borrowed = [block for block in range(48, resync) if modem.matched(block) == block - 1]
    expect(shifted == [48, resync] and borrowed == [49, 50, 51, 52], "latency_max: L = 201 matches %s" % borrowed)
    expect(all(modem.matched(block) == block for block in range(53, model.summary["frames"] - 5) if block != resync),
           "latency_max: no return to own markers at L = 180")
    later = [block for block in model.missed_at if block >= resync + 2]
    quiet = [modem.flag_at(cycle, 1) for cycle in range(marks["resync_clear"] + 1, modem.cycles)]
    expect(not later and not any(quiet), "latency_max flags after the lost block")
    expect(56 not in updated and resync + 4 not in updated, "latency_max: block 52 or block %d updates" % resync)
    updates = [frame for frame in updated if frame >= resync + 5]
    expect(len(updates) >= 3 and all(frame in updated for frame in range(57, resync + 4)),
           "latency_max has too few updates after L = 180")
    modem.notes.append("L = 201 from block 48, 180 from block 52: blocks %s missed, blocks %s take the marker and "
                       "errors of the block before, block 52's own marker dropped, block %d lost at the demapper"
                       % (" ".join(map(str, shifted)), " ".join(map(str, borrowed)), resync))
    modem.notes.append("no flag from cycle %d, updates again in frames %s"
                       % (marks["resync_clear"] + 1, " ".join(map(str, updates))))
    return modem


def config():
    # L = 90 leaves the link free from B(b) - 8 to B(b) + 23
    modem = Modem("config", 909, 7600, SELECTIVE_A, SELECTIVE_B, latency=90, valid_phase=0)
    marks = {}

    def hook(modem, event, t):
        if event != "block":
            return
        block = (t - modem.model.first_output(0)) // FRAME
        boundary = modem.model.bin_start(block + 2)
        if block == 6:
            modem.request(t, [(3, 0x12, 0)])
        if block == 8:
            modem.request(t, [(2, 1, 0), (2, 0, 0), (3, 0x44, 0)])
        if block == 10:
            modem.packet(t, 2, 0x8)
            modem.packet(t, 2, 0x2)
        if block == 12:
            modem.request(t, [(2, 3, 0), (3, 0x55, 0)])
        if block == 14:
            modem.request(t, [(2, 1, 0)], placement="before_error")
        if block == 16:
            modem.packet(t, 2, 0xF)
        if block == 26:
            modem.packet(t, 1, 300)
            modem.packet(t, 0, 0x24)
        if block == 33:
            modem.packet(t, 1, 0)
        if block in (36, 40):
            modem.request(t, [(3, 0x33, 0)])
        if block == 37:
            # clear data in B(b) - 3, the last cycle for bin frame b
            marks["early"] = boundary
            modem.place_packet(boundary - 3, 2, 0x8)
        if block == 41:
            # clear data in B(b) - 2, one cycle too late for bin frame b
            marks["late"] = boundary
            modem.place_packet(boundary - 2, 2, 0x8)
        if block == 44:
            # flag 3 set by a lone data item in the cycle of its clear
            marks["set3"] = boundary
            modem.place_packet(boundary - 5, 2, 0x8)
            modem.place(boundary - 3, [(3, 0x44, 0)])
        if block == 47:
            # flag 1 set by a long block in the cycle of its clear
            marks["set1"] = boundary
            modem.place_packet(boundary - 5, 2, 0x2)
            modem.place(boundary - 3, [(0, 3, -3)])
        if block == 50:
            modem.packet(t, 0, 0xFF)
            modem.packet(t, 2, 0xF)

    modem.run(hook)
    model = modem.model
    expect(model.summary["config_events"] >= 4, "config has too few broken packets")

    early, late, set3, set1 = marks["early"], marks["late"], marks["set3"], marks["set1"]
    expect(modem.flag_at(early, 3) and not modem.flag_at(early + 1, 3), "config: clear in B(b) - 3 missed B(b)")
    expect(all(modem.flag_at(cycle, 3) for cycle in range(late, late + FRAME + 1))
           and not modem.flag_at(late + FRAME + 1, 3), "config: clear in B(b) - 2 not deferred to B(b + 1)")
    expect(not modem.flag_at(set3, 3) and modem.flag_at(set3 + 1, 3), "config: clear won over the set of flag 3")
    expect(not modem.flag_at(set1, 1) and modem.flag_at(set1 + 1, 1), "config: clear won over the set of flag 1")
    modem.notes.append("clear data in B(b) - 3 clears in cycle %d, in B(b) - 2 one frame later in cycle %d, "
                       "flag 3 set and cleared in cycle %d and flag 1 in cycle %d read 1"
                       % (early, late + FRAME, set3, set1))

    # delta 0 acts as 1
    zero = [entry for entry in modem.frame_log if entry[3] == 0]
    solves = zero[-1][4] - zero[0][4] if zero else 0
    expect(solves > 0, "config solves nothing with delta 0")
    differ = 0
    for slot in range(FRAME):
        r11, r22, r12_re, r12_im = (int(v) for v in model.r[slot])
        p1_re, p1_im, p2_re, p2_im = (int(v) for v in model.p[slot])
        if r11 * r22 - r12_re ** 2 - r12_im ** 2 <= 0:
            differ += 1
            continue
        one = arith.solve(r11, r22, (r12_re, r12_im), (p1_re, p1_im), (p2_re, p2_im), 1)
        differ += one != arith.solve(r11, r22, (r12_re, r12_im), (p1_re, p1_im), (p2_re, p2_im), 0)
    modem.notes.append("delta 0 in bin frames %d to %d with %d slots solved, a literal 0 would change "
                       "the weights of %d of 128 slots at the end" % (zero[0][0], zero[-1][0], solves, differ))
    return modem


def resets():
    modem = Modem("resets", 1010, 6500, MILD_A, MILD_B, latency=150, valid_phase=1)
    reset_cycle = 2737
    markers = []

    def hook(modem, event, t):
        if event == "release":
            start = modem.accept_start
            for offset, valid in ((-1, 1), (0, 1), (1, 1), (2, 0)):
                modem.valid_force[start + offset] = valid
            modem.link[start - 1] = (3, 0x77, 0)
            # a marker before any block is awaited, after the errors still returning from before the reset
            markers.append(start + 40)
            modem.place(start + 40, [(1, 7, -7)])
        if event == "cycle" and t == reset_cycle:
            expect(modem.outputs[-1] is not None and modem.outputs[-1][0] == 1, "reset is not in mid-block")

    modem.reset_at(reset_cycle, 2)
    modem.run(hook)
    summary = modem.model.summary
    expect(summary["resets"] == 2, "resets did not see two resets")
    expect(summary["mmse_frame"] is not None, "resets never reached MMSE after the second reset")
    expect("stray" not in summary["link_events"], "resets counts a stray marker")
    for marker in markers:
        expect(not any(modem.flag_at(cycle, 1) for cycle in range(marker, marker + 8)), "resets flags a marker")
    modem.notes.append("markers in cycles %s, A0 + 40 after each reset, set no flag" % " ".join(map(str, markers)))
    return modem


def input_faults():
    modem = Modem("input_faults", 1111, 5000, MILD_A, MILD_B, latency=100, valid_phase=2)
    late_frame = 26

    def hook(modem, event, t):
        model = modem.model
        if event == "cycle" and model.frame_zero is not None:
            frame, c = divmod(t - model.frame_zero, FRAME)
            if frame == late_frame and c >= 1:
                # A burst makes sample base + 160 arrive in frame cycle 127, the first overrun. The model
                # takes the frame's base in cycle 0, so we steer from cycle 1 on.
                needed = model.base + 161 - model.accepted
                expect(needed <= FRAME - c, "input_faults cannot place the late overrun")
                if needed == FRAME - c:
                    modem.valid_force[t] = 1
        if event != "block":
            return
        block = (t - model.first_output(0)) // FRAME
        if block == 6:
            # burst: 84 valid cycles in a row raise the level by 21
            for k in range(84):
                modem.valid_force[t + k] = 1
        if block == 14:
            # gap: 28 idle cycles lower it by 21
            for k in range(28):
                modem.valid_force[t + k] = 0
        if block == 20:
            modem.packet(t, 2, 0x1)

    modem.run(hook)
    faults = modem.model.summary["faults"]
    expect(faults.get("overrun") == 2 and faults.get("underrun"), "input_faults lacks an overrun or an underrun")
    expect((late_frame, FRAME - 1) in modem.fault_log, "input_faults has no first overrun in frame cycle 127")
    flagged = modem.model.frame_start(late_frame + 1)
    expect(not modem.flag_at(flagged, 0) and modem.flag_at(flagged + 1, 0), "input_faults flag 0 timing")
    modem.notes.append("first fault of each frame (frame, cycle): %s"
                       % " ".join("%d/%d" % entry for entry in modem.fault_log))
    return modem


def solver_bound():
    # branch B is branch A turned by 90 degrees, so R is singular up to rounding
    modem = Modem("solver_bound", 1212, 6000, MILD_A, MILD_A, noise=0.0, latency=90, valid_phase=3)
    modem.branch_override = lambda index, a, b: (a, 1j * a)

    def hook(modem, event, t):
        if event == "release":
            modem.packet(modem.accept_start + 2, 1, 1)

    modem.run(hook)
    expect(modem.model.summary["clamps"] > 0, "solver_bound never hit det < bound")
    return modem


def lost_marker():
    # L = 72 puts every marker in the first cycle of its block's window
    modem = Modem("lost_marker", 1313, 4700, MILD_A, MILD_B, latency=72, valid_phase=1, k_stats=0x00)
    lost = 20
    marks = {}

    def hook(modem, event, t):
        if event != "block":
            return
        block = (t - modem.model.first_output(0)) // FRAME
        if block == lost:
            modem.block_hooks[(lost, 0)] = "drop"
        if block == lost + 4:
            marks["packet"] = t
            modem.packet(t, 2, 0x2)

    modem.run(hook)
    model = modem.model
    last = model.summary["frames"] - 1
    kinds = model.summary["link_events"]
    expect(kinds == {"long": 95, "missed": 96}, "lost_marker link events %s" % kinds)

    # the 95 errors of the lost block are long errors of the block before, and the lost block misses its slots
    updated = modem.updated_frames()
    expect(lost + 2 in updated and lost + 3 not in updated and lost + 4 not in updated,
           "lost_marker: blocks %d and %d update" % (lost - 1, lost))
    expect(all(frame in updated for frame in range(lost + 5, last + 1)),
           "lost_marker: a block after %d updates nothing" % lost)
    expect(lost not in model.markers and all(modem.matched(block) == block for block in range(lost + 1, last - 3)),
           "lost_marker: a later marker is taken for another block")

    first_long = model.first_output(lost) + 73
    expect(not modem.flag_at(first_long + 3, 1) and modem.flag_at(first_long + 4, 1), "lost_marker flag 1 timing")
    clear = modem.config_effect(marks["packet"])
    expect(modem.flag_at(clear, 1) and not any(modem.flag_at(cycle, 1) for cycle in range(clear + 1, modem.cycles)),
           "lost_marker flags after the clear")
    modem.notes.append("marker of block %d dropped: flag 1 from cycle %d, bin frames %d and %d update nothing, "
                       "blocks %d to %d take their own markers and update in frames %d to %d, "
                       "flag 1 clear from cycle %d"
                       % (lost, first_long + 4, lost + 3, lost + 4, lost + 1, last - 4, lost + 5, last, clear + 1))
    return modem


def stray_marker():
    # L = 168: error 12 of a block reaches the port in O(b) + 180, after its marker and before the next window
    modem = Modem("stray_marker", 1414, 4700, MILD_B, MILD_A, latency=168, valid_phase=3, k_stats=0x00)
    stray = 21
    marks = {}

    def hook(modem, event, t):
        if event != "block":
            return
        block = (t - modem.model.first_output(0)) // FRAME
        if block == stray:
            modem.block_hooks[(stray, 12)] = "marker"
        if block == stray + 4:
            marks["packet"] = t
            modem.packet(t, 2, 0x2)

    modem.run(hook)
    model = modem.model
    last = model.summary["frames"] - 1
    kinds = model.summary["link_events"]

    # The stray marker finds block b short, and, not counted, leaves it open, so its last entry stays
    # empty and the next marker finds it short again. Block b + 1's marker lies in its own window, so
    # block b + 1 is matched and updates in bin frame b + 5.
    arrival = model.first_output(stray) + 180
    expect(kinds == {"stray": 1, "missed": 1, "short": 2}, "stray_marker link events %s" % kinds)
    expect(not modem.flag_at(arrival + 3, 1) and modem.flag_at(arrival + 4, 1), "stray_marker flag 1 timing")
    expect(stray in model.missed_at, "stray_marker: block %d misses no slot" % stray)
    updated = modem.updated_frames()
    expect(stray + 3 in updated and stray + 4 not in updated, "stray_marker: block %d updates" % stray)
    expect(stray + 5 in updated and modem.matched(stray + 1) == stray + 1,
           "stray_marker: block %d is not matched" % (stray + 1))
    expect(all(frame in updated for frame in range(stray + 5, last + 1)), "stray_marker: a later block updates nothing")
    expect(all(modem.matched(block) == block for block in range(stray, last - 3)),
           "stray_marker: a marker is taken for another block")

    clear = modem.config_effect(marks["packet"])
    expect(modem.flag_at(clear, 1) and not any(modem.flag_at(cycle, 1) for cycle in range(clear + 1, modem.cycles)),
           "stray_marker flags after the clear")
    modem.notes.append("marker in cycle %d with block %d open: flag 1 from cycle %d, bin frame %d updates nothing, "
                       "blocks %d to %d update in frames %d to %d, flag 1 clear from cycle %d"
                       % (arrival, stray, arrival + 4, stray + 4, stray + 1, last - 4, stray + 5, last, clear + 1))
    return modem


def invalid_blocks():
    modem = Modem("invalid_blocks", 1515, 5200, MILD_A, MILD_B, latency=110, valid_phase=2, k_stats=0x00)
    later = 16
    invalid = (0, 4, 8, later, later + 4, later + 8, later + 12)

    def hook(modem, event, t):
        model = modem.model
        if event != "cycle" or model.frame_zero is None or t < model.frame_zero:
            return
        frame, c = divmod(t - model.frame_zero, FRAME)
        if frame in invalid and c == 20:
            # 45 idle cycles: the level falls by about 34 samples, an underrun
            for k in range(45):
                modem.valid_force[t + k] = 0

    modem.run(hook)
    model = modem.model
    summary = model.summary
    expect([block for block, _ in modem.fault_log] == list(invalid) and summary["faults"] == {"underrun": len(invalid)},
           "invalid_blocks faults %s" % modem.fault_log)
    flagged = model.frame_start(1)
    expect(not modem.flag_at(flagged, 0) and modem.flag_at(flagged + 1, 0), "invalid_blocks flag 0 timing")
    expect(summary["mmse_frame"] is not None and summary["mmse_frame"] < later + 4, "invalid_blocks solves too late")

    # Each invalid block is written with the number b + 8, which its read in bin frame b + 4 never finds.
    # Were the write left out, the read in bin frame 12 would find the reset word (number 8), and the one
    # in frame later + 16 the word of block later - 4.
    updated = modem.updated_frames()
    solves = {entry[0]: entry[4] for entry in modem.frame_log}
    held = range(summary["choice_frame"] + 1, summary["choice_frame"] + 6)
    skipped = [block + 4 for block in invalid]
    for frame in skipped:
        expect(frame not in updated and solves[frame] == solves[frame - 1],
               "invalid_blocks: bin frame %d updates" % frame)
        expect((modem.weight_log[frame] == modem.weight_log[frame - 1]).all(),
               "invalid_blocks: bin frame %d writes weights" % frame)
    last = summary["frames"] - 1
    others = [frame for frame in range(4, last + 1) if frame not in skipped and frame not in held]
    expect(all(frame in updated for frame in others), "invalid_blocks: a valid block updates nothing")
    modem.notes.append("underruns in frames %s, choice in frame %d, first solution in frame %d, bin frames %s "
                       "update and solve nothing and keep every weight"
                       % (" ".join(map(str, invalid)), summary["choice_frame"], summary["mmse_frame"],
                          " ".join(map(str, skipped))))
    return modem


def first_mmse_gain():
    # 44,300 cycles, since k_R = 8 and k_p = 6 put the first solutions in bin frames 328 to 335
    symbol_level = 32.0
    modem = Modem("first_mmse_gain", 1616, 44300, [0.72], [0.75 * np.exp(-2.93j)], level=symbol_level, noise=5.0,
                  latency=130, valid_phase=0, k_stats=0x68, known_decisions=True)
    modem.run()
    model = modem.model
    summary = model.summary
    expect(summary["branch"] == "B", "first_mmse_gain chose branch %s" % summary["branch"])
    first = summary["mmse_frame"]
    expect(first is not None, "first_mmse_gain never solved")

    # the weights of bin frame b serve block b + 1, and every slot is solved once in 8 frames, so block
    # first + 8 is the first whose slots all carry MMSE weights
    blocks = range(first + 8, first + 14)
    expect(model.first_output(blocks[-1]) + 96 <= modem.cycles, "first_mmse_gain ends before block %d" % blocks[-1])
    outputs = []
    wanted = []
    for block in blocks:
        for position in range(96):
            out = modem.outputs[model.first_output(block) + position]
            symbol = modem.symbols[modem.accepted_stream[modem.block_base[block] + 32 + position]]
            outputs.append(complex(out[2], out[3]))
            wanted.append(4 * symbol_level * symbol)
    outputs = np.array(outputs)
    wanted = np.array(wanted)
    gain = np.vdot(wanted, outputs) / np.vdot(wanted, wanted)
    modem.notes.append("branch %s chosen in frame %d, first solution in frame %d, blocks %d to %d leave with gain %.3f "
                       "at %+.3f rad against 4 s"
                       % (summary["branch"], summary["choice_frame"], first, blocks[0], blocks[-1], abs(gain),
                          np.angle(gain)))
    expect(0.90 <= abs(gain) <= 1.02 and abs(np.angle(gain)) <= 0.1, "first_mmse_gain gain %.3f at %.3f rad"
           % (abs(gain), np.angle(gain)))
    return modem


TESTS = [workload, startup, antiphase, dead_branch, full_scale, link_faults,
         latency_min, latency_max, config, resets, input_faults, solver_bound,
         lost_marker, stray_marker, invalid_blocks, first_mmse_gain]

# Sign-off takes twelve bench runs at most, so some runs play several tests
# one after another. Each test starts with its own reset, which clears every
# state that the next one could see.
RUNS = {
    "startup": ["startup", "first_mmse_gain"],
    "link_faults": ["link_faults", "lost_marker", "stray_marker"],
    "input_faults": ["input_faults", "invalid_blocks"],
}


def run_of(name):
    for run, members in RUNS.items():
        if name in members:
            return run
    return name


def write_run(folder, name, modems):
    cycles = sum(modem.cycles for modem in modems)
    base = os.path.join(folder, name)
    with open(base + ".len", "w") as handle:
        handle.write("%x\n" % cycles)
    with open(base + ".in", "w") as handle:
        for modem in modems:
            handle.writelines(modem.input_lines())
    with open(base + ".out", "w") as handle:
        for modem in modems:
            handle.writelines(modem.output_lines())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    modems = {}
    for test in TESTS:
        name = test.__name__
        if arguments.only and name not in arguments.only and run_of(name) not in arguments.only:
            continue
        modem = test()
        modem.report()
        modems[name] = modem
    for run in dict.fromkeys(run_of(test.__name__) for test in TESTS):
        members = RUNS.get(run, [run])
        if all(member in modems for member in members):
            write_run(arguments.out, run, [modems[member] for member in members])


if __name__ == "__main__":
    main()
