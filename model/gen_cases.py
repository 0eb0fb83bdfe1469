#!/usr/bin/env python3
import argparse
import math
import sys
from pathlib import Path

import numpy as np

from channel import DEFAULT_ECHOES, Channel, outer_points
from spey_model import (ADAPT_RESET, ADDRESS_ADAPT, ADDRESS_CENTROID, ADDRESS_COUNT, ADDRESS_FRAME,
                        ADDRESS_ID, ADDRESS_VOLT0, ADDRESS_VOLT1, HEADER, IDEAL, SYNC_END, SYNC_START,
                        RingOp, pack_coefficient, pack_pair, parse_link, points, rnd, rsh, run_case,
                        thresholds, unit_vector, write_hex)

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

# A second post-cursor, two symbols after the main path, drives b2 Q past 96 into its upper Booth digits
SECOND_POSTCURSOR = DEFAULT_ECHOES + (0.09j,)

# Ring operation placement in ring.hex word 0, bits 30..28
HELD = 0        # at the first symbol of its frame, with the output held until it returns
TIMED = 1       # last byte a set number of cycles before the MODCOD that starts the next frame's change
FOLLOWING = 2   # sent as soon as the operation before it returns
FREE = 3        # at the first symbol of its frame, output running

ADAPT_OFF = 0x00071F1F


class PlacedOp(RingOp):
    def __init__(self, sync, write, address, data, mode, lead=0):
        super().__init__(sync, write, 1, address, data)
        self.mode = mode
        self.lead = lead

    def words(self):
        words = super().words()
        words[0] |= (self.mode << 28) | (self.lead << 16)
        return words

    def copy(self):
        return PlacedOp(self.sync, self.write, self.address, self.data, self.mode, self.lead)


