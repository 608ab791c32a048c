import math

import numpy as np

from ade_model import (
    ANTENNAS,
    BEAMS,
    BEATS,
    BINS,
    COUNT_MAX,
    SLOTS,
    TONES,
    Ingest,
    Settings,
    beams,
    cfar,
    coefficients,
    csi_beat,
    detection_word,
    doppler,
    round_sat,
    run_segment,
    windows,
)


def snapshot(values=None, last=True, length=BEATS):
    values = values or {}
    beats = [csi_beat(*values.get(n, (0, 0)), False) for n in range(length)]
    if last:
        beats[-1] |= 1 << 32
    return beats


def test_coefficients_follow_formula():
    w_i, w_q = coefficients()
    for m in range(32):
        cos_value = 2048 * math.cos(2 * math.pi * m / 32)
        sin_value = -2048 * math.sin(2 * math.pi * m / 32)
        assert abs(cos_value - math.floor(cos_value) - 0.5) > 1e-6
        assert w_i[m] == min(2047, math.floor(cos_value + 0.5))
        assert w_q[m] == min(2047, math.floor(sin_value + 0.5))
    assert (w_i[0], w_q[0]) == (2047, 0)
    assert (w_i[4], w_q[4]) == (1448, -1448)
    assert (w_i[8], w_q[8]) == (0, -2048)
    assert (w_i[16], w_q[16]) == (-2048, 0)
    assert (w_i[24], w_q[24]) == (0, 2047)


def test_round_half_up_and_saturate():
    assert round_sat(3, 1) == 2
    assert round_sat(-3, 1) == -1
    assert round_sat(5, 2) == 1
    assert round_sat(-6, 2) == -1
    assert round_sat(-7, 2) == -2
    assert round_sat(1 << 20, 4) == 32767
    assert round_sat(-(1 << 20), 0) == -32768
    assert round_sat(-32769, 0) == -32768


def test_doppler_matches_fft():
    rng = np.random.default_rng(1)
    slow_time = np.arange(SLOTS)[:, None, None]
    phase = rng.random((TONES, ANTENNAS))
    doppler_bin = rng.integers(0, BINS, size=(TONES, ANTENNAS))
    field = 60 * np.exp(2j * np.pi * (doppler_bin * slow_time / 32 + phase))
    cube = np.stack([np.rint(field.real), np.rint(field.imag)], axis=-1).astype(np.int64)

    out, _ = doppler(cube, 11)
    reference = np.fft.fft(cube[..., 0] + 1j * cube[..., 1], axis=0).transpose(1, 0, 2)

    # a coefficient is off its exact value by at most 1, and the output by half a step more
    bound = np.abs(cube).sum(axis=(0, 3)) / 2048 + 0.5
    assert np.all(np.abs(out[..., 0] - reference.real) <= bound[:, None, :])
    assert np.all(np.abs(out[..., 1] - reference.imag) <= bound[:, None, :])
    peak = np.abs(out[..., 0] + 1j * out[..., 1]).argmax(axis=1)
    assert np.array_equal(peak, doppler_bin)


def test_beam_peaks_on_steering():
    spectrum = np.zeros((TONES, BINS, ANTENNAS, 2), dtype=np.int64)
    steering = 1000 * np.exp(2j * np.pi * 5 * np.arange(ANTENNAS) / 16)
    spectrum[3, 7, :, 0] = np.rint(steering.real)
    spectrum[3, 7, :, 1] = np.rint(steering.imag)
    out, _ = beams(spectrum, 11)
    magnitude = np.hypot(out[3, 7, :, :, 0], out[3, 7, :, :, 1])
    assert list(magnitude.argmax(axis=0)) == [5, 5, 5]
    assert np.all(np.abs(magnitude[5] - 6000) < 8)
    assert not out[3, 6].any()


