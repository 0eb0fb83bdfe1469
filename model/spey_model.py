#!/usr/bin/env python3
import argparse
import sys
from collections import deque
from pathlib import Path

# ARITHMETIC


def sat(value, width):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    return low if value < low else high if value > high else value


def rsh(value, shift):
    return value >> shift


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def csat(a, width):
    return (sat(a[0], width), sat(a[1], width))


def crnd(a, shift):
    return (rnd(a[0], shift), rnd(a[1], shift))


def cadd(a, b):
    return (a[0] + b[0], a[1] + b[1])


def csub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


ZERO = (0, 0)

# CONSTELLATIONS

RADII_16APSK = {18: 1016, 19: 1123, 20: 1164, 21: 1185, 22: 1231, 23: 1245}
RADII_32APSK = {24: (607, 1724), 25: (657, 1787), 26: (690, 1821),
                27: (739, 1877), 28: (744, 1883)}
OUTER_RADIUS = 3200

UNIT = [(16384, 0), (16244, 2139), (15826, 4240), (15137, 6270), (14189, 8192),
        (12998, 9974), (11585, 11585), (9974, 12998), (8192, 14189), (6270, 15137),
        (4240, 15826), (2139, 16244), (0, 16384)]

FIRST_ANGLE = {4: 6, 8: 0, 12: 2, 16: 0}    # in steps of 7.5 degrees
ANGLE_STEP = {4: 12, 8: 6, 12: 4, 16: 3}

TAN = {11.25: 407, 22.5: 848, 30: 1182, 33.75: 1368,
       56.25: 3065, 60: 3547, 67.5: 4944, 78.75: 10296}
BOUNDARIES = {4: (), 8: (22.5, 67.5), 12: (30, 60), 16: (11.25, 33.75, 56.25, 78.75)}
GAIN = {4: 8192, 12: 2731, 16: 2048}


def unit_vector(angle):
    angle %= 48
    turns, rest = divmod(angle, 12)
    if rest == 0 and turns > 0:
        turns, rest = turns - 1, 12
    vector = UNIT[rest]
    for _ in range(turns):
        vector = (-vector[1], vector[0])
    return vector


def rings(modcod):
    """Ring sizes and radii, inner ring first; empty for a discarding MODCOD."""
    if 1 <= modcod <= 11:
        return [(4, OUTER_RADIUS)]
    if 12 <= modcod <= 17:
        return [(8, OUTER_RADIUS)]
    if modcod in RADII_16APSK:
        return [(4, RADII_16APSK[modcod]), (12, OUTER_RADIUS)]
    if modcod in RADII_32APSK:
        inner, middle = RADII_32APSK[modcod]
        return [(4, inner), (12, middle), (16, OUTER_RADIUS)]
    return []


def points(modcod):
    return sum(size for size, _ in rings(modcod))


def ring_of_point(modcod, point):
    first = 0
    for index, (size, _) in enumerate(rings(modcod)):
        if point < first + size:
            return index, point - first
        first += size
    return None, None


def ideal_point(modcod, point):
    ring, k = ring_of_point(modcod, point)
    if ring is None:
        return ZERO
    size, radius = rings(modcod)[ring]
    unit = unit_vector(FIRST_ANGLE[size] + ANGLE_STEP[size] * k)
    return (rnd(radius * unit[0], 14), rnd(radius * unit[1], 14))


IDEAL = [[ideal_point(m, p) for p in range(32)] for m in range(32)]


def is_payload_modcod(modcod):
    return 1 <= modcod <= 28

# SLICER


def thresholds(modcod, centroids):
    layout = rings(modcod)
    sums = []
    first = 0
    for size, _ in layout:
        total = 0
        for p in range(first, first + size):
            ci, cq = rsh(centroids[p][0], 6), rsh(centroids[p][1], 6)
            total += ci * ci + cq * cq
        sums.append(total)
        first += size
    result = [0, 0]
    for j in range(len(layout) - 1):
        result[j] = (sums[j] * GAIN[layout[j][0]] + sums[j + 1] * GAIN[layout[j + 1][0]]) >> 16
    return tuple(result)


