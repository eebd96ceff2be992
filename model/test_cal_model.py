import pytest

import cal_model as cm


def entry(codes, repeat=1, valid=True):
    return cm.TapEntry(valid=valid, data=cm.tap_data(codes), repeat=repeat)


def uniform(code):
    return [code] * cm.SLICES


# TRUNCATION
def test_truncating_divide():
    assert cm.truncating_divide(7, 2) == 3
    assert cm.truncating_divide(-7, 2) == -3
    assert cm.truncating_divide(7, -2) == -3
    assert cm.truncating_divide(-7, -2) == 3
    assert cm.truncating_divide(-1, 64) == 0
    assert cm.truncating_divide(-64, 25) == -2
    assert cm.truncating_divide(-6, 6) == -1


def test_signed_fields():
    assert cm.to_unsigned(-1, 15) == 0x7FFF
    assert cm.to_unsigned(-16384, 15) == 0x4000
    assert cm.to_signed(0x4000, 15) == -16384
    assert cm.to_signed(0x3FFF, 15) == 16383
    assert cm.to_unsigned(-8388607, 24) == 0x800001
    with pytest.raises(ValueError):
        cm.to_unsigned(1 << 15, 15)


# HISTOGRAM
def test_tap_data_layout():
    data = cm.tap_data(list(range(1, 13)))
    assert data & 0xFF == 1
    assert data >> 88 == 12
    assert cm.slice_code(data, 5) == 6


def test_sample_count_and_valid():
    config = cm.Config(sample_count=5)
    stream = [entry(uniform(3), repeat=2), entry(uniform(4), repeat=9, valid=False),
              entry(uniform(5), repeat=2), entry(uniform(6), repeat=4), entry(uniform(7))]
    histograms, saturated = cm.accumulate(stream, config)
    assert histograms[0][3] == 2
    assert histograms[0][4] == 0
    assert histograms[11][5] == 2
    assert histograms[11][6] == 1
    assert histograms[11][7] == 0
    assert saturated == 0


def test_short_stream_is_refused():
    with pytest.raises(ValueError):
        cm.accumulate([entry(uniform(1), repeat=3)], cm.Config(sample_count=4))


def test_sample_count_zero():
    histograms, _ = cm.accumulate([entry(uniform(1), repeat=3)], cm.Config(sample_count=0))
    assert sum(map(sum, histograms)) == 0


def test_saturation_flag():
    codes = [9] * 12
    stream = [entry(codes, repeat=65534), entry([9, 9, 10] + [11] * 9, repeat=1),
              entry([9, 10, 10] + [11] * 9, repeat=5000)]
    histograms, saturated = cm.accumulate(stream, cm.Config(sample_count=70535))
    assert histograms[0][9] == 65535
    assert histograms[1][9] == 65535
    assert histograms[2][9] == 65534
    assert histograms[3][9] == 65534
    assert histograms[3][11] == 5001
    assert saturated == 0b011


def test_masked_slices_do_not_count():
    config = cm.Config(slice_mask=0b100000000101, sample_count=3)
    histograms, _ = cm.accumulate([entry(uniform(40), repeat=3)], config)
    assert histograms[0][40] == 0
    assert histograms[1][40] == 3
    assert histograms[2][40] == 0
    assert histograms[11][40] == 0


def test_memory_word_layout():
    bins = list(range(256))
    words = cm.memory_words(bins)
    assert words[0] == 0x0003000200010000
    assert words[63] == 0x00FF00FE00FD00FC
    assert cm.memory_words([cm.EMPTY, -1, 1, 0] * 64)[0] == 0x00000001FFFF8000


# ENSEMBLE AND ERRORS
def hand_histograms():
    histograms = [[0] * 256 for _ in range(12)]
    histograms[0][10] = 3
    histograms[0][12] = 1
    for s in range(1, 12):
        histograms[s][10] = 2
        histograms[s][12] = 2
    return histograms


def test_ensemble_by_hand():
    counts, cumulative = cm.ensemble(hand_histograms(), 0)
    assert counts[10] == 25
    assert counts[11] == 0
    assert counts[12] == 23
    assert cumulative[9] == 0
    assert cumulative[11] == 25
    assert cumulative[255] == 48
    words = cm.ensemble_words(counts, cumulative)
    assert words[2] == (25 | 25 << 20) << 128 | 25 << 212
    assert words[3] == 23 | 48 << 20 | 48 << 84 | 48 << 148 | 48 << 212
    assert words[0] == 0


def test_ensemble_mask():
    counts, cumulative = cm.ensemble(hand_histograms(), 0b1)
    assert counts[10] == 22
    assert counts[12] == 22
    assert cumulative[12] == 44


def test_errors_by_hand():
    counts, cumulative = cm.ensemble(hand_histograms(), 0)
    slice0 = cm.slice_errors(hand_histograms()[0], counts, cumulative, 12)
    slice1 = cm.slice_errors(hand_histograms()[1], counts, cumulative, 12)
    assert slice0[10] == 28
    assert slice0[11] == cm.EMPTY
    assert slice0[12] == 0
    assert slice0[0] == cm.EMPTY
    assert slice1[10] == -2
    assert slice1[12] == 0


