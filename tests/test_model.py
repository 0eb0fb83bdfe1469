import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import spey_model as model  # noqa: E402


def test_rounding_and_saturation():
    assert model.rnd(5, 1) == 3
    assert model.rnd(-5, 1) == -2
    assert model.rnd(-6, 2) == -1
    assert model.rnd(6, 2) == 2
    assert model.rsh(-5, 1) == -3
    assert model.rsh(5, 1) == 2
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.sat(2048, 12) == 2047
    assert model.sat(-2049, 12) == -2048


def test_ideal_points():
    assert model.IDEAL[24][0] == (429, 429)
    assert model.IDEAL[26][16] == (3200, 0)
    assert model.IDEAL[26][20] == (0, 3200)
    assert model.IDEAL[12][3] == (-2263, 2263)
    assert model.IDEAL[0][0] == (0, 0)
    assert model.IDEAL[30][5] == (0, 0)
    assert model.IDEAL[4][7] == (0, 0)


def test_thresholds():
    centroids = [(640, 0)] * 4 + [(1920, 0)] * 12 + [(3200, 0)] * 16
    assert model.thresholds(20, centroids) == (500, 0)
    assert model.thresholds(26, centroids) == (500, 1700)


def test_slicer():
    three = (500, 1700)
    assert model.slice_point((3200, 0), 26, three) == 16
    assert model.slice_point((0, 3200), 26, three) == 20
    assert model.slice_point((-1000, -1000), 26, three) == 11
    assert model.slice_point((700, 0), 20, (500, 0)) == 0
    assert model.slice_point((1000, 600), 12, (0, 0)) == 1
    assert model.slice_point((-600, 1000), 12, (0, 0)) == 3
    assert model.slice_point((0, -5), 4, (0, 0)) == 3


def test_volterra():
    y, u = model.volterra((3200, 0), (0, 0), (205, 0), (0, 0))
    assert u == (1950, 0)
    assert y == (3395, 0)
    y, _ = model.volterra((3200, 0), (0, 0), (0, 100), (0, 0))
    assert y == (3200, 95)


def test_phase_error():
    assert model.phase_error((3200, 100), (3200, 0)) == 78
    assert model.phase_error((0, 3200), (3200, 0)) == 2047


def test_registers():
    spey = model.SpeyModel(ffe_taps=8)
    assert spey.ring_access(0, 1, model.ADDRESS_ID, 0) == (0x5DFE0108, 0x01)
    assert spey.ring_access(0, 1, model.ADDRESS_ADAPT, 0) == (0x00051211, 0x01)
    assert spey.ring_access(0, 1, 0x0006, 0) == (0, 0x03)
    assert spey.ring_access(0, 2, model.ADDRESS_ADAPT, 0x11223344) == (0x11223344, 0x00)
    spey.ring_access(1, 1, model.ADDRESS_ADAPT, 0xFFFFFFFF)
    assert spey.ring_access(0, 1, model.ADDRESS_ADAPT, 0) == (0x00071F1F, 0x01)
    assert spey.ring_access(0, 1, model.ADDRESS_FRAME, 0) == (0x80000000, 0x01)
    spey.frame_change(4)
    assert spey.ring_access(0, 1, model.ADDRESS_FRAME, 0) == (0x00010001, 0x01)


def test_pairing_window():
    header = [(0, int(k == 0), 0, 0, 0) for k in range(model.HEADER)]
    frame = header + [(0, 0, int(k == 3), 0, 0) for k in range(4)]
    released, counts = model.parse_link(frame * 4, [[(0, 4)], [(320, 4)], [(321, 4)], [(0, 5), (1, 6)]])
    assert [f.modcod for f in released] == [4, 6]
    assert counts == {"dropped": 3, "timeout": 2, "dummy": 0, "malformed": 0}


def test_frame_rules():
    def frame(payload, eof_at=None):
        words = [(0, int(k == 0), int(k == eof_at), 0, 0) for k in range(model.HEADER)]
        if eof_at is not None:
            return words[:eof_at + 1]
        return words + [(0, 0, int(k == payload - 1), 0, 0) for k in range(payload)]

    cut = frame(10)[:model.HEADER + 6]
    link = frame(0, eof_at=179) + frame(5) + cut + frame(4)
    released, counts = model.parse_link(link, [[], [(9, 4)], [(9, 4)], [(9, 4)]])
    assert [len(f.payload) for f in released] == [5, 6, 4]
    assert counts["malformed"] == 3
