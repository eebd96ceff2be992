import math
import random

import cal_model as cm

WINDOW_TO_255 = 0x0000FF00
WINDOW_TO_254 = 0x0000FE00
SAMPLES = 300000
AMPLITUDE = 130.0  # over-ranges by 2.5 LSB at each end, so codes 0 and 255 hold samples
NOISE = 0.35
FREQUENCY = 0.03713
SEED = 11

# Zero-mean sets, so the ensemble stays on the ideal transfer.
GAINS_PERCENT = [-2.0, -1.6, -1.2, -0.8, -0.4, -0.1, 0.1, 0.4, 0.8, 1.2, 1.6, 2.0]
OFFSETS_LSB = [-1.5, -1.2, -0.9, -0.6, -0.3, -0.1, 0.1, 0.3, 0.6, 0.9, 1.2, 1.5]


# SLICE TRANSFER
# The gain pivots on the upper transition of code 128, where the fit gives its offset.
def slice_code(analog, gain, offset, noise):
    value = 128.5 + (analog - 128.5) * (1.0 + gain) + offset + noise
    return min(255, max(0, math.floor(value + 0.5)))


def tap_stream(rng, gains, offsets):
    start = rng.uniform(0.0, 2.0 * math.pi)
    entries = []
    for cycle in range(SAMPLES):
        codes = []
        for s in range(cm.SLICES):
            analog = 127.5 + AMPLITUDE * math.sin(2.0 * math.pi * FREQUENCY * (12 * cycle + s) + start)
            codes.append(slice_code(analog, gains[s], offsets[s], rng.gauss(0.0, NOISE)))
        entries.append(cm.TapEntry(True, cm.tap_data(codes)))
    return entries


# UNIT CONVERSION
# The error is where a slice's transitions fall against the ensemble's, in input LSB. A gain g and
# offset o in the code domain therefore give a line of slope -g/(1+g) and value -o/(1+g) at code 128.
def code_domain(fit):
    slope = fit.gain / 65536.0
    gain = -slope / (1.0 + slope)
    offset = -(fit.offset / 64.0) * (1.0 + gain)
    return gain, offset


def main():
    rng = random.Random(SEED)
    gains = [gain / 100.0 for gain in rng.sample(GAINS_PERCENT, cm.SLICES)]
    offsets = rng.sample(OFFSETS_LSB, cm.SLICES)
    entries = tap_stream(rng, gains, offsets)

    results = {}
    for window in (WINDOW_TO_255, WINDOW_TO_254):
        config = cm.Config(slice_mask=0, sample_count=SAMPLES, fit_window=window)
        results[window] = cm.calibrate(config, entries)

    full = results[WINDOW_TO_255]
    print(f"{SAMPLES} samples a slice, sine of amplitude {AMPLITUDE} LSB about 127.5, noise {NOISE} LSB rms")
    print(f"code 0: E = {full.ensemble[0]}, code 255: E = {full.ensemble[255]}, saturated slices {full.saturated:03X}")
    print(f"e_s[255] over the slices: {sorted(set(full.errors[s][255] for s in range(cm.SLICES)))}")
    print(f"window {WINDOW_TO_255:08X}: n {full.window[0]}, window {WINDOW_TO_254:08X}: n "
          f"{results[WINDOW_TO_254].window[0]}")
    print()
    print("           put in         | model units (gain 1/65536 LSB/code, offset 1/64 LSB) | code domain (%, LSB)")
    print("slice   gain %  offset    |  gain FF00 offset FF00  gain FE00 offset FE00      |"
          "  gain FF00 offset FF00  gain FE00 offset FE00  FF00/FE00 gain  FE00 line at 255")
    for s in range(cm.SLICES):
        old = full.fits[s]
        new = results[WINDOW_TO_254].fits[s]
        old_gain, old_offset = code_domain(old)
        new_gain, new_offset = code_domain(new)
        ratio = (old.gain / new.gain - 1.0) * 100.0 if new.gain else float("nan")
        line_at_255 = (new.offset + 127 * new.gain / 1024.0) / 64.0
        print(f"{s:5d}  {100 * gains[s]:+6.2f}  {offsets[s]:+6.2f}    |"
              f"  {old.gain:9d} {old.offset:11d}  {new.gain:9d} {new.offset:11d}      |"
              f"  {100 * old_gain:+9.3f} {old_offset:+11.3f}  {100 * new_gain:+9.3f} {new_offset:+11.3f}"
              f"  {ratio:+10.2f} %  {line_at_255:+12.3f} LSB")


if __name__ == "__main__":
    main()
