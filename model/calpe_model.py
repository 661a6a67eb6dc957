"""Cycle-exact port model of calpe_fdc."""

import numpy as np

import arith

FRAME = 128
INIT_CYCLES = 128
START_LEVEL = 48
BIN_OFFSET = 152
OUTPUT_OFFSET = 310
FIRST_OUTPUT = 342
SOLVER_BINS = 16
SOLVER_INTERVAL = FRAME // SOLVER_BINS
MARKER_WINDOW = 72

CHOICE = "choice"
TRAINING = "training"

REGISTER_RESET = {0: 0x66, 1: 16}


class CalpeModel:

    def __init__(self):
        self.cycle = 0
        self.reset_seen = False
        self.reset_low = False

        # datapath state that no reset clears
        self.input_entries = np.zeros((64, 4), dtype=np.int64)
        self.error_values = [(0, 0)] * 96

        self.summary = {"frames": 0, "faults": {}, "updates": 0, "solves": 0, "clamps": 0,
                        "choice_frame": None, "branch": None, "mmse_frame": None,
                        "link_events": {}, "config_events": 0, "resets": 0}
        self._reset()

    # Reset

    def _reset(self):
        self.summary.update(choice_frame=None, branch=None, mmse_frame=None)
        self.release_cycle = None
        self.accept_start = None
        self.flags = 0
        self.flag_set = {}
        self.flag_clear = {}
        self.outputs = {}

        # input buffer
        self.accepted = 0
        self.accepted_history = [0, 0]
        self.pending_writes = []
        self.frame_zero = None
        self.base = 0
        self.fault = {}
        self.samples = np.zeros((FRAME, 4), dtype=np.int64)
        self.spectra = {}

        # error receiver
        self.error_full = [False] * 96
        self.error_parity = [0] * 96
        self.error_block = None
        self.error_count = 0
        self.marker_seen = False
        self.markers = {}
        self.missed_at = {}
        self.errors_invalid = set()
        self.error_input = np.zeros((96, 2), dtype=np.int64)
        self.previous_item = None

        # configuration
        self.header = None
        self.pending_config = []
        self.k_stats = REGISTER_RESET[0]
        self.delta = REGISTER_RESET[1]

        # memories after initialisation
        self.r = np.zeros((FRAME, 4), dtype=np.int64)
        self.p = np.zeros((FRAME, 4), dtype=np.int64)
        self.weights = np.zeros((FRAME, 4), dtype=np.int64)
        self.weights[:, 0] = 4096
        zero = np.zeros(FRAME, dtype=np.int64)
        self.store = [(8, zero, zero, zero, zero, zero, zero) for _ in range(4)]

        # adaptation
        self.count = 0
        self.phase = CHOICE
        self.select_frame = None
        self.hold_last = None
        self.branch = None

    # Frame arithmetic

    def frame_start(self, block):
        return self.frame_zero + FRAME * block

    def bin_start(self, block):
        return self.frame_start(block) + BIN_OFFSET

    def first_output(self, block):
        return self.frame_start(block) + FIRST_OUTPUT

    def _set_flag(self, cycle, bit):
        self.flag_set[cycle] = self.flag_set.get(cycle, 0) | (1 << bit)

    # One clock cycle

    def step(self, rst_n, br_valid, a_i, a_q, b_i, b_q, err_valid, err_tag, err_i, err_q):
        """Outputs (valid, first, i, q, flags) of this cycle, or None before the first reset."""
        t = self.cycle
        self.cycle += 1

        if not self.reset_seen:
            result = None
        elif t in self.outputs:
            first, out_i, out_q = self.outputs.pop(t)
            result = (1, first, out_i, out_q, self.flags)
        else:
            result = (0, 0, 0, 0, self.flags)

        if not rst_n:
            if not self.reset_low:
                self.summary["resets"] += 1
            self.reset_seen = True
            self.reset_low = True
            self._reset()
            return result
        if not self.reset_seen:
            return result
        if self.reset_low:
            self.reset_low = False
            self.release_cycle = t
            self.accept_start = t + 2 + INIT_CYCLES
        if t < self.release_cycle + 2:
            return result

        self._input_buffer(t, br_valid, tuple(_signed(part, 8) for part in (a_i, a_q, b_i, b_q)))
        self._error_read(t)
        if self.previous_item is not None:
            self._link_item(t, *self.previous_item)
        self.previous_item = None
        if err_valid and t >= self.accept_start:
            self.previous_item = (t, err_tag, err_i, err_q)
        if self.frame_zero is not None and t >= self.bin_start(0) - 1:
            if (t - self.bin_start(0) + 1) % FRAME == 0:
                self._bin_frame((t - self.bin_start(0) + 1) // FRAME)

        self.flags = (self.flags & ~self.flag_clear.pop(t, 0)) | self.flag_set.pop(t, 0)
        return result

    # Input buffer

    def _accepted_through(self, cycle_back):
        return self.accepted_history[cycle_back - 1]

    def _input_buffer(self, t, valid, sample):
        while self.pending_writes and self.pending_writes[0][0] <= t:
            _, entry, values = self.pending_writes.pop(0)
            self.input_entries[entry] = values

        block = None
        if self.frame_zero is not None and t >= self.frame_zero:
            block, c = divmod(t - self.frame_zero, FRAME)
            if c == 0 and block >= 1:
                if self.fault.get(block - 1):
                    self.base = self._accepted_through(2) - START_LEVEL
                    self._set_flag(t, 0)
                else:
                    self.base += FRAME - 32
            if self._accepted_through(2) <= self.base + c:
                self._mark_fault(block, "underrun")
            self.samples[c] = self.input_entries[(self.base + c) % 64]
            if c == FRAME - 1:
                self._forward(block)

        if valid and t >= self.accept_start:
            number = self.accepted
            if block is not None and number - 64 >= self.base + min(c, 96):
                self._mark_fault(block, "overrun")
            self.pending_writes.append((t + 2, number % 64, np.array(sample, dtype=np.int64)))
            self.accepted += 1
            if number == START_LEVEL - 1:
                self.frame_zero = t + 2
        self.accepted_history = [self.accepted, self.accepted_history[0]]

    def _mark_fault(self, block, kind):
        if not self.fault.get(block):
            faults = self.summary["faults"]
            faults[kind] = faults.get(kind, 0) + 1
        self.fault[block] = True

    def _forward(self, block):
        x1 = arith.forward_arrays(self.samples[:, 0].copy(), self.samples[:, 1].copy())
        x2 = arith.forward_arrays(self.samples[:, 2].copy(), self.samples[:, 3].copy())
        self.spectra[block] = (x1, x2)
        self.spectra.pop(block - 4, None)

    # Error receiver

    def _error_read(self, t):
        if self.frame_zero is None or t < self.frame_zero:
            return
        frame, c = divmod(t - self.frame_zero, FRAME)
        if frame < 4 or not 31 <= c <= 126:
            return
        block = frame - 4
        entry = c - 31
        if self.error_full[entry] and self.error_parity[entry] == block % 2:
            self.error_input[entry] = self.error_values[entry]
        else:
            self.error_input[entry] = (0, 0)
            self.missed_at.setdefault(block, t)
            self.errors_invalid.add(block)
            self._link_event(t + 2, "missed")
        self.error_full[entry] = False

    def _link_event(self, cycle, kind):
        self._set_flag(cycle, 1)
        events = self.summary["link_events"]
        events[kind] = events.get(kind, 0) + 1

    def _config_event(self, cycle):
        self._set_flag(cycle, 3)
        self.summary["config_events"] += 1

    def _awaited(self, t):
        # the windows O(b) + 72 .. O(b) + 199 follow each other, so one block at most
        if self.frame_zero is None:
            return None
        block = (t - self.first_output(0) - MARKER_WINDOW) // FRAME
        if block < 0 or block in self.markers:
            return None
        return block

    def _block_event(self, block, t, kind):
        self._link_event(t + 3, kind)
        if t < self.frame_start(block + 4) + 127:
            self.errors_invalid.add(block)

    def _link_item(self, now, t, tag, value_i, value_q):
        # now is the cycle in which the item leaves the port flops, t its port cycle
        broken = False
        if self.header is not None:
            address = self.header
            self.header = None
            if tag == 3:
                if address != 3:
                    self.pending_config.append((t, address, ((value_q & 0x3FF) << 10) | (value_i & 0x3FF)))
                return
            broken = True
        if broken:
            self._config_event(t + 3)
        if tag == 2:
            self.header = value_i & 3
            if self.header == 3:
                self._config_event(t + 3)
            return
        if tag == 3:
            self._config_event(t + 3)
            return

        value = (_signed(value_i, 10), _signed(value_q, 10))
        if tag == 1:
            if self.error_block is not None and self.error_count < 96:
                self._block_event(self.error_block, t, "short")
            block = self._awaited(t)
            if block is None:
                if self.marker_seen:
                    self._link_event(t + 3, "stray")
                return
            self.marker_seen = True
            self.markers[block] = t
            self.error_block = block
            self.error_count = 0
            self._write_error(now, t, value)
            return

        if self.error_block is None:
            return
        if self.error_count >= 96:
            self.error_count += 1
            self._block_event(self.error_block, t, "long")
            return
        self._write_error(now, t, value)

    def _write_error(self, now, t, value):
        block = self.error_block
        entry = self.error_count
        self.error_count += 1
        if self.missed_at.get(block, now) < now:
            return
        if self.error_full[entry]:
            self._block_event(block, t, "overflow")
            return
        self.error_values[entry] = value
        self.error_parity[entry] = block % 2
        self.error_full[entry] = True

    # Bin frame
    #
    # We compute a whole bin frame in its cycle B(b) - 1. Every input it needs is
    # known by then, and whatever a reset cuts short is overwritten by the
    # memory initialisation, so the ports see the same values as with the pipelines.

    def _bin_frame(self, b):
        start = self.bin_start(b)
        self.summary["frames"] = b + 1

        clear = 0
        remaining = []
        for accepted, address, data in self.pending_config:
            if accepted + 3 <= start:
                if address == 0:
                    self.k_stats = data & 0xFF
                elif address == 1:
                    self.delta = data & 0xFFFF
                else:
                    clear |= data & 0xF
            else:
                remaining.append((accepted, address, data))
        self.pending_config = remaining
        if clear:
            self.flag_clear[start] = self.flag_clear.get(start, 0) | clear
        k_r = min(self.k_stats & 0xF, 10)
        k_p = min(self.k_stats >> 4, 10)
        delta = self.delta if self.delta else 1

        # combiner with the weights written up to the previous bin frame
        x1, x2 = self.spectra[b]
        y = arith.combiner_arrays(self.weights, x1[0], x1[1], x2[0], x2[1])

        # store: read block b - 4, then write block b, an invalid one with a number no read expects
        stored = self.store[b % 4]
        number = (b + 8) % 16 if self.fault.get(b) else b % 16
        self.store[b % 4] = (number, x1[0], x1[1], x2[0], x2[1], y[0], y[1])

        # statistics of block b - 4
        hold = self.phase == TRAINING and b <= self.hold_last
        errors_valid = b >= 4 and (b - 4) not in self.errors_invalid
        update = stored[0] == (b - 4) % 16 and errors_valid and not hold
        if update:
            self.summary["updates"] += 1
            count = min(self.count + 1, 1024)
            e = arith.error_arrays(self.error_input[:, 0], self.error_input[:, 1])
            self.r, self.p = arith.stats_update_arrays(
                self.r, self.p, (stored[1], stored[2]), (stored[3], stored[4]),
                (stored[5], stored[6]), e, arith.k_eff(k_r, count), arith.k_eff(k_p, count))
            self.count = count

            if self.phase == CHOICE:
                if count >= 1 << k_r:
                    self.branch = 1 if int(self.r[:, 1].sum()) > int(self.r[:, 0].sum()) else 0
                    self.phase = TRAINING
                    self.select_frame = b + 1
                    self.hold_last = b + 5
                    self.count = 0
                    self.summary["choice_frame"] = b
                    self.summary["branch"] = "AB"[self.branch]
            elif count >= 1 << k_p:
                if self.summary["mmse_frame"] is None:
                    self.summary["mmse_frame"] = b
                self._solve(b, delta)

        if b == self.select_frame:
            self.weights[:] = 0
            self.weights[:, 2 * self.branch] = 4096

        # inverse transform and output samples
        z_real, z_imag = arith.inverse_arrays(y[0], y[1])
        out_i = np.clip(z_real, -2048, 2047)
        out_q = np.clip(z_imag, -2048, 2047)
        begin = self.frame_start(b) + OUTPUT_OFFSET
        for n in range(32, FRAME):
            self.outputs[begin + n] = (1 if n == 32 else 0, int(out_i[n]), int(out_q[n]))
        self.fault.pop(b - 8, None)

    def _solve(self, b, delta):
        kept = False
        for slot in range(b % SOLVER_INTERVAL, FRAME, SOLVER_INTERVAL):
            r11, r22, r12_re, r12_im = (int(v) for v in self.r[slot])
            p1_re, p1_im, p2_re, p2_im = (int(v) for v in self.p[slot])
            result = arith.solve(r11, r22, (r12_re, r12_im), (p1_re, p1_im), (p2_re, p2_im), delta)
            self.summary["solves"] += 1
            if result is None:
                kept = True
                self.summary["clamps"] += 1
                continue
            self.weights[slot] = (result[0][0], result[0][1], result[1][0], result[1][1])
        if kept:
            self._set_flag(self.bin_start(b + 1) + 80, 2)


def _signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value