def slice_point(z, modcod, ring_thresholds):
    ti, tq = rsh(z[0], 6), rsh(z[1], 6)
    mag = ti * ti + tq * tq
    layout = rings(modcod)
    if len(layout) == 1:
        ring = 0
    elif len(layout) == 2:
        ring = 1 if mag >= ring_thresholds[0] else 0
    else:
        ring = 0 if mag < ring_thresholds[0] else 1 if mag < ring_thresholds[1] else 2

    if ti >= 0 and tq >= 0:
        quadrant = 0
    elif ti < 0 and tq >= 0:
        quadrant = 1
    elif ti < 0:
        quadrant = 2
    else:
        quadrant = 3
    along, across = abs(ti), abs(tq)
    if quadrant in (1, 3):
        along, across = across, along

    size = layout[ring][0]
    passed = sum(1 for beta in BOUNDARIES[size] if across * 2048 >= along * TAN[beta])
    if size == 4:
        k = quadrant
    elif size == 8:
        k = (2 * quadrant + passed) % 8
    elif size == 12:
        k = 3 * quadrant + passed
    else:
        k = (4 * quadrant + passed) % 16
    return sum(s for s, _ in layout[:ring]) + k

# DATAPATH STEPS


def ffe_output(taps, window):
    total = ZERO
    for tap, sample in zip(taps, window):
        total = cadd(total, cmul(tap, sample))
    return csat(crnd(total, 7), 16)


def volterra(x, u_previous, v0, v1):
    """Returns y(n) and u(n)."""
    xi, xq = rsh(x[0], 4), rsh(x[1], 4)
    m = (xi * xi + xq * xq) >> 8
    u = (sat(rsh(x[0] * m, 8), 16), sat(rsh(x[1] * m, 8), 16))
    y = csat(cadd(x, crnd(cadd(cmul(v0, u), cmul(v1, u_previous)), 11)), 16)
    return y, u


def feedback_term(tap, value):
    return csat(crnd(cmul(tap, value), 11), 16)


def centroid_update(c, z, mu_c):
    return csat(cadd(c, (rsh(z[0] - c[0], mu_c), rsh(z[1] - c[1], mu_c))), 16)


def phase_error(z, a):
    return sat(rnd(z[1] * a[0] - z[0] * a[1], 12), 12)

# REGISTERS

ADAPT_RESET = 0x00051211
ADDRESS_ID = 0x0000
ADDRESS_ADAPT = 0x0001
ADDRESS_VOLT0 = 0x0002
ADDRESS_VOLT1 = 0x0003
ADDRESS_FRAME = 0x0004
ADDRESS_COUNT = 0x0005
ADDRESS_CENTROID = 0x8000
NODE = 1
STATUS_DONE = 0x01
STATUS_ERROR = 0x03


def pack_pair(value):
    return ((value[0] & 0xFFFF) << 16) | (value[1] & 0xFFFF)


def unpack_pair(word):
    return (signed(word >> 16, 16), signed(word, 16))


def unpack_coefficient(word):
    return (signed(word, 12), signed(word >> 16, 12))


def pack_coefficient(value):
    return (value[0] & 0xFFF) | ((value[1] & 0xFFF) << 16)


class Settings:
    def __init__(self):
        self.adapt = ADAPT_RESET
        self.volt0 = 0
        self.volt1 = 0

    def copy(self):
        other = Settings()
        other.adapt, other.volt0, other.volt1 = self.adapt, self.volt0, self.volt1
        return other

    @property
    def mu_f(self):
        return self.adapt & 0x1F

    @property
    def mu_b(self):
        return (self.adapt >> 8) & 0x1F

    @property
    def mu_c(self):
        return (self.adapt >> 16) & 0x7

    @property
    def v0(self):
        return unpack_coefficient(self.volt0)

    @property
    def v1(self):
        return unpack_coefficient(self.volt1)

