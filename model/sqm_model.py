#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sqm_model.py  Bit-accurate reference model of Manakin-SQM
# -----------------------------------------------------------------------------

import bisect
import cmath
import math
import random
import sys

# =============================================================================
# Constants
# =============================================================================

N_TAPS_DEFAULT   = 32
SNAPSHOT_PERIOD  = 10240
SNAPSHOT_LENGTH  = 512
COUNT_DUMP       = 3072
MIN_TAP_INTERVAL = 2400
FFT_POINTS       = 512
FFT_STAGES       = 9
TWIDDLE_WORDS    = 256
SPECTRUM_MASKS   = 256
TAP_MASK_BASE    = 256
POWER_MAX        = (1 << 32) - 1

# Binary angles of atan(2^-i), 65,536 units a turn
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]

CORDIC_WIDTH = 20
ANGLE_UNITS  = 1 << 16

# =============================================================================
# Width helpers
# =============================================================================

# Values that the specification says always fit are checked, never wrapped, so
# a bad twiddle table or stimulus stops the model instead of giving plausible
# numbers that the RTL could match by accident.


def _signed(value, bits):
    """Two's complement value of the low bits of an integer."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def _fit_signed(value, bits, name):
    """Return value, or raise OverflowError when it leaves a signed width."""
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise OverflowError(f"{name} = {value} does not fit {bits} bits signed")
    return value


def _fit_unsigned(value, bits, name):
    """Return value, or raise OverflowError when it leaves an unsigned width."""
    if not 0 <= value < (1 << bits):
        raise OverflowError(f"{name} = {value} does not fit {bits} bits unsigned")
    return value


def _centre(n_taps):
    """Centre tap C of a legal tap count."""
    if n_taps % 2 or not 24 <= n_taps <= 48:
        raise ValueError(f"N_TAPS = {n_taps} is not even between 24 and 48")
    return n_taps // 2


def _field(value, name):
    """Effective SNAPS or EPOCHS value, where 0 acts as 1."""
    _fit_unsigned(value, 8, name)
    return value or 1


def to_u64(v):
    """Unsigned 64-bit image of a signed 64-bit average."""
    return _fit_signed(v, 64, "average") & ((1 << 64) - 1)


# =============================================================================
# Capture and FFT
# =============================================================================

def twiddle_table():
    """The 256 twiddle words as software loads them into u_twid."""
    table = []
    for t in range(TWIDDLE_WORDS):
        angle = 2 * math.pi * t / FFT_POINTS
        real = round(32767 * math.cos(angle))
        imag = round(-32767 * math.sin(angle))
        table.append((real & 0xFFFF) << 16 | (imag & 0xFFFF))
    return table


def capture_word(i, q):
    """Capture bank word of one sample, 8 * I in the upper half."""
    _fit_signed(i, 12, "tap_i")
    _fit_signed(q, 12, "tap_q")
    return ((8 * i) & 0xFFFF) << 16 | ((8 * q) & 0xFFFF)


def bitreverse9(p):
    """Frequency bin of stage 9 output index p."""
    return int(f"{p:09b}"[::-1], 2)


def fft512(words, twiddles):
    """Stage 9 outputs of one snapshot as (re, im), in bin order."""
    if len(words) != FFT_POINTS or len(twiddles) != TWIDDLE_WORDS:
        raise ValueError("fft512 takes 512 capture words and 256 twiddles")
    for word in list(words) + list(twiddles):
        _fit_unsigned(word, 32, "word")

    re = [_signed(word >> 16, 16) for word in words]
    im = [_signed(word, 16) for word in words]
    w_re = [_signed(word >> 16, 16) for word in twiddles]
    w_im = [_signed(word, 16) for word in twiddles]

    for stage in range(1, FFT_STAGES + 1):
        span = 256 >> (stage - 1)
        stride = 1 << (stage - 1)
        for group in range(0, FFT_POINTS, 2 * span):
            for j in range(span):
                a = group + j
                b = a + span
                t = j * stride
                dr = re[a] - re[b]
                di = im[a] - im[b]
                re[a] = _fit_signed((re[a] + re[b]) >> 1, 16, "FFT output")
                im[a] = _fit_signed((im[a] + im[b]) >> 1, 16, "FFT output")
                re[b] = _fit_signed((dr * w_re[t] - di * w_im[t]) >> 16, 16, "FFT output")
                im[b] = _fit_signed((dr * w_im[t] + di * w_re[t]) >> 16, 16, "FFT output")

    bins = [None] * FFT_POINTS
    for p in range(FFT_POINTS):
        bins[bitreverse9(p)] = (re[p], im[p])
    return bins


# =============================================================================
# Spectrum averager and spectrum job
# =============================================================================

def bin_power(re, im):
    """Bin power re^2 + im^2, 32 bits unsigned."""
    _fit_signed(re, 16, "re")
    _fit_signed(im, 16, "im")
    return _fit_unsigned(re * re + im * im, 32, "bin power")


def log2_8(p):
    """8-bit logarithm of a bin power, three fraction bits."""
    _fit_unsigned(p, 32, "power")
    if p < 2:
        return 0
    exponent = p.bit_length() - 1
    fraction = ((p * 8) >> exponent) - 8
    return 8 * exponent + fraction


def spectrum_intervals(samples, m0, snaps, count, twiddles):
    """The 512 saturated power sums of each of count spectrum intervals."""
    snaps = _field(snaps, "SNAPS")
    intervals = []
    for interval in range(count):
        power = [0] * FFT_POINTS
        for snapshot in range(interval * snaps, (interval + 1) * snaps):
            start = m0 + SNAPSHOT_PERIOD * snapshot
            if start < 0 or start + SNAPSHOT_LENGTH > len(samples):
                raise IndexError(f"snapshot {snapshot} at {start} is outside the samples")
            words = [capture_word(i, q) for i, q in samples[start:start + SNAPSHOT_LENGTH]]
            for b, (re, im) in enumerate(fft512(words, twiddles)):
                power[b] = min(power[b] + bin_power(re, im), POWER_MAX)
        intervals.append(power)
    return intervals


def spectrum_mask_word(lower_even, upper_even, lower_odd, upper_odd):
    """Mask word w from the bounds of bins 2w and 2w + 1."""
    for bound in (lower_even, upper_even, lower_odd, upper_odd):
        _fit_unsigned(bound, 8, "bound")
    return upper_odd << 24 | lower_odd << 16 | upper_even << 8 | lower_even


def spectrum_check(power, masks):
    """Spectrum verdict, failing bin count and lowest failing bin."""
    if len(power) != FFT_POINTS or len(masks) < SPECTRUM_MASKS:
        raise ValueError("spectrum_check takes 512 powers and the mask words")
    fail_count = 0
    first_fail = 0
    for b in range(FFT_POINTS):
        shift = 16 * (b & 1)
        word = masks[b >> 1] >> shift
        lower = word & 0xFF
        upper = (word >> 8) & 0xFF
        level = log2_8(power[b])
        if level < lower or level > upper:
            if fail_count == 0:
                first_fail = b
            fail_count += 1
    return dict(fail=fail_count > 0, fail_count=fail_count, first_fail=first_fail)


# =============================================================================
# Correlator and tap intervals
# =============================================================================

def _chip_slice(chips, first, last):
    """Chips at port indices first to last inclusive, range-checked."""
    if first < 0 or last >= len(chips):
        raise IndexError(f"chips {first} to {last} are outside the chip list")
    return chips[first:last + 1]


def tap_addends(samples, chips, m, n_taps):
    """The (I, Q) addend of every tap for sample m."""
    centre = _centre(n_taps)
    if m < 0:
        raise IndexError(f"sample {m} is negative")
    i, q = samples[m]
    window = _chip_slice(chips, m + centre - n_taps + 1, m + centre)
    if any(c not in (0, 1) for c in window):
        raise ValueError("chips must be 0 or 1")
    addends = []
    for k in range(n_taps):
        sign = 1 - 2 * window[n_taps - 1 - k]
        addends.append((sign * i, sign * q))
    return addends


def tap_intervals(samples, chips, epoch_indices, m0, epochs_per_interval, n_taps, count):
    """Averages of count tap intervals, every close accepted."""
    centre = _centre(n_taps)
    epochs = _field(epochs_per_interval, "EPOCHS")
    position = bisect.bisect_left(epoch_indices, m0)
    if position == len(epoch_indices) or epoch_indices[position] != m0:
        raise ValueError(f"m0 = {m0} is not an epoch strobe")
    if any(c not in (0, 1) for c in chips):
        raise ValueError("chips must be 0 or 1")

    intervals = []
    for interval in range(count):
        opening = position + interval * epochs
        closing = opening + epochs
        if closing >= len(epoch_indices):
            raise IndexError(f"tap interval {interval} has no closing strobe")
        start = epoch_indices[opening]
        end = epoch_indices[closing]

        # A shorter interval can see its close refused while the previous
        # verdict is pending, and the model cannot time that.
        if end - start < MIN_TAP_INTERVAL:
            raise ValueError(f"tap interval {interval} is {end - start} samples, under {MIN_TAP_INTERVAL}")
        if end > len(samples):
            raise IndexError(f"tap interval {interval} runs past the samples")

        values_i = []
        values_q = []
        for i, q in samples[start:end]:
            values_i.append(_fit_signed(i, 12, "tap_i"))
            values_q.append(_fit_signed(q, 12, "tap_q"))

        avg_i = []
        avg_q = []
        for k in range(n_taps):
            lag = centre - k
            window = _chip_slice(chips, start + lag, end - 1 + lag)
            sum_i = sum(-x if c else x for x, c in zip(values_i, window))
            sum_q = sum(-x if c else x for x, c in zip(values_q, window))
            avg_i.append(_signed(sum_i, 64))
            avg_q.append(_signed(sum_q, 64))

        intervals.append(dict(start=start, end=end, set=interval % 2, avg_i=avg_i, avg_q=avg_q))
    return intervals


def avg_word(set, tap, component, n_taps):
    """Word address in u_avg of one average."""
    if set not in (0, 1) or component not in (0, 1) or not 0 <= tap < n_taps:
        raise ValueError(f"no average ({set}, {tap}, {component}) at {n_taps} taps")
    return 128 * set + 2 * tap + component


# =============================================================================
# Tap job
# =============================================================================

def tap_scale(avg_i, avg_q):
    """Common shift s that brings every average into 16 bits."""
    largest = 0
    for value in list(avg_i) + list(avg_q):
        largest = max(largest, abs(_fit_signed(value, 64, "average")))
    return max(0, largest.bit_length() - 15)


# Vectoring CORDIC after "Implementering av FIR filter samt CORDIC algoritm på
# XSA-50", section 2.1 (equations 2.10 and 2.11) with the initial rotation by
# plus or minus pi/2 of its section 2.2.
def cordic(x, y):
    """Magnitude (with CORDIC gain) and 16-bit binary phase of (x, y)."""
    _fit_signed(x, 16, "x")
    _fit_signed(y, 16, "y")

    # Initial rotation into the right half plane
    if x >= 0:
        X, Y, Z = 4 * x, 4 * y, 0
    elif y >= 0:
        X, Y, Z = 4 * y, -4 * x, 16384
    else:
        X, Y, Z = -4 * y, 4 * x, -16384

    # Micro-rotations
    for i, angle in enumerate(CORDIC_ANGLES):
        if Y < 0:
            X, Y, Z = X - (Y >> i), Y + (X >> i), Z - angle
        else:
            X, Y, Z = X + (Y >> i), Y - (X >> i), Z + angle
        _fit_signed(X, CORDIC_WIDTH, "CORDIC X")
        _fit_signed(Y, CORDIC_WIDTH, "CORDIC Y")
        Z %= ANGLE_UNITS

    return X >> 2, Z


def tap_mask_word(lower, upper, sym, phase):
    """Tap mask word 256 + k from its four fields."""
    for field in (lower, upper, sym, phase):
        _fit_unsigned(field, 8, "mask field")
    return phase << 24 | sym << 16 | upper << 8 | lower


def tap_check(avg_i, avg_q, masks, n_taps):
    """Tap verdict, failing taps and the peak figures of one closed set."""
    centre = _centre(n_taps)
    if len(avg_i) != n_taps or len(avg_q) != n_taps:
        raise ValueError("tap_check takes N_TAPS averages of each component")
    if len(masks) < TAP_MASK_BASE + n_taps:
        raise ValueError("tap_check takes the mask words from word 0")

    # Common scaling and CORDIC
    scale = tap_scale(avg_i, avg_q)
    mags = []
    phases = []
    for k in range(n_taps):
        magnitude, phase = cordic(avg_i[k] >> scale, avg_q[k] >> scale)
        mags.append(magnitude)
        phases.append(phase)
    peak = mags[centre]
    peak_phase = phases[centre]

    # Shape, symmetry and phase checks
    fail_bits = 0
    for k in range(n_taps):
        word = masks[TAP_MASK_BASE + k]
        lower = word & 0xFF
        upper = (word >> 8) & 0xFF
        sym = (word >> 16) & 0xFF
        phase_limit = (word >> 24) & 0xFF

        shape_fail = 128 * mags[k] < lower * peak or 128 * mags[k] > upper * peak
        mirror = 2 * centre - k
        symmetry_fail = k > centre and mirror >= 0 and 128 * abs(mags[k] - mags[mirror]) > sym * peak
        phase_fail = abs(_signed(phases[k] - peak_phase, 16)) > 256 * phase_limit

        if shape_fail or symmetry_fail or phase_fail:
            fail_bits |= 1 << k

    return dict(fail=fail_bits != 0, fail_bits=fail_bits, scale=scale, peak_mag=peak,
                peak_phase=peak_phase, mags=mags, phases=phases)


# =============================================================================
# Error bounds
# =============================================================================

def fft_error_bound():
    """Largest |fft512 bin - DFT / 512| for 12-bit samples scaled by 8."""
    # Every stage maps its inputs to outputs with gain at most 1, so the errors
    # added by the stages sum. A stage adds at most the floor of both parts of
    # the difference branch plus the twiddle error on a difference of twice the
    # input radius, which is widened by 32 for the errors already added.
    radius = 16384 * math.sqrt(2) + 32
    twiddle_error = math.sqrt(0.5) + 1
    per_stage = math.sqrt(2) + 2 * radius * twiddle_error / 65536
    return FFT_STAGES * per_stage


def _gain_after(i):
    """CORDIC gain of the micro-rotations after iteration i."""
    return math.prod(math.sqrt(1 + 4.0 ** -j) for j in range(i + 1, len(CORDIC_ANGLES)))


def cordic_gain():
    """CORDIC gain of all micro-rotations."""
    return _gain_after(-1)


def cordic_magnitude_bound():
    """Largest |magnitude - gain * hypot(x, y)| of cordic()."""
    # Iteration 0 shifts by nothing and is exact. Each later one floors both
    # shifted operands, and the rest of the pipeline scales that error.
    truncation = sum(math.sqrt(2) * _gain_after(i) for i in range(1, len(CORDIC_ANGLES)))
    return truncation / 4 + 1.01


def cordic_phase_bound(radius):
    """Largest phase error of cordic() in angle units at |(x, y)| = radius."""
    units = ANGLE_UNITS / (2 * math.pi)
    table = sum(abs(a - math.atan(2.0 ** -i) * units) for i, a in enumerate(CORDIC_ANGLES))
    residual = math.atan(2.0 ** -(len(CORDIC_ANGLES) - 1)) * units
    turn = sum(math.asin(min(1.0, math.sqrt(2) / (4 * radius))) for _ in range(1, len(CORDIC_ANGLES)))
    return table + residual + 2 * turn * units


# =============================================================================
# Self-test
# =============================================================================

def _selftest():
    """Quick checks of every block of the model, returns the failure count."""
    rng = random.Random(1)
    results = []

    # Angle table
    units = ANGLE_UNITS / (2 * math.pi)
    results.append(("angle table", CORDIC_ANGLES == [round(math.atan(2.0 ** -i) * units) for i in range(16)]))

    # FFT against a direct DFT
    samples = [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(FFT_POINTS)]
    bins = fft512([capture_word(i, q) for i, q in samples], twiddle_table())
    signal = [complex(8 * i, 8 * q) for i, q in samples]
    error = 0.0
    for b in range(0, FFT_POINTS, 37):
        reference = sum(v * cmath.exp(-2j * math.pi * b * n / FFT_POINTS) for n, v in enumerate(signal))
        error = max(error, abs(complex(*bins[b]) - reference / FFT_POINTS))
    results.append(("fft512 against DFT", error <= fft_error_bound()))

    # CORDIC on random vectors
    gain = cordic_gain()
    good = True
    for _ in range(200):
        x = rng.randint(-32768, 32767)
        y = rng.randint(-32768, 32767)
        magnitude, phase = cordic(x, y)
        radius = math.hypot(x, y)
        expected = math.atan2(y, x) * units
        phase_error = abs((phase - expected + 32768) % ANGLE_UNITS - 32768)
        good &= abs(magnitude - gain * radius) <= cordic_magnitude_bound()
        good &= radius < 256 or phase_error <= cordic_phase_bound(radius)
    results.append(("cordic against hypot and atan2", good))

    # Logarithm corners
    corners = {0: 0, 1: 0, 2: 8, 3: 12, 15: 31, 16: 32, POWER_MAX: 255}
    results.append(("log2_8 corners", all(log2_8(p) == level for p, level in corners.items())))

    # Clean correlation peaks at the centre tap
    length = 3 * MIN_TAP_INTERVAL
    chips = [rng.randint(0, 1) for _ in range(length)]
    clean = [(300 * (1 - 2 * c), -200 * (1 - 2 * c)) for c in chips]
    epochs = [100, 100 + MIN_TAP_INTERVAL]
    avg = tap_intervals(clean, chips, epochs, 100, 1, N_TAPS_DEFAULT, 1)[0]
    peak = max(range(N_TAPS_DEFAULT), key=lambda k: abs(avg["avg_i"][k]))
    centre = N_TAPS_DEFAULT // 2
    results.append(("correlator peak at C", peak == centre and avg["avg_i"][centre] == 300 * MIN_TAP_INTERVAL))

    failed = [name for name, good in results if not good]
    for name in failed:
        print(f"FAIL {name}")
    print(f"selftest: {len(results) - len(failed)} passed, {len(failed)} failed")
    return len(failed)


if __name__ == "__main__":
    if sys.argv[1:] != ["--selftest"]:
        print("usage: sqm_model.py --selftest", file=sys.stderr)
        sys.exit(2)
    sys.exit(1 if _selftest() else 0)
