"""Self-test of the integer arithmetic (python3 model/test_arith.py or pytest)."""

import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import arith  # noqa: E402

BINS = np.array(arith.BITREV)


def to_complex(pairs):
    return np.array([complex(a, b) for a, b in pairs])


def random_block(generator, amplitude, count=128):
    return [(generator.randint(-amplitude, amplitude), generator.randint(-amplitude, amplitude))
            for _ in range(count)]


def largest_part(steps):
    return max(max(abs(a), abs(b)) for _, vector in steps for a, b in vector)


def test_primitives():
    assert arith.rnd(5, 1) == 3
    assert arith.rnd(-5, 1) == -2
    assert arith.rnd(-3, 2) == -1
    assert arith.rnd(7, 0) == 7
    assert arith.bitrev7(1) == 64
    assert arith.bitrev7(0b0000110) == 0b0110000
    assert arith.twiddle(0, 128) == (512, 0)
    assert arith.twiddle(16, 128) == (362, -362)
    assert arith.twiddle(32, 128) == (0, -512)
    assert all(2 ** 15 < seed <= 2 ** 16 for seed in arith.SEED)
    assert arith.k_eff(6, 1) == 0
    assert arith.k_eff(6, 2) == 1
    assert arith.k_eff(6, 7) == 2
    assert arith.k_eff(3, 1024) == 3


def test_forward_against_numpy():
    generator = random.Random(1)
    worst = 0.0
    for _ in range(200):
        x = random_block(generator, 60)
        slots = to_complex(arith.fft_forward(x))
        reference = np.fft.fft(to_complex(x))[BINS] / 8
        worst = max(worst, np.max(np.abs(slots - reference)))
    assert worst < 3.0, worst


def test_error_against_numpy():
    generator = random.Random(2)
    worst = 0.0
    for _ in range(200):
        errors = random_block(generator, 511, 96)
        slots = to_complex(arith.fft_error(errors))
        block = np.concatenate([np.zeros(32), to_complex(errors)])
        reference = np.fft.fft(block)[BINS] / 32
        worst = max(worst, np.max(np.abs(slots - reference)))
    assert worst < 3.0, worst


def test_inverse_against_numpy():
    generator = random.Random(3)
    worst = 0.0
    for _ in range(200):
        y = random_block(generator, 511)
        samples = to_complex(arith.fft_inverse(y))
        spectrum = np.zeros(128, dtype=complex)
        spectrum[BINS] = to_complex(y)
        reference = np.fft.ifft(spectrum) * 32
        worst = max(worst, np.max(np.abs(samples - reference)))

    # Half-up rounding in seven stages leaves a bias of about +0.5 LSB per part
    assert worst < 6.0, worst


def test_inverse_of_forward():
    generator = random.Random(4)
    worst = 0
    for _ in range(200):
        x = random_block(generator, 127)
        x_spectrum = arith.fft_forward(x)
        if max(max(abs(a), abs(b)) for a, b in x_spectrum) >= 511:
            continue
        z = arith.fft_inverse(x_spectrum)

        # The rounding bias of X gathers in the first samples, which overlap-save drops
        kept = zip(z[32:], x[32:])
        worst = max(worst, max(max(abs(a - 4 * c), abs(b - 4 * d)) for (a, b), (c, d) in kept))
    assert worst <= 8, worst


def test_widths():
    generator = random.Random(5)
    corner_inputs = [[(-128, -128)] * 128, [(127, -128)] * 128,
                     [((-128, -128) if n % 2 else (127, 127)) for n in range(128)]]
    corner_inputs += [random_block(generator, 128) for _ in range(50)]
    for x in corner_inputs:
        x = [(max(a, -128), max(b, -128)) for a, b in x]
        x = [(min(a, 127), min(b, 127)) for a, b in x]
        assert largest_part(arith.fft_forward_stages(x)) <= 4095
    for errors in ([(-512, -512)] * 96, [(511, -512)] * 96):
        assert largest_part(arith.fft_error_stages(errors)) <= 4095
    for y in ([(-512, -512)] * 128, [(511, -512)] * 128, [(0, 0)] * 127 + [(-512, -512)]):
        assert largest_part(arith.fft_inverse_stages(y)) <= 32767


def test_stage_lists():
    x = [(n % 7 - 3, 2 - n % 5) for n in range(128)]
    steps = arith.fft_forward_stages(x)
    assert [name for name, _ in steps][:3] == ["input", "stage 1", "T1"]
    assert len(steps) == 14
    clamped = [(arith.clamp(a, -512, 511), arith.clamp(b, -512, 511)) for a, b in steps[-1][1]]
    assert clamped == arith.fft_forward(x)
    assert len(arith.fft_inverse_stages(x)) == 14
    assert len(arith.fft_error_stages(x[:96])) == 14


def test_combiner():
    assert arith.combiner((4096, 0), (0, 0), (100, -37), (5, 5)) == (100, -37)
    assert arith.combiner((0, 0), (4096, 0), (100, -37), (5, 5)) == (5, 5)
    assert arith.combiner((0, 4096), (0, 0), (100, -37), (0, 0)) == (-37, -100)
    assert arith.combiner((32767, 0), (32767, 0), (511, 511), (511, 511)) == (511, 511)


