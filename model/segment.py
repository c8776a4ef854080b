"""Bit-accurate model of the partition back end: quantizer, history,
correlator, metric store, noise floor, detection and events.

``Backend`` works on the subchannel sample stream, one call per ``sub_valid``
beat. ``Partition`` puts the front-end model in front of it. Timing is not
modelled: see *Partition back end*, Schedule and Latency.

``python3 model/segment.py [FILE]`` checks the reference taps typed into the
RTL (or into FILE) against the ones derived here and exits non-zero if they
differ.
"""

import os
import re
import sys

import numpy as np

import waveform

STF_DETECT = 1
LTF_TIMING = 2
ENERGY_START = 3
ENERGY_END = 4
DETECT_END = 5

KIND_NAMES = {
    STF_DETECT: "STF_DETECT",
    LTF_TIMING: "LTF_TIMING",
    ENERGY_START: "ENERGY_START",
    ENERGY_END: "ENERGY_END",
    DETECT_END: "DETECT_END",
}

REFERENCE_FULL_SCALE = 3
QUANT_LIMIT = 7
QUANT_OFFSET = 120
SHIFT_MAX = 11
FLOOR_TOP = 511
WARM_SAMPLES = 64
LTF_CONFIRM = 8
LTF_LAG = 127
RUN_MAX = 7
HOLD_MAX = 8191
SETTLE_MAX = 255
COUNTER_MASK = 0xFFFF

RTL_REFERENCE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "segment",
                             "segment_reference.v")

# register word addresses
REG_ID = 0x00
REG_NCO_STEP = 0x01
REG_CONTROL = 0x02
REG_ED_LEVEL = 0x03
REG_PD_LEVEL = 0x04
REG_LTF_LEVEL = 0x05
REG_END_LEVEL = 0x06
REG_FLOOR_CONFIG = 0x07
REG_HOLD_LIMIT = 0x08
REG_SAMPLE_INDEX = 0x09
REG_STATUS = 0x0A
REG_COUNT_CLEAR = 0x0B
REG_FLOOR = 0x0C
REG_EVENT_COUNT = 0x10

ID_VALUE = 0x53470100


def _round_away(value):
    return int(np.sign(value) * np.floor(abs(value) + 0.5))


def _quantize_reference(samples):
    peak = max(np.max(np.abs(samples.real)), np.max(np.abs(samples.imag)))
    scale = REFERENCE_FULL_SCALE / peak
    return [(_round_away(v.real * scale), _round_away(v.imag * scale)) for v in samples]


def stf_reference():
    """16 taps: one L-STF period, 4-bit I and Q."""
    return _quantize_reference(waveform.stf_time()[:16])


def ltf_reference():
    """64 taps: one L-LTF long symbol, 4-bit I and Q."""
    return _quantize_reference(waveform.ltf_long_symbol())


def lg(value):
    """16 log2 with a 4-bit linear mantissa; lg(0) = 0."""
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    return 16 * exponent + ((value << 4) >> exponent) - 16


def magnitude(real, imag):
    big = max(abs(real), abs(imag))
    small = min(abs(real), abs(imag))
    return big + (small >> 2) + (small >> 3)


def quantizer_shift(floor):
    if floor < QUANT_OFFSET:
        return 0
    return min((floor - QUANT_OFFSET) >> 5, SHIFT_MAX)


def quantize(value, shift):
    if shift:
        value = (value + (1 << (shift - 1))) >> shift
    return max(-QUANT_LIMIT, min(QUANT_LIMIT, value))


