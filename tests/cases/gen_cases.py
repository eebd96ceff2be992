import argparse
import math
import random
import sys
import time
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import cal_model as cm

CASE_DIRECTORY = Path(__file__).resolve().parent
KIND_SAMPLES = 0x0
KIND_END = 0xF
MAX_REPEAT = 1 << 16
END_OF_TABLES = (1 << 64) - 1
MAX_TAP_LINES = 3000


# TAP STREAM
class Stream:
    def __init__(self):
        self.entries = []
        self.valid_cycles = 0

    def add(self, codes, repeat=1, valid=True):
        data = cm.tap_data(codes)
        if valid:
            self.valid_cycles += repeat
        if self.entries:
            last = self.entries[-1]
            if last.valid == valid and last.data == data and last.repeat + repeat <= MAX_REPEAT:
                self.entries[-1] = cm.TapEntry(valid, data, last.repeat + repeat)
                return
        while repeat > MAX_REPEAT:
            self.entries.append(cm.TapEntry(valid, data, MAX_REPEAT))
            repeat -= MAX_REPEAT
        self.entries.append(cm.TapEntry(valid, data, repeat))


# SLICE TRANSFER
@dataclass(frozen=True)
class SliceTransfer:
    offset: float
    gain: float
    bow: float
    ripple: float
    phase: float

    def code(self, analog, noise):
        centered = analog - 127.5
        normalized = centered / 128.0
        nonlinearity = self.bow * (normalized * normalized - 1.0 / 3.0)
        nonlinearity += self.ripple * math.sin(2.0 * math.pi * analog / 32.0 + self.phase)
        value = 127.5 + centered * (1.0 + self.gain) + self.offset + nonlinearity + noise
        return min(255, max(0, math.floor(value + 0.5)))


def slice_transfers(rng):
    return [SliceTransfer(offset=rng.uniform(-2.0, 2.0),
                          gain=rng.uniform(-0.03, 0.03),
                          bow=rng.uniform(-0.6, 0.6),
                          ripple=rng.uniform(0.0, 0.4),
                          phase=rng.uniform(0.0, 2.0 * math.pi))
            for _ in range(cm.SLICES)]


def sine_stream(rng, sample_count, amplitude=106.0, extra=200, repeats=(1, 3), masked_code=None,
                slice_mask=0):
    transfers = slice_transfers(rng)
    frequency = 0.0371 + rng.uniform(0.0, 0.001)
    start = rng.uniform(0.0, 2.0 * math.pi)
    stream = Stream()
    cycle = 0
    while stream.valid_cycles < sample_count + extra:
        codes = []
        for s, transfer in enumerate(transfers):
            analog = 127.5 + amplitude * math.sin(2.0 * math.pi * frequency * (12 * cycle + s) + start)
            code = transfer.code(analog, rng.gauss(0.0, 0.35))
            if masked_code is not None and (slice_mask >> s) & 1:
                code = masked_code
            codes.append(code)
        stream.add(codes, repeat=rng.randint(*repeats))
        cycle += 1
    return stream


def random_codes(rng, low=0, high=255):
    return [rng.randint(low, high) for _ in range(cm.SLICES)]


# CASES
def case_realistic(rng):
    config = cm.Config(slice_mask=0, sample_count=cm.RESET_SAMPLE_COUNT, fit_window=cm.RESET_FIT_WINDOW)
    return config, sine_stream(rng, config.sample_count)


def case_random_codes(rng):
    config = cm.Config(sample_count=5000, fit_window=223 << 8 | 32)
    stream = Stream()
    while stream.valid_cycles < config.sample_count + 100:
        stream.add(random_codes(rng), repeat=rng.randint(1, 3))
    return config, stream


def case_constant_code(rng):
    config = cm.Config(sample_count=1000)
    stream = Stream()
    stream.add([0x5A] * cm.SLICES, repeat=config.sample_count)
    stream.add(random_codes(rng), repeat=50)
    return config, stream


def case_constant_per_slice(rng):
    config = cm.Config(sample_count=500)
    stream = Stream()
    stream.add([16 + 20 * s for s in range(cm.SLICES)], repeat=config.sample_count)
    stream.add(random_codes(rng), repeat=50)
    return config, stream


