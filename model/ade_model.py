from dataclasses import dataclass

import numpy as np

ANTENNAS = 8
TONES = 16
BEATS = ANTENNAS * TONES
SLOTS = 32
BINS = 32
BEAMS = 16
SUBARRAYS = 3
SUBARRAY_SIZE = 6
TAGS = 256

SAMPLE_MIN = -(1 << 15)
SAMPLE_MAX = (1 << 15) - 1
POWER_MAX = (1 << 32) - 1
COUNT_MAX = (1 << 16) - 1


@dataclass(frozen=True)
class Settings:
    cube_hop: int
    doppler_shift: int
    beam_shift: int
    clutter_shift: int
    cfar_scale: int

    def __post_init__(self):
        limits = {"cube_hop": 63, "doppler_shift": 31, "beam_shift": 31, "clutter_shift": 15, "cfar_scale": 255}
        for name, top in limits.items():
            value = getattr(self, name)
            if not 0 <= value <= top:
                raise ValueError(f"{name} = {value} is outside 0 to {top}")

    def word(self):
        return (
            (self.cube_hop << 22)
            | (self.doppler_shift << 17)
            | (self.beam_shift << 12)
            | (self.clutter_shift << 8)
            | self.cfar_scale
        )


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def csi_beat(sample_i, sample_q, last):
    return (int(last) << 32) | ((sample_q & 0xFFFF) << 16) | (sample_i & 0xFFFF)


def sat16(value):
    return np.clip(value, SAMPLE_MIN, SAMPLE_MAX)


def shift_half_up(value, shift):
    value = np.asarray(value, dtype=np.int64)
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def round_sat(value, shift):
    return sat16(shift_half_up(value, shift))


def coefficients():
    angle = 2 * np.pi * np.arange(32) / 32
    w_i = np.minimum(2047, np.round(2048 * np.cos(angle)))
    w_q = np.minimum(2047, np.round(-2048 * np.sin(angle)))
    return w_i.astype(np.int64), w_q.astype(np.int64)


class Ingest:
    def __init__(self, clutter_shift):
        self.clutter_shift = clutter_shift
        self.estimate = [[0, 0] for _ in range(BEATS)]
        self.snapshot = np.zeros((BEATS, 2), dtype=np.int64)
        self.discard = True
        self.count = 0
        self.prime_armed = True
        self.primed = False
        self.commits = []
        self.framing_errors = 0

    def arm_prime(self):
        self.prime_armed = True

    def status(self):
        return (self.framing_errors << 16) | (len(self.commits) & COUNT_MAX)

    def beat(self, data, last):
        if self.discard:
            self.discard = not last
            return

        if self.count == 0:
            self.primed = self.prime_armed

        # clutter removal
        estimate = self.estimate[self.count]
        for part, sample in enumerate((signed16(data), signed16(data >> 16))):
            if self.primed:
                output = 0
                estimate[part] = sample << 8
            else:
                output = min(max(sample - (estimate[part] >> 8), SAMPLE_MIN), SAMPLE_MAX)
                estimate[part] += ((sample << 8) - estimate[part]) >> self.clutter_shift
            self.snapshot[self.count, part] = output

        # framing
        final = self.count == BEATS - 1
        if last and final:
            self.commits.append(self.snapshot.reshape(TONES, ANTENNAS, 2).copy())
            self.prime_armed = self.prime_armed and not self.primed
            self.count = 0
        elif last or final:
            self.framing_errors = min(self.framing_errors + 1, COUNT_MAX)
            self.prime_armed = True
            self.discard = not last
            self.count = 0
        else:
            self.count += 1


def run_segment(stream, clutter_shift, clears=()):
    ingest = Ingest(clutter_shift)
    for index, beat in enumerate(stream):
        if index in clears:
            ingest.arm_prime()
        ingest.beat(beat & 0xFFFFFFFF, (beat >> 32) & 1)
    return ingest


