import argparse
from dataclasses import dataclass, field, replace
from pathlib import Path

import numpy as np

from ade_model import (
    ANTENNAS,
    BEATS,
    SAMPLE_MAX,
    SAMPLE_MIN,
    TAGS,
    TONES,
    Settings,
    csi_beat,
    process_window,
    run_segment,
    windows,
)

COMMIT_CONFIGURATION_1 = 1
COMMIT_CLUTTER_CLEAR = 2
EXPECT_LIMIT = 2 << 20
CASES_FOLDER = Path(__file__).resolve().parent.parent / "tests" / "cases"


@dataclass
class Case:
    name: str
    settings: tuple
    segments: list
    actions: list = field(default_factory=list)
    check: object = None

    @property
    def configurations(self):
        return 1 if self.settings[0] == self.settings[1] else 2


class CaseError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CaseError(message)


# scenes and streams

def scene(rng, count, clutter, reflectors, noise):
    snapshot = np.arange(count)[:, None, None]
    tone = np.arange(TONES)[None, :, None]
    antenna = np.arange(ANTENNAS)[None, None, :]
    magnitude = clutter * (0.5 + rng.random((TONES, ANTENNAS)))
    static = magnitude * np.exp(2j * np.pi * rng.random((TONES, ANTENNAS)))
    value = np.broadcast_to(static, (count, TONES, ANTENNAS)).copy()
    for amplitude, doppler_bin, beam in reflectors:
        delay, start = rng.random(2)
        cycles = doppler_bin * snapshot / 32 + beam * antenna / 16 + delay * tone + start
        value += amplitude * np.exp(2j * np.pi * cycles)
    value += noise * (rng.standard_normal(value.shape) + 1j * rng.standard_normal(value.shape))
    samples = np.stack([value.real, value.imag], axis=-1)
    return np.clip(np.rint(samples), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)


def snapshot_beats(samples):
    flat = samples.reshape(BEATS, 2)
    return [csi_beat(int(i), int(q), n == BEATS - 1) for n, (i, q) in enumerate(flat)]


def set_last(beats, index, last):
    beats[index] = (beats[index] & 0xFFFFFFFF) | (int(last) << 32)


def clean_stream(samples, tail=8):
    stream = snapshot_beats(samples[0])[BEATS - tail :]
    for snapshot in samples[1:]:
        stream += snapshot_beats(snapshot)
    return stream


def snapshot_start(stream, snapshot):
    ends = [line for line, beat in enumerate(stream) if beat >> 32]
    return 0 if snapshot == 0 else ends[snapshot - 1] + 1


def action(code, stream, snapshot):
    return (code, 0, snapshot, snapshot_start(stream, snapshot))


# cases

MOVERS = [(1200, 5, 3), (900, 12, 10), (650, 27, 6)]
ORDINARY = Settings(cube_hop=1, doppler_shift=12, beam_shift=15, clutter_shift=4, cfar_scale=80)


def ordinary(name, seed, snapshots, reflectors, settings=ORDINARY, check=None):
    rng = np.random.default_rng(seed)
    samples = scene(rng, snapshots + 1, 6000, reflectors, 60)
    return Case(name, (settings, settings), [clean_stream(samples)], check=check)


def check_workload(results, status):
    for _, _, window in results:
        require(window.doppler_saturated + window.beam_saturated + window.power_saturated == 0, "a value saturates")
        require(window.doppler_peak >= 1 << 14, f"Doppler peak {window.doppler_peak} uses too few bits")
        require(window.power.max() >= 1 << 31, "map peak uses too few bits")
        require(3 <= window.detect.sum() <= 8, f"{window.detect.sum()} detections in cube {window.tag}")


def workload():
    return ordinary("workload", 101, 64, MOVERS, check=check_workload)