# MODEL


class Symbol:
    __slots__ = ("first", "last", "modcod", "point", "z", "pe", "trace")

    def exp_words(self):
        word = (self.first << 31) | (self.last << 30) | (self.modcod << 25) | (self.point << 20)
        return [word | (self.pe & 0xFFF), pack_pair(self.z)]


class SpeyModel:
    def __init__(self, ffe_taps=6, lms_error="ideal"):
        self.taps = ffe_taps
        self.centre = ffe_taps // 2
        self.context = ffe_taps + (ffe_taps & 1)
        self.lms_error = lms_error
        self.reset()

    def reset(self):
        self.table = [IDEAL[m][p] for m in range(32) for p in range(32)]
        self.w = [ZERO] * self.taps
        self.w[self.centre] = (1024, 0)
        self.b = [ZERO] * 3
        self.c = [ZERO] * 32
        self.P = [ZERO] * 32
        self.shadow = Settings()
        self.active = Settings()
        self.frame_number = 0
        self.applied_at = 0
        self.pending = False
        self.counts = {"dropped": 0, "timeout": 0, "dummy": 0, "malformed": 0}
        self.previous = None
        self.ring_written = set()
        self.ring_thresholds = (0, 0)

    # REGISTER RING

    def register_read(self, address):
        if address == ADDRESS_ID:
            return 0x5DFE0100 | self.taps
        if address == ADDRESS_ADAPT:
            return self.shadow.adapt
        if address == ADDRESS_VOLT0:
            return self.shadow.volt0
        if address == ADDRESS_VOLT1:
            return self.shadow.volt1
        if address == ADDRESS_FRAME:
            return (self.frame_number & 0xFFFF) | ((self.applied_at & 0x7FFF) << 16) | (self.pending << 31)
        if address == ADDRESS_COUNT:
            fields = ("dropped", "timeout", "dummy", "malformed")
            return sum(min(self.counts[name], 255) << (8 * i) for i, name in enumerate(fields))
        if ADDRESS_CENTROID <= address < ADDRESS_CENTROID + 1024:
            return pack_pair(self.table[address - ADDRESS_CENTROID])
        return None

    def register_write(self, address, data):
        if address == ADDRESS_ADAPT:
            self.shadow.adapt = data & 0x00071F1F
        elif address == ADDRESS_VOLT0:
            self.shadow.volt0 = data & 0x0FFF0FFF
        elif address == ADDRESS_VOLT1:
            self.shadow.volt1 = data & 0x0FFF0FFF
        elif ADDRESS_CENTROID <= address < ADDRESS_CENTROID + 1024:
            index = address - ADDRESS_CENTROID
            self.table[index] = unpack_pair(data)
            self.ring_written.add(index)
            return True
        elif address in (ADDRESS_ID, ADDRESS_FRAME, ADDRESS_COUNT):
            # The register table lists these as read-only but names no error for a write, so the
            # write is executed without effect. The cases never write them.
            return True
        else:
            return False
        self.pending = True
        return True

    def ring_access(self, write, node, address, data):
        """Returns bytes 3..6 and the status byte of the returned packet."""
        if node != NODE:
            return data, 0x00
        # A write leaves bytes 3..6 as sent, also with the error status. The cases mask them.
        if write:
            return data, STATUS_DONE if self.register_write(address, data) else STATUS_ERROR
        value = self.register_read(address)
        if value is None:
            return 0, STATUS_ERROR
        return value, STATUS_DONE

    # FRAME CHANGE

    def frame_change(self, modcod):
        if self.previous is not None:
            previous_modcod, skip = self.previous
            if not skip:
                for p in range(32):
                    index = 32 * previous_modcod + p
                    if index not in self.ring_written:
                        self.table[index] = self.c[p]

        self.active = self.shadow.copy()
        self.frame_number += 1
        # FRAME bits 30..16 take the number of the frame whose frame change applied the last
        # written settings, and bit 31 stays set from the write until then.
        if self.pending:
            self.applied_at = self.frame_number
            self.pending = False

        self.ring_written = set()
        self.c = [self.table[32 * modcod + p] for p in range(32)]
        self.ring_thresholds = thresholds(modcod, self.c)
        self.P = [feedback_term(self.b[0], self.c[p]) for p in range(32)]

    # SYMBOL LOOP

    def run_frame(self, modcod, context, payload, control, trace=False):
        """Equalizes one frame after its frame change.

        context holds K samples, payload L samples, control (hold, freeze) per symbol."""
        N, C, K = self.taps, self.centre, self.context
        length = len(payload)
        count = (length + 1) // 2
        settings = self.active
        mu_f, mu_b, mu_c = settings.mu_f, settings.mu_b, settings.mu_c
        v0, v1 = settings.v0, settings.v1
        ideal = IDEAL[modcod]
        ffe_index = [k for k in range(N) if k != C]
        samples = list(context) + list(payload)

        def sample(index):
            return samples[index + K] if index < length else ZERO

        w_late = list(self.w)           # x(n) sees updates j <= n-11
        b_late = list(self.b)           # b2, b3 in T2, T3 see j <= n-5
        b1_late = self.b[0]             # b1 in the refresh by d(n) sees j <= n-2
        c_late = list(self.c)           # c in T2, T3, g sees j <= n-3
        p_late = list(self.P)           # T1 sees refreshes j <= n-4
        queue_w, queue_b, queue_c, queue_p = deque(), deque(), deque(), deque()
        queue_b1 = deque()
        decisions = []
        u_previous = ZERO
        symbols = []

        for n in range(count):
            # state versions
            while queue_w and queue_w[0][0] <= n - 11:
                _, k, value = queue_w.popleft()
                w_late[k] = value
            while queue_b and queue_b[0][0] <= n - 5:
                _, k, value = queue_b.popleft()
                b_late[k] = value
            while queue_c and queue_c[0][0] <= n - 3:
                _, k, value = queue_c.popleft()
                c_late[k] = value
            while queue_b1 and queue_b1[0][0] <= n - 2:
                b1_late = queue_b1.popleft()[1]
            while queue_p and queue_p[0][0] <= n - 4:
                _, k, value = queue_p.popleft()
                p_late[k] = value

            # ffe and volterra
            s = [sample(2 * n + C - k) for k in range(N)]
            x = ffe_output(w_late, s)
            y, u_previous = volterra(x, u_previous, v0, v1)

            # feedback terms
            t1 = p_late[decisions[n - 1]] if n >= 1 else ZERO
            t2 = feedback_term(b_late[1], c_late[decisions[n - 2]]) if n >= 2 else ZERO
            t3 = feedback_term(b_late[2], c_late[decisions[n - 3]]) if n >= 3 else ZERO
            z = csat(csub(csub(csub(y, t1), t2), t3), 16)

            # decision
            d = slice_point(z, modcod, self.ring_thresholds)
            decisions.append(d)
            a = ideal[d]
            hold, freeze = control[n - 4] if n >= 4 else (0, 0)

            # centroid and error
            reference = a if self.lms_error == "ideal" else self.c[d]   # centroid: check only
            if not freeze:
                self.c[d] = centroid_update(self.c[d], z, mu_c)
                queue_c.append((n, d, self.c[d]))
            e = csat(csub(z, reference), 16)

            # tap-one refresh
            refresh = feedback_term(b1_late, self.c[d])
            self.P[d] = refresh
            queue_p.append((n, d, refresh))

            # lms
            i = n % (N + 2)
            updated = None
            if not (hold or freeze):
                if i <= N - 2:
                    k = ffe_index[i]
                    step = crnd(cmul(e, conj(s[k])), mu_f)
                    self.w[k] = csat(csub(self.w[k], step), 12)
                    queue_w.append((n, k, self.w[k]))
                    updated = ("w%d" % k, self.w[k])
                else:
                    j = i - (N - 2)
                    g = c_late[decisions[n - j]] if n >= j else ZERO
                    step = crnd(cmul(e, conj(g)), mu_b)
                    self.b[j - 1] = csat(cadd(self.b[j - 1], step), 12)
                    queue_b.append((n, j - 1, self.b[j - 1]))
                    if j == 1:
                        queue_b1.append((n, self.b[0]))
                    updated = ("b%d" % j, self.b[j - 1])

            # carrier phase error
            pe = phase_error(z, a)

            symbol = Symbol()
            symbol.first = int(n == 0)
            symbol.last = int(n == count - 1)
            symbol.modcod = modcod
            symbol.point = d
            symbol.z = z
            symbol.pe = pe
            symbol.trace = None
            if trace:
                symbol.trace = dict(n=n, x=x, y=y, t1=t1, t1_index=decisions[n - 1] if n else None,
                                    t2=t2, t3=t3, z=z, d=d, e=e, hold=hold, freeze=freeze,
                                    updated=updated, refresh=refresh, pe=pe)
            symbols.append(symbol)

        freeze_last = control[count - 1][1] if count else 0
        self.previous = (modcod, bool(freeze_last) or length % 2 == 1)
        return symbols

