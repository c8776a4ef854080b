#!/usr/bin/env python3
"""Writes the decode cases of the top testbench into tests/cases/top.

Each case is a 320 Msps input file and an expectation file. The input is
built with ``channel.compose`` from legacy PPDUs of ``waveform``; the
expectation comes from the partition models (``frontend`` and ``segment``),
a model of the top's busy timers that closes the ``floor_hold`` loop, and
``decoder``. The file formats are in *Legacy signal decoder*, Test cases.
"""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel  # noqa: E402
import decoder  # noqa: E402
import frontend  # noqa: E402
import segment  # noqa: E402
import waveform  # noqa: E402

GENERATOR = "model/gen_top_cases.py"
LEAD_SAMPLES = 360
NOISE_DBFS = -50.0
LEVEL_DBFS = -30.0
CAP_US = 5484
MATCH_WINDOW = 2
DECODE_SAMPLES = 26
REMAINING_TOLERANCE = 1
CLAIM_GUARD = 3

# a PPDU: subchannels, start (20 Msps sample), rate, LENGTH, carrier offset, level,
# and the options of waveform.legacy_ppdu; cut drops the first samples of the L-STF, so
# that the detection comes late; held lists the subchannels that must detect below the
# ED level while the decoder serves another one, late those whose LTF_TIMING the decoder
# must refuse, so that they time out
CASES = {
    "decode_rates_a": dict(length=1300, ppdus=[
        dict(subchannels=[3], start=LEAD_SAMPLES, rate=6, length=1, cfo=0.0),
        dict(subchannels=[12], start=LEAD_SAMPLES + 440, rate=54, length=100, cfo=250e3),
    ]),
    "decode_rates_b": dict(length=1300, ppdus=[
        dict(subchannels=[6], start=LEAD_SAMPLES, rate=12, length=20, cfo=50e3),
        dict(subchannels=[1], start=LEAD_SAMPLES + 440, rate=36, length=60, cfo=-250e3, level=-45.0),
    ]),
    "decode_rates_c": dict(length=1300, ppdus=[
        dict(subchannels=[9], start=LEAD_SAMPLES, rate=24, length=40, cfo=-50e3),
        dict(subchannels=[14], start=LEAD_SAMPLES + 440, rate=9, length=10, cfo=0.0, level=-20.0),
    ]),
    "decode_rates_d": dict(length=1300, ppdus=[
        dict(subchannels=[4], start=LEAD_SAMPLES, rate=18, length=30, cfo=250e3),
        dict(subchannels=[11], start=LEAD_SAMPLES + 440, rate=48, length=80, cfo=-50e3),
    ]),
    "decode_wide": dict(length=1000, ppdus=[
        dict(subchannels=list(range(16)), start=LEAD_SAMPLES, rate=24, length=200, cfo=50e3,
             level=-40.0),
    ]),
    "decode_overlap": dict(length=1000, ppdus=[
        dict(subchannels=[2], start=LEAD_SAMPLES, rate=6, length=40, cfo=0.0),
        dict(subchannels=[9], start=LEAD_SAMPLES + 60, rate=12, length=40, cfo=-50e3),
    ]),
    "decode_weak_overlap": dict(length=1400, held=[14], ppdus=[
        dict(subchannels=[8, 9], start=LEAD_SAMPLES, rate=12, length=30, cfo=50e3, data_symbols=2),
        dict(subchannels=[14], start=LEAD_SAMPLES + 60, rate=6, length=12, cfo=0.0, level=-52.0,
             seed=7),
    ]),
    "decode_errors_a": dict(length=1300, ppdus=[
        dict(subchannels=[7], start=LEAD_SAMPLES, rate=18, length=33, cfo=0.0, parity_error=True,
             data_symbols=2),
        dict(subchannels=[10], start=LEAD_SAMPLES + 440, rate=6, length=33, cfo=50e3, field=0b1100,
             data_symbols=2),
    ]),
    "decode_errors_b": dict(length=1900, late=[15], ppdus=[
        dict(subchannels=[13], start=LEAD_SAMPLES, rate=24, length=5, cfo=-250e3, tail=0b100101,
             data_symbols=2),
        dict(subchannels=[0], start=LEAD_SAMPLES + 440, rate=6, length=1, cfo=0.0, fields="stf"),
        dict(subchannels=[15], start=LEAD_SAMPLES + 880, rate=12, length=30, cfo=0.0, cut=100,
             data_symbols=2),
    ]),
    "workload": dict(length=2200, ppdus=[
        dict(subchannels=[g], start=LEAD_SAMPLES + 27 * g + 620 * repeat, rate=54, length=1,
             cfo=(-250e3, -50e3, 0.0, 50e3, 250e3)[g % 5], seed=100 + 16 * repeat + g)
        for repeat in range(3) for g in range(16)
    ]),
}