def test_error_clamps():
    histograms = [[0] * 256 for _ in range(12)]
    histograms[0][0] = 1000
    histograms[1][1] = 1
    counts, cumulative = cm.ensemble(histograms, 0)
    assert cm.slice_errors(histograms[0], counts, cumulative, 12)[0] == 704
    assert cm.slice_errors(histograms[0], counts, cumulative, 12)[1] == 32767
    assert cm.slice_errors(histograms[1], counts, cumulative, 12)[1] == -32767
    assert cm.slice_errors(histograms[2], counts, cumulative, 12)[1] == -32767
    assert cm.slice_errors(histograms[2], counts, cumulative, 12)[0] == -64


def test_single_unmasked_slice_has_no_error():
    histograms = hand_histograms()
    counts, cumulative = cm.ensemble(histograms, 0xFFF & ~(1 << 3))
    errors = cm.slice_errors(histograms[3], counts, cumulative, 1)
    assert errors[10] == 0
    assert errors[12] == 0
    assert errors[11] == cm.EMPTY


# FIT
def test_fit_by_hand():
    histograms = hand_histograms()
    counts, cumulative = cm.ensemble(histograms, 0)
    window = 12 << 8 | 10
    assert cm.window_stats(counts, window) == (2, -234, 27380)
    errors0 = cm.slice_errors(histograms[0], counts, cumulative, 12)
    errors1 = cm.slice_errors(histograms[1], counts, cumulative, 12)
    assert cm.slice_sums(errors0, counts, window) == (28, -3304)
    assert cm.slice_sums(errors1, counts, window) == (-2, 236)
    assert cm.fit_line(2, -234, 27380, 28, -3304) == cm.Fit(gain=-14336, offset=-1624, flags=0)
    assert cm.fit_line(2, -234, 27380, -2, 236) == cm.Fit(gain=1024, offset=116, flags=0)


def test_fit_truncates_toward_zero():
    assert cm.fit_line(3, 0, 2, 1, 1) == cm.Fit(gain=512, offset=0, flags=0)
    assert cm.fit_line(3, 0, 2, -1, -1) == cm.Fit(gain=-512, offset=0, flags=0)
    assert cm.fit_line(3, 0, 2, -4, -1) == cm.Fit(gain=-512, offset=-1, flags=0)


def test_fit_clamps():
    gain_clamped = cm.fit_line(2, 1, 1, 0, 32767)
    assert gain_clamped == cm.Fit(gain=8388607, offset=-32767, flags=cm.FLAG_GAIN_CLAMP)
    negative = cm.fit_line(2, 1, 1, 0, -32767)
    assert negative == cm.Fit(gain=-8388607, offset=32767, flags=cm.FLAG_GAIN_CLAMP)
    offset_clamped = cm.fit_line(2, 201, 20201, 1000, 101000)
    assert offset_clamped == cm.Fit(gain=1024000, offset=-32767, flags=cm.FLAG_OFFSET_CLAMP)


def test_degenerate_windows():
    counts = [0] * 256
    counts[100] = 5
    counts[101] = 7
    assert cm.window_stats(counts, 0x0000FF00) == (2, -55, 1513)
    assert cm.window_stats(counts, 100 << 8 | 100) == (1, -28, 784)
    assert cm.window_stats(counts, 50 << 8 | 200) == (0, 0, 0)
    assert cm.window_stats(counts, 99 << 8 | 0) == (0, 0, 0)
    assert cm.fit_line(0, 0, 0, 0, 0) == cm.Fit(0, 0, cm.FLAG_DEGENERATE)
    assert cm.fit_line(1, -28, 784, 300, -8400) == cm.Fit(0, 0, cm.FLAG_DEGENERATE)


def test_window_edges():
    counts = [1] * 256
    assert cm.window_stats(counts, 0x0000FF00) == (256, -128, 1398144)
    assert cm.window_stats(counts, 0x0000FFFF) == (1, 127, 16129)
    assert cm.window_stats(counts, 0x00000000) == (1, -128, 16384)


# RESIDUALS
def test_residuals_by_hand():
    errors = [cm.EMPTY] * 256
    errors[10] = 28
    errors[12] = 0
    residuals = cm.slice_residuals(errors, -14336, -1624)
    assert residuals[10] == 0
    assert residuals[11] == 0
    assert residuals[12] == 0


def test_residual_floor_shift():
    errors = [5] * 256
    residuals = cm.slice_residuals(errors, -1, 0)
    assert residuals[127] == 5
    assert residuals[128] == 5
    assert residuals[129] == 6
    assert residuals[255] == 6
    residuals = cm.slice_residuals(errors, 1, -1)
    assert residuals[128] == 6
    assert residuals[129] == 6
    assert residuals[127] == 7


def test_residual_clamps_and_empty():
    errors = [32767, -32767, cm.EMPTY, 0] * 64
    assert cm.slice_residuals(errors, 0, -32767)[:4] == [16383, 0, 0, 16383]
    assert cm.slice_residuals(errors, 0, 32767)[:4] == [0, -16384, 0, -16384]


