import math
from dataclasses import dataclass

# SIZES
SLICES = 12
CODES = 256
WORDS = 64
BINS_PER_WORD = 4
CENTER_CODE = 128

# NUMBER LIMITS
BIN_MAX = 65535
EMPTY = -32768
ERROR_LIMIT = 32767
GAIN_LIMIT = (1 << 23) - 1
OFFSET_LIMIT = 32767
RESIDUAL_MIN = -16384
RESIDUAL_MAX = 16383

# HEADER FLAGS
FLAG_SATURATED = 0x1
FLAG_DEGENERATE = 0x2
FLAG_GAIN_CLAMP = 0x4
FLAG_OFFSET_CLAMP = 0x8

# OUTBOUND WORD TYPES
TYPE_HEADER = 0x1
TYPE_RESIDUALS = 0x2
TYPE_STATUS = 0x3
TYPE_REPLY = 0x4

# STATUS CAUSES
CAUSE_RESET = 0
CAUSE_DONE = 1
CAUSE_ABORTED = 2
CAUSE_REQUESTED = 3

# SEQUENCER STATES
STATE_IDLE = 0
STATE_CLEAR = 1
STATE_ACCUMULATE = 2
STATE_CALIBRATE = 3

# INBOUND OPCODES
OPCODE_WRITE = 0x1
OPCODE_READ = 0x2
OPCODE_RUN = 0x3
OPCODE_ABORT = 0x4
OPCODE_STATUS = 0x5

# REGISTERS
REGISTER_SLICE_MASK = 0x00
REGISTER_SAMPLE_COUNT = 0x01
REGISTER_FIT_WINDOW = 0x02
REGISTER_STATUS = 0x03
REGISTER_RUN_COUNT = 0x04
RESET_SAMPLE_COUNT = 0x00001000
RESET_FIT_WINDOW = 0x0000FF00

ALL_SLICES = (1 << SLICES) - 1


@dataclass(frozen=True)
class Config:
    slice_mask: int = 0
    sample_count: int = RESET_SAMPLE_COUNT
    fit_window: int = RESET_FIT_WINDOW


@dataclass(frozen=True)
class TapEntry:
    valid: bool
    data: int
    repeat: int = 1


@dataclass(frozen=True)
class Fit:
    gain: int
    offset: int
    flags: int


@dataclass
class Calibration:
    histograms: list
    saturated: int
    ensemble: list
    cumulative: list
    window: tuple
    errors: dict
    fits: dict
    residuals: dict