# SAMPLE LINK AND PAIRING

HEADER = 180
WINDOW = 320


class Frame:
    def __init__(self):
        self.header = []
        self.payload = []
        self.header_end = False
        self.modcod = None
        self.malformed = False
        self.index = None


def parse_link(samples, events):
    """samples: (idle, sof, eof, i, q) per sample; events: list of (delay, modcod) per sof.

    Returns the released frames in output order and the status counts."""
    frames = []
    counts = {"dropped": 0, "timeout": 0, "dummy": 0, "malformed": 0}
    running = None

    for _, sof, eof, si, sq in samples:
        if sof:
            # smp_sof inside a payload closes it at the sample before. A frame closed this
            # way with an odd remainder is counted as malformed once.
            if running is not None:
                if not running.payload and running.header_end:
                    raise ValueError("smp_sof right after header sample 179 is not modelled")
                running.malformed = True
            running = Frame()
            running.index = len(frames)
            frames.append(running)
        if running is None:
            continue
        if len(running.header) < HEADER:
            running.header.append((si, sq))
            # smp_eof on sample 179 counts as smp_eof in the header, so that frame has no
            # header end and no MODCOD window.
            if eof:
                running.malformed = True
                running = None
            elif len(running.header) == HEADER:
                running.header_end = True
        else:
            running.payload.append((si, sq))
            if eof:
                if len(running.payload) % 2:
                    running.malformed = True
                running = None
    if running is not None:
        raise ValueError("the last frame has no smp_eof")

    if len(events) != len(frames):
        raise ValueError("%d MODCOD groups for %d frames" % (len(events), len(frames)))

    released = []
    for frame, frame_events in zip(frames, events):
        if frame.malformed:
            counts["malformed"] += 1
        if not frame.header_end:
            if frame_events:
                raise ValueError("MODCOD events for a frame whose header never ends")
            continue
        for delay, modcod in frame_events:
            if frame.modcod is None and 1 <= delay <= WINDOW:
                frame.modcod = modcod
            else:
                counts["dropped"] += 1
        if frame.modcod is None:
            counts["timeout"] += 1
        elif not is_payload_modcod(frame.modcod):
            counts["dummy"] += 1
        else:
            released.append(frame)
    return released, counts