def windows(commits):
    for count in range(SLOTS, len(commits) + 1):
        yield count % TAGS, np.stack(commits[count - SLOTS : count])


def doppler(cube, shift):
    w_i, w_q = coefficients()
    phase = np.outer(np.arange(BINS), np.arange(SLOTS)) % 32
    coef_i, coef_q = w_i[phase], w_q[phase]
    x_i = cube[..., 0].reshape(SLOTS, TONES * ANTENNAS)
    x_q = cube[..., 1].reshape(SLOTS, TONES * ANTENNAS)
    sum_i = coef_i @ x_i - coef_q @ x_q
    sum_q = coef_q @ x_i + coef_i @ x_q
    scaled = np.stack([sum_i, sum_q], axis=-1).reshape(BINS, TONES, ANTENNAS, 2)
    scaled = shift_half_up(scaled.transpose(1, 0, 2, 3), shift)
    return sat16(scaled), scaled


def beams(spectrum, shift):
    w_i, w_q = coefficients()
    phase = (2 * np.outer(np.arange(BEAMS), np.arange(SUBARRAY_SIZE))) % 32
    coef_i, coef_q = w_i[phase], w_q[phase]
    antenna = np.arange(SUBARRAYS)[:, None] + np.arange(SUBARRAY_SIZE)[None, :]
    x_i = spectrum[:, :, antenna, 0]
    x_q = spectrum[:, :, antenna, 1]
    sum_i = np.einsum("be,tkue->tkbu", coef_i, x_i) - np.einsum("be,tkue->tkbu", coef_q, x_q)
    sum_q = np.einsum("be,tkue->tkbu", coef_q, x_i) + np.einsum("be,tkue->tkbu", coef_i, x_q)
    scaled = shift_half_up(np.stack([sum_i, sum_q], axis=-1), shift)
    return sat16(scaled), scaled


def power_map(beam_out):
    power = (beam_out.astype(np.int64) ** 2).sum(axis=-1)
    total = power.sum(axis=(0, 3))
    return np.minimum(total, POWER_MAX), total


def training_sum(power):
    total = np.zeros_like(power, dtype=np.int64)
    for i in range(-2, 3):
        for j in range(-2, 3):
            if max(abs(i), abs(j)) == 2:
                total += np.roll(power, (-i, -j), axis=(0, 1))
    return total


def cfar(power, scale):
    training = training_sum(power)
    return 64 * power > scale * training, training


def detection_word(power, noise, tag, doppler_bin, beam):
    return (int(power) << 32) | (tag << 24) | (((int(noise) >> 17) & 0x7FFF) << 9) | (beam << 5) | doppler_bin


@dataclass
class Window:
    tag: int
    power: np.ndarray
    training: np.ndarray
    detect: np.ndarray
    words: list
    doppler_peak: int
    beam_peak: int
    doppler_saturated: int
    beam_saturated: int
    power_saturated: int

    def detections(self):
        return [word for word, hit in zip(self.words, self.detect.reshape(-1)) if hit]


def process_window(cube, settings, tag):
    spectrum, spectrum_raw = doppler(cube, settings.doppler_shift)
    beam_out, beam_raw = beams(spectrum, settings.beam_shift)
    power, power_raw = power_map(beam_out)
    detect, training = cfar(power, settings.cfar_scale)
    noise = training >> 4
    words = [
        detection_word(power[k, b], noise[k, b], tag, k, b)
        for k in range(BINS)
        for b in range(BEAMS)
    ]
    return Window(
        tag=tag,
        power=power,
        training=training,
        detect=detect,
        words=words,
        doppler_peak=int(np.abs(spectrum).max()),
        beam_peak=int(np.abs(beam_out).max()),
        doppler_saturated=int(np.count_nonzero(spectrum != spectrum_raw)),
        beam_saturated=int(np.count_nonzero(beam_out != beam_raw)),
        power_saturated=int(np.count_nonzero(power != power_raw)),
    )