def case_word_repeats(rng):
    stream = Stream()
    for distance in range(1, 9):
        for variant in ("same_bin", "rotating_bin", "random_bin"):
            for cycle in range(8 * distance):
                position = cycle % distance
                period = cycle // distance
                codes = []
                for s in range(cm.SLICES):
                    word = (7 * s + 11 * position + 3 * distance) % cm.WORDS
                    if variant == "same_bin":
                        bin_index = s % 4
                    elif variant == "rotating_bin":
                        bin_index = (period + s) % 4
                    else:
                        bin_index = rng.randrange(4)
                    codes.append(4 * word + bin_index)
                stream.add(codes)
            stream.add(random_codes(rng), repeat=1, valid=False)
    config = cm.Config(sample_count=stream.valid_cycles)
    return config, stream


def case_saturation(rng):
    stream = Stream()

    def line(repeat, slice2, slice9, index):
        codes = [(37 * index + 13 * s + 1) % 256 for s in range(cm.SLICES)]
        codes[0] = 100
        codes[5] = 200
        codes[2] = slice2
        codes[9] = slice9
        stream.add(codes, repeat=repeat)

    for index in range(65):
        line(1000, 60, 61, index)
    line(534, 60, 61, 65)
    line(1, 60, 62, 66)
    for index in range(10):
        line(100, 63 + index, 90 + index, 67 + index)
    config = cm.Config(sample_count=stream.valid_cycles, fit_window=230 << 8 | 20)
    stream.add(random_codes(rng), repeat=20)
    return config, stream


def case_mask_one(rng):
    config = cm.Config(slice_mask=1 << 4, sample_count=2048, fit_window=200 << 8 | 56)
    return config, sine_stream(rng, config.sample_count, masked_code=255, slice_mask=config.slice_mask)


def case_mask_several(rng):
    mask = (1 << 1) | (1 << 2) | (1 << 6) | (1 << 9) | (1 << 11)
    config = cm.Config(slice_mask=mask, sample_count=2048)
    return config, sine_stream(rng, config.sample_count, masked_code=255, slice_mask=mask)


def case_mask_all(rng):
    config = cm.Config(slice_mask=cm.ALL_SLICES, sample_count=1000)
    stream = Stream()
    while stream.valid_cycles < config.sample_count:
        stream.add(random_codes(rng), repeat=rng.randint(1, 4))
    return config, stream


def case_mask_all_but_one(rng):
    config = cm.Config(slice_mask=cm.ALL_SLICES & ~(1 << 7), sample_count=2048, fit_window=180 << 8 | 70)
    return config, sine_stream(rng, config.sample_count)


def window_case(fit_window, amplitude=106.0):
    def build(rng):
        config = cm.Config(sample_count=2048, fit_window=fit_window)
        return config, sine_stream(rng, config.sample_count, amplitude=amplitude)
    return build


def case_window_clamp(rng):
    stream = Stream()
    for index in range(1700):
        codes = random_codes(rng, 60, 200)
        if index == 0:
            codes[0] = 221
            stream.add(codes, repeat=300)
            continue
        if index == 1:
            codes[1] = 220
        stream.add(codes)
    config = cm.Config(sample_count=stream.valid_cycles, fit_window=221 << 8 | 220)
    return config, stream


# Code 20 holds eight hits, one in each of slices 0 to 7, so E = 8 there. Code 10 sets each slice's
# cumulative count, so that M * Cs - C at code 20 steps across 512 E, where the error reaches 32768
# and clamps. Slice 1 lands on 512 E exactly, slice 0 one step of 12 below it, slices 2 to 5 above
# it and slices 6 to 10 below -512 E. Code 200 fills the rest of every slice's samples.
BOUNDARY_COUNT = 8
BOUNDARY_TOTAL = 6000