# CASE FILES

HEADER_LINE = "// generated by model/gen_cases.py; do not edit"
SYNC_START = 0xFFFF
SYNC_END = 0xFFFE


def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def write_hex(path, words):
    lines = [HEADER_LINE] + ["%08x" % (word & 0xFFFFFFFF) for word in words]
    Path(path).write_text("\n".join(lines) + "\n")


class RingOp:
    def __init__(self, sync, write, node, address, data=0, data_mask=0xFFFFFFFF, status_mask=0xFF):
        self.sync = sync
        self.write = write
        self.node = node
        self.address = address
        self.data = data
        self.data_mask = data_mask
        self.status_mask = status_mask
        self.expected = None
        self.status = None

    def words(self):
        return [(1 << 31) | self.sync,
                (self.write << 31) | (self.node << 24) | self.address,
                self.data, self.expected & self.data_mask, self.data_mask,
                (self.status_mask << 8) | (self.status & self.status_mask)]


def run_case(samples, events, control, ring_ops, ffe_taps=6, lms_error="ideal", trace_frame=None):
    """Runs a whole case and returns (symbols, frames, model); ring ops get their expected values."""
    model = SpeyModel(ffe_taps, lms_error)
    frames, counts = parse_link(samples, events)

    def ring(sync):
        for op in ring_ops:
            if op.sync == sync:
                op.expected, op.status = model.ring_access(op.write, op.node, op.address, op.data)

    for op in ring_ops:
        if op.sync not in (SYNC_START, SYNC_END) and op.sync >= len(frames):
            raise ValueError("ring sync point %d beyond the last output frame" % op.sync)

    ring(SYNC_START)
    symbols = []
    for index, frame in enumerate(frames):
        length = len(frame.payload)
        count = (length + 1) // 2
        frame_control = control[len(symbols):len(symbols) + count]
        if len(frame_control) < count:
            raise ValueError("cr control shorter than the symbols")
        context = frame.header[HEADER - model.context:]
        model.frame_change(frame.modcod)
        # Ring accesses at a sync point reach only the table and the shadow settings, so
        # running them ahead of the frame's symbols gives the same result.
        ring(index)
        trace = trace_frame == "all" or trace_frame == index
        frame.start = dict(thresholds=model.ring_thresholds, w=list(model.w), b=list(model.b),
                           settings=model.active, number=model.frame_number)
        symbols.extend(model.run_frame(frame.modcod, context, frame.payload, frame_control, trace))
        frame.centroids = list(model.c)
    model.counts = counts

    # The last frame is written back only by a later frame change, so its slot still holds
    # the values from before that frame at the end. The cases do not read that slot there.
    ring(SYNC_END)
    return symbols, frames, model