class Config:
    """Register fields with their reset values."""

    def __init__(self):
        self.nco_step = 0
        self.sub_enable = 0xF
        self.pd_enable = 1
        self.ed_enable = 1
        self.ed_offset = 106
        self.ed_hyst = 16
        self.pd_offset = 8
        self.stf_norm = 107
        self.stf_run = 2
        self.ltf_norm = 102
        self.ltf_window = 320
        self.end_drop = 64
        self.end_margin = 12
        self.floor_rise = 2
        self.settle = 16
        self.hold_limit = 7500

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_NCO_STEP:
            self.nco_step = data & 0xFFFFFF
        elif address == REG_CONTROL:
            self.sub_enable = data & 0xF
            self.pd_enable = (data >> 4) & 1
            self.ed_enable = (data >> 5) & 1
        elif address == REG_ED_LEVEL:
            self.ed_offset = data & 0x1FF
            self.ed_hyst = (data >> 16) & 0xFF
        elif address == REG_PD_LEVEL:
            self.pd_offset = data & 0xFF
            self.stf_norm = (data >> 8) & 0x1FF
            self.stf_run = (data >> 24) & 0x7
        elif address == REG_LTF_LEVEL:
            self.ltf_norm = data & 0x1FF
            self.ltf_window = (data >> 16) & 0x1FF
        elif address == REG_END_LEVEL:
            self.end_drop = data & 0xFF
            self.end_margin = (data >> 16) & 0xFF
        elif address == REG_FLOOR_CONFIG:
            self.floor_rise = data & 0xF
            self.settle = (data >> 8) & 0xFF
        elif address == REG_HOLD_LIMIT:
            self.hold_limit = data & 0x1FFF

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_NCO_STEP:
            return self.nco_step
        if address == REG_CONTROL:
            return self.sub_enable | (self.pd_enable << 4) | (self.ed_enable << 5)
        if address == REG_ED_LEVEL:
            return self.ed_offset | (self.ed_hyst << 16)
        if address == REG_PD_LEVEL:
            return self.pd_offset | (self.stf_norm << 8) | (self.stf_run << 24)
        if address == REG_LTF_LEVEL:
            return self.ltf_norm | (self.ltf_window << 16)
        if address == REG_END_LEVEL:
            return self.end_drop | (self.end_margin << 16)
        if address == REG_FLOOR_CONFIG:
            return self.floor_rise | (self.settle << 8)
        if address == REG_HOLD_LIMIT:
            return self.hold_limit
        return None


class Subchannel:
    def __init__(self):
        self.history = {}
        self.metric = {}
        self.window_power = 0
        self.window_qpower = 0
        self.floor = FLOOR_TOP
        self.hold_count = 0
        self.held = 0
        self.detecting = 0
        self.searching = 0
        self.energy = 0
        self.detect_level = 0
        self.search_count = 0
        self.ltf_peak = 0
        self.best = 0
        self.best_index = 0
        self.age = 0
        self.have = 0


