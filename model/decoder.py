"""Bit-accurate model of the legacy-signal decoder (lsig_decoder).

Every step uses the integer arithmetic of the RTL: the same widths, rounding,
saturation and order of decisions. The sample-level behaviour (claim, delay
line, LTF acceptance, timeout) follows the subchannel sample stream; the decode
after the L-SIG is a pure function of the two buffers.
"""

import math

import waveform

STF_DETECT = 1
LTF_TIMING = 2

DELAY_SAMPLES = 12
BACKOFF = 3
STF_PRODUCT_FIRST = 16
STF_PRODUCT_LAST = 47
DEROTATION_FIRST = 49
TIMEOUT_SAMPLES = 400
LTF_TO_START = 192
LSIG_OFFSET = 144
FINE_REFERENCE = 32
INDEX_MASK = 0xFFFF

STATUS_VALID = 0
STATUS_PARITY = 1
STATUS_RATE = 2
STATUS_TAIL = 3
STATUS_NO_LTF = 4

PHASE_BITS = 22
PHASE_MASK = (1 << PHASE_BITS) - 1
CORDIC_ITERATIONS = 14
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1]
SAMPLE_LIMIT = 4095
DATA_BITS = 14
DATA_MAX = (1 << (DATA_BITS - 1)) - 1
DATA_MIN = -(1 << (DATA_BITS - 1))
TWIDDLE_ONE = 4096
METRIC_START = 64
SOFT_LIMIT = 3

# N_DBPS by RATE field (R1 in bit 3)
DATA_BITS_BY_FIELD = {0b1101: 24, 0b1111: 36, 0b0101: 48, 0b0111: 72,
                      0b1001: 96, 0b1011: 144, 0b0001: 192, 0b0011: 216}

PILOTS = ((-21, 1), (-7, 1), (7, 1), (21, -1))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, limit_low, limit_high):
    return max(limit_low, min(limit_high, value))


def signed_width(value):
    """Bits of the shortest two's complement form."""
    return (value if value >= 0 else ~value).bit_length() + 1


def bit_reverse6(value):
    return int(format(value & 63, "06b")[::-1], 2)


def twiddle(k):
    angle = 2.0 * math.pi * k / 64.0
    return (int(round(TWIDDLE_ONE * math.cos(angle))), int(round(-TWIDDLE_ONE * math.sin(angle))))


TWIDDLES = [twiddle(k) for k in range(32)]


def normalize16(real, imag):
    """Scales a pair of up to 34 bits down to 16 bits by the shift that fits the larger part."""
    needed = max(signed_width(real), signed_width(imag))
    shift = max(0, needed - 16)
    return real >> shift, imag >> shift


def cordic_vector(x, y):
    """Angle of (x, y) in turns scaled by 2^16, 16-bit two's complement."""
    if x < 0:
        x, y, z = -x, -y, 1 << 15
    else:
        z = 0
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
    return wrap(z, 16)