def case_clamp_boundary(rng):
    total = BOUNDARY_TOTAL + BOUNDARY_COUNT
    below = [1 if s < BOUNDARY_COUNT else 0 for s in range(cm.SLICES)]
    targets = [512 * BOUNDARY_COUNT - 12, 512 * BOUNDARY_COUNT]
    targets += [512 * (BOUNDARY_COUNT + k) + 256 for k in range(1, 5)]
    low = [0] * cm.SLICES
    for s, target in enumerate(targets):
        low[s] = round((target + total) / 12) - below[s]
    low[cm.SLICES - 1] = BOUNDARY_TOTAL - sum(low)
    assert low[cm.SLICES - 1] >= 0
    cycles = max(low[s] + below[s] for s in range(cm.SLICES))
    stream = Stream()
    for cycle in range(cycles):
        stream.add([10 if cycle < low[s] else 20 if cycle < low[s] + below[s] else 200 for s in range(cm.SLICES)])
    stream.add(random_codes(rng), repeat=20)
    config = cm.Config(sample_count=cycles)
    return config, stream


def case_invalid_mixed(rng):
    config = cm.Config(sample_count=3000, fit_window=191 << 8 | 64)
    stream = Stream()
    while stream.valid_cycles < config.sample_count + 100:
        valid = rng.random() < 0.6
        repeat = rng.randint(1, 3) if valid else rng.randint(1, 20)
        codes = random_codes(rng, 30, 220) if valid else random_codes(rng)
        stream.add(codes, repeat=repeat, valid=valid)
    return config, stream


def case_single_sample(rng):
    config = cm.Config(sample_count=1)
    stream = Stream()
    stream.add(random_codes(rng), repeat=10, valid=False)
    stream.add([3 * s + 50 for s in range(cm.SLICES)])
    for _ in range(20):
        stream.add(random_codes(rng), repeat=rng.randint(1, 4))
    return config, stream


def case_no_samples(rng):
    config = cm.Config(sample_count=0)
    stream = Stream()
    for _ in range(20):
        stream.add(random_codes(rng), repeat=rng.randint(1, 4))
    return config, stream


CASES = {
    "realistic": case_realistic,
    "random_codes": case_random_codes,
    "constant_code": case_constant_code,
    "constant_per_slice": case_constant_per_slice,
    "word_repeats": case_word_repeats,
    "saturation": case_saturation,
    "mask_one": case_mask_one,
    "mask_several": case_mask_several,
    "mask_all": case_mask_all,
    "mask_all_but_one": case_mask_all_but_one,
    "window_point": window_case(128 << 8 | 128),
    "window_reversed": window_case(50 << 8 | 200),
    "window_full": window_case(255 << 8 | 0, amplitude=140.0),
    "window_empty_codes": window_case(15 << 8 | 0),
    "window_two_codes": window_case(101 << 8 | 100),
    "window_clamp": case_window_clamp,
    "invalid_mixed": case_invalid_mixed,
    "single_sample": case_single_sample,
    "no_samples": case_no_samples,
    "clamp_boundary": case_clamp_boundary,
}


# EXPECTED PROPERTIES
def flags_of(calibration, flag):
    return {s for s, fit in calibration.fits.items() if fit.flags & flag}


def check_intent(name, config, calibration):
    unmasked = set(cm.unmasked_slices(config.slice_mask))
    degenerate = flags_of(calibration, cm.FLAG_DEGENERATE)
    counts = calibration.ensemble
    if name == "realistic":
        assert counts[0] == 0 and counts[255] == 0 and calibration.window[0] > 200
    if name == "random_codes":
        assert 0 not in counts
    if name in ("constant_code", "window_point", "window_reversed", "window_empty_codes", "no_samples"):
        assert degenerate == unmasked
    if name == "single_sample":
        assert calibration.window[0] == cm.SLICES
    if name == "window_point":
        assert calibration.window[0] == 1
    if name == "window_empty_codes":
        assert calibration.window[0] == 0 and any(counts)
    if name == "window_full":
        assert counts[0] and counts[255]
    if name == "window_two_codes":
        assert calibration.window[0] == 2 and not degenerate
    if name == "saturation":
        assert calibration.saturated == 0b000000100101
        assert calibration.histograms[2][60] == 65535
        assert calibration.histograms[9][61] == 65534
    if name == "window_clamp":
        assert flags_of(calibration, cm.FLAG_GAIN_CLAMP) == unmasked
        assert flags_of(calibration, cm.FLAG_OFFSET_CLAMP) == unmasked
    if name == "clamp_boundary":
        assert [calibration.errors[s][20] for s in range(2)] == [32672, cm.ERROR_LIMIT]
        assert all(abs(calibration.errors[s][20]) == cm.ERROR_LIMIT for s in range(1, 11))
    if name.startswith("mask"):
        assert set(calibration.fits) == unmasked
    if name != "saturation":
        assert calibration.saturated == 0


