"""Composite 320 Msps channel built from 20 Msps subchannel signals.

``compose`` is the one call most users need: it takes complex baseband
signals of some of the sixteen subchannels at 20 Msps, interpolates each by 16,
moves it to its subchannel frequency, adds a carrier offset and complex
Gaussian noise, and returns the 12-bit I and Q samples that the partition sees
on ``in_i`` and ``in_q``.

Levels are in dBFS, where 0 dBFS is the mean power of a complex sample of
magnitude 2048 (a complex tone that just reaches full scale on I and Q).
"""

import numpy as np

CHANNEL_RATE_HZ = 320e6
SUBCHANNEL_RATE_HZ = 20e6
INTERPOLATION = 16
SUBCHANNELS = 16
FULL_SCALE = 2048.0

# lowpass for the interpolation by 16: flat over the legacy band (8.125 MHz),
# images from 11.875 MHz on at least 80 dB down
FILTER_TAPS = 511
FILTER_PASS_HZ = 8.75e6
FILTER_STOP_HZ = 11.25e6
FILTER_KAISER_BETA = 8.0


def subchannel_frequency_hz(g):
    """Centre of subchannel g (0 to 15) relative to the channel centre.

    Partition p = g // 4 owns the segment centred at -120 + 80 p MHz, and
    subchannel k = g % 4 sits at -30 + 20 k MHz from the segment centre.
    """
    if not 0 <= g < SUBCHANNELS:
        raise ValueError("subchannel must be 0 to 15")
    p, k = divmod(g, 4)
    return (-120.0 + 80.0 * p - 30.0 + 20.0 * k) * 1e6


def interpolation_filter():
    """Kaiser-windowed sinc for the interpolation by 16, with a gain of 16
    so that the interpolated signal keeps the level of its input."""
    n = np.arange(FILTER_TAPS) - (FILTER_TAPS - 1) / 2.0
    cutoff = (FILTER_PASS_HZ + FILTER_STOP_HZ) / 2.0 / CHANNEL_RATE_HZ
    taps = 2.0 * cutoff * np.sinc(2.0 * cutoff * n) * np.kaiser(FILTER_TAPS, FILTER_KAISER_BETA)
    return taps * (INTERPOLATION / taps.sum())


def upsample(signal):
    """Interpolate a 20 Msps complex signal to 320 Msps.

    The output has 16 samples per input sample and is aligned so that output
    16 n is input n (the filter delay is removed).
    """
    signal = np.asarray(signal, dtype=complex)
    stuffed = np.zeros(len(signal) * INTERPOLATION, dtype=complex)
    stuffed[::INTERPOLATION] = signal
    taps = interpolation_filter()
    full = np.convolve(stuffed, taps)
    delay = (FILTER_TAPS - 1) // 2
    return full[delay:delay + len(stuffed)]


def dbfs(signal):
    """Mean power of a complex signal in full-scale units (1.0 = 2048 LSB)."""
    signal = np.asarray(signal, dtype=complex)
    return 10.0 * np.log10(np.mean(np.abs(signal) ** 2) + 1e-300)


def scale_to_dbfs(signal, level_dbfs):
    """Scale a complex signal (full-scale units) to a mean power in dBFS."""
    signal = np.asarray(signal, dtype=complex)
    return signal * 10.0 ** ((level_dbfs - dbfs(signal)) / 20.0)


def compose(signals, noise_dbfs=None, seed=0, carrier_offset_hz=0.0, length=None):
    """Build the 320 Msps composite channel.

    signals: dict from subchannel g (0 to 15) to a complex ndarray at 20 Msps
        in full-scale units (1.0 is 2048 LSB); use ``scale_to_dbfs`` to set
        a level.
    noise_dbfs: total power of complex white Gaussian noise over the whole
        320 MHz, or None for none.
    seed: seed of the noise generator.
    carrier_offset_hz: a float applied to every signal, or a dict from g to
        the offset of that subchannel's signal.
    length: number of 320 Msps samples; default 16 times the longest signal.

    Returns (i12, q12), two int64 arrays of 12-bit signed samples, rounded
    to nearest and saturated to -2048 .. 2047.
    """
    if length is None:
        longest = max((len(s) for s in signals.values()), default=0)
        length = longest * INTERPOLATION
    n = np.arange(length)
    composite = np.zeros(length, dtype=complex)
    for g, signal in signals.items():
        if isinstance(carrier_offset_hz, dict):
            offset = carrier_offset_hz.get(g, 0.0)
        else:
            offset = carrier_offset_hz
        wide = upsample(signal)[:length]
        shift = np.exp(2j * np.pi * (subchannel_frequency_hz(g) + offset) / CHANNEL_RATE_HZ * n[:len(wide)])
        composite[:len(wide)] += wide * shift
    if noise_dbfs is not None:
        generator = np.random.default_rng(seed)
        sigma = np.sqrt(10.0 ** (noise_dbfs / 10.0) / 2.0)
        composite += sigma * (generator.standard_normal(length) + 1j * generator.standard_normal(length))
    scaled = composite * FULL_SCALE
    i12 = np.clip(np.round(scaled.real), -2048, 2047).astype(np.int64)
    q12 = np.clip(np.round(scaled.imag), -2048, 2047).astype(np.int64)
    return i12, q12


def tone(length, frequency_hz, level_dbfs=-20.0, rate_hz=SUBCHANNEL_RATE_HZ, phase=0.0):
    """A complex tone of ``length`` samples in full-scale units."""
    n = np.arange(length)
    amplitude = 10.0 ** (level_dbfs / 20.0)
    return amplitude * np.exp(1j * (2.0 * np.pi * frequency_hz / rate_hz * n + phase))