def test_cfar_wraps_both_axes():
    power = np.full((BINS, BEAMS), 100, dtype=np.int64)
    power[0, 0] = 1_000_000
    detect, training = cfar(power, 16)
    assert training[0, 0] == 1600
    assert training[30, 14] == 1500 + 1_000_000
    assert training[2, 2] == 1500 + 1_000_000
    assert training[0, 14] == 1500 + 1_000_000
    assert training[31, 15] == 1600
    assert training[1, 0] == 1600
    assert detect[0, 0]
    assert detect.sum() == 1

    # the comparison is strict
    power = np.full((BINS, BEAMS), 64, dtype=np.int64)
    power[9, 9] = 256
    assert not cfar(power, 16)[0][9, 9]
    power[9, 9] = 257
    assert cfar(power, 16)[0][9, 9]


def test_clutter_prime_and_average():
    ingest = Ingest(clutter_shift=3)
    for beat in snapshot(length=3):
        ingest.beat(beat & 0xFFFFFFFF, beat >> 32)
    for values in (
        {0: (-5, 32767), 1: (100, -100)},
        {0: (2, -32768), 1: (100, -100)},
        {},
    ):
        for beat in snapshot(values):
            ingest.beat(beat & 0xFFFFFFFF, beat >> 32)

    primed, second, third = ingest.commits
    assert not primed.any()
    assert list(second[0, 0]) == [7, -32768]
    assert list(second[0, 1]) == [0, 0]
    assert list(third[0, 0]) == [5, -24575]
    assert ingest.estimate[0] == [-924, 5504828]

    # a clear primes the next snapshot again
    ingest.arm_prime()
    for values in ({0: (40, -40)}, {0: (41, -42)}):
        for beat in snapshot(values):
            ingest.beat(beat & 0xFFFFFFFF, beat >> 32)
    assert not ingest.commits[3].any()
    assert list(ingest.commits[4][0, 0]) == [1, -2]


def test_prime_arms_for_next_snapshot():
    stream = snapshot(length=1)
    stream += snapshot({0: (4, 4), 9: (1, 1)})
    stream += snapshot({0: (6, 6), 9: (1, 1)})
    stream += snapshot({0: (9, 9), 9: (1, 1)})
    stream += snapshot({0: (9, 9), 9: (1, 1)})

    # a clear inside the primed snapshot is spent by its commit, one inside a normal snapshot primes the next
    clears = {1 + 5, 1 + 2 * BEATS + 5}
    ingest = run_segment(stream, clutter_shift=0, clears=clears)
    assert [int(commit[0, 0, 0]) for commit in ingest.commits] == [0, 2, 3, 0]
    assert int(ingest.commits[1][1, 1, 0]) == 0


def test_framing_errors():
    stream = snapshot(length=3)
    stream += snapshot({0: (5, 5)})
    stream += snapshot(length=10)
    stream += snapshot({0: (7, 7)})
    stream += snapshot(last=False) + snapshot(length=4)
    stream += snapshot({0: (9, 9)})
    stream += snapshot({0: (12, 9)})
    stream += snapshot(length=1) * 3
    stream += snapshot(last=False) + snapshot({0: (1, 1)})
    stream += snapshot({0: (3, 3)})
    ingest = run_segment(stream, clutter_shift=0)

    assert ingest.status() == (6 << 16) | 5
    assert not ingest.commits[1].any()
    assert not ingest.commits[2].any()
    assert list(ingest.commits[3][0, 0]) == [3, 0]
    assert not ingest.commits[4].any()


def test_framing_count_saturates():
    stream = snapshot(length=3) + snapshot(length=1) * (COUNT_MAX + 2)
    assert run_segment(stream, clutter_shift=4).status() == COUNT_MAX << 16


def test_windows_take_last_32_commits():
    commits = [np.full((TONES, ANTENNAS, 2), n) for n in range(34)]
    found = list(windows(commits))
    assert [tag for tag, _ in found] == [32, 33, 34]
    assert found[1][1][0, 0, 0, 0] == 1
    assert found[2][1][-1, 0, 0, 0] == 33


def test_word_packing():
    assert Settings(1, 16, 3, 4, 16).word() == 0x0603410
    word = detection_word(0x12345678, 0xFFFFFFFF, 0xAB, 31, 15)
    assert word == (0x12345678 << 32) | (0xAB << 24) | (0x7FFF << 9) | (15 << 5) | 31
    assert csi_beat(-1, -32768, True) == 0x18000FFFF
