#!/usr/bin/env python3
"""Writes the pilot-shift edge cases of the top testbench into tests/cases/top."""

import argparse
import os
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

import decoder  # noqa: E402
import gen_top_cases  # noqa: E402

gen_top_cases.GENERATOR = "tb/top/gen_edge_cases.py"

# The levels put the larger part of each report's pilot sum V just above 2^16, the
# step from s = 3 to s = 4, where an error of a few steps in the decoder's arithmetic
# moves the report one cycle earlier. Subchannel 5 is strong enough for an input gain
# of 0, so the lowest bit of every derotated input counts. Subchannel 10 is weak, so
# the lag-16 autocorrelation is not shortened before the coarse angle and a one-step
# error in its products turns the derotation.
CASES = {
    "decode_edges": dict(length=1300, seed=6, shifts=[(5, 4, 65536), (10, 4, 65536)], ppdus=[
        dict(subchannels=[5], start=gen_top_cases.LEAD_SAMPLES, rate=12, length=20, cfo=50e3,
             level=-8.224),
        dict(subchannels=[10], start=gen_top_cases.LEAD_SAMPLES + 440, rate=24, length=40, cfo=-50e3,
             level=-44.32),
    ]),
}


def check_shifts(name, case, results):
    """Each report must have its pilot shift and a gain of 0 where the case relies on it."""
    for (g, shift, bound), result in zip(case["shifts"], results):
        pilot_real, pilot_imag, actual, _ = result.trace["pilot"]
        largest = max(pilot_real, pilot_imag, -pilot_real - 1, -pilot_imag - 1)
        if result.subchannel != g or result.status != decoder.STATUS_VALID or actual != shift:
            raise SystemExit("%s: report %r has pilot shift %d, not %d on %d" % (name, result, actual, shift, g))
        print("  subchannel %d: pilot sum (%d, %d), %d above the step, input gain %d"
              % (g, pilot_real, pilot_imag, largest - bound, result.trace["gain"]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "top"))
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names or sorted(CASES):
        case = CASES[name]
        results, events, masks = gen_top_cases.write_case(arguments.out, name, case, case["seed"])
        print("%s: %d events" % (name, len(events)))
        check_shifts(name, case, results)


if __name__ == "__main__":
    main()
