# -----------------------------------------------------------------------------
# test_sqm_model.py  Self-tests of the Manakin-SQM reference model
# -----------------------------------------------------------------------------

import math
import random

import numpy as np
import pytest

import sqm_model as model

UNITS = 65536 / (2 * math.pi)
CENTRE = model.N_TAPS_DEFAULT // 2


# =============================================================================
# Helpers
# =============================================================================

def fft_error(samples, twiddles):
    """Largest distance between fft512 and the floating-point DFT / 512."""
    bins = model.fft512([model.capture_word(i, q) for i, q in samples], twiddles)
    signal = np.array([complex(8 * i, 8 * q) for i, q in samples])
    reference = np.fft.fft(signal) / model.FFT_POINTS
    return max(abs(complex(*bins[b]) - reference[b]) for b in range(model.FFT_POINTS))


def tone(frequency_bin, amplitude, length):
    """Complex tone on bin centre, rounded to 12-bit samples."""
    return [(round(amplitude * math.cos(2 * math.pi * frequency_bin * n / 512)),
             round(amplitude * math.sin(2 * math.pi * frequency_bin * n / 512)))
            for n in range(length)]


def phase_error(phase, x, y):
    """Signed distance in angle units between a phase and atan2(y, x)."""
    return (phase - math.atan2(y, x) * UNITS + 32768) % 65536 - 32768


def open_masks(n_taps=model.N_TAPS_DEFAULT):
    """Mask bank that passes everything."""
    spectrum = [model.spectrum_mask_word(0, 255, 0, 255)] * 256
    taps = [model.tap_mask_word(0, 255, 255, 255)] * n_taps
    return spectrum + taps + [0] * (256 - n_taps)


# =============================================================================
# Capture and twiddles
# =============================================================================

def test_capture_word_packing():
    assert model.capture_word(1, -1) == 0x0008FFF8
    assert model.capture_word(-2048, 2047) == 0xC0003FF8
    with pytest.raises(OverflowError):
        model.capture_word(2048, 0)


def test_twiddle_table_corners():
    table = model.twiddle_table()
    assert len(table) == 256
    assert table[0] == 32767 << 16
    assert table[128] == 0x00008001
    assert table[64] == (23170 << 16) | (-23170 & 0xFFFF)


# =============================================================================
# FFT
# =============================================================================

def test_fft_matches_dft():
    rng = random.Random(11)
    twiddles = model.twiddle_table()
    cases = [
        [(-2048, -2048)] * 512,
        [(2047, 2047)] * 512,
        [(-2048 if n % 2 else 2047, 2047 if n % 2 else -2048) for n in range(512)],
        tone(37, 2047, 512),
        tone(-200, 1500, 512),
    ]
    cases += [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(512)] for _ in range(8)]
    for samples in cases:
        assert fft_error(samples, twiddles) <= model.fft_error_bound()


def test_fft_bound_catches_bad_twiddles():
    rng = random.Random(12)
    samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(512)]
    twiddles = model.twiddle_table()
    twiddles[128] = 0x00007FFF
    assert fft_error(samples, twiddles) > model.fft_error_bound()


def test_fft_bin_order():
    twiddles = model.twiddle_table()
    for frequency_bin in (1, 3, 100, 256, 511):
        bins = model.fft512([model.capture_word(i, q) for i, q in tone(frequency_bin, 2000, 512)], twiddles)
        powers = [model.bin_power(re, im) for re, im in bins]
        assert max(range(512), key=powers.__getitem__) == frequency_bin


def test_fft_rejects_short_snapshot():
    with pytest.raises(ValueError):
        model.fft512([0] * 511, model.twiddle_table())


# =============================================================================
# Spectrum
# =============================================================================