# WORDS
def test_header_word():
    assert cm.header_word(11, 0x5, -14336, -1624) == 0x1B05FFC800F9A800
    assert cm.header_word(0, cm.FLAG_DEGENERATE, 0, 0) == 0x1002000000000000
    assert cm.decode_outbound(0x1B05FFC800F9A800) == {
        "type": "header", "slice": 11, "flags": 5, "gain": -14336, "offset": -1624}


def test_residual_word():
    residuals = [1, -1, 16383, -16384] + [0] * 252
    words = cm.residual_words(residuals)
    assert len(words) == 64
    assert words[0] == 0x2000000000000000 | 0x4000 << 45 | 0x3FFF << 30 | 0x7FFF << 15 | 1
    assert words[0] == 0x28000FFFFFFF8001
    assert words[1] == 0x2000000000000000
    assert cm.decode_outbound(words[0])["residuals"] == [1, -1, 16383, -16384]


def test_status_reply_and_register():
    assert cm.status_word(cm.CAUSE_DONE, cm.STATE_IDLE, 0x821, 255, 0x1234) == 0x310821FF12340000
    assert cm.status_word(cm.CAUSE_RESET, cm.STATE_IDLE, 0, 0, 0) == 0x3000000000000000
    assert cm.reply_word(0x02, 0x0000FF00) == 0x402000000000FF00
    assert cm.status_register(cm.STATE_ACCUMULATE, 0x821, 3) == 0x00038212


def test_inbound_words():
    assert cm.write_word(cm.REGISTER_FIT_WINDOW, 0xC040) == 0x102000000000C040
    assert cm.read_word(cm.REGISTER_STATUS) == 0x2030000000000000
    assert cm.inbound_word(cm.OPCODE_RUN) == 0x3000000000000000
    assert cm.config_words(cm.Config(0x3, 7, 0x1020)) == [
        0x1000000000000003, 0x1010000000000007, 0x1020000000001020]


# TABLES
def test_table_order():
    assert cm.table_order(4, 0) == [0, 3, 6, 9, 1, 4, 7, 10, 2, 5, 8, 11]
    assert cm.table_order(2, 0) == [0, 6, 1, 7, 2, 8, 3, 9, 4, 10, 5, 11]
    assert cm.table_order(4, 0b000001001001) == [9, 1, 4, 7, 10, 2, 5, 8, 11]
    assert cm.table_order(2, 0xFFF) == []


def test_tables_by_hand():
    stream = [entry([10] * 12, repeat=2), entry([10] + [12] * 11), entry([12] + [11] * 11, valid=False),
              entry([12] * 12)]
    config = cm.Config(sample_count=4, fit_window=12 << 8 | 10)
    calibration = cm.calibrate(config, stream)
    assert calibration.histograms[0][10] == 3
    assert calibration.histograms[0][12] == 1
    assert calibration.fits[0] == cm.Fit(-14336, -1624, 0)
    assert calibration.fits[5] == cm.Fit(1024, 116, 0)
    words = cm.table_words(config, stream)
    assert len(words) == 12 * 65
    assert words[0] == cm.header_word(0, 0, -14336, -1624)
    assert words[65] == cm.header_word(3, 0, 1024, 116)
    assert set(words[1:65]) == {0x2000000000000000}


def test_all_masked():
    config = cm.Config(slice_mask=0xFFF, sample_count=2)
    stream = [entry(uniform(50), repeat=2)]
    calibration = cm.calibrate(config, stream)
    assert calibration.ensemble == [0] * 256
    assert calibration.window == (0, 0, 0)
    assert calibration.fits == {}
    assert cm.table_words(config, stream) == []
    assert cm.table_words(config, stream, lanes=2) == []


def test_no_samples_gives_degenerate_tables():
    config = cm.Config(slice_mask=0x00F, sample_count=0)
    words = cm.table_words(config, [], lanes=2)
    assert len(words) == 8 * 65
    assert words[0] == cm.header_word(6, cm.FLAG_DEGENERATE, 0, 0)
    assert words[65] == cm.header_word(7, cm.FLAG_DEGENERATE, 0, 0)
    assert set(words[1:65]) == {0x2000000000000000}


def test_saturated_header_flag():
    stream = [entry([20] + [21] * 11, repeat=65535), entry([22] * 12, repeat=1)]
    config = cm.Config(sample_count=65536, fit_window=22 << 8 | 20)
    calibration = cm.calibrate(config, stream)
    assert calibration.saturated == 0xFFF
    assert calibration.fits[0] == cm.Fit(-360448, -32767, cm.FLAG_SATURATED | cm.FLAG_OFFSET_CLAMP)
    assert calibration.fits[1].flags & cm.FLAG_SATURATED


# TIME
def test_calibration_time_estimate():
    four = cm.cal_cycles_estimate(4)
    two = cm.cal_cycles_estimate(2)
    assert four["cal_cycles"] < four["limit"]
    assert two["cal_cycles"] < two["limit"]
    assert four["pass_ends"] == [358, 638, 918]
    assert cm.cal_cycles_estimate(4, slice_mask=0b100100100100)["cal_cycles"] <= four["cal_cycles"]
