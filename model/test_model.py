"""Port-level checks of the model (python3 model/test_model.py or pytest)."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_vectors  # noqa: E402
from calpe_model import FRAME  # noqa: E402


def short_run(cycles=3000, hook=None, **options):
    modem = gen_vectors.Modem("probe", 7, cycles, gen_vectors.MILD_A, gen_vectors.MILD_B, **options)
    return modem.run(hook)


def accepted_samples(modem):
    start = modem.accept_start
    return [(t, row[2:6]) for t, row in enumerate(modem.inputs) if t >= start and row[0] and row[1]]


def test_frame_timing():
    modem = short_run()
    samples = accepted_samples(modem)
    frame_zero = samples[47][0] + 2
    assert modem.model.frame_zero == frame_zero
    firsts = [t for t, out in enumerate(modem.outputs) if out is not None and out[1]]
    assert firsts[0] == frame_zero + 342
    assert all(b - a == FRAME for a, b in zip(firsts, firsts[1:]))
    for first in firsts[:-1]:
        window = modem.outputs[first:first + FRAME]
        assert [out[0] for out in window] == [1] * 96 + [0] * 32
        assert all(out[1:4] == (0, 0, 0) for out in window[96:])
    assert all(out == (0, 0, 0, 0, 0) for out in modem.outputs[1:firsts[0]])
    assert modem.outputs[0] is None


def test_start_weights_pass_branch_a():
    # before the branch choice, out = 4 x_a up to the rounding of the transforms
    modem = short_run()
    samples = accepted_samples(modem)
    frame_zero = modem.model.frame_zero
    worst = 0
    for block in range(10):
        for n in range(32, FRAME):
            out = modem.outputs[frame_zero + FRAME * block + 310 + n]
            accepted_cycle, sample = samples[96 * block + n]
            assert accepted_cycle <= frame_zero + FRAME * block + n - 2
            worst = max(worst, abs(out[2] - 4 * sample[0]), abs(out[3] - 4 * sample[1]))
    assert worst <= 8, worst


def test_flag_timing():
    marks = {}

    def hook(modem, event, t):
        if event == "cycle" and t == 1000:
            modem.link[t] = (3, 1, 0)
            marks["data"] = t

    modem = short_run(1200, hook)
    flags = [out[4] if out is not None else 0 for out in modem.outputs]
    t = marks["data"]
    assert flags[t + 3] & 8 == 0
    assert flags[t + 4] & 8


def test_reset_clears_outputs():
    modem = gen_vectors.Modem("probe", 7, 2600, gen_vectors.MILD_A, gen_vectors.MILD_B)
    modem.reset_at(2000, 2)
    modem.run()
    assert modem.outputs[2000] is not None
    restart = modem.model.first_output(0)
    assert all(out == (0, 0, 0, 0, 0) for out in modem.outputs[2001:restart])
    assert modem.outputs[restart][:2] == (1, 1)
    assert modem.model.release_cycle == 2002
    assert modem.model.accept_start == 2132


def test_marker_windows():
    # L = 72 and 199 are the ends of the window, L = 200 puts each marker in the next block's window
    for latency in (72, 199):
        modem = short_run(latency=latency)
        last = modem.model.summary["frames"] - 1
        assert all(modem.matched(block) == block for block in range(last - 4))
        assert modem.flags_seen() == 0
        held = range(modem.model.summary["choice_frame"] + 1, modem.model.summary["choice_frame"] + 6)
        assert modem.updated_frames() == [frame for frame in range(4, last + 1) if frame not in held]
    modem = short_run(latency=200)
    last = modem.model.summary["frames"] - 1
    assert 0 not in modem.model.markers
    assert all(modem.matched(block) == block - 1 for block in range(1, last - 4))
    assert modem.model.summary["link_events"] == {"missed": 96}


def test_invalid_block_number():
    marks = {}

    def hook(modem, event, t):
        model = modem.model
        if event != "cycle" or model.frame_zero is None:
            return
        if t == model.frame_start(2) + 10:
            for k in range(45):
                modem.valid_force[t + k] = 0
        if t == model.bin_start(3):
            marks["words"] = [word[0] for word in model.store]

    modem = short_run(hook=hook)
    assert [block for block, _ in modem.fault_log] == [2]
    assert marks["words"] == [0, 1, 10, 3]
    assert 6 not in modem.updated_frames()


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("pass", name)