class Case:
    def __init__(self, name, seed, snr_db=20.0, ffe_taps=6):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.channel = Channel(snr_db)
        self.ffe_taps = ffe_taps
        self.samples = []
        self.events = []
        self.controls = []
        self.sent = []
        self.ring_ops = []
        self.check = None
        self.figures_shown = True

    def frame(self, modcod, length, events=None, gap=0, idle=None, control=None,
              header_eof=None, cut=None, echoes=None, outside=0, payload=None):
        """Appends one frame to the link.

        events: (delay, MODCOD) pairs, by default one at a random delay of 20 to 300 cycles.
        idle: function of the sample index giving the idle cycles before that sample.
        control: function (n, symbols) -> (hold, freeze) for the frame's output symbols.
        header_eof: header sample that carries smp_eof. cut: payload samples sent before the
        next frame's smp_sof interrupts this one (no smp_eof).
        echoes: echo profile of this frame's channel instead of the case's.
        outside: samples sent after smp_eof, outside any frame, with no idle cycle between.
        payload: samples that replace the channel's payload, with no sent points."""
        shape = modcod if 1 <= modcod <= 28 else 1
        channel = self.channel if echoes is None else Channel(self.channel.snr_db, echoes)
        samples, sent = channel.frame(self.rng, shape, length)
        if payload is not None:
            samples = samples[:HEADER] + list(payload)
            sent = []
        if header_eof is not None:
            samples = samples[:header_eof + 1]
        elif cut is not None:
            samples = samples[:HEADER + cut]
        for k, (si, sq) in enumerate(samples):
            wait = gap if k == 0 else 0
            if idle is not None:
                wait += idle(k)
            eof = int(k == len(samples) - 1 and cut is None)
            self.samples.append((min(wait, 255), int(k == 0), eof, si, sq))
        for _ in range(outside):
            si, sq = (int(v) for v in self.rng.integers(-400, 401, 2))
            self.samples.append((0, 0, 0, si, sq))
        if events is None:
            events = [(int(self.rng.integers(20, 301)), modcod)]
        if header_eof is not None:
            events = []
        self.events.append(list(events))
        self.controls.append(control)
        self.sent.append(sent)

    def ring(self, sync, address, data=None, node=1, data_mask=0xFFFFFFFF, status_mask=0xFF):
        write = int(data is not None)
        self.ring_ops.append(RingOp(sync, write, node, address, data or 0, data_mask, status_mask))

    def free(self, frame, address, data=None):
        self.ring_ops.append(PlacedOp(frame, int(data is not None), address, data or 0, FREE))

    def timed(self, frame, lead, address, data=None):
        """The model runs the operation before the change of output frame `frame` and, as the
        alternative, right after it."""
        self.ring_ops.append(PlacedOp(frame - 1, int(data is not None), address, data or 0, TIMED, lead))

    def following(self, frame, address, data=None):
        self.ring_ops.append(PlacedOp(frame, int(data is not None), address, data or 0, FOLLOWING))

    def build(self):
        released, _ = parse_link(self.samples, self.events)
        control = []
        for frame in released:
            count = (len(frame.payload) + 1) // 2
            rule = self.controls[frame.index]
            control.extend(rule(n, count) if rule else (0, 0) for n in range(count))
        symbols, frames, model = run_case(self.samples, self.events, control, self.ring_ops,
                                          self.ffe_taps, trace_frame="all")
        self.symbols, self.frames, self.model, self.control = symbols, frames, model, control
        self.alternatives()

    def alternatives(self):
        """For each timed operation, the ring answers and symbols that change when it lands after
        its frame change instead of before. Each may depend on one timed operation only."""
        self.op_trial = [0] * len(self.ring_ops)
        self.op_other = [0] * len(self.ring_ops)
        self.symbol_trial = [0] * len(self.symbols)
        self.symbol_other = [(0, 0)] * len(self.symbols)
        self.trials = 0
        for index, op in enumerate(self.ring_ops):
            if getattr(op, "mode", HELD) != TIMED:
                continue
            self.trials += 1
            moved = op.copy()
            moved.sync += 1
            others = [other.copy() if isinstance(other, PlacedOp) else
                      RingOp(other.sync, other.write, other.node, other.address, other.data,
                             other.data_mask, other.status_mask) for other in self.ring_ops]
            others[index] = None
            ops = [moved] + [other for other in others if other is not None]
            symbols, _, _ = run_case(self.samples, self.events, self.control, ops, self.ffe_taps)
            if len(symbols) != len(self.symbols):
                raise ValueError("timed operation %d changes the symbol count" % index)
            answers = {id(moved): index}
            answers.update({id(other): k for k, other in enumerate(others) if other is not None})
            changed_reads = 0
            changed_symbols = 0
            for other in ops:
                k = answers[id(other)]
                base = self.ring_ops[k]
                if (other.expected & other.data_mask, other.status) == \
                        (base.expected & base.data_mask, base.status):
                    continue
                if other.status != base.status or self.op_trial[k]:
                    raise ValueError("ring operation %d depends on timed operation %d and another" % (k, index))
                self.op_trial[k] = index + 1
                self.op_other[k] = other.expected & other.data_mask
                changed_reads += 1
            for n, (mine, base) in enumerate(zip(symbols, self.symbols)):
                if mine.exp_words() == base.exp_words():
                    continue
                if self.symbol_trial[n]:
                    raise ValueError("symbol %d depends on timed operation %d and another" % (n, index))
                self.symbol_trial[n] = index + 1
                self.symbol_other[n] = tuple(mine.exp_words())
                changed_symbols += 1
            if not changed_reads or (op.write and not changed_symbols):
                raise ValueError("timed operation %d changes %d ring answers and %d symbols"
                                 % (index, changed_reads, changed_symbols))

    def write(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)
        meta = [len(self.samples), len(self.events), len(self.ring_ops), len(self.symbols), len(self.frames)]
        if self.trials:
            meta.append(self.trials)
            words = [w for pair in zip(self.op_trial, self.op_other) for w in pair]
            for trial, other in zip(self.symbol_trial, self.symbol_other):
                words.extend((trial,) + other)
            write_hex(folder / "alt.hex", words)
        write_hex(folder / "meta.hex", meta)
        write_hex(folder / "smp.hex", [(idle << 24) | (sof << 21) | (eof << 20)
                                       | ((si & 0x3FF) << 10) | (sq & 0x3FF)
                                       for idle, sof, eof, si, sq in self.samples])
        mc = []
        for frame_events in self.events:
            group = [(1 << 31) | (delay << 5) | modcod for delay, modcod in frame_events]
            mc.extend(group + [0] * (4 - len(group)))
        write_hex(folder / "mc.hex", mc)
        write_hex(folder / "cr.hex", [(freeze << 1) | hold for hold, freeze in self.control])
        write_hex(folder / "ring.hex", [w for op in self.ring_ops for w in op.words()])
        write_hex(folder / "exp.hex", [w for s in self.symbols for w in s.exp_words()])

    def figures(self):
        """Symbol error rate against the sent points and mean |y| on the outer ring, per frame."""
        rows = []
        position = 0
        for frame in self.frames:
            count = (len(frame.payload) + 1) // 2
            symbols = self.symbols[position:position + count]
            position += count
            sent = self.sent[frame.index]
            errors = sum(1 for s, p in zip(symbols, sent) if s.point != p)
            outer = set(outer_points(frame.modcod).tolist())
            gains = [math.hypot(*s.trace["y"]) for s, p in zip(symbols, sent) if p in outer] or [0.0]
            drift = max(math.hypot(c[0] - a[0], c[1] - a[1])
                        for c, a in zip(frame.centroids, IDEAL[frame.modcod][:points(frame.modcod)]))
            rows.append((frame.modcod, count, errors / count, float(np.mean(gains)), drift))
        return rows