def test_log2_corners():
    assert model.log2_8(0) == 0
    assert model.log2_8(1) == 0
    assert model.log2_8(2) == 8
    assert model.log2_8(3) == 12
    assert model.log2_8((1 << 32) - 1) == 255
    for exponent in range(1, 32):
        assert model.log2_8(1 << exponent) == 8 * exponent
    for exponent in range(4, 32):
        power = 1 << exponent
        assert model.log2_8(power - 1) == 8 * exponent - 1
        assert model.log2_8(power + power // 8) == 8 * exponent + 1
    with pytest.raises(OverflowError):
        model.log2_8(1 << 32)
    with pytest.raises(OverflowError):
        model.log2_8(-1)


def test_log2_against_float():
    rng = random.Random(13)
    for _ in range(5000):
        power = rng.randint(2, (1 << 32) - 1)
        exponent = math.floor(math.log2(power))
        if 1 << exponent > power:
            exponent -= 1
        assert model.log2_8(power) == 8 * exponent + (power * 8 >> exponent) - 8


def test_spectrum_intervals_tone():
    samples = tone(5, 1000, model.SNAPSHOT_PERIOD * 3 + 512 + 40)
    sums = model.spectrum_intervals(samples, 40, 2, 1, model.twiddle_table())[0]
    single = model.fft512([model.capture_word(i, q) for i, q in samples[40:552]], model.twiddle_table())
    assert max(range(512), key=sums.__getitem__) == 5
    assert sums[5] == 2 * model.bin_power(*single[5])


def test_spectrum_intervals_saturate():
    samples = tone(9, 2047, model.SNAPSHOT_PERIOD * 19 + 512)
    sums = model.spectrum_intervals(samples, 0, 20, 1, model.twiddle_table())[0]
    assert sums[9] == (1 << 32) - 1
    assert sums[10] < (1 << 32) - 1


def test_spectrum_intervals_snaps_zero_acts_as_one():
    samples = tone(2, 500, model.SNAPSHOT_PERIOD + 512)
    twiddles = model.twiddle_table()
    assert model.spectrum_intervals(samples, 0, 0, 2, twiddles) == model.spectrum_intervals(samples, 0, 1, 2, twiddles)


def test_spectrum_intervals_need_samples():
    with pytest.raises(IndexError):
        model.spectrum_intervals(tone(2, 500, 600), 100, 1, 1, model.twiddle_table())


def test_spectrum_check_masks():
    power = [0] * 512
    power[7] = 1 << 20
    power[300] = 3
    masks = open_masks()
    assert model.spectrum_check(power, masks) == dict(fail=False, fail_count=0, first_fail=0)

    masks[3] = model.spectrum_mask_word(0, 255, 0, 160)
    assert model.spectrum_check(power, masks) == dict(fail=False, fail_count=0, first_fail=0)
    masks[3] = model.spectrum_mask_word(0, 255, 0, 159)
    assert model.spectrum_check(power, masks) == dict(fail=True, fail_count=1, first_fail=7)

    masks[150] = model.spectrum_mask_word(12, 255, 0, 255)
    assert model.spectrum_check(power, masks)["fail_count"] == 1
    masks[150] = model.spectrum_mask_word(13, 255, 1, 255)
    assert model.spectrum_check(power, masks) == dict(fail=True, fail_count=3, first_fail=7)

    masks[0] = model.spectrum_mask_word(1, 255, 0, 255)
    assert model.spectrum_check(power, masks) == dict(fail=True, fail_count=4, first_fail=0)


# =============================================================================
# CORDIC
# =============================================================================

def test_cordic_angle_table():
    assert model.CORDIC_ANGLES == [round(math.atan(2.0 ** -i) * UNITS) for i in range(16)]


def test_cordic_against_float():
    rng = random.Random(14)
    vectors = [(x, y) for x in (-32768, -1, 0, 1, 32767) for y in (-32768, -1, 0, 1, 32767)]
    vectors += [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(5000)]
    vectors += [(rng.randint(-300, 300), rng.randint(-300, 300)) for _ in range(2000)]
    gain = model.cordic_gain()
    for x, y in vectors:
        magnitude, phase = model.cordic(x, y)
        radius = math.hypot(x, y)
        assert 0 <= magnitude < 1 << 18
        assert 0 <= phase < 1 << 16
        assert abs(magnitude - gain * radius) <= model.cordic_magnitude_bound()
        if radius >= 16:
            assert abs(phase_error(phase, x, y)) <= model.cordic_phase_bound(radius)


def test_cordic_bound_catches_bad_angles(monkeypatch):
    bound = model.cordic_phase_bound(math.hypot(20000, 3000))
    angles = list(model.CORDIC_ANGLES)
    angles[3] += 40
    monkeypatch.setattr(model, "CORDIC_ANGLES", angles)
    magnitude, phase = model.cordic(20000, 3000)
    assert abs(phase_error(phase, 20000, 3000)) > bound


def test_cordic_rejects_wide_input():
    with pytest.raises(OverflowError):
        model.cordic(32768, 0)


# =============================================================================
# Correlator
# =============================================================================

def clean_stream(rng, length, amplitude_i, amplitude_q):
    """Random chips and the clean samples that they modulate."""
    chips = [rng.randint(0, 1) for _ in range(length)]
    samples = [(amplitude_i * (1 - 2 * c), amplitude_q * (1 - 2 * c)) for c in chips]
    return samples, chips


def test_correlator_clean_peak():
    rng = random.Random(15)
    samples, chips = clean_stream(rng, 9000, 700, -350)
    epochs = [50, 2600, 5200, 7800]
    intervals = model.tap_intervals(samples, chips, epochs, 50, 1, model.N_TAPS_DEFAULT, 3)
    for interval in intervals:
        length = interval["end"] - interval["start"]
        assert interval["avg_i"][CENTRE] == 700 * length
        assert interval["avg_q"][CENTRE] == -350 * length
        for k in range(model.N_TAPS_DEFAULT):
            if k != CENTRE:
                assert abs(interval["avg_i"][k]) < 700 * length // 4
    assert [interval["set"] for interval in intervals] == [0, 1, 0]
    assert [(interval["start"], interval["end"]) for interval in intervals] == [(50, 2600), (2600, 5200), (5200, 7800)]


def test_tap_intervals_match_addends():
    rng = random.Random(16)
    n_taps = 24
    length = 8000
    samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(length)]
    chips = [rng.randint(0, 1) for _ in range(length)]
    epochs = [30, 1230, 2430, 3630, 4830, 6030, 7230]
    intervals = model.tap_intervals(samples, chips, epochs, 1230, 2, n_taps, 2)
    for interval in intervals:
        expect_i = [0] * n_taps
        expect_q = [0] * n_taps
        for m in range(interval["start"], interval["end"]):
            for k, (add_i, add_q) in enumerate(model.tap_addends(samples, chips, m, n_taps)):
                expect_i[k] += add_i
                expect_q[k] += add_q
        assert interval["avg_i"] == expect_i
        assert interval["avg_q"] == expect_q
    assert [(interval["start"], interval["end"]) for interval in intervals] == [(1230, 3630), (3630, 6030)]