def test_desired():
    # rnd(85 E, 8) ties at E = 128 mod 256 and rounds half up
    assert arith.desired(80, 4) == 85
    assert arith.desired(0, -3) == -4
    assert arith.desired(0, 128) == 171
    assert arith.desired(0, -128) == -170
    assert arith.desired(-500, 3000) == 2047
    assert arith.desired(500, -4096) == -2048
    assert arith.desired(511, 4095) == 2047
    assert all(abs(arith.desired(0, e) - 4 * e / 3) <= 0.5 + abs(e) / 600 for e in range(-1536, 1536))


def test_stats_update():
    r = (0, 0, 0, 0)
    p = (0, 0, 0, 0)
    r, p = arith.stats_update(r, p, (100, 20), (-50, 10), (80, 0), (4, -3), 0, 0)
    assert r == ((100 * 100 + 20 * 20) >> 2, (50 * 50 + 10 * 10) >> 2,
                 (100 * -50 + 20 * 10) >> 2, (20 * -50 - 100 * 10) >> 2)
    assert p[0] == (100 * 85 + 20 * -4) >> 2
    assert p[1] == (20 * 85 - 100 * -4) >> 2
    new_r, _ = arith.stats_update(r, p, (0, 0), (0, 0), (0, 0), (0, 0), 3, 3)
    assert new_r[0] == r[0] + ((-r[0] + 4) >> 3)


def test_stats_update_arrays():
    generator = random.Random(7)
    r = np.array([[generator.randint(0, 32767), generator.randint(0, 32767), generator.randint(-32767, 32767),
                   generator.randint(-32767, 32767)] for _ in range(128)], dtype=np.int64)
    p = np.array([[generator.randint(-32767, 32767) for _ in range(4)] for _ in range(128)], dtype=np.int64)
    spectra = [np.array([generator.randint(-512, 511) for _ in range(128)], dtype=np.int64) for _ in range(6)]
    errors = [np.array([generator.randint(-4096, 4095) for _ in range(128)], dtype=np.int64) for _ in range(2)]
    for k_r, k_p in ((0, 0), (3, 7), (10, 1)):
        new_r, new_p = arith.stats_update_arrays(r, p, spectra[0:2], spectra[2:4], spectra[4:6], errors, k_r, k_p)
        for slot in range(128):
            one = [(int(spectra[part][slot]), int(spectra[part + 1][slot])) for part in (0, 2, 4)]
            expected = arith.stats_update(tuple(int(v) for v in r[slot]), tuple(int(v) for v in p[slot]), *one,
                                          (int(errors[0][slot]), int(errors[1][slot])), k_r, k_p)
            assert tuple(int(v) for v in new_r[slot]) == expected[0]
            assert tuple(int(v) for v in new_p[slot]) == expected[1]


def test_solver_against_exact():
    generator = random.Random(6)
    solved = 0
    for trial in range(3000):
        # R from a handful of outer products, p at random
        vectors = [(complex(generator.gauss(0, 60), generator.gauss(0, 60)),
                    complex(generator.gauss(0, 60), generator.gauss(0, 60))) for _ in range(generator.randint(1, 6))]
        r11 = int(sum(abs(a) ** 2 for a, _ in vectors) / len(vectors))
        r22 = int(sum(abs(b) ** 2 for _, b in vectors) / len(vectors))
        r12 = sum(a * b.conjugate() for a, b in vectors) / len(vectors)
        r11 = min(r11, 32767)
        r22 = min(r22, 32767)
        r12 = (int(max(min(r12.real, 32767), -32767)), int(max(min(r12.imag, 32767), -32767)))
        p1 = (generator.randint(-20000, 20000), generator.randint(-20000, 20000))
        p2 = (generator.randint(-20000, 20000), generator.randint(-20000, 20000))
        delta = generator.choice([1, 4, 16, 64, 300, 4000])
        detail = arith.solve_detail(r11, r22, r12, p1, p2, delta)
        if detail["w1"] is None:
            assert detail["det"] < detail["bound"]
            continue
        solved += 1
        assert 2 ** 15 <= detail["m"] < 2 ** 16
        det = detail["det"]
        for numerator, weight in ((detail["num1"], detail["w1"]), (detail["num2"], detail["w2"])):
            for part in range(2):
                exact = 4096 * numerator[part] / det
                if abs(exact) < 32766:
                    assert abs(weight[part] - exact) <= 2, (trial, weight, exact)
                else:
                    assert abs(weight[part]) >= 32765
    assert solved > 2000, solved


def test_solver_bound():
    assert arith.solve(100, 100, (100, 0), (0, 0), (0, 0), 1) is not None
    assert arith.solve(100, 100, (101, 0), (0, 0), (0, 0), 1) is None


if __name__ == "__main__":
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            function()
            print("pass", name)
