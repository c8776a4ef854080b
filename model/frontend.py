"""Bit-accurate model of the partition front end (``segment_frontend``).

The front end mixes an 80 MHz segment of the 320 Msps channel to baseband and
decimates it by 16 through four halfband stages to four 20 Msps subchannels.
``run`` gives the exact stream of ``(k, i, q)`` beats that the RTL puts on its
``sub_*`` ports for a given input sequence, in the same order.  Timing is not
modelled: see *Partition front end*, Latency.

All arithmetic is integer and exact up to the one rounding and saturation at
the end of each stage, so the order in which the RTL forms its sums does not
matter.  ``design_coefficients`` is the procedure that produced the typed
coefficient tables below, and ``alias_rejection`` measures them.
"""

import itertools

import numpy as np

COEF_FRACTION = 17
COEF_BITS = 18

NCO_PHASE_BITS = 24
SINE_ENTRIES = 128
SINE_AMPLITUDE = 2047

INPUT_BITS = 12
MIXER_BITS = 13
STAGE_BITS = 14
OUTPUT_BITS = 12

SEGMENT_RATE_MHZ = 320.0

# taps scaled by 2**17, centre tap 0.5
HB1_TAPS = (
    -470, 0, 2656, 0, -9440, 0, 40000, 65536,
    40000, 0, -9440, 0, 2656, 0, -470,
)
HB2_TAPS = (
    1506, 0, -8033, 0, 39360, 65536, 39360, 0, -8033, 0, 1506,
)
HB3_TAPS = (
    1304, 0, -7679, 0, 39168, 65536, 39168, 0, -7679, 0, 1304,
)
HB4_TAPS = (
    -112, 0, 257, 0, -531, 0, 975, 0, -1661, 0,
    2703, 0, -4326, 0, 7101, 0, -13129, 0, 41456, 65536,
    41456, 0, -13129, 0, 7101, 0, -4326, 0, 2703, 0,
    -1661, 0, 975, 0, -531, 0, 257, 0, -112,
)

# centre tap of an fs/8 stage: 0.5 * exp(-+j 5 pi / 4) = (-1 +- j) * 2**16 / sqrt(2),
# with 2**16 / sqrt(2) = 46341.0 taken to 5 signed digits
FS8_CENTRE = 46336

# frequency bands (fraction of the stage's input rate) that alias onto the
# wanted band after decimation, and must be at least 60 dB down
REJECTION_BANDS = {
    "hb1": (120.0 / 320.0, 160.0 / 320.0),
    "hb2": (61.875 / 160.0, 78.125 / 160.0),
    "hb3": (31.875 / 80.0, 40.0 / 80.0),
    "hb4": (11.875 / 40.0, 20.0 / 40.0),
}
REJECTION_TARGET_DB = 60.0

SUBCHANNELS = 4


def design_halfband(taps, stop_low, stop_high, grid=2000, iterations=1500):
    """Minimax halfband of ``taps`` taps (4n - 1) over the stopband
    [stop_low, stop_high] (fractions of the sample rate), as floats.

    A halfband response is 0.5 + sum 2 b_i cos(2 pi (2i - 1) f), and it is
    complementary about a quarter of the rate, so the stopband error equals the
    passband ripple.  The b_i are found by Lawson's iteratively reweighted least
    squares, which converges to the Chebyshev solution.
    """
    if (taps + 1) % 4 != 0:
        raise ValueError("a halfband has 4n - 1 taps")
    count = (taps + 1) // 4
    frequency = np.linspace(stop_low, stop_high, grid)
    basis = np.stack(
        [2.0 * np.cos(2.0 * np.pi * (2 * i - 1) * frequency) for i in range(1, count + 1)],
        axis=1)
    weight = np.full(grid, 1.0 / grid)
    for _ in range(iterations):
        root = np.sqrt(weight)
        solution, *_ = np.linalg.lstsq(basis * root[:, None], -0.5 * root, rcond=None)
        error = np.abs(0.5 + basis @ solution)
        weight = weight * error
        weight = weight / weight.sum()
    response = np.zeros(taps)
    centre = taps // 2
    response[centre] = 0.5
    for i in range(1, count + 1):
        response[centre + 2 * i - 1] = solution[i - 1]
        response[centre - 2 * i + 1] = solution[i - 1]
    return response


def csd_digits(value):
    """Canonical signed-digit form of an integer: a list of (shift, +1 or -1)."""
    magnitude = abs(int(value))
    sign = -1 if value < 0 else 1
    digits = []
    shift = 0
    while magnitude:
        if magnitude & 1:
            digit = 2 - (magnitude & 3)
            magnitude -= digit
            digits.append((shift, sign * digit))
        magnitude >>= 1
        shift += 1
    return digits