# CASES


def random_idle(rng, probability, longest):
    def idle(k):
        return int(rng.integers(1, longest + 1)) if rng.random() < probability else 0
    return idle


def bursts(rng, rate, longest):
    """Random hold and freeze bursts over a frame's symbols."""
    def rule_factory():
        state = {}

        def rule(n, count):
            if n == 0:
                state.clear()
                state["left"] = 0
                state["value"] = (0, 0)
            if state["left"] == 0:
                if rng.random() < rate:
                    kind = int(rng.integers(1, 4))
                    state["value"] = (kind & 1, kind >> 1)
                    state["left"] = int(rng.integers(1, longest + 1))
                else:
                    state["value"] = (0, 0)
                    state["left"] = 1
            state["left"] -= 1
            return state["value"]
        return rule
    return rule_factory


def case_workload():
    case = Case("workload", 101)
    plan = [(4, 1600), (13, 1200), (20, 1800), (26, 2000), (8, 1000), (16, 1400), (22, 2000), (28, 1800)]
    for modcod, length in plan:
        case.frame(modcod, length)
    case.ring(SYNC_END, ADDRESS_COUNT)
    case.ring(SYNC_END, ADDRESS_FRAME)
    return case


def case_mixed():
    case = Case("mixed", 202)
    rng = case.rng
    idle = random_idle(rng, 0.05, 6)
    control = bursts(rng, 0.03, 12)
    plan = [(5, 1600), (25, 1200), (19, 800), (15, 600), (27, 1000), (21, 700), (3, 500), (24, 900)]
    for k, (modcod, length) in enumerate(plan):
        case.frame(modcod, length, gap=int(rng.integers(0, 200)), idle=idle,
                   control=control() if k >= 1 else None)
    case.frame(2, 1600, gap=int(rng.integers(0, 200)), idle=idle, echoes=SECOND_POSTCURSOR)
    case.ring(SYNC_START, ADDRESS_ADAPT)
    # Point 28 of 32APSK lies at 270 degrees, so its Q is always negative; a positive value
    # written here makes the sign bit of that working centroid matter in the next frame.
    case.ring(0, centroid(25, 28), pack_pair((-40, 1500)))
    case.ring(1, ADDRESS_ADAPT, 0x0004100E)
    case.ring(1, ADDRESS_FRAME)
    case.ring(2, ADDRESS_VOLT0, pack_coefficient((150, -20)))
    case.ring(3, ADDRESS_VOLT1, pack_coefficient((-40, 12)))
    case.ring(3, ADDRESS_VOLT0)
    case.ring(5, ADDRESS_ADAPT, 0x00051211)
    case.ring(6, ADDRESS_FRAME)
    case.ring(SYNC_END, ADDRESS_FRAME)
    case.ring(SYNC_END, ADDRESS_COUNT)
    return case