# BIT FIELDS
def to_unsigned(value, bits):
    if not -(1 << (bits - 1)) <= value < (1 << bits):
        raise ValueError(f"{value} does not fit in {bits} bits")
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def truncating_divide(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        return -quotient
    return quotient


def clamp(value, low, high):
    return min(max(value, low), high)


# TAP
def slice_code(data, slice_index):
    return (data >> (8 * slice_index)) & 0xFF


def tap_data(codes):
    if len(codes) != SLICES:
        raise ValueError("a tap word carries exactly 12 codes")
    data = 0
    for slice_index, code in enumerate(codes):
        data |= to_unsigned(code, 8) << (8 * slice_index)
    return data


def unmasked_slices(slice_mask):
    return [s for s in range(SLICES) if not (slice_mask >> s) & 1]


# HISTOGRAM
def accumulate(entries, config):
    hits = [[0] * CODES for _ in range(SLICES)]
    counting = unmasked_slices(config.slice_mask)
    remaining = config.sample_count
    for entry in entries:
        if remaining == 0:
            break
        if not entry.valid:
            continue
        taken = min(entry.repeat, remaining)
        remaining -= taken
        for s in counting:
            hits[s][slice_code(entry.data, s)] += taken
    if remaining:
        raise ValueError(f"tap stream ends {remaining} valid cycles short of SAMPLE_COUNT")

    histograms = [[min(BIN_MAX, count) for count in row] for row in hits]
    saturated = 0
    for s in range(SLICES):
        if BIN_MAX in histograms[s]:
            saturated |= 1 << s
    return histograms, saturated


def bin_word(values, bits=16):
    word = 0
    for j, value in enumerate(values):
        word |= to_unsigned(value, bits) << (bits * j)
    return word


def memory_words(bins):
    return [bin_word(bins[4 * w:4 * w + 4]) for w in range(WORDS)]


# ENSEMBLE
def ensemble(histograms, slice_mask):
    counts = [0] * CODES
    for s in unmasked_slices(slice_mask):
        for b in range(CODES):
            counts[b] += histograms[s][b]
    cumulative = running_sum(counts)
    assert max(counts) < 1 << 20
    assert cumulative[-1] < 1 << 28
    return counts, cumulative


def running_sum(values):
    total = 0
    sums = []
    for value in values:
        total += value
        sums.append(total)
    return sums


def ensemble_words(counts, cumulative):
    words = []
    for w in range(WORDS):
        word = 0
        for j in range(BINS_PER_WORD):
            b = 4 * w + j
            word |= counts[b] << (64 * j)
            word |= cumulative[b] << (64 * j + 20)
        words.append(word)
    return words


# ERRORS
def slice_errors(histogram, counts, cumulative, unmasked_count):
    slice_cumulative = running_sum(histogram)
    assert slice_cumulative[-1] < 1 << 24
    errors = []
    for b in range(CODES):
        if counts[b] == 0:
            errors.append(EMPTY)
            continue
        numerator = (unmasked_count * slice_cumulative[b] - cumulative[b]) * 64
        assert fits_signed(numerator, 36)
        quotient = truncating_divide(numerator, counts[b])
        errors.append(clamp(quotient, -ERROR_LIMIT, ERROR_LIMIT))
    return errors


# FIT
def window_bounds(fit_window):
    return fit_window & 0xFF, (fit_window >> 8) & 0xFF


def window_codes(counts, fit_window):
    low, high = window_bounds(fit_window)
    return [b for b in range(low, high + 1) if counts[b] != 0]


def window_stats(counts, fit_window):
    codes = window_codes(counts, fit_window)
    offsets = [b - CENTER_CODE for b in codes]
    return len(codes), sum(offsets), sum(x * x for x in offsets)


def slice_sums(errors, counts, fit_window):
    sum_error = 0
    sum_product = 0
    for b in window_codes(counts, fit_window):
        sum_error += errors[b]
        sum_product += (b - CENTER_CODE) * errors[b]
    assert fits_signed(sum_error, 24)
    assert fits_signed(sum_product, 32)
    return sum_error, sum_product


def fit_line(count, sum_x, sum_xx, sum_error, sum_product):
    denominator = count * sum_xx - sum_x * sum_x
    if denominator <= 0:
        return Fit(gain=0, offset=0, flags=FLAG_DEGENERATE)

    flags = 0
    gain = truncating_divide((count * sum_product - sum_x * sum_error) * 1024, denominator)
    if abs(gain) > GAIN_LIMIT:
        gain = clamp(gain, -GAIN_LIMIT, GAIN_LIMIT)
        flags |= FLAG_GAIN_CLAMP
    offset = truncating_divide(sum_xx * sum_error - sum_x * sum_product, denominator)
    if abs(offset) > OFFSET_LIMIT:
        offset = clamp(offset, -OFFSET_LIMIT, OFFSET_LIMIT)
        flags |= FLAG_OFFSET_CLAMP
    return Fit(gain=gain, offset=offset, flags=flags)


# RESIDUALS
def slice_residuals(errors, gain, offset):
    residuals = []
    for b in range(CODES):
        if errors[b] == EMPTY:
            residuals.append(0)
            continue
        line = offset * 1024 + gain * (b - CENTER_CODE)
        assert fits_signed(line, 34)
        residuals.append(clamp(errors[b] - (line >> 10), RESIDUAL_MIN, RESIDUAL_MAX))
    return residuals


# OUTBOUND WORDS
def header_word(slice_index, flags, gain, offset):
    return (TYPE_HEADER << 60
            | to_unsigned(slice_index, 4) << 56
            | to_unsigned(flags, 8) << 48
            | to_unsigned(gain, 24) << 24
            | to_unsigned(offset, 16) << 8)


def residual_words(residuals):
    words = []
    for k in range(WORDS):
        word = TYPE_RESIDUALS << 60
        for j in range(BINS_PER_WORD):
            word |= to_unsigned(residuals[4 * k + j], 15) << (15 * j)
        words.append(word)
    return words


def status_word(cause, state, saturated, drop_count, run_count):
    return (TYPE_STATUS << 60
            | to_unsigned(cause, 4) << 56
            | to_unsigned(state, 4) << 52
            | to_unsigned(saturated, 12) << 40
            | to_unsigned(drop_count, 8) << 32
            | to_unsigned(run_count, 16) << 16)


def reply_word(address, data):
    return TYPE_REPLY << 60 | to_unsigned(address, 8) << 52 | to_unsigned(data, 32)


def status_register(state, saturated, drop_count):
    return to_unsigned(state, 2) | to_unsigned(saturated, 12) << 4 | to_unsigned(drop_count, 8) << 16


def decode_outbound(word):
    kind = word >> 60
    if kind == TYPE_HEADER:
        return {"type": "header", "slice": (word >> 56) & 0xF, "flags": (word >> 48) & 0xFF,
                "gain": to_signed(word >> 24, 24), "offset": to_signed(word >> 8, 16)}
    if kind == TYPE_RESIDUALS:
        return {"type": "residuals",
                "residuals": [to_signed(word >> (15 * j), 15) for j in range(BINS_PER_WORD)]}
    if kind == TYPE_STATUS:
        return {"type": "status", "cause": (word >> 56) & 0xF, "state": (word >> 52) & 0xF,
                "saturated": (word >> 40) & 0xFFF, "drop_count": (word >> 32) & 0xFF,
                "run_count": (word >> 16) & 0xFFFF}
    if kind == TYPE_REPLY:
        return {"type": "reply", "address": (word >> 52) & 0xFF, "data": word & 0xFFFFFFFF}
    return {"type": "unknown", "word": word}


# INBOUND WORDS
def inbound_word(opcode, address=0, data=0):
    return to_unsigned(opcode, 4) << 60 | to_unsigned(address, 8) << 52 | to_unsigned(data, 32)


def write_word(address, data):
    return inbound_word(OPCODE_WRITE, address, data)


def read_word(address):
    return inbound_word(OPCODE_READ, address)


def config_words(config):
    return [write_word(REGISTER_SLICE_MASK, config.slice_mask),
            write_word(REGISTER_SAMPLE_COUNT, config.sample_count),
            write_word(REGISTER_FIT_WINDOW, config.fit_window)]


# CALIBRATION
def table_order(lanes, slice_mask):
    if lanes not in (2, 3, 4) or SLICES % lanes:
        raise ValueError("INTERP_LANES must be 2, 3 or 4")
    group = SLICES // lanes
    order = []
    for calibration_pass in range(group):
        for lane in range(lanes):
            slice_index = lane * group + calibration_pass
            if not (slice_mask >> slice_index) & 1:
                order.append(slice_index)
    return order


def calibrate(config, entries):
    histograms, saturated = accumulate(entries, config)
    counts, cumulative = ensemble(histograms, config.slice_mask)
    unmasked = unmasked_slices(config.slice_mask)
    window = window_stats(counts, config.fit_window)

    errors = {}
    fits = {}
    residuals = {}
    for s in unmasked:
        errors[s] = slice_errors(histograms[s], counts, cumulative, len(unmasked))
        fit = fit_line(*window, *slice_sums(errors[s], counts, config.fit_window))
        if (saturated >> s) & 1:
            fit = Fit(fit.gain, fit.offset, fit.flags | FLAG_SATURATED)
        fits[s] = fit
        residuals[s] = slice_residuals(errors[s], fit.gain, fit.offset)
    return Calibration(histograms, saturated, counts, cumulative, window, errors, fits, residuals)


def table_words(config, entries, lanes=4, calibration=None):
    if calibration is None:
        calibration = calibrate(config, entries)
    words = []
    for s in table_order(lanes, config.slice_mask):
        fit = calibration.fits[s]
        words.append(header_word(s, fit.flags, fit.gain, fit.offset))
        words.extend(residual_words(calibration.residuals[s]))
    return words


# CALIBRATION TIME ESTIMATE
# A schedule estimate from the planned stage lengths, not a cycle-accurate model of the RTL.
FAB_PERIOD_IN_SMP = 1000.0 / 888.889


@dataclass(frozen=True)
class Schedule:
    drain: int = 6  # last sample to its histogram write
    ensemble_pass: int = 72  # 64 reads and the adder tree
    interpolation_pass: int = 280  # 256 codes and the divider fill
    fit: int = 64  # solver limit per slice
    table_read: int = 4  # first macro read of a table
    fifo_latency: float = 4 * FAB_PERIOD_IN_SMP  # pointer synchronizer and output register


def cal_cycles_estimate(lanes, slice_mask=0, schedule=Schedule()):
    group = SLICES // lanes
    table_time = (1 + WORDS) * FAB_PERIOD_IN_SMP
    pass_start = schedule.drain + schedule.ensemble_pass
    pass_ends = []
    fit_starts = {}
    solver_free = 0.0
    result_taken = 0.0
    link_free = 0.0
    last_word = pass_start

    for calibration_pass in range(group):
        if calibration_pass >= 2:
            previous = [s for s in table_order(lanes, slice_mask)
                        if s % group == calibration_pass - 2]
            if previous:
                pass_start = max(pass_start, fit_starts[previous[-1]])
        pass_end = pass_start + schedule.interpolation_pass
        pass_ends.append(pass_end)

        for lane in range(lanes):
            slice_index = lane * group + calibration_pass
            if (slice_mask >> slice_index) & 1:
                continue
            fit_start = max(pass_end, solver_free, result_taken)
            fit_starts[slice_index] = fit_start
            solver_free = fit_start + schedule.fit
            table_start = max(solver_free + schedule.table_read, link_free)
            result_taken = table_start
            link_free = table_start + table_time
            last_word = link_free + schedule.fifo_latency
        pass_start = pass_end

    return {"lanes": lanes,
            "pass_ends": pass_ends,
            "cal_cycles": math.ceil(last_word),
            "limit": {4: 1700, 3: 1700, 2: 3300}.get(lanes)}


if __name__ == "__main__":
    for lanes in (4, 3, 2):
        estimate = cal_cycles_estimate(lanes)
        print(f"cal_cycles estimate at {lanes} lanes: {estimate['cal_cycles']} (limit {estimate['limit']})")