# FILE FORMATS
def tap_line(entry):
    assert 1 <= entry.repeat <= MAX_REPEAT
    value = KIND_SAMPLES << 124 | (entry.repeat - 1) << 108 | int(entry.valid) << 96 | entry.data
    return f"{value:032X}"


def parse_tap_line(line):
    value = int(line, 16)
    kind = value >> 124
    if kind == KIND_END:
        return None
    assert kind == KIND_SAMPLES and (value >> 97) & 0x7FF == 0
    repeat = ((value >> 108) & 0xFFFF) + 1
    return cm.TapEntry(bool((value >> 96) & 1), value & ((1 << 96) - 1), repeat)


def hex_lines(path):
    lines = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            lines.append(line)
    return lines


def expected_files(name):
    return {4: CASE_DIRECTORY / f"{name}.exp.hex", 3: CASE_DIRECTORY / f"{name}.exp3.hex",
            2: CASE_DIRECTORY / f"{name}.exp2.hex"}


def write_case(name, config, stream, calibration):
    (CASE_DIRECTORY / f"{name}.cfg.hex").write_text(
        f"{config.slice_mask:08X}\n{config.sample_count:08X}\n{config.fit_window:08X}\n")
    tap = [tap_line(entry) for entry in stream.entries]
    tap.append(f"{KIND_END << 124:032X}")
    (CASE_DIRECTORY / f"{name}.tap.hex").write_text("\n".join(tap) + "\n")
    for lanes, path in expected_files(name).items():
        words = cm.table_words(config, None, lanes=lanes, calibration=calibration)
        words.append(END_OF_TABLES)
        path.write_text("".join(f"{word:016X}\n" for word in words))
    return len(tap)


def check_case(name):
    cfg = [int(line, 16) for line in hex_lines(CASE_DIRECTORY / f"{name}.cfg.hex")]
    config = cm.Config(*cfg)
    entries = []
    for line in hex_lines(CASE_DIRECTORY / f"{name}.tap.hex"):
        entry = parse_tap_line(line)
        if entry is None:
            break
        entries.append(entry)
    calibration = cm.calibrate(config, entries)
    for lanes, path in expected_files(name).items():
        words = cm.table_words(config, entries, lanes=lanes, calibration=calibration)
        words.append(END_OF_TABLES)
        if [int(line, 16) for line in hex_lines(path)] != words:
            raise SystemExit(f"{path.name} does not match the model")


# MAIN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="re-read the files and compare them with the model")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()

    for index, name in enumerate(CASES):
        if name not in arguments.cases:
            continue
        started = time.perf_counter()
        if arguments.check:
            check_case(name)
            print(f"{name:20s} matches ({time.perf_counter() - started:.2f} s)")
            continue

        rng = random.Random(1000 + index)
        config, stream = CASES[name](rng)
        calibration = cm.calibrate(config, stream.entries)
        check_intent(name, config, calibration)
        lines = write_case(name, config, stream, calibration)
        assert lines <= MAX_TAP_LINES, f"{name} has {lines} tap lines"
        flags = {label: len(flags_of(calibration, flag)) for label, flag in (
            ("sat", cm.FLAG_SATURATED), ("degenerate", cm.FLAG_DEGENERATE),
            ("gain_clamp", cm.FLAG_GAIN_CLAMP), ("offset_clamp", cm.FLAG_OFFSET_CLAMP))}
        flags["error_clamp"] = sum(abs(e) == cm.ERROR_LIMIT for row in calibration.errors.values() for e in row)
        flags["residual_clamp"] = sum(r in (cm.RESIDUAL_MIN, cm.RESIDUAL_MAX)
                                      for row in calibration.residuals.values() for r in row)
        print(f"{name:20s} tap lines {lines:5d}  valid cycles {stream.valid_cycles:6d}  "
              f"tables {len(calibration.fits):2d}  window n {calibration.window[0]:3d}  "
              f"{' '.join(f'{k} {v}' for k, v in flags.items())}  ({time.perf_counter() - started:.2f} s)")


if __name__ == "__main__":
    main()