def random_case():
    rng = np.random.default_rng(202)
    samples = rng.integers(SAMPLE_MIN, SAMPLE_MAX + 1, size=(41, TONES, ANTENNAS, 2))
    stream = clean_stream(samples, tail=int(rng.integers(1, BEATS)))

    # the sum of the two shifts sets the level, so it is kept where some outputs saturate and the map is not flat
    clutter_shift = int(rng.integers(0, 16))
    settings = []
    for cube_hop in (0, 2):
        doppler_shift = int(rng.integers(12, 16))
        beam_shift = int(rng.integers(28, 30)) - doppler_shift
        settings.append(Settings(cube_hop, doppler_shift, beam_shift, clutter_shift, int(rng.integers(4, 7))))

    return Case("random", tuple(settings), [stream], [action(COMMIT_CONFIGURATION_1, stream, 34)])


def clutter():
    rng = np.random.default_rng(303)
    samples = scene(rng, 45, 12000, [(40, 9, 4)], 3)
    stream = clean_stream(samples)
    settings = Settings(cube_hop=1, doppler_shift=9, beam_shift=13, clutter_shift=3, cfar_scale=24)

    def check(results, status):
        require(all(window.detect.sum() > 0 for _, _, window in results), "a cube without detections")

    return Case("clutter", (settings, settings), [stream], [action(COMMIT_CLUTTER_CLEAR, stream, 37)], check)


def config():
    rng = np.random.default_rng(404)
    samples = scene(rng, 45, 6000, MOVERS, 60)
    stream = clean_stream(samples)
    second = Settings(cube_hop=1, doppler_shift=13, beam_shift=16, clutter_shift=4, cfar_scale=128)
    return Case("config", (ORDINARY, second), [stream], [action(COMMIT_CONFIGURATION_1, stream, 34)])


def framing():
    rng = np.random.default_rng(505)
    samples = scene(rng, 52, 6000, MOVERS, 60)
    stream = snapshot_beats(samples[0])[BEATS - 8 :]
    for index in range(1, len(samples)):
        beats = snapshot_beats(samples[index])

        # early
        if index == 6:
            beats = beats[:61]
            set_last(beats, 60, True)
        if index == 44:
            beats = beats[:127]
            set_last(beats, 126, True)

        # late, then missing, which also loses the next snapshot to the discard
        if index == 36:
            set_last(beats, BEATS - 1, False)
            beats += beats[:8]
            set_last(beats, -1, True)
        if index == 39:
            set_last(beats, BEATS - 1, False)

        # stuck high from beat 40 to 71, then the source's own last beat
        if index == 42:
            for beat in range(40, 72):
                set_last(beats, beat, True)

        stream += beats

    def check(results, status):
        require(status == [(37 << 16) | 45], f"status {status[0]:08x}, expected 37 framing errors and 45 commits")

    return Case("framing", (ORDINARY, ORDINARY), [stream], check=check)


def saturation():
    rng = np.random.default_rng(606)
    samples = scene(rng, 45, 4000, [(16000, 7, 5), (9000, 20, 12)], 200)
    stream = clean_stream(samples)
    first = Settings(cube_hop=1, doppler_shift=0, beam_shift=0, clutter_shift=15, cfar_scale=4)
    second = Settings(cube_hop=1, doppler_shift=16, beam_shift=13, clutter_shift=15, cfar_scale=32)

    def check(results, status):
        for _, configuration, window in results:
            rounded = (window.doppler_saturated > 0, window.beam_saturated > 0)
            require(window.power_saturated > 0, f"no power saturates in cube {window.tag}")
            require(rounded == (configuration == 0,) * 2, f"configuration {configuration} cube {window.tag} saturates {rounded}")

    return Case("saturation", (first, second), [stream], [action(COMMIT_CONFIGURATION_1, stream, 35)], check)


def hop32():
    settings = Settings(cube_hop=32, doppler_shift=12, beam_shift=15, clutter_shift=4, cfar_scale=80)
    return ordinary("hop32", 707, 100, MOVERS, settings)


def core_reset():
    rng = np.random.default_rng(808)
    samples = scene(rng, 80, 6000, MOVERS, 60)
    first = clean_stream(samples[:41]) + snapshot_beats(samples[41])[:70]
    second = clean_stream(samples[42:79], tail=78)
    return Case("core_reset", (ORDINARY, ORDINARY), [first, second])


