#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

from channel import Channel, outer_points
from spey_model import ADAPT_RESET, ADDRESS_ADAPT, HEADER, SpeyModel

FRAMES = 20
PAYLOAD = 2000
SNR_DB = 16.0
SETTLING = 2                   # frames left out of the error rate
GAIN_TARGET = 3200
GAIN_TOLERANCE = 0.10
SER_LIMIT = {26: 0.16, 20: 0.03}   # 32APSK 5/6 and 16APSK 4/5 at 16 dB


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lms-error", choices=("ideal", "centroid"), default="ideal",
                        help="centroid is wrong on purpose, to show that the check fails")
    parser.add_argument("--step-shift", type=int, default=0,
                        help="lowers mu_f and mu_b by this much, so every tap step is 2^N times larger; "
                             "nonzero is wrong on purpose, to show that the check fails")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    channel = Channel(SNR_DB)
    model = SpeyModel(lms_error=args.lms_error)
    mu_f = (ADAPT_RESET & 0x1F) - args.step_shift
    mu_b = ((ADAPT_RESET >> 8) & 0x1F) - args.step_shift
    if not (0 <= mu_f <= 31 and 0 <= mu_b <= 31):
        parser.error("--step-shift %d takes mu_f or mu_b out of 0 to 31" % args.step_shift)
    model.register_write(ADDRESS_ADAPT, (ADAPT_RESET & ~0x1F1F) | (mu_b << 8) | mu_f)
    errors = {modcod: [0, 0] for modcod in SER_LIMIT}
    misses = []

    print("frame  MODCOD  SER     mean |y| outer")
    for frame in range(FRAMES):
        modcod = (26, 20)[frame % 2]
        samples, sent = channel.frame(rng, modcod, PAYLOAD)
        model.frame_change(modcod)
        context = samples[HEADER - model.context:HEADER]
        symbols = model.run_frame(modcod, context, samples[HEADER:], [(0, 0)] * len(sent), True)

        wrong = sum(1 for symbol, point in zip(symbols, sent) if symbol.point != point)
        outer = set(outer_points(modcod).tolist())
        gain = np.mean([math.hypot(*s.trace["y"]) for s, p in zip(symbols, sent) if p in outer])
        print("%5d  %6d  %.4f  %6.0f" % (frame, modcod, wrong / len(sent), gain))

        if abs(gain - GAIN_TARGET) > GAIN_TOLERANCE * GAIN_TARGET:
            misses.append("frame %d: mean |y| on the outer ring %.0f, outside %d +- %d%%"
                          % (frame, gain, GAIN_TARGET, 100 * GAIN_TOLERANCE))
        if frame >= SETTLING:
            errors[modcod][0] += wrong
            errors[modcod][1] += len(sent)

    for modcod, (wrong, total) in errors.items():
        rate = wrong / total
        print("MODCOD %d: SER %.4f over frames %d to %d, limit %.2f"
              % (modcod, rate, SETTLING, FRAMES - 1, SER_LIMIT[modcod]))
        if rate >= SER_LIMIT[modcod]:
            misses.append("MODCOD %d: SER %.4f at or above %.2f" % (modcod, rate, SER_LIMIT[modcod]))

    for line in misses:
        print("MISS", line)
    print("ADAPTATION %s" % ("FAIL" if misses else "PASS"))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