def test_tap_addends_sign():
    chips = [0] * 40
    chips[20 + 16 - 3] = 1
    addends = model.tap_addends([(5, -7)] * 40, chips, 20, 32)
    assert addends[3] == (-5, 7)
    assert addends[4] == (5, -7)


def test_tap_intervals_refuse_bad_input():
    rng = random.Random(17)
    samples, chips = clean_stream(rng, 6000, 100, 100)
    with pytest.raises(ValueError):
        model.tap_intervals(samples, chips, [100, 2000, 4600], 100, 1, 32, 1)
    with pytest.raises(ValueError):
        model.tap_intervals(samples, chips, [100, 2600], 101, 1, 32, 1)
    with pytest.raises(IndexError):
        model.tap_intervals(samples, chips, [10, 2600], 10, 1, 32, 1)
    with pytest.raises(IndexError):
        model.tap_intervals(samples, chips, [100, 2600], 100, 1, 32, 2)
    with pytest.raises(ValueError):
        model.tap_intervals(samples, chips, [100, 2600], 100, 1, 33, 1)
    with pytest.raises(IndexError):
        model.tap_addends(samples, chips, -1, 32)


# =============================================================================
# Tap job
# =============================================================================

def triangle(peak, n_taps=model.N_TAPS_DEFAULT, angle=0.3):
    """Averages of an ideal correlation triangle at one carrier phase."""
    centre = n_taps // 2
    avg_i = []
    avg_q = []
    for k in range(n_taps):
        level = peak * max(0.0, 1 - abs(k - centre) / 4)
        avg_i.append(round(level * math.cos(angle)))
        avg_q.append(round(level * math.sin(angle)))
    return avg_i, avg_q


def test_tap_scale():
    assert model.tap_scale([0] * 4, [0] * 4) == 0
    assert model.tap_scale([32767], [-32767]) == 0
    assert model.tap_scale([0], [32768]) == 1
    assert model.tap_scale([-32768], [0]) == 1
    assert model.tap_scale([1 << 40], [5]) == 26
    assert model.tap_scale([-(1 << 63)], [0]) == 49


