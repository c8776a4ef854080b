"""Legacy (non-HT) PPDU waveforms at 20 Msps complex baseband.

Fields follow IEEE Std 802.11-2020, 17.3.3 (PLCP preamble: L-STF, L-LTF),
17.3.4 (SIGNAL field) and 17.3.5 (DATA field: convolutional encoder,
interleaver, BPSK mapping, pilots). Durations follow 17.4.3 (TXTIME).

Every field is scaled to unit mean power before ``amplitude`` is applied.
"""

import numpy as np

SAMPLE_RATE = 20.0e6
FFT_SIZE = 64
GUARD = 16

STF_START = 0
LTF_START = 160
LTF_SYMBOL_START = 192
LTF_SECOND_SYMBOL_START = 256
LSIG_START = 320
LSIG_FFT_START = 336
DATA_START = 400
PREAMBLE_LENGTH = 400

# L-STF, subcarriers -26 to 26, before the sqrt(13/6) factor (17.3.3, Equation 17-6)
STF_SEQUENCE = np.array([
    0, 0, 1 + 1j, 0, 0, 0, -1 - 1j, 0, 0, 0, 1 + 1j, 0, 0, 0, -1 - 1j, 0, 0, 0,
    -1 - 1j, 0, 0, 0, 1 + 1j, 0, 0, 0, 0, 0, 0, 0, -1 - 1j, 0, 0, 0, -1 - 1j, 0,
    0, 0, 1 + 1j, 0, 0, 0, 1 + 1j, 0, 0, 0, 1 + 1j, 0, 0, 0, 1 + 1j, 0, 0,
]) * np.sqrt(13.0 / 6.0)

# L-LTF, subcarriers -26 to 26 (17.3.3, Equation 17-8)
LTF_SEQUENCE = np.array([
    1, 1, -1, -1, 1, 1, -1, 1, -1, 1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, 1, -1, 1,
    1, 1, 1, 0, 1, -1, -1, 1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, 1, -1, -1,
    1, -1, 1, -1, 1, 1, 1, 1,
], dtype=float)

PILOT_SUBCARRIERS = (-21, -7, 7, 21)
PILOT_VALUES = (1.0, 1.0, 1.0, -1.0)

# pilot polarity p_0 .. p_126 (17.3.5.10, Equation 17-25)
PILOT_POLARITY = np.array([
    1, 1, 1, 1, -1, -1, -1, 1, -1, -1, -1, -1, 1, 1, -1, 1, -1, -1, 1, 1, -1, 1,
    1, -1, 1, 1, 1, 1, 1, 1, -1, 1, 1, 1, -1, 1, 1, -1, -1, 1, 1, 1, -1, 1, -1,
    -1, -1, 1, -1, 1, -1, -1, 1, -1, -1, 1, 1, 1, 1, 1, -1, -1, 1, 1, -1, -1, 1,
    -1, 1, -1, 1, 1, -1, -1, -1, 1, 1, -1, -1, -1, -1, 1, -1, -1, 1, -1, 1, 1, 1,
    1, -1, 1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 1, -1, 1, 1, -1, 1, -1, 1, 1, 1,
    -1, -1, 1, -1, -1, -1, 1, 1, 1, -1, -1, -1, -1, -1, -1, -1,
], dtype=float)

# RATE field R1..R4 and data bits per OFDM symbol (17.3.4.2, Table 17-6; Table 17-4)
RATE_BITS = {
    6: (1, 1, 0, 1),
    9: (1, 1, 1, 1),
    12: (0, 1, 0, 1),
    18: (0, 1, 1, 1),
    24: (1, 0, 0, 1),
    36: (1, 0, 1, 1),
    48: (0, 0, 0, 1),
    54: (0, 0, 1, 1),
}
DATA_BITS_PER_SYMBOL = {6: 24, 9: 36, 12: 48, 18: 72, 24: 96, 36: 144, 48: 192, 54: 216}
BITS_PER_SUBCARRIER = {6: 1, 9: 1, 12: 2, 18: 2, 24: 4, 36: 4, 48: 6, 54: 6}