def case_frame_errors():
    case = Case("frame_errors", 303)
    case.frame(4, 400, events=[(50, 4)])
    case.frame(0, 300, events=[(40, 0)])
    case.frame(30, 300, events=[(60, 30)])
    case.frame(6, 300, events=[])
    case.frame(20, 600, events=[(30, 20), (60, 13)])
    case.frame(26, 600, events=[(320, 26)])
    case.frame(26, 300, events=[(321, 26)])
    case.frame(4, 400, events=[(0, 12), (40, 4)])
    case.frame(20, 501, events=[(35, 20)])
    case.frame(9, 400, header_eof=100)
    case.frame(20, 800, events=[(45, 20)], cut=400)
    case.frame(4, 400, events=[(25, 4)])
    case.ring(SYNC_END, ADDRESS_COUNT)
    case.ring(SYNC_END, ADDRESS_FRAME)
    return case


def case_short_frames():
    case = Case("short_frames", 404)
    plan = [2, 2, 13, 13, 18, 4, 14, 19, 7, 12, 20, 3]
    for k, modcod in enumerate(plan):
        case.frame(modcod, 100, events=[] if k == 5 else [(20, modcod)])
    case.ring(SYNC_END, ADDRESS_COUNT)
    return case


def case_drain():
    case = Case("drain", 505)

    def idle_header(k):
        return 255 if k < 5 else 0
    case.frame(18, 600, events=[(60, 18)])
    case.frame(0, 400, events=[(30, 0)], idle=idle_header)
    case.frame(7, 400, events=[(90, 7)], gap=255)

    # odd payload with samples outside frames right after it, then a header that stalls
    case.frame(20, 401, events=[(40, 20)], outside=3)
    case.frame(0, 400, events=[(30, 0)], idle=idle_header)
    case.ring(SYNC_END, ADDRESS_COUNT)
    return case


def centroid(modcod, point):
    return ADDRESS_CENTROID + 32 * modcod + point


def nudged(modcod, point, di, dq):
    ideal = IDEAL[modcod][point]
    return pack_pair((ideal[0] + di, ideal[1] + dq))


