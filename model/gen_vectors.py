"""Writes the test vectors of calpe_fdc into tests/cases."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from calpe_model import CalpeModel, FRAME, INIT_CYCLES  # noqa: E402

DONT_CARE = (1 << 30) - 1
QPSK = "qpsk"
QAM16 = "qam16"


class Modem:
    """Two branch signals and a decision-directed demapper around the model."""

    def __init__(self, name, seed, cycles, taps_a, taps_b, level=32.0, noise=2.0,
                 slicer=128, constellation=QPSK, latency=100, valid_phase=0, offsets=(0j, 0j)):
        self.name = name
        self.cycles = cycles
        self.random = np.random.default_rng(seed)
        self.slicer = slicer
        self.constellation = constellation
        self.latency = latency
        self.valid_phase = valid_phase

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
        self.notes = []

        # branch streams, one sample per valid cycle
        length = cycles + 64
        if constellation == QPSK:
            symbols = self.random.choice([-1.0, 1.0], (length, 2))
        else:
            symbols = self.random.choice([-1.0, -1 / 3, 1 / 3, 1.0], (length, 2))
        symbols = symbols[:, 0] + 1j * symbols[:, 1]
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
                # k_R = k_p = 3 first thing after every reset
                self.link[self.accept_start] = (2, 0, 0)
                self.link[self.accept_start + 1] = (3, 0x33, 0)
                if hook:
                    hook(self, "release", t)
            if hook:
                hook(self, "cycle", t)
            self.place_requests(t)

            valid = self.valid(t)
            samples = self.branch_samples(valid)
            item = self.link.pop(t, None)
            if item is None:
                err = (0, 0, 0, 0)
            else:
                err = (1, item[0], item[1] & 0x3FF, item[2] & 0x3FF)
            self.inputs.append((rst_n, valid) + samples + err)

            out = self.model.step(rst_n, valid, *samples, *err)
            self.outputs.append(out)
            if out is None or not out[0]:
                continue

            # demapper: error of this output sample, L cycles later
            if out[1]:
                block = (t - self.model.first_output(0)) // FRAME
                if hook:
                    hook(self, "block", t)
                self.current_latency = self.latency(t) if callable(self.latency) else self.latency
                self.output_position = 0
                self.current_block = block
            position = self.output_position
            self.output_position += 1
            decision = (self.decide(out[2]), self.decide(out[3]))
            error = (decision[0] - out[2], decision[1] - out[3])
            self.error_log.append((t, error[0] ** 2 + error[1] ** 2))
            self.output_log.append((t, out[2] ** 2 + out[3] ** 2))
            clamped = (int(np.clip(error[0], -512, 511)), int(np.clip(error[1], -512, 511)))
            tag = 1 if out[1] else 0
            action = self.block_hooks.get((self.current_block, position))
            target = t + self.current_latency
            if action == "drop":
                continue
            if action == "plain":
                tag = 0
            self.link[target] = (tag, clamped[0], clamped[1])
            if action == "extra":
                self.link[target + 1] = (0, clamped[0], clamped[1])
        return self

    # Files

    def write(self, folder):
        base = os.path.join(folder, self.name)
        with open(base + ".len", "w") as handle:
            handle.write("%x\n" % self.cycles)
        with open(base + ".in", "w") as handle:
            for rst_n, valid, a_i, a_q, b_i, b_q, e_valid, e_tag, e_i, e_q in self.inputs:
                word = rst_n
                word = (word << 1) | valid
                for part in (a_i, a_q, b_i, b_q):
                    word = (word << 8) | (part & 0xFF)
                word = (word << 1) | e_valid
                word = (word << 2) | e_tag
                word = (word << 10) | (e_i & 0x3FF)
                word = (word << 10) | (e_q & 0x3FF)
                handle.write("%015x\n" % word)
        with open(base + ".out", "w") as handle:
            for out in self.outputs:
                if out is None:
                    word = DONT_CARE
                else:
                    valid, first, out_i, out_q, flags = out
                    word = (valid << 29) | (first << 28) | ((out_i & 0xFFF) << 16) | ((out_q & 0xFFF) << 4) | flags
                handle.write("%08x\n" % word)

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
    # branch B is the stronger one, so training runs on branch B
    modem = Modem("startup", 202, 6000, [0.6, 0.3j, -0.15], [1.0, 0.2 - 0.1j, 0.1], latency=90, valid_phase=1)
    modem.run()
    summary = modem.model.summary
    expect(summary["branch"] == "B", "startup did not choose branch B")
    expect(summary["mmse_frame"] is not None, "startup never reached MMSE")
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
    modem = Modem("full_scale", 505, 5000, [1.0, 0.2 + 0.1j], [0.95, 0.25 + 0.05j], level=70.0, noise=1.0,
                  slicer=280, constellation=QAM16, latency=140, valid_phase=0, offsets=(40 + 40j, 35 + 45j))
    modem.run()
    summary = modem.model.summary
    largest = max(max(abs(v) for v in row[2:6]) for row in modem.inputs)
    correlation = int(np.abs(modem.model.r[:, 2:4]).max())
    modem.notes.append("largest branch sample %d, largest R12 part %d" % (largest, correlation))
    expect(largest >= 127, "full_scale does not reach full scale")
    expect(correlation >= 16384, "full_scale leaves R12 in the lower half of its range")
    expect(summary["mmse_frame"] is not None, "full_scale never reached MMSE")
    return modem


def link_faults():
    modem = Modem("link_faults", 606, 6000, MILD_A, MILD_B, latency=100, valid_phase=1)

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
            # stray marker in the gap after this block's errors
            modem.request(t + 100 + 96 + 8, [(1, 5, -5)])
        if block in (11, 17, 23, 29):
            modem.packet(t, 2, 0xF)

    modem.run(hook)
    kinds = modem.model.summary["link_events"]
    for kind in ("missed", "short", "long"):
        expect(kinds.get(kind, 0) > 0, "link_faults has no %s event" % kind)
    return modem


def latency_min():
    modem = Modem("latency_min", 707, 4000, MILD_A, MILD_B, valid_phase=2)
    switch = 2400
    modem.latency = lambda t: 72 if t < switch else 71
    modem.run()
    kinds = modem.model.summary["link_events"]
    expect(kinds.get("overflow", 0) > 0, "latency_min has no overflow")
    first = min(t for t, out in enumerate(modem.outputs) if out is not None and out[4] & 2)
    expect(first > switch, "latency_min flagged before L = 71")
    return modem


def latency_max():
    modem = Modem("latency_max", 808, 4000, MILD_A, MILD_B, valid_phase=3)
    switch = 2400
    modem.latency = lambda t: 199 if t < switch else 200
    modem.run()
    kinds = modem.model.summary["link_events"]
    expect(kinds.get("missed", 0) > 0, "latency_max has no missed slot")
    first = min(t for t, out in enumerate(modem.outputs) if out is not None and out[4] & 2)
    expect(first > switch, "latency_max flagged before L = 200")
    return modem


def config():
    modem = Modem("config", 909, 6000, SELECTIVE_A, SELECTIVE_B, latency=130, valid_phase=0)

    def hook(modem, event, t):
        if event != "block":
            return
        block = (t - modem.model.first_output(0)) // FRAME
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
            modem.packet(t, 0, 0xFF)
            modem.packet(t, 2, 0xF)

    modem.run(hook)
    expect(modem.model.summary["config_events"] >= 4, "config has too few broken packets")
    return modem


def resets():
    modem = Modem("resets", 1010, 6500, MILD_A, MILD_B, latency=150, valid_phase=1)
    reset_cycle = 2737

    def hook(modem, event, t):
        if event == "release":
            start = modem.accept_start
            for offset, valid in ((-1, 1), (0, 1), (1, 1), (2, 0)):
                modem.valid_force[start + offset] = valid
            modem.link[start - 1] = (3, 0x77, 0)
        if event == "cycle" and t == reset_cycle:
            expect(modem.outputs[-1] is not None and modem.outputs[-1][0] == 1, "reset is not in mid-block")

    modem.reset_at(reset_cycle, 2)
    modem.run(hook)
    summary = modem.model.summary
    expect(summary["resets"] == 2, "resets did not see two resets")
    expect(summary["mmse_frame"] is not None, "resets never reached MMSE after the second reset")
    return modem


def input_faults():
    modem = Modem("input_faults", 1111, 4500, MILD_A, MILD_B, latency=100, valid_phase=2)

    def hook(modem, event, t):
        if event != "block":
            return
        block = (t - modem.model.first_output(0)) // FRAME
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
    expect(faults.get("overrun") and faults.get("underrun"), "input_faults lacks an overrun or an underrun")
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


TESTS = [workload, startup, antiphase, dead_branch, full_scale, link_faults,
         latency_min, latency_max, config, resets, input_faults, solver_bound]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for test in TESTS:
        if arguments.only and test.__name__ not in arguments.only:
            continue
        modem = test()
        modem.report()
        modem.write(arguments.out)


if __name__ == "__main__":
    main()