GENERATOR_A = 0o133
GENERATOR_B = 0o171


def rate_field(rate_mbps):
    """RATE as a 4-bit integer read as in Table 17-6: R1 is bit 3, R4 bit 0."""
    r1, r2, r3, r4 = RATE_BITS[rate_mbps]
    return (r1 << 3) | (r2 << 2) | (r3 << 1) | r4


def rate_from_field(field):
    for rate in RATE_BITS:
        if rate_field(rate) == field:
            return rate
    return None


def data_subcarriers():
    """Subcarrier index of each of the 48 data subcarriers, in mapping order (17.3.5.10)."""
    return [k for k in range(-26, 27) if k != 0 and k not in PILOT_SUBCARRIERS]


def symbol_count(rate_mbps, length):
    """N_SYM for a DATA field of ``length`` octets (17.4.3)."""
    data_bits = DATA_BITS_PER_SYMBOL[rate_mbps]
    return -(-(16 + 8 * length + 6) // data_bits)


def duration_us(rate_mbps, length):
    """TXTIME of a legacy PPDU in microseconds (17.4.3)."""
    return 20 + 4 * symbol_count(rate_mbps, length)


def lsig_bits(rate_mbps, length, parity_error=False, reserved=0, tail=0, field=None):
    """The 24 SIGNAL bits in transmit order (17.3.4); ``field`` overrides the
    RATE bits with any 4-bit value (R1 in bit 3)."""
    if not 0 <= length < 4096:
        raise ValueError("LENGTH is a 12-bit field")
    if field is None:
        bits = list(RATE_BITS[rate_mbps])
    else:
        bits = [(field >> 3) & 1, (field >> 2) & 1, (field >> 1) & 1, field & 1]
    bits.append(reserved & 1)
    bits += [(length >> position) & 1 for position in range(12)]
    parity = sum(bits) & 1
    bits.append(parity ^ int(bool(parity_error)))
    bits += [(tail >> position) & 1 for position in range(6)]
    return np.array(bits, dtype=np.uint8)


def convolutional_encode(bits):
    """Rate 1/2, K = 7, generators 133 and 171 octal, output A first (17.3.5.6)."""
    register = 0
    coded = []
    for bit in bits:
        register = (register >> 1) | (int(bit) << 6)
        coded.append(bin(register & GENERATOR_A).count("1") & 1)
        coded.append(bin(register & GENERATOR_B).count("1") & 1)
    return np.array(coded, dtype=np.uint8)


def interleave_permutation(coded_bits=48, bits_per_subcarrier=1):
    """Position j of coded bit k after both permutations (17.3.5.7)."""
    s = max(bits_per_subcarrier // 2, 1)
    permutation = []
    for k in range(coded_bits):
        i = (coded_bits // 16) * (k % 16) + k // 16
        j = s * (i // s) + (i + coded_bits - (16 * i) // coded_bits) % s
        permutation.append(j)
    return np.array(permutation)


def interleave(coded, bits_per_subcarrier=1):
    permutation = interleave_permutation(len(coded), bits_per_subcarrier)
    out = np.zeros_like(coded)
    out[permutation] = coded
    return out


def deinterleave(received, bits_per_subcarrier=1):
    permutation = interleave_permutation(len(received), bits_per_subcarrier)
    return np.asarray(received)[permutation]


def _bins(values_by_subcarrier):
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    for k, value in values_by_subcarrier.items():
        spectrum[k % FFT_SIZE] = value
    return spectrum


def _to_time(spectrum, used=52):
    return np.fft.ifft(spectrum) * FFT_SIZE / np.sqrt(used)


def stf_spectrum():
    return _bins({k: STF_SEQUENCE[k + 26] for k in range(-26, 27)})


def ltf_spectrum():
    return _bins({k: LTF_SEQUENCE[k + 26] for k in range(-26, 27)})


def stf_time():
    """The 160-sample L-STF: ten repetitions of a 16-sample period."""
    period = _to_time(stf_spectrum())
    return np.tile(period, 3)[:160]


def ltf_long_symbol():
    """One 64-sample long training symbol."""
    return _to_time(ltf_spectrum())


def ltf_time():
    """The 160-sample L-LTF: a 32-sample guard interval and two long symbols."""
    symbol = ltf_long_symbol()
    return np.concatenate([symbol[-32:], symbol, symbol])


def ofdm_symbol(data_values, pilot_index):
    """One 80-sample OFDM symbol from 48 data values and the pilot polarity p_n."""
    values = dict(zip(data_subcarriers(), data_values))
    polarity = PILOT_POLARITY[pilot_index % len(PILOT_POLARITY)]
    for k, value in zip(PILOT_SUBCARRIERS, PILOT_VALUES):
        values[k] = value * polarity
    body = _to_time(_bins(values))
    return np.concatenate([body[-GUARD:], body])


def lsig_coded(rate_mbps, length, **options):
    """The 48 interleaved coded SIGNAL bits."""
    return interleave(convolutional_encode(lsig_bits(rate_mbps, length, **options)))


def lsig_time(rate_mbps, length, **options):
    """The 80-sample SIGNAL symbol: BPSK, rate 1/2, pilot polarity p_0."""
    coded = lsig_coded(rate_mbps, length, **options)
    return ofdm_symbol(2.0 * coded - 1.0, 0)


def data_like_symbols(count, seed=0):
    """OFDM symbols with random QPSK on the data subcarriers, for the PPDU body's power."""
    rng = np.random.default_rng(seed)
    symbols = []
    for index in range(count):
        values = (rng.choice([-1.0, 1.0], 48) + 1j * rng.choice([-1.0, 1.0], 48)) / np.sqrt(2.0)
        symbols.append(ofdm_symbol(values, index + 1))
    if not symbols:
        return np.zeros(0, dtype=complex)
    return np.concatenate(symbols)


def apply_cfo(samples, cfo_hz, phase=0.0, first_index=0):
    n = np.arange(len(samples)) + first_index
    return samples * np.exp(1j * (2.0 * np.pi * cfo_hz * n / SAMPLE_RATE + phase))


def legacy_ppdu(rate_mbps=6, length=20, data_symbols=None, cfo_hz=0.0, seed=0,
                amplitude=1.0, phase=0.0, parity_error=False, reserved=0, tail=0, field=None,
                fields="all"):
    """A legacy PPDU at 20 Msps.

    ``data_symbols`` None gives the N_SYM that RATE and LENGTH call for, an
    integer gives that many symbols. The L-LTF's first long-symbol sample is
    index ``LTF_SYMBOL_START`` (192) of the result, the SIGNAL symbol starts at
    ``LSIG_START`` (320). ``fields`` "stf" gives the L-STF alone.
    """
    if data_symbols is None:
        data_symbols = symbol_count(rate_mbps, length)
    parts = [stf_time()]
    if fields != "stf":
        parts += [
            ltf_time(),
            lsig_time(rate_mbps, length, parity_error=parity_error, reserved=reserved, tail=tail,
                      field=field),
            data_like_symbols(data_symbols, seed),
        ]
    samples = np.concatenate(parts)
    return amplitude * apply_cfo(samples, cfo_hz, phase)


def awgn(samples, snr_db, seed=0):
    """Adds complex white noise at ``snr_db`` below the mean power of ``samples``."""
    rng = np.random.default_rng(seed)
    power = np.mean(np.abs(samples) ** 2)
    sigma = np.sqrt(power * 10.0 ** (-snr_db / 10.0) / 2.0)
    noise = sigma * (rng.standard_normal(len(samples)) + 1j * rng.standard_normal(len(samples)))
    return samples + noise