def load_case(folder):
    folder = Path(folder)
    meta = read_hex(folder / "meta.hex")
    smp = read_hex(folder / "smp.hex")
    mc = read_hex(folder / "mc.hex")
    cr = read_hex(folder / "cr.hex")
    ring_words = read_hex(folder / "ring.hex")
    exp = read_hex(folder / "exp.hex")
    samples = [(word >> 24, (word >> 21) & 1, (word >> 20) & 1,
                signed(word >> 10, 10), signed(word, 10)) for word in smp]
    frame_count = sum(s[1] for s in samples)
    events = []
    for k in range(frame_count):
        group = mc[4 * k:4 * k + 4]
        events.append([((w >> 5) & 0xFFFF, w & 0x1F) for w in group if w >> 31])
    control = [((w >> 0) & 1, (w >> 1) & 1) for w in cr]
    ops = []
    for k in range(0, len(ring_words), 6):
        w = ring_words[k:k + 6]
        op = RingOp(w[0] & 0xFFFF, w[1] >> 31, (w[1] >> 24) & 0x3F, w[1] & 0xFFFF, w[2],
                    w[4], (w[5] >> 8) & 0xFF)
        op.file_expected = w[3]
        op.file_status = w[5] & 0xFF
        ops.append(op)
    return meta, samples, events, control, ops, exp

# COMMAND LINE


def format_pair(value):
    return "(%6d,%6d)" % value