class Backend:
    """One call of ``sample`` per subchannel sample, in stream order."""

    def __init__(self, config=None):
        self.config = config or Config()
        self.stf = stf_reference()
        self.ltf = ltf_reference()
        self.subchannels = [Subchannel() for _ in range(4)]
        self.index = 0
        self.total = 0
        self.warm = False
        self.settle_count = 0
        self.counts = [0] * 6
        # per-sample values, for comparison with the RTL's internal signals
        self.trace = []

    def _window(self, state, n, first, length):
        """Quantized samples n - 63 + first onwards; words read from the SRAM
        are taken as zero until the history is full."""
        values = []
        for offset in range(length):
            m = (n - 63 + first + offset) & COUNTER_MASK
            same_word = (m >> 3) == (n >> 3)
            if same_word or self.warm:
                values.append(state.history[m])
            else:
                values.append((0, 0))
        return values

    @staticmethod
    def _correlate(samples, reference):
        real = 0
        imag = 0
        for (xi, xq), (ri, rq) in zip(samples, reference):
            real += xi * ri + xq * rq
            imag += xq * ri - xi * rq
        return real, imag

    def _stored(self, state, n, lag):
        if not self.warm:
            return (0, 0, 0, 0, 0)
        return state.metric[(n - lag) & 63]

    def sample(self, k, i, q, floor_hold=0):
        cfg = self.config
        state = self.subchannels[k]
        n = self.index
        events = []

        # quantizer and history
        shift = quantizer_shift(state.floor)
        xi = quantize(i, shift)
        xq = quantize(q, shift)
        state.history[n] = (xi, xq)
        state.history.pop((n - 256) & COUNTER_MASK, None)
        power = i * i + q * q
        qpower = xi * xi + xq * xq

        # correlator
        recent = self._window(state, n, 48, 16)
        stf_real, stf_imag = self._correlate(recent, self.stf)
        stf_mag = magnitude(stf_real, stf_imag)
        ltf_mag = 0
        for quarter in range(4):
            part = self._window(state, n, 16 * quarter, 16)
            real, imag = self._correlate(part, self.ltf[16 * quarter:16 * quarter + 16])
            ltf_mag += magnitude(real, imag)

        # metric store
        old = self._stored(state, n, 64)
        stf_sum = stf_mag
        for lag in (16, 32, 48):
            stf_sum += self._stored(state, n, lag)[0]
        state.window_power += power - old[2]
        state.window_qpower += qpower - old[3]
        pair_new = ltf_mag
        pair_old = old[1]
        pair = pair_new + pair_old
        pair_low = min(pair_new, pair_old)

        # logarithms
        level = lg(state.window_power)
        stf_level = lg(stf_sum)
        qlevel = lg(state.window_qpower)
        pair_level = lg(pair_low)
        block_metric = state.window_power >> 6

        settled = self.settle_count >= cfg.settle
        start_ok = settled and (cfg.sub_enable >> k) & 1
        evaluation = self.warm and (n & 15) == 15

        # preamble condition and run length
        preamble = (2 * stf_level >= qlevel + cfg.stf_norm) and (level >= state.floor + cfg.pd_offset)
        run = min(self._stored(state, n, 16)[4] + 1, RUN_MAX) if preamble else 0

        state.metric[n & 63] = (stf_mag, ltf_mag, power, qpower, run)
        detecting = state.detecting
        searching = state.searching
        held_now = state.held | detecting | (floor_hold & 1)

        if not detecting and cfg.pd_enable and start_ok and preamble and run >= cfg.stf_run:
            events.append((STF_DETECT, k, n, block_metric))
            state.detecting = 1
            state.searching = 1
            state.detect_level = level
            state.search_count = 0
            state.ltf_peak = 0
            state.best = 0
            state.best_index = 0
            state.age = 0
            state.have = 0

        if searching:
            state.ltf_peak = max(state.ltf_peak, pair_new)
            balanced = 5 * pair_low >= 4 * state.ltf_peak
            qualified = balanced and (2 * pair_level >= qlevel + cfg.ltf_norm)
            open_window = state.search_count < cfg.ltf_window
            if open_window and qualified and pair > state.best:
                state.best = pair
                state.best_index = n
                state.age = 0
                state.have = 1
            elif state.have:
                state.age += 1
            if state.have and state.age == LTF_CONFIRM:
                timestamp = (state.best_index - LTF_LAG) & COUNTER_MASK
                events.append((LTF_TIMING, k, timestamp, state.best))
                state.searching = 0
            elif not state.have and not open_window:
                state.searching = 0
            state.search_count = min(state.search_count + 1, 511)

        if evaluation:
            ed_level = state.floor + cfg.ed_offset
            if not state.energy and cfg.ed_enable and start_ok and level >= ed_level:
                events.append((ENERGY_START, k, n, block_metric))
                state.energy = 1
            elif state.energy and level + cfg.ed_hyst < ed_level:
                events.append((ENERGY_END, k, n, block_metric))
                state.energy = 0
            if detecting:
                end_level = max(state.detect_level - cfg.end_drop, state.floor + cfg.end_margin)
                if level < end_level:
                    events.append((DETECT_END, k, n, block_metric))
                    state.detecting = 0
                    state.searching = 0
            if level < state.floor:
                state.floor = level
            elif not held_now or state.hold_count >= cfg.hold_limit:
                state.floor = min(state.floor + cfg.floor_rise, level)
            state.hold_count = min(state.hold_count + 1, HOLD_MAX) if held_now else 0
            state.held = 0
        else:
            state.held = held_now

        events.sort(key=lambda event: event[0])
        for event in events:
            self.counts[event[0]] = (self.counts[event[0]] + 1) & 0xFFFF

        self.trace.append((k, n, shift, xi, xq, stf_mag, ltf_mag, stf_sum, pair,
                           state.window_power, state.window_qpower, state.floor))

        # sample index and settling advance after subchannel 3
        if k == 3:
            if self.warm and (n & 15) == 15:
                self.settle_count = min(self.settle_count + 1, SETTLE_MAX)
            self.index = (n + 1) & COUNTER_MASK
            self.total += 1
            if self.total >= WARM_SAMPLES:
                self.warm = True
        return events

    def status(self):
        word = 0
        for k, state in enumerate(self.subchannels):
            word |= state.detecting << k
            word |= state.energy << (4 + k)
        for k, state in enumerate(self.subchannels):
            word |= state.searching << (8 + k)
        word |= int(self.settle_count >= self.config.settle) << 12
        word |= int(self.warm) << 13
        return word

    def floor_register(self, k):
        floor = self.subchannels[k].floor
        return floor | (quantizer_shift(floor) << 16)