def test_tap_check_passes_open_masks():
    avg_i, avg_q = triangle(3_000_000)
    result = model.tap_check(avg_i, avg_q, open_masks(), model.N_TAPS_DEFAULT)
    assert result["fail"] is False and result["fail_bits"] == 0
    assert result["scale"] == 22 - 15
    assert result["peak_mag"] == result["mags"][CENTRE]
    magnitude, phase = model.cordic(avg_i[CENTRE] >> result["scale"], avg_q[CENTRE] >> result["scale"])
    assert (result["peak_mag"], result["peak_phase"]) == (magnitude, phase)
    assert abs(phase_error(result["peak_phase"], avg_i[CENTRE], avg_q[CENTRE])) < 8


def test_tap_check_shape_symmetry_phase():
    avg_i, avg_q = triangle(3_000_000)
    masks = open_masks()

    # Shape: tap C + 2 is at half the peak, 64/128
    masks[256 + CENTRE + 2] = model.tap_mask_word(63, 65, 255, 255)
    assert model.tap_check(avg_i, avg_q, masks, 32)["fail_bits"] == 0
    masks[256 + CENTRE + 2] = model.tap_mask_word(66, 80, 255, 255)
    assert model.tap_check(avg_i, avg_q, masks, 32)["fail_bits"] == 1 << (CENTRE + 2)
    masks = open_masks()

    # Symmetry is judged on the late side only
    skewed_i = list(avg_i)
    skewed_q = list(avg_q)
    skewed_i[CENTRE - 1] = skewed_i[CENTRE - 1] * 3 // 4
    skewed_q[CENTRE - 1] = skewed_q[CENTRE - 1] * 3 // 4
    for k in range(256 + CENTRE - 3, 256 + CENTRE + 4):
        masks[k] = model.tap_mask_word(0, 255, 20, 255)
    result = model.tap_check(skewed_i, skewed_q, masks, 32)
    assert result["fail_bits"] == 1 << (CENTRE + 1)
    masks = open_masks()

    # Phase: turn tap C - 3 by 790 units, past a limit of 3 x 256
    turned = math.atan2(avg_q[CENTRE], avg_i[CENTRE]) + 790 / UNITS
    rotated_i = list(avg_i)
    rotated_q = list(avg_q)
    rotated_i[CENTRE - 3] = round(750_000 * math.cos(turned))
    rotated_q[CENTRE - 3] = round(750_000 * math.sin(turned))
    masks[256 + CENTRE - 3] = model.tap_mask_word(0, 255, 255, 3)
    assert model.tap_check(rotated_i, rotated_q, masks, 32)["fail_bits"] == 1 << (CENTRE - 3)
    masks[256 + CENTRE - 3] = model.tap_mask_word(0, 255, 255, 4)
    assert model.tap_check(rotated_i, rotated_q, masks, 32)["fail_bits"] == 0


def test_tap_check_phase_wraps():
    avg_i, avg_q = triangle(1_000_000, angle=-0.001)
    avg_i[CENTRE + 1] = 700_000
    avg_q[CENTRE + 1] = 1000
    masks = open_masks()
    masks[256 + CENTRE + 1] = model.tap_mask_word(0, 255, 255, 1)
    result = model.tap_check(avg_i, avg_q, masks, 32)
    assert result["phases"][CENTRE + 1] < 32768 < result["phases"][CENTRE]
    assert result["fail_bits"] == 0


def test_tap_check_needs_whole_mask_bank():
    avg_i, avg_q = triangle(1000)
    with pytest.raises(ValueError):
        model.tap_check(avg_i, avg_q, [0] * 32, 32)


# =============================================================================
# Addresses and the command line
# =============================================================================

def test_avg_word_and_u64():
    assert model.avg_word(0, 0, 0, 32) == 0
    assert model.avg_word(1, 31, 1, 32) == 128 + 63
    assert model.avg_word(1, 47, 1, 48) == 128 + 95
    with pytest.raises(ValueError):
        model.avg_word(0, 32, 0, 32)
    assert model.to_u64(-1) == (1 << 64) - 1
    assert model.to_u64(5) == 5
    with pytest.raises(OverflowError):
        model.to_u64(1 << 63)


def test_selftest_passes(capsys):
    assert model._selftest() == 0
    assert "5 passed, 0 failed" in capsys.readouterr().out