def cordic_rotate(x, y, angle):
    """Rotates (x, y) by ``angle`` (turns scaled by 2^16); gain 1.6468."""
    shifted = (angle + 8192) & 0xFFFF
    quadrant = shifted >> 14
    z = (shifted & 0x3FFF) - 8192
    if quadrant == 1:
        x, y = -y, x
    elif quadrant == 2:
        x, y = -x, -y
    elif quadrant == 3:
        x, y = y, -x
    for i in range(CORDIC_ITERATIONS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
    return x, y


def input_gain(c16_real, c16_imag):
    """Left shift of the input samples from the STF autocorrelation level."""
    largest = max(abs(c16_real), abs(c16_imag))
    return min(max(25 - largest.bit_length(), 0) >> 1, 8)


def derotate(sample, gain, angle):
    xi = saturate(sample[0] << gain, -32767, 32767)
    xq = saturate(sample[1] << gain, -32767, 32767)
    real, imag = cordic_rotate(xi, xq, angle)
    return (saturate((real + 1) >> 1, -SAMPLE_LIMIT, SAMPLE_LIMIT),
            saturate((imag + 1) >> 1, -SAMPLE_LIMIT, SAMPLE_LIMIT))


def saturate_data(value):
    return saturate(value, DATA_MIN, DATA_MAX)


def butterfly(a, b, w):
    """Radix-2 decimation in frequency with a halving on both outputs."""
    top = ((a[0] + b[0] + 1) >> 1, (a[1] + b[1] + 1) >> 1)
    dr = saturate_data((a[0] - b[0] + 1) >> 1)
    di = saturate_data((a[1] - b[1] + 1) >> 1)
    br = saturate_data((dr * w[0] - di * w[1] + 2048) >> 12)
    bi = saturate_data((dr * w[1] + di * w[0] + 2048) >> 12)
    return top, (br, bi)


def butterfly_pairs(stage):
    span = 32 >> stage
    for i in range(32):
        group = i // span
        within = i % span
        a = group * 2 * span + within
        yield a, a + span, within << stage


def fft64(words):
    """In-place 64-point DIF transform; bin k ends at address bitrev(k)."""
    data = list(words)
    for stage in range(6):
        for a, b, k in butterfly_pairs(stage):
            data[a], data[b] = butterfly(data[a], data[b], TWIDDLES[k])
    return data


def bin_address(subcarrier):
    return bit_reverse6(subcarrier % 64)


def ltf_sign(subcarrier):
    return int(waveform.LTF_SEQUENCE[subcarrier + 26])


def coded_bit_addresses():
    """Buffer address of the subcarrier holding each coded bit, in decoding order,
    with the sign of the L-LTF on that subcarrier."""
    carriers = waveform.data_subcarriers()
    addresses = []
    for k in range(48):
        carrier = carriers[3 * (k % 16) + k // 16]
        addresses.append((bin_address(carrier), ltf_sign(carrier)))
    return addresses


CODED_ADDRESSES = coded_bit_addresses()
PILOT_ADDRESSES = [(bin_address(k), weight * ltf_sign(k)) for k, weight in PILOTS]


def conj_product(y, h):
    return y[0] * h[0] + y[1] * h[1], y[1] * h[0] - y[0] * h[1]


def demap(symbol, estimate):
    """Soft values in [-3, 3] for the 48 coded bits, in decoding order."""
    pilot_real = 0
    pilot_imag = 0
    for address, weight in PILOT_ADDRESSES:
        zr, zi = conj_product(symbol[address], estimate[address])
        pilot_real += weight * zr
        pilot_imag += weight * zi
    needed = max(signed_width(pilot_real), signed_width(pilot_imag))
    shift = max(needed - DATA_BITS, 2)
    pr = pilot_real >> shift
    pi = pilot_imag >> shift
    energy = pr * pr + pi * pi
    soft = []
    for address, sign in CODED_ADDRESSES:
        zr, zi = conj_product(symbol[address], estimate[address])
        zr, zi = sign * zr, sign * zi
        zr = saturate_data(zr >> (shift - 2))
        zi = saturate_data(zi >> (shift - 2))
        value = zr * pr + zi * pi
        scaled = 6 * abs(value)
        if scaled >= 5 * energy:
            level = 3
        elif scaled >= 3 * energy:
            level = 2
        elif scaled >= energy:
            level = 1
        else:
            level = 0
        soft.append(-level if value < 0 else level)
    return soft, (pilot_real, pilot_imag, shift, energy)


def parity(value):
    return bin(value).count("1") & 1


def branch_outputs(previous, bit):
    register = (bit << 6) | previous
    return parity(register & waveform.GENERATOR_A), parity(register & waveform.GENERATOR_B)


def distance(soft, expected):
    return SOFT_LIMIT - soft if expected else SOFT_LIMIT + soft


def metric_less(a, b):
    return ((a - b) & 0xFF) >= 0x80


def viterbi(soft):
    """24 trellis steps, 8-bit modulo path metrics, traceback from the best state."""
    metrics = [0] + [METRIC_START] * 63
    survivors = []
    for step in range(24):
        sa = soft[2 * step]
        sb = soft[2 * step + 1]
        new = [0] * 64
        decisions = 0
        for state in range(64):
            bit = state >> 5
            candidates = []
            for choice in range(2):
                previous = ((state << 1) & 63) | choice
                ea, eb = branch_outputs(previous, bit)
                candidates.append((metrics[previous] + distance(sa, ea) + distance(sb, eb)) & 0xFF)
            take = 1 if metric_less(candidates[1], candidates[0]) else 0
            new[state] = candidates[take]
            decisions |= take << state
        metrics = new
        survivors.append(decisions)
    best = 0
    for state in range(1, 64):
        if metric_less(metrics[state], metrics[best]):
            best = state
    bits = [0] * 24
    state = best
    for step in range(23, -1, -1):
        bits[step] = state >> 5
        state = ((state << 1) & 63) | ((survivors[step] >> state) & 1)
    return bits, best, metrics, survivors


def check_signal(bits):
    rate = (bits[0] << 3) | (bits[1] << 2) | (bits[2] << 1) | bits[3]
    length = sum(bits[5 + i] << i for i in range(12))
    if parity(int("".join(map(str, bits[:18])), 2)):
        status = STATUS_PARITY
    elif not bits[3]:
        status = STATUS_RATE
    elif bits[4] or any(bits[18:]):
        status = STATUS_TAIL
    else:
        status = STATUS_VALID
    return status, rate, length


def duration_us(rate, length):
    data_bits = DATA_BITS_BY_FIELD[rate]
    return 20 + 4 * (-(-(22 + 8 * length) // data_bits))


def remaining_us(duration, now_index, ltf_timestamp):
    start = (ltf_timestamp - LTF_TO_START) & INDEX_MASK
    elapsed = (now_index - start) & INDEX_MASK
    return max(duration - elapsed // 20, 0)


class Result:
    def __init__(self, subchannel, status, rate=0, length=0, duration=0, remaining=0,
                 ltf_timestamp=0, index=0, trace=None):
        self.subchannel = subchannel
        self.status = status
        self.rate = rate
        self.length = length
        self.duration = duration
        self.remaining = remaining
        self.ltf_timestamp = ltf_timestamp
        self.index = index
        self.trace = trace or {}

    def fields(self):
        return (self.subchannel, self.status, self.rate, self.length, self.duration,
                self.remaining, self.ltf_timestamp)

    def __repr__(self):
        return ("Result(g=%d status=%d rate=%x length=%d duration=%d remaining=%d ltf=%d index=%d)"
                % (self.subchannel, self.status, self.rate, self.length, self.duration,
                   self.remaining, self.ltf_timestamp, self.index))


class Claim:
    """The decoder's state for one claimed subchannel, sample by sample."""

    def __init__(self, subchannel, first_index):
        self.subchannel = subchannel
        self.first_index = first_index
        self.count = 0
        self.ce = [(0, 0)] * 64
        self.sym = [(0, 0)] * 64
        self.c16 = [0, 0]
        self.gain = 0
        self.increment = 0
        self.fine = 0
        self.phase = 0
        self.fine_phase = 0
        self.ltf_start = None
        self.ltf_timestamp = None
        self.frozen = False
        self.estimate = None
        self.c64 = None
        self.last_index = None
        self.trace = {}

    def process(self, index, sample):
        """One sample leaving the delay line; returns True once the L-SIG is in."""
        s = self.count
        self.count += 1
        self.last_index = index
        address = index & 63
        if s < DEROTATION_FIRST:
            if s <= STF_PRODUCT_LAST:
                if s >= STF_PRODUCT_FIRST:
                    old = self.ce[(index - 16) & 63]
                    self.c16[0] += sample[0] * old[0] + sample[1] * old[1]
                    self.c16[1] += sample[1] * old[0] - sample[0] * old[1]
                self.ce[address] = sample
            if s == STF_PRODUCT_LAST:
                real, imag = normalize16(self.c16[0], self.c16[1])
                angle = cordic_vector(real, imag)
                self.increment = (angle << 2) & PHASE_MASK
                self.gain = input_gain(*self.c16)
                self.trace.update(c16=tuple(self.c16), coarse_angle=angle, gain=self.gain)
            return False

        if self.ltf_start is not None:
            offset = wrap(index - self.ltf_start, 16)
        else:
            offset = None

        if offset is not None and offset == LSIG_OFFSET:
            self.fine_phase = (112 * self.fine) & PHASE_MASK
        angle = ((-(self.phase + self.fine_phase)) & PHASE_MASK) >> 6
        done = False
        if not self.frozen:
            y = derotate(sample, self.gain, angle)
            old = self.ce[address]
            self.ce[address] = y
            self.sym[address] = (y[0] + old[0], y[1] + old[1])
            if offset is not None and offset == 127:
                self.frozen = True
                self.ltf_transform()
        elif offset is not None and LSIG_OFFSET <= offset < LSIG_OFFSET + 64:
            y = derotate(sample, self.gain, angle)
            self.sym[(index - 16) & 63] = y
            done = offset == LSIG_OFFSET + 63
        self.phase = (self.phase + self.increment) & PHASE_MASK
        if offset is not None and offset >= LSIG_OFFSET:
            self.fine_phase = (self.fine_phase + self.fine) & PHASE_MASK
        return done

    def accept(self, timestamp):
        """LTF_TIMING for the claimed subchannel; True if the buffers still hold it."""
        start = (timestamp - BACKOFF) & INDEX_MASK
        derotated = (self.first_index + DEROTATION_FIRST) & INDEX_MASK
        if self.last_index is None or wrap(start - derotated, 16) < 0:
            return False
        if wrap(start + 127 - self.last_index, 16) < 0:
            return False
        self.ltf_start = start
        self.ltf_timestamp = timestamp
        if self.last_index == ((start + 127) & INDEX_MASK):
            self.frozen = True
            self.ltf_transform()
        return True

    def ltf_transform(self):
        real = 0
        imag = 0
        for address in range(64):
            second = self.ce[address]
            pair = self.sym[address]
            first = (pair[0] - second[0], pair[1] - second[1])
            real += second[0] * first[0] + second[1] * first[1]
            imag += second[1] * first[0] - second[0] * first[1]
        self.c64 = (real, imag)
        self.estimate = fft64(self.sym)
        nr, ni = normalize16(real, imag)
        angle = cordic_vector(nr, ni)
        self.fine = angle & PHASE_MASK if angle >= 0 else (angle + (1 << PHASE_BITS)) & PHASE_MASK
        self.trace.update(c64=self.c64, fine_angle=angle, ltf_average=list(self.sym))

    def decode(self, now_index):
        symbol = fft64(self.sym)
        soft, pilot = demap(symbol, self.estimate)
        bits, best, _, _ = viterbi(soft)
        status, rate, length = check_signal(bits)
        duration = duration_us(rate, length) if status == STATUS_VALID else 0
        remaining = remaining_us(duration, now_index, self.ltf_timestamp) if status == STATUS_VALID else 0
        self.trace.update(lsig_samples=list(self.sym), symbol=symbol, estimate=self.estimate,
                          soft=soft, pilot=pilot, bits=bits, best_state=best)
        return Result(self.subchannel, status, rate, length, duration, remaining,
                      self.ltf_timestamp, now_index, self.trace)


class Decoder:
    """The decoder seen one round of subchannel samples at a time.

    ``step(index, samples, events)`` takes the samples of round ``index``
    (a mapping from subchannel g to its (I, Q) sample) and the events that
    reach the decoder after that round's beats and before the next round's,
    as (g, kind, timestamp) in arrival order. It returns the results reported
    in that round. ``decode_samples`` is the time from the last L-SIG sample
    leaving the delay line to the result, in samples, which sets the elapsed
    time of the remaining duration.
    """

    def __init__(self, decode_samples=26):
        self.decode_samples = decode_samples
        self.claim = None
        self.busy_until = None
        self.queue = []

    @property
    def engaged(self):
        return self.claim is not None or self.busy_until is not None

    def step(self, index, samples, events):
        results = []
        if self.busy_until is not None and index >= self.busy_until:
            self.busy_until = None
        claim = self.claim
        if claim is not None:
            arrivals = (index - claim.first_index) & INDEX_MASK
            self.queue.append((index, samples[claim.subchannel]))
            if len(self.queue) > DELAY_SAMPLES:
                exit_index, sample = self.queue.pop(0)
                if claim.process(exit_index, sample):
                    now = (index + self.decode_samples) & INDEX_MASK
                    results.append(claim.decode(now))
                    self.claim = None
                    self.queue = []
                    self.busy_until = index + self.decode_samples
            if self.claim is not None and claim.ltf_timestamp is None and arrivals + 1 >= TIMEOUT_SAMPLES:
                results.append(Result(claim.subchannel, STATUS_NO_LTF, index=index))
                self.claim = None
                self.queue = []
        for g, kind, timestamp in events:
            if self.claim is None and self.busy_until is None and kind == STF_DETECT:
                self.claim = Claim(g, (index + 1) & INDEX_MASK)
            elif (self.claim is not None and kind == LTF_TIMING and g == self.claim.subchannel
                  and self.claim.ltf_timestamp is None):
                self.claim.accept(timestamp)
        return results

    def run(self, streams, events, last_index=None):
        """Batch form: ``streams[g][j]`` is the sample of subchannel g with
        index j, ``events`` holds (arrival, g, kind, timestamp), the event
        arriving after the beats of round ``arrival``."""
        if last_index is None:
            last_index = min(len(stream) for stream in streams.values()) - 1
        by_round = {}
        for arrival, g, kind, timestamp in sorted(events, key=lambda event: event[0]):
            by_round.setdefault(arrival, []).append((g, kind, timestamp))
        results = []
        for index in range(last_index + 1):
            samples = {g: stream[index] for g, stream in streams.items()}
            results += self.step(index, samples, by_round.get(index, []))
        return results