# phase of each 20 MHz copy of a wide PPDU
WIDE_PHASES = [(1, -1, -1, -1)[g % 4] * (1 if g < 8 else 1j) for g in range(16)]


def build_signals(case):
    length = case["length"]
    signals = {}
    for ppdu in case["ppdus"]:
        amplitude = 10.0 ** (ppdu.get("level", LEVEL_DBFS) / 20.0)
        body = waveform.legacy_ppdu(
            ppdu["rate"], ppdu["length"], data_symbols=ppdu.get("data_symbols"),
            cfo_hz=ppdu["cfo"], seed=ppdu.get("seed", 1), amplitude=amplitude,
            parity_error=ppdu.get("parity_error", False), tail=ppdu.get("tail", 0),
            field=ppdu.get("field"), fields=ppdu.get("fields", "all"))
        wide = len(ppdu["subchannels"]) > 1
        first = ppdu["start"] + ppdu.get("cut", 0)
        for g in ppdu["subchannels"]:
            signal = signals.setdefault(g, np.zeros(length, dtype=complex))
            end = min(length, ppdu["start"] + len(body))
            phase = WIDE_PHASES[g] if wide else 1.0
            signal[first:end] += phase * body[first - ppdu["start"]:end - ppdu["start"]]
    return signals


class BusyTimers:
    """The top's busy timers, as far as ``floor_hold`` needs them."""

    def __init__(self):
        self.timer = [0] * 16
        self.hold = [0] * 16
        self.cap = [0] * 16
        self.energy = [0] * 16
        self.ltf = [0] * 16

    def event(self, g, kind, timestamp):
        if kind == segment.STF_DETECT:
            self.hold[g] = 1
            self.cap[g] = CAP_US
        elif kind == segment.DETECT_END:
            self.hold[g] = 0
        elif kind == segment.ENERGY_START:
            self.energy[g] = 1
        elif kind == segment.ENERGY_END:
            self.energy[g] = 0
        elif kind == segment.LTF_TIMING:
            self.ltf[g] = timestamp

    def result(self, result):
        if result.status != decoder.STATUS_VALID:
            return
        for g in range(16):
            close = min((self.ltf[g] - result.ltf_timestamp) & 0xFFFF,
                        (result.ltf_timestamp - self.ltf[g]) & 0xFFFF) <= MATCH_WINDOW
            if g == result.subchannel or (self.hold[g] and close):
                self.timer[g] = result.remaining
                self.hold[g] = 0

    def tick(self):
        for g in range(16):
            if self.timer[g]:
                self.timer[g] -= 1
            if self.hold[g]:
                self.cap[g] -= 1
                if self.cap[g] == 0:
                    self.hold[g] = 0

    def busy(self, g):
        return int(self.timer[g] != 0 or self.hold[g] or self.energy[g])


def simulate(case, seed):
    signals = build_signals(case)
    i12, q12 = channel.compose(signals, noise_dbfs=NOISE_DBFS, seed=seed,
                               length=case["length"] * channel.INTERPOLATION)
    streams = []
    for p in range(4):
        sub_i, sub_q = frontend.subchannels(i12, q12, frontend.nco_step(p))
        streams.append((sub_i, sub_q))
    rounds = streams[0][0].shape[1]
    backends = [segment.Backend() for _ in range(4)]
    timers = BusyTimers()
    model = decoder.Decoder(decode_samples=DECODE_SAMPLES)
    events = []
    results = []
    claims = []
    releases = []
    for j in range(rounds):
        holds = [timers.busy(g) for g in range(16)]
        arrived = []
        samples = {}
        for k in range(4):
            for p in range(4):
                g = 4 * p + k
                i = int(streams[p][0][k, j])
                q = int(streams[p][1][k, j])
                samples[g] = (i, q)
                for kind, _, timestamp, metric in backends[p].sample(k, i, q, holds[g]):
                    arrived.append((g, kind, timestamp))
                    events.append((j, g, kind, timestamp, metric))
        engaged = model.engaged
        for result in model.step(j, samples, arrived):
            result.index = j
            results.append(result)
            releases.append(j)
        if not engaged and model.claim is not None:
            claims.append((j, model.claim.subchannel))
        for g, kind, timestamp in arrived:
            timers.event(g, kind, timestamp)
        for result in results:
            if result.index == j:
                timers.result(result)
        if (j + 1) % 20 == 0:
            timers.tick()
    return i12, q12, events, results, claims, releases


def claim_masks(events, claims):
    """Subchannels the top may hand the decoder first when several detect at once."""
    masks = []
    for j, g in claims:
        k = g % 4
        mask = 0
        for round_index, event_g, kind, _, _ in events:
            if round_index == j and kind == segment.STF_DETECT and event_g % 4 == k:
                mask |= 1 << event_g
        masks.append(mask)
    return masks