def case_ring():
    case = Case("ring", 606)
    for modcod, length in [(14, 800), (22, 800), (14, 800), (22, 600), (26, 800), (9, 400)]:
        case.frame(modcod, length)

    # settings and status after reset
    for address in (ADDRESS_ID, ADDRESS_ADAPT, ADDRESS_VOLT0, ADDRESS_VOLT1, ADDRESS_FRAME,
                    ADDRESS_COUNT, 0x0006, 0x7FFF, 0x8400):
        case.ring(SYNC_START, address)
    case.ring(SYNC_START, 0x0010, 0x12345678, data_mask=0)
    case.ring(SYNC_START, ADDRESS_ADAPT, node=2)
    case.ring(SYNC_START, ADDRESS_VOLT0, 0x0ABC0123, node=5)
    case.ring(SYNC_START, centroid(14, 3))
    case.ring(SYNC_START, centroid(22, 5), nudged(22, 5, -90, 60))
    case.ring(SYNC_START, centroid(22, 5))

    # write to the running slot, skipped by its write-back
    case.ring(0, ADDRESS_FRAME)
    case.ring(0, centroid(14, 2), nudged(14, 2, 120, -150))
    case.ring(0, centroid(14, 2))
    case.ring(0, centroid(14, 5))

    case.ring(1, centroid(14, 2))
    case.ring(1, centroid(14, 5))
    case.ring(1, ADDRESS_ADAPT, 0x0003100D)
    case.ring(1, ADDRESS_FRAME)
    case.ring(1, ADDRESS_ADAPT)
    case.ring(1, centroid(22, 5))

    case.ring(2, ADDRESS_FRAME)
    case.ring(2, centroid(22, 5))
    case.ring(2, centroid(22, 11))
    case.ring(2, centroid(14, 2))

    case.ring(3, ADDRESS_VOLT0, pack_coefficient((64, 0)))
    case.ring(3, ADDRESS_VOLT0)
    case.ring(3, ADDRESS_FRAME)

    # write-back of every row and bank
    for point in range(32):
        case.ring(5, centroid(26, point))

    case.ring(SYNC_END, ADDRESS_COUNT)
    case.ring(SYNC_END, ADDRESS_FRAME)
    case.ring(SYNC_END, centroid(14, 2))
    case.ring(SYNC_END, centroid(14, 5))
    return case


def case_carrier():
    case = Case("carrier", 707)
    rng = case.rng
    control = bursts(rng, 0.04, 10)

    def ending(tail, rule):
        def combined(n, count):
            value = rule(n, count)
            return tail.get(count - 1 - n, value)
        return combined
    freeze_last = {0: (0, 1), 1: (1, 0), 2: (0, 1)}
    hold_last = {0: (1, 0), 1: (1, 0), 2: (0, 0)}
    freeze_before_last = {0: (0, 0), 1: (0, 1), 2: (0, 1), 3: (1, 1)}
    case.frame(20, 1000, control=ending(freeze_last, control()))
    case.frame(9, 600, control=ending(hold_last, control()))
    case.frame(20, 800, control=ending(freeze_before_last, control()))
    case.frame(9, 600, control=ending({0: (1, 1)}, control()))
    case.frame(20, 600, control=control())
    for point in (0, 4, 9):
        case.ring(1, centroid(20, point))
        case.ring(3, centroid(20, point))
    for point in (1, 2):
        case.ring(2, centroid(9, point))
        case.ring(4, centroid(9, point))
    return case


def case_backpressure():
    case = Case("backpressure", 808)
    plan = [(11, 1200, 320), (17, 800, 250), (23, 1000, 320), (28, 600, 100),
            (1, 400, 320), (15, 1200, 200), (21, 800, 320), (26, 1000, 300)]
    for modcod, length, delay in plan:
        case.frame(modcod, length, events=[(delay, modcod)])
    case.ring(SYNC_END, ADDRESS_COUNT)
    return case


def case_reset_table():
    case = Case("reset_table", 909)

    # The first payload ends long before its MODCOD, so the second frame's header is on the link while
    # the first frame waits, paired, for its read. The testbench asserts rst_n in that state.
    case.frame(22, 100, events=[(160, 22)])
    case.frame(26, 600, events=[(70, 26)])
    case.frame(13, 400, events=[(90, 13)])
    case.ring(SYNC_END, ADDRESS_FRAME)
    case.ring(SYNC_END, ADDRESS_COUNT)
    return case


def frozen_last(n, count):
    return (0, int(n == count - 1))