def quantize_halfband(response, stop_low, stop_high, max_digits, centre_value=0.5, span=64, grid=1000):
    """Integer taps (scaled by 2**COEF_FRACTION) near a float halfband.

    With max_digits None every tap is rounded.  Otherwise each tap other than
    the centre is limited to max_digits canonical signed digits, so that a
    shift-and-add multiplier can form it, and the set within +-span of the
    rounded taps with the best worst-case stopband attenuation is taken
    (ties go to fewer digits, then to the lower values).  centre_value is
    the centre tap that the hardware really applies, as a fraction.
    """
    taps = len(response)
    centre = taps // 2
    rounded = np.round(np.asarray(response) * 2 ** COEF_FRACTION).astype(int)
    if max_digits is None:
        return tuple(int(v) for v in rounded)
    count = (taps + 1) // 4
    # free tap b_i sits at centre -+ (2i - 1)
    nominal = [int(rounded[centre - 2 * i + 1]) for i in range(1, count + 1)]
    choices = []
    for value in nominal:
        near = [v for v in range(value - span, value + span + 1)
                if v != 0 and len(csd_digits(v)) <= max_digits]
        choices.append(np.array(near))
    frequency = np.linspace(stop_low, stop_high, grid)
    parts = [2.0 * np.outer(c, np.cos(2 * np.pi * (2 * i + 1) * frequency)) / 2 ** COEF_FRACTION
             for i, c in enumerate(choices)]
    digit_counts = [np.array([len(csd_digits(v)) for v in c]) for c in choices]
    best = None
    head = [range(len(c)) for c in choices[:-2]]
    for prefix in itertools.product(*head):
        base = centre_value + sum(parts[i][k] for i, k in enumerate(prefix))
        total = base[None, None, :] + parts[-2][:, None, :] + parts[-1][None, :, :]
        worst = np.abs(total).max(axis=2)
        digits = (sum(digit_counts[i][k] for i, k in enumerate(prefix))
                  + digit_counts[-2][:, None] + digit_counts[-1][None, :])
        score = np.round(-20.0 * np.log10(worst), 6)
        top = score.max()
        candidates = np.argwhere(score == top)
        for a, b in candidates:
            key = (-top, int(digits[a, b]), tuple(int(choices[i][k]) for i, k in enumerate(prefix))
                   + (int(choices[-2][a]), int(choices[-1][b])))
            if best is None or key < best:
                best = key
    values = best[2]
    result = [0] * taps
    result[centre] = 2 ** (COEF_FRACTION - 1)
    for i, value in enumerate(values, start=1):
        result[centre - 2 * i + 1] = value
        result[centre + 2 * i - 1] = value
    return tuple(result)


def design_coefficients():
    """Design and quantize the four halfbands.

    Returns a dict from stage name to a tuple of integer taps scaled by
    2**COEF_FRACTION.  The result is what HB1_TAPS to HB4_TAPS hold.  HB1 to
    HB3 multiply by shifts and adds, so their taps are limited in canonical
    signed digits; HB4 has a full multiplier and its taps are rounded.
    """
    plan = {"hb1": (15, 4), "hb2": (11, 5), "hb3": (11, 4), "hb4": (39, None)}
    # the fs/8 stages apply their centre tap as FS8_CENTRE (-1 +- j)
    rotated_centre = fs8_centre() * np.sqrt(2.0) / 2 ** COEF_FRACTION
    result = {}
    for name, (taps, digits) in plan.items():
        low, high = REJECTION_BANDS[name]
        response = design_halfband(taps, low, high)
        centre = rotated_centre if name in ("hb2", "hb3") else 0.5
        result[name] = quantize_halfband(response, low, high, digits, centre_value=centre)
    return result


def fs8_centre():
    """2**16 / sqrt(2) to the nearest value of at most 5 signed digits."""
    ideal = 2 ** (COEF_FRACTION - 1) / np.sqrt(2.0)
    near = [v for v in range(int(ideal) - 64, int(ideal) + 65) if len(csd_digits(v)) <= 5]
    return min(near, key=lambda v: (abs(v - ideal), v))


def typed_coefficients():
    """The coefficient tables used by the model and typed into the RTL."""
    return {"hb1": HB1_TAPS, "hb2": HB2_TAPS, "hb3": HB3_TAPS, "hb4": HB4_TAPS}