def check_masks(name, events, results, masks):
    """Every subchannel that may be claimed must report the same LTF timing."""
    for result, mask in zip(results, masks):
        if result.status == decoder.STATUS_NO_LTF:
            continue
        for g in range(16):
            if not (mask >> g) & 1:
                continue
            stamps = [timestamp for _, event_g, kind, timestamp, _ in events
                      if event_g == g and kind == segment.LTF_TIMING
                      and abs(((timestamp - result.ltf_timestamp + 0x8000) & 0xFFFF) - 0x8000) < 200]
            if stamps != [result.ltf_timestamp]:
                raise SystemExit("%s: subchannel %d may be claimed but reports LTF timing %s, not %d"
                                 % (name, g, stamps, result.ltf_timestamp))


def check_unambiguous(name, events, releases):
    """A detection within a few samples of a release could go either way in the RTL."""
    for release in releases:
        for round_index, g, kind, _, _ in events:
            if kind == segment.STF_DETECT and abs(round_index - release) <= CLAIM_GUARD:
                raise SystemExit("%s: STF_DETECT on %d at %d is too close to a decoder release at %d"
                                 % (name, g, round_index, release))


def check_held(name, case, events, results, claims, releases):
    """A subchannel listed as held detects while the decoder serves another, stays below ED
    and ends its hold with its own DETECT_END."""
    for g in case.get("held", []):
        kinds = [(round_index, kind) for round_index, event_g, kind, _, _ in events if event_g == g]
        detects = [round_index for round_index, kind in kinds if kind == segment.STF_DETECT]
        ends = [round_index for round_index, kind in kinds if kind == segment.DETECT_END]
        if len(detects) != 1 or len(ends) != 1 or ends[0] < detects[0]:
            raise SystemExit("%s: subchannel %d gives detections %s and ends %s, not one of each"
                             % (name, g, detects, ends))
        if any(kind in (segment.ENERGY_START, segment.ENERGY_END) for _, kind in kinds):
            raise SystemExit("%s: subchannel %d reaches the ED level" % (name, g))
        if not any(claimed != g and claim < detects[0] < release
                   for (claim, claimed), release in zip(claims, releases)):
            raise SystemExit("%s: subchannel %d detects while the decoder is free" % (name, g))
        if any(result.subchannel == g for result in results):
            raise SystemExit("%s: subchannel %d is decoded" % (name, g))


def check_late(name, case, events, results):
    """A subchannel listed as late reports its LTF_TIMING too close to the claim, which the
    decoder refuses, and times out."""
    for g in case.get("late", []):
        if not any(event_g == g and kind == segment.LTF_TIMING for _, event_g, kind, _, _ in events):
            raise SystemExit("%s: subchannel %d reports no LTF_TIMING" % (name, g))
        statuses = [result.status for result in results if result.subchannel == g]
        if statuses != [decoder.STATUS_NO_LTF]:
            raise SystemExit("%s: subchannel %d reports statuses %s, not one time-out" % (name, g, statuses))


def write_case(directory, name, case, seed):
    i12, q12, events, results, claims, releases = simulate(case, seed)
    check_unambiguous(name, events, releases)
    check_held(name, case, events, results, claims, releases)
    check_late(name, case, events, results)
    masks = claim_masks(events, claims)
    check_masks(name, events, results, masks)
    with open(os.path.join(directory, name + ".samples"), "w") as out:
        out.write("// generated by %s\n" % GENERATOR)
        for i, q in zip(i12, q12):
            out.write("%07x\n" % (((int(i) & 0xFFF) << 12) | (int(q) & 0xFFF)))
    with open(os.path.join(directory, name + ".expect"), "w") as out:
        out.write("# generated by %s\n" % GENERATOR)
        out.write("case %s\n" % name)
        out.write("samples %d\n" % len(i12))
        for p in range(4):
            out.write("nco_step %d %d\n" % (p, frontend.nco_step(p)))
        for result, mask in zip(results, masks):
            low = max(result.remaining - REMAINING_TOLERANCE, 0) if result.status == 0 else 0
            high = result.remaining + REMAINING_TOLERANCE if result.status == 0 else 0
            out.write("lsig %d %d %d %d %d %d %d %d\n" % (
                mask, result.status, result.rate, result.length, result.duration, low, high,
                result.ltf_timestamp))
            if result.status != decoder.STATUS_NO_LTF:
                out.write("pilot_shift %d\n" % result.trace["pilot"][2])
        for _, g, kind, timestamp, metric in events:
            out.write("event %d %d %d %d\n" % (g, kind, timestamp, metric))
    return results, events, masks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases", "top"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names or sorted(CASES):
        results, events, masks = write_case(arguments.out, name, CASES[name], arguments.seed)
        print("%s: %d events" % (name, len(events)))
        for result, mask in zip(results, masks):
            print("  %r mask %04x" % (result, mask))


if __name__ == "__main__":
    main()