def case_frame_register():
    case = Case("frame_register", 1111)
    case.figures_shown = False
    volt0 = (0x0B500384, 0x02BC0A24)
    volt1 = (pack_coefficient((-200, 300)), pack_coefficient((250, -150)))

    # A long frame, then a short one that waits 150 cycles for its MODCOD, so that the MODCOD
    # starts its frame change. The short frame's write-back is skipped, so that both outcomes of
    # a timed write leave the same table behind.
    def pair(writes=(), short=20):
        case.frame(4, 100, events=[(1, 4)])
        long_frame = len(case.events) - 1
        case.free(long_frame, ADDRESS_FRAME)
        for address, value in writes:
            case.free(long_frame, address, value)
        case.frame(13, short, events=[(150, 13)], gap=255, control=frozen_last)
        return long_frame + 1

    case.ring(SYNC_START, ADDRESS_ADAPT, ADAPT_OFF)
    case.ring(SYNC_START, ADDRESS_VOLT0, volt0[0])

    # settings write at the settings step
    for trial, lead in enumerate(range(18, 3, -1)):
        short = pair()
        case.timed(short, lead, ADDRESS_VOLT0, volt0[(trial + 1) % 2])

    # second write while a pending one is copied
    for trial, lead in enumerate(range(16, 3, -1)):
        short = pair([(ADDRESS_VOLT1, volt1[trial % 2])], short=200)
        case.timed(short, lead, ADDRESS_VOLT0, volt0[trial % 2])
        case.following(short, ADDRESS_FRAME)

    # FRAME read across the frame change
    pair([(ADDRESS_VOLT1, volt1[0])])
    for trial, lead in enumerate(range(18, 1, -1)):
        short = pair([(ADDRESS_VOLT1, volt1[(trial + 1) % 2])])
        case.timed(short, lead, ADDRESS_FRAME)

    case.frame(4, 100, events=[(1, 4)])
    case.free(len(case.events) - 1, ADDRESS_FRAME)
    case.ring(SYNC_END, ADDRESS_FRAME)
    case.ring(SYNC_END, ADDRESS_COUNT)
    return case


def ring_points(radius, first, step, count):
    units = [unit_vector(first + step * k) for k in range(count)]
    return [(rnd(radius * ui, 14), rnd(radius * uq, 14)) for ui, uq in units]