def fs8_taps(taps, sign):
    """Complex integer taps of an fs/8 stage whose input is rotated by
    exp(j sign pi n / 4) before a real halfband: h[k] exp(-j sign pi k / 4).

    Even taps become h[k] (-j sign)^(k/2) exactly; the centre tap (k = 5 for
    11 taps) becomes FS8_CENTRE * (-1 + j sign).  Returns (real, imag) tuples.
    """
    centre = len(taps) // 2
    real = []
    imag = []
    for k, value in enumerate(taps):
        if k == centre:
            if centre % 8 != 5:
                raise ValueError("centre rotation is written for an 11-tap stage")
            real.append(-FS8_CENTRE)
            imag.append(sign * FS8_CENTRE)
        elif k % 2 == 0:
            turn = (k // 2) % 4
            # (-j sign)^turn
            unit = [(1, 0), (0, -sign), (-1, 0), (0, sign)][turn]
            real.append(value * unit[0])
            imag.append(value * unit[1])
        else:
            real.append(0)
            imag.append(0)
    return tuple(real), tuple(imag)


def _response(real, imag, frequency):
    taps = np.asarray(real, dtype=float) + 1j * np.asarray(imag, dtype=float)
    n = np.arange(len(taps))
    return np.exp(-2j * np.pi * np.outer(frequency, n)) @ taps / 2 ** COEF_FRACTION


def alias_rejection(coefficients=None, points=8000):
    """Worst-case attenuation in dB of each stage over its alias band.

    For HB2 and HB3 the complex fs/8 filter of both rotations is measured over
    the band that folds onto its own wanted subchannels, that is, the alias
    band shifted by the rotation.  Returns a dict from stage name to dB.
    """
    if coefficients is None:
        coefficients = typed_coefficients()
    result = {}
    for name, taps in coefficients.items():
        low, high = REJECTION_BANDS[name]
        if name in ("hb2", "hb3"):
            worst = 0.0
            for sign in (1, -1):
                real, imag = fs8_taps(taps, sign)
                # the input rotated by +sign/8 of the rate; the wanted band
                # sits at -sign/8 before it, the alias bands likewise
                shift = -sign / 8.0
                for edge_low, edge_high in ((low, high), (-high, -low)):
                    frequency = np.linspace(edge_low, edge_high, points) + shift
                    worst = max(worst, np.abs(_response(real, imag, frequency)).max())
        else:
            frequency = np.linspace(low, high, points)
            worst = np.abs(_response(taps, [0] * len(taps), frequency)).max()
        result[name] = -20.0 * np.log10(worst)
    return result


def sine_table():
    """Quarter-wave table: entry a is round(2047 sin(pi/2 (a + 0.5) / 128))."""
    a = np.arange(SINE_ENTRIES)
    return tuple(int(v) for v in np.round(
        SINE_AMPLITUDE * np.sin(np.pi / 2 * (a + 0.5) / SINE_ENTRIES)))


def nco_step(partition):
    """NCO_STEP that mixes segment ``partition`` (0 to 3) to baseband."""
    centre_mhz = -120.0 + 80.0 * partition
    return int(round(-(centre_mhz / SEGMENT_RATE_MHZ) * 2 ** NCO_PHASE_BITS)) % 2 ** NCO_PHASE_BITS


def subchannel_offset_mhz(k):
    """Centre of subchannel k relative to the segment centre."""
    return -30.0 + 20.0 * k


def _sine(phase9):
    table = np.asarray(sine_table(), dtype=np.int64)
    quadrant = phase9 >> 7
    address = phase9 & 127
    mirrored = np.where(quadrant & 1, 127 - address, address)
    magnitude = table[mirrored]
    return np.where(quadrant >> 1, -magnitude, magnitude)


def mix(i, q, step):
    """NCO mixer: 12-bit input to 13-bit output.

    Sample n uses phase n * step (mod 2**24); the top 9 phase bits address the
    quarter-wave table.  out = (x * (cos + j sin) + 1024) >> 11 per component.
    """
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    n = np.arange(len(i), dtype=np.int64)
    phase = (n * (int(step) % 2 ** NCO_PHASE_BITS)) % 2 ** NCO_PHASE_BITS
    phase9 = phase >> (NCO_PHASE_BITS - 9)
    sine = _sine(phase9)
    cosine = _sine((phase9 + 128) & 511)
    out_i = (i * cosine - q * sine + 1024) >> 11
    out_q = (i * sine + q * cosine + 1024) >> 11
    return out_i, out_q


def _decimate(x, taps):
    """y[m] = sum_k taps[k] x[2m - k], zero state, one output per even input."""
    full = np.convolve(np.asarray(x, dtype=np.int64), np.asarray(taps, dtype=np.int64))
    return full[0:len(x):2]


def _round_saturate(value, shift, bits):
    value = (value + (1 << (shift - 1))) >> shift
    return np.clip(value, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def halfband_hb1(i, q):
    """HB1: 13-bit input (LSB 1) to 14-bit output (LSB 1/2), decimation by 2."""
    shift = COEF_FRACTION - 1
    return (_round_saturate(_decimate(i, HB1_TAPS), shift, STAGE_BITS),
            _round_saturate(_decimate(q, HB1_TAPS), shift, STAGE_BITS))


def halfband_fs8(i, q, taps, sign):
    """HB2 or HB3: rotate by exp(j sign pi n / 4), halfband, decimate by 2.

    Computed in its folded form: complex taps on the unrotated input, then the
    output rotation (j sign)^m.  14-bit input and output, LSB 1/2.
    """
    real, imag = fs8_taps(taps, sign)
    re = _decimate(i, real) - _decimate(q, imag)
    im = _decimate(i, imag) + _decimate(q, real)
    m = np.arange(len(re))
    turn = (sign * m) % 4
    rotated_re = np.select([turn == 0, turn == 1, turn == 2, turn == 3], [re, -im, -re, im])
    rotated_im = np.select([turn == 0, turn == 1, turn == 2, turn == 3], [im, re, -im, -re])
    return (_round_saturate(rotated_re, COEF_FRACTION, STAGE_BITS),
            _round_saturate(rotated_im, COEF_FRACTION, STAGE_BITS))


def halfband_hb4(i, q):
    """HB4: 14-bit input (LSB 1/2) to 12-bit output (LSB 1), decimation by 2."""
    shift = COEF_FRACTION + 1
    return (_round_saturate(_decimate(i, HB4_TAPS), shift, OUTPUT_BITS),
            _round_saturate(_decimate(q, HB4_TAPS), shift, OUTPUT_BITS))


def stages(i12, q12, step):
    """Every intermediate stream, as a dict of (i, q) integer arrays.

    Keys: "mix", "hb1", "hb2" (list of two halves, lower first), "hb3" and
    "sub" (lists of four subchannels, k = 0 to 3).
    """
    i12 = np.asarray(i12, dtype=np.int64)
    q12 = np.asarray(q12, dtype=np.int64)
    if i12.shape != q12.shape or i12.ndim != 1:
        raise ValueError("i12 and q12 must be one-dimensional and of equal length")
    if i12.size and (i12.min() < -2048 or i12.max() > 2047 or q12.min() < -2048 or q12.max() > 2047):
        raise ValueError("input samples must be 12-bit signed")
    out = {}
    out["mix"] = mix(i12, q12, step)
    out["hb1"] = halfband_hb1(*out["mix"])
    out["hb2"] = [halfband_fs8(*out["hb1"], HB2_TAPS, sign) for sign in (1, -1)]
    out["hb3"] = [halfband_fs8(*half, HB3_TAPS, sign) for half in out["hb2"] for sign in (1, -1)]
    out["sub"] = [halfband_hb4(*context) for context in out["hb3"]]
    return out


def subchannels(i12, q12, step):
    """The four 20 Msps subchannels as (i, q), each an int array of shape (4, M).

    M = ceil(N / 16) for N input samples: output m of every subchannel
    depends on input samples 0 to 16 m.
    """
    sub = stages(i12, q12, step)["sub"]
    return (np.stack([s[0] for s in sub]), np.stack([s[1] for s in sub]))


def run(i12, q12, nco_step):
    """The sub stream of the RTL: a list of (k, i, q), k = 0, 1, 2, 3 repeating."""
    sub_i, sub_q = subchannels(i12, q12, nco_step)
    beats = []
    for m in range(sub_i.shape[1]):
        for k in range(SUBCHANNELS):
            beats.append((k, int(sub_i[k, m]), int(sub_q[k, m])))
    return beats


def _main():
    import sys
    failed = False
    designed = design_coefficients()
    for name, taps in typed_coefficients().items():
        same = designed[name] == taps
        print("%s: %d taps, design %s typed table" % (name, len(taps), "matches" if same else "differs from"))
        if not same:
            print("  designed: %s" % (designed[name],))
            failed = True
    centre = fs8_centre()
    print("fs/8 centre tap: design %d, typed %d" % (centre, FS8_CENTRE))
    failed = failed or centre != FS8_CENTRE
    for name, db in alias_rejection().items():
        ok = db >= REJECTION_TARGET_DB
        print("%s: alias rejection %.1f dB %s" % (name, db, "ok" if ok else "BELOW TARGET"))
        failed = failed or not ok
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    _main()