CASES = [
    workload,
    random_case,
    clutter,
    config,
    framing,
    saturation,
    hop32,
    core_reset,
    lambda: ordinary("ring_reset", 909, 40, [(1100, 3, 2), (800, 18, 13)]),
    lambda: ordinary("min_reset", 1010, 40, [(1200, 25, 7), (700, 9, 1)]),
    # a lower threshold gives about 14 detections a cube, to keep the detection FIFO busy
    lambda: ordinary("backpressure", 1111, 40, [(900, 14, 14), (1200, 30, 4), (600, 2, 9)], replace(ORDINARY, cfar_scale=24)),
    lambda: ordinary("ring", 1212, 40, [(1100, 21, 11)]),
]


# files

def write_lines(path, lines, comment=None):
    text = "".join(line + "\n" for line in lines)
    if comment:
        text = f"// {comment}\n" + text
    path.write_text(text)


def generate(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.hex"):
        old.unlink()

    for segment, stream in enumerate(case.segments):
        write_lines(folder / f"stream{segment}.hex", [f"{beat:09x}" for beat in stream])
    write_lines(folder / "settings.hex", [f"{settings.word():07x}" for settings in case.settings])
    if case.actions:
        lines = [f"{code:x}{segment:x}{snapshot:02x}{line:04x}" for code, segment, snapshot, line in case.actions]
        write_lines(folder / "actions.hex", lines)

    # expected windows of every segment and configuration
    require(case.settings[0].clutter_shift == case.settings[1].clutter_shift, "clutter_shift differs")
    expect = []
    status = []
    results = []
    for segment, stream in enumerate(case.segments):
        clears = {line for code, where, _, line in case.actions if code == COMMIT_CLUTTER_CLEAR and where == segment}
        ingest = run_segment(stream, case.settings[0].clutter_shift, clears)
        status.append(f"{ingest.status():08x}")
        for tag, cube in windows(ingest.commits):
            for configuration in range(case.configurations):
                window = process_window(cube, case.settings[configuration], tag)
                variant = segment * 2 + configuration
                expect.append(f"@{(variant * TAGS + tag) * 512:x}")
                for word, hit in zip(window.words, window.detect.reshape(-1)):
                    expect.append(f"{(1 << 65) | (int(hit) << 64) | word:017x}")
                results.append((segment, configuration, window))
        print(f"{case.name} segment {segment}: {len(stream)} beats, {len(ingest.commits)} commits, {ingest.framing_errors} framing errors")
    write_lines(folder / "expect.hex", expect, "generated by model/gen_cases.py from the reference model")
    write_lines(folder / "status.hex", status)

    # a cube must be told apart from the same window in the other configuration
    if case.configurations == 2:
        pairs = {}
        for segment, configuration, window in results:
            pairs.setdefault((segment, window.tag), {})[configuration] = window.detections()
        for (segment, tag), found in pairs.items():
            require(found[0] != found[1], f"segment {segment} cube {tag} has the same detections in both configurations")

    if case.check:
        case.check(results, [int(word, 16) for word in status])
    size = (folder / "expect.hex").stat().st_size
    require(size < EXPECT_LIMIT, f"expect.hex is {size} bytes")
    return results


def report(case, results):
    for configuration in range(case.configurations):
        chosen = [window for _, number, window in results if number == configuration]
        counts = [int(window.detect.sum()) for window in chosen]
        print(
            f"  configuration {configuration}: {len(chosen)} windows, {sum(counts)} detections"
            f" ({min(counts)} to {max(counts)} a window);"
            f" largest Doppler {max(w.doppler_peak for w in chosen)},"
            f" beam {max(w.beam_peak for w in chosen)},"
            f" map {max(int(w.power.max()) for w in chosen):#010x};"
            f" saturated Doppler {sum(w.doppler_saturated for w in chosen)},"
            f" beam {sum(w.beam_saturated for w in chosen)},"
            f" map {sum(w.power_saturated for w in chosen)}"
        )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_FOLDER)
    arguments = parser.parse_args()
    for make in CASES:
        case = make()
        try:
            results = generate(case, arguments.out / case.name)
        except CaseError as error:
            raise SystemExit(f"{case.name}: {error}")
        report(case, results)


if __name__ == "__main__":
    main()