def print_trace(symbols, frames, frame_index):
    chosen = [s for s in symbols if s.trace is not None]
    if not chosen:
        print("no output frame %d" % frame_index)
        return
    start = frames[frame_index].start
    settings = start["settings"]
    print("output frame %d (frame number %d), MODCOD %d, %d symbols"
          % (frame_index, start["number"], chosen[0].modcod, len(chosen)))
    print("thresholds T0 %d T1 %d, mu_f %d mu_b %d mu_c %d, v0 %s v1 %s"
          % (start["thresholds"] + (settings.mu_f, settings.mu_b, settings.mu_c,
                                    settings.v0, settings.v1)))
    print("taps at start: w %s, b %s" % (" ".join(format_pair(w) for w in start["w"]),
                                         " ".join(format_pair(b) for b in start["b"])))
    print("hf is the hold and freeze that govern the symbol (sampled at strobe n-4)")
    for s in chosen:
        t = s.trace
        t1_name = "P[%2d]" % t["t1_index"] if t["t1_index"] is not None else "  -  "
        if t["updated"]:
            tap = "%s=%s" % (t["updated"][0], format_pair(t["updated"][1]))
        else:
            tap = "held" + " " * 14
        print("n=%5d x=%s y=%s T1=%s%s T2=%s T3=%s z=%s d=%2d e=%s %s P[%2d]<=%s pe=%5d hf=%d%d"
              % (t["n"], format_pair(t["x"]), format_pair(t["y"]), t1_name, format_pair(t["t1"]),
                 format_pair(t["t2"]), format_pair(t["t3"]), format_pair(t["z"]), t["d"],
                 format_pair(t["e"]), tap, t["d"], format_pair(t["refresh"]), t["pe"],
                 t["hold"], t["freeze"]))


def print_frames(symbols, frames):
    position = 0
    for index, frame in enumerate(frames):
        count = (len(frame.payload) + 1) // 2
        print("output frame %3d: input frame %3d, MODCOD %2d, symbols %6d to %6d"
              % (index, frame.index, frame.modcod, position, position + count - 1))
        position += count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="case folder under tests/cases")
    parser.add_argument("--trace", type=int, help="print every symbol of this output frame")
    parser.add_argument("--frames", action="store_true", help="list the output frames")
    parser.add_argument("--ffe-taps", type=int, default=6)
    parser.add_argument("--lms-error", choices=("ideal", "centroid"), default="ideal",
                        help="centroid is wrong on purpose and only serves the adaptation check")
    args = parser.parse_args()

    meta, samples, events, control, ops, exp = load_case(args.case)
    symbols, frames, model = run_case(samples, events, control, ops, args.ffe_taps,
                                      args.lms_error, args.trace)
    if args.frames:
        print_frames(symbols, frames)
    if args.trace is not None:
        print_trace(symbols, frames, args.trace)

    errors = []
    words = [w for s in symbols for w in s.exp_words()]
    if meta[:5] != [len(samples), sum(s[1] for s in samples), len(ops), len(symbols), len(frames)]:
        errors.append("meta.hex %s does not match the case" % meta[:5])
    if words != exp:
        for k, (mine, theirs) in enumerate(zip(words, exp)):
            if mine != theirs:
                errors.append("exp.hex word %d (symbol %d): model %08x, file %08x"
                              % (k, k // 2, mine, theirs))
                break
        if len(words) != len(exp):
            errors.append("exp.hex has %d words, model %d" % (len(exp), len(words)))
    for k, op in enumerate(ops):
        if (op.expected & op.data_mask) != op.file_expected or \
                (op.status & op.status_mask) != op.file_status:
            errors.append("ring op %d: model %08x/%02x, file %08x/%02x"
                          % (k, op.expected, op.status, op.file_expected, op.file_status))
    for line in errors:
        print("MISMATCH", line)
    print("%s: %d symbols in %d frames, %d ring ops, %s"
          % (args.case, len(symbols), len(frames), len(ops), "mismatch" if errors else "match"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
