import numpy as np

from spey_model import HEADER, IDEAL, OUTER_RADIUS, points, rings

OVERSAMPLE = 4                 # simulation rate, samples per symbol
ROLL_OFF = 0.2
FILTER_SPAN = 8                # symbols each side of the pulse centre
GUARD = 12                     # symbols sent before and after a frame to fill the filters
OUTER_LEVEL = 400.0            # AGC target for the outer ring, in sample LSBs

# T/2-spaced echo profile after the amplifier, main path at index 1
DEFAULT_ECHOES = (0.03 - 0.04j, 1.0, 0.16 + 0.10j, 0.10 - 0.06j, 0.04 + 0.03j)


def root_raised_cosine(roll_off, span, rate):
    t = np.arange(-span * rate, span * rate + 1) / rate
    pulse = np.empty_like(t)
    for k, tk in enumerate(t):
        if abs(tk) < 1e-12:
            pulse[k] = 1 - roll_off + 4 * roll_off / np.pi
        elif abs(abs(tk) - 1 / (4 * roll_off)) < 1e-9:
            pulse[k] = roll_off / np.sqrt(2) * ((1 + 2 / np.pi) * np.sin(np.pi / (4 * roll_off))
                                                + (1 - 2 / np.pi) * np.cos(np.pi / (4 * roll_off)))
        else:
            pulse[k] = (np.sin(np.pi * tk * (1 - roll_off))
                        + 4 * roll_off * tk * np.cos(np.pi * tk * (1 + roll_off))) \
                / (np.pi * tk * (1 - (4 * roll_off * tk) ** 2))
    return pulse / np.sqrt(np.sum(pulse ** 2))


def constellation(modcod):
    """Unit-outer-radius points of a MODCOD, in point order."""
    return np.array([complex(*IDEAL[modcod][p]) for p in range(points(modcod))]) / OUTER_RADIUS


def outer_points(modcod):
    size = rings(modcod)[-1][0]
    return np.arange(points(modcod) - size, points(modcod))


class Channel:
    """Satellite link at T/2: RRC shaping, AM/AM amplifier, echoes, noise, matched filter, AGC."""

    def __init__(self, snr_db=20.0, echoes=DEFAULT_ECHOES, drive=0.22, main_index=1):
        self.snr_db = snr_db
        self.echoes = np.asarray(echoes, dtype=complex)
        self.drive = drive
        self.main_index = main_index
        self.pulse = root_raised_cosine(ROLL_OFF, FILTER_SPAN, OVERSAMPLE)

    @staticmethod
    def amplifier(signal):
        # Saleh AM/AM with alpha 2 and beta 1, so an input of 1.0 gives the saturated output 1.0.
        r = np.abs(signal)
        return signal * 2.0 / (1.0 + r * r)

    def _propagate(self, symbols, noise):
        impulses = np.zeros(len(symbols) * OVERSAMPLE, dtype=complex)
        impulses[::OVERSAMPLE] = symbols
        shaped = np.convolve(impulses, self.pulse) * self.drive
        amplified = self.amplifier(shaped)
        echo = np.zeros(2 * (len(self.echoes) - 1) + 1, dtype=complex)
        echo[::2] = self.echoes
        spread = np.convolve(amplified, echo)
        if noise is not None:
            spread = spread + noise[:len(spread)]
        received = np.convolve(spread, self.pulse)
        delay = 2 * (len(self.pulse) // 2) + 2 * self.main_index
        return received[delay::OVERSAMPLE // 2]

    def frame(self, rng, modcod, length):
        """Returns (I, Q) integer samples of a frame with an L-sample payload and the sent points."""
        count = (length + 1) // 2
        header = rng.integers(0, 4, HEADER // 2)
        sent = rng.integers(0, points(modcod), count)
        guard_before = rng.integers(0, 4, GUARD)
        guard_after = rng.integers(0, points(modcod), GUARD)
        qpsk = constellation(1)
        payload = constellation(modcod)
        symbols = np.concatenate([qpsk[guard_before], qpsk[header], payload[sent], payload[guard_after]])

        clean = self._propagate(symbols, None)
        start = 2 * GUARD
        payload_start = start + HEADER
        at_symbols = clean[payload_start:payload_start + 2 * count:2]
        outer = np.isin(sent, outer_points(modcod))
        gain = OUTER_LEVEL / np.mean(np.abs(at_symbols[outer]))

        signal_power = np.mean(np.abs(at_symbols) ** 2)
        sigma = np.sqrt(signal_power / 10 ** (self.snr_db / 10) / 2)
        size = len(symbols) * OVERSAMPLE + 2 * len(self.pulse) + 2 * len(self.echoes)
        noise = sigma * (rng.standard_normal(size) + 1j * rng.standard_normal(size))
        received = self._propagate(symbols, noise) * gain

        frame = received[start:start + HEADER + length]
        si = np.clip(np.round(frame.real), -512, 511).astype(int)
        sq = np.clip(np.round(frame.imag), -512, 511).astype(int)
        return list(zip(si.tolist(), sq.tolist())), sent.tolist()