def event_word(event):
    kind, k, timestamp, metric = event
    return (kind << 44) | (k << 42) | ((timestamp & 0xFFFF) << 24) | (metric & 0xFFFFFF)


def decision_index(event):
    """Index of the subchannel sample whose arrival produces the event."""
    kind, _, timestamp, _ = event
    if kind == LTF_TIMING:
        return (timestamp + LTF_LAG + LTF_CONFIRM) & COUNTER_MASK
    return timestamp


class Partition:
    """Front end and back end together: channel samples in, sub beats and events out."""

    def __init__(self, config=None):
        self.config = config or Config()
        self.backend = None

    def run(self, i12, q12, floor_hold=None):
        """``floor_hold``: per channel sample, the 4-bit ``floor_hold`` applied
        with it, or None for 0. Sub sample m of every subchannel takes the
        value of channel sample 16 m. Returns (beats, events), beats as
        (k, i, q) and events as (kind, k, timestamp, metric), in port order."""
        import frontend

        beats = frontend.run(i12, q12, self.config.nco_step)
        self.backend = Backend(self.config)
        events = []
        last = len(i12) - 1
        for position, (k, i, q) in enumerate(beats):
            hold = 0
            if floor_hold is not None:
                hold = (int(floor_hold[min(16 * (position // 4), last)]) >> k) & 1
            events += self.backend.sample(k, i, q, hold)
        return beats, events


def rtl_reference_table(path=RTL_REFERENCE):
    """The 80 taps typed into segment_reference, as (i, q), LTF first."""
    table = {}
    pattern = re.compile(r"7'd(\d+): table_entry = 6'o([0-7]{2});")
    with open(path) as source:
        for line in source:
            found = pattern.search(line)
            if found:
                value = int(found.group(2), 8)
                i = value & 7
                q = (value >> 3) & 7
                table[int(found.group(1))] = (i - 8 if i > 3 else i, q - 8 if q > 3 else q)
    return [table.get(index) for index in range(80)]


def _main():
    derived = ltf_reference() + stf_reference()
    typed = rtl_reference_table(sys.argv[1] if len(sys.argv) > 1 else RTL_REFERENCE)
    same = derived == typed
    print("reference taps: RTL table %s the derived taps" % ("matches" if same else "differs from"))
    if not same:
        for index, (a, b) in enumerate(zip(derived, typed)):
            if a != b:
                print("  entry %d: derived %s, RTL %s" % (index, a, b))
    sys.exit(0 if same else 1)


if __name__ == "__main__":
    _main()