def spread_points(rng, limits, count):
    """Slicer inputs t = rsh(z, 6) at random angles, a quarter each with |t|2 below, between and above the
    two thresholds, and the rest on the last value below and the first value at or above each threshold."""
    low, high = sorted(limits)
    pairs = {}
    for i in range(-64, 64):
        for q in range(-64, 64):
            pairs.setdefault(i * i + q * q, []).append((i, q))
    reachable = sorted(pairs)
    edges = [max(m for m in reachable if m < limit) for limit in (low, high)]
    edges += [min(m for m in reachable if m >= limit) for limit in (low, high)]
    targets = [int(v) for v in rng.integers(0, low, count // 4)]
    targets += [int(v) for v in rng.integers(low, high, count // 4)]
    targets += [int(v) for v in rng.integers(high, 7800, count // 4)]
    targets = [min(m for m in reachable if m >= target) for target in targets]
    targets += [edges[k % 4] for k in range(count - len(targets))]
    chosen = [pairs[target][int(rng.integers(0, len(pairs[target])))] for target in targets]
    return [chosen[k] for k in rng.permutation(len(chosen))]


def slicer_payload(rng, limits, count):
    """With the taps and the Volterra coefficients at reset, each even sample s gives z = 8 s."""
    payload = []
    for ti, tq in spread_points(rng, limits, count):
        payload.append((8 * ti + int(rng.integers(0, 8)), 8 * tq + int(rng.integers(0, 8))))
        payload.append((0, 0))
    return payload


def case_slicer_rings():
    case = Case("slicer_rings", 1212)
    case.check = check_slicer_rings
    case.figures_shown = False
    rng = case.rng

    # The inner ring lies outside the outer one, so T0 comes above T1
    inverted = {24: ring_points(4000, 6, 12, 4) + ring_points(1800, 2, 4, 12) + ring_points(3200, 0, 3, 16),
                27: ring_points(4200, 6, 12, 4) + ring_points(900, 2, 4, 12) + ring_points(2600, 0, 3, 16)}
    limits = {24: thresholds(24, inverted[24]), 25: thresholds(25, IDEAL[25]), 27: thresholds(27, inverted[27])}

    # With both tap steps at 31 no tap moves, so the last frame still starts from the reset taps
    case.ring(SYNC_START, ADDRESS_ADAPT, ADAPT_OFF)
    for modcod, values in inverted.items():
        for point, value in enumerate(values):
            case.ring(SYNC_START, centroid(modcod, point), pack_pair(value))
    for modcod in (24, 25, 27):
        case.frame(modcod, 240, events=[(5, modcod)], payload=slicer_payload(rng, limits[modcod], 120),
                   control=frozen_last)

    # Settings and taps at reset values for the last frame, which opens with z = (-2040, 2040)
    case.ring(2, ADDRESS_ADAPT, ADAPT_RESET)
    qpsk = [(-255, 255)] + [(int(rng.choice((-255, 255))), int(rng.choice((-255, 255)))) for _ in range(99)]
    case.frame(24, 100, events=[(5, 24)], payload=qpsk)
    case.ring(SYNC_END, ADDRESS_FRAME)
    return case


def check_slicer_rings(case):
    """The first three frames reach every ring region and both sides of each threshold."""
    orders = [frame.start["thresholds"][0] > frame.start["thresholds"][1] for frame in case.frames]
    if orders != [True, False, True, True]:
        raise ValueError("slicer_rings: threshold orders %s" % orders)
    position = 0
    for frame in case.frames[:3]:
        count = (len(frame.payload) + 1) // 2
        low, high = sorted(frame.start["thresholds"])
        symbols = case.symbols[position:position + count]
        magnitudes = [rsh(s.z[0], 6) ** 2 + rsh(s.z[1], 6) ** 2 for s in symbols]
        regions = [sum(1 for m in magnitudes if (m >= low) + (m >= high) == r) for r in range(3)]
        near = [sum(1 for m in magnitudes if limit - 40 <= m < limit) for limit in (low, high)]
        near += [sum(1 for m in magnitudes if limit <= m < limit + 40) for limit in (low, high)]
        if min(regions) < 10 or min(near) < 1:
            raise ValueError("slicer_rings frame %d: %s symbols by region, %s by threshold"
                             % (frame.index, regions, near))
        position += count
    first = case.symbols[position]
    if first.z != (-2040, 2040) or first.point != 1 or case.frames[3].start["thresholds"] != (2378, 1661):
        raise ValueError("slicer_rings: last frame opens with z %s, point %d" % (first.z, first.point))


BUILDERS = {
    "workload": case_workload,
    "mixed": case_mixed,
    "frame_errors": case_frame_errors,
    "short_frames": case_short_frames,
    "drain": case_drain,
    "ring": case_ring,
    "carrier": case_carrier,
    "backpressure": case_backpressure,
    "reset_table": case_reset_table,
    "frame_register": case_frame_register,
    "slicer_rings": case_slicer_rings,
}


def write_ideal():
    write_hex(CASES / "ideal.hex", [pack_pair(IDEAL[m][p]) for m in range(32) for p in range(32)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--ffe-taps", type=int, default=6, help="FFE_TAPS of the RTL under test")
    args = parser.parse_args()
    names = args.names or list(BUILDERS)
    CASES.mkdir(parents=True, exist_ok=True)
    write_ideal()
    for name in names:
        case = BUILDERS[name]()
        case.ffe_taps = args.ffe_taps
        case.build()
        if case.check:
            case.check(case)
        case.write()
        print("%-13s %6d samples %3d frames in, %3d out, %6d symbols, %2d ring ops"
              % (name, len(case.samples), len(case.events), len(case.frames),
                 len(case.symbols), len(case.ring_ops)))
        for modcod, count, ser, gain, drift in case.figures() if case.figures_shown else []:
            print("    MODCOD %2d  %5d symbols  SER %.4f  mean |y| outer %4.0f  centroid drift %3.0f"
                  % (modcod, count, ser, gain, drift))
    return 0


if __name__ == "__main__":
    sys.exit(main())
