#!/usr/bin/env python3
import argparse
import os
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import spey_model as model  # noqa: E402

RTL = ["rtl/spey_dfe_pkg.sv", "rtl/ihp/clock_gate.sv", "rtl/ihp/sram_1p_256x32.sv",
       "rtl/step_control.sv", "rtl/centroid_store.sv"]
EXTREMES = [-32768, 32767, -32768 + 63, 32767 - 63, -64, 63, 0, -1]


def part(value):
    return value & 0xFFFF


# A threshold the slicer does not use (both with one ring, thr1 with two) is compared with the
# sums the unit forms over entries 0 to 3, 4 to 15 and 16 to 31, the last for 32APSK only.
def unit_thresholds(centroids, three_rings):
    sums = [0, 0, 0]
    for point, (ci, cq) in enumerate(centroids):
        ring = 0 if point < 4 else 1 if point < 16 else 2
        if ring == 2 and not three_rings:
            continue
        sums[ring] += model.rsh(ci, 6) ** 2 + model.rsh(cq, 6) ** 2
    gain = [model.GAIN[4], model.GAIN[12], model.GAIN[16]]
    return ((sums[0] * gain[0] + sums[1] * gain[1]) >> 16,
            (sums[1] * gain[1] + sums[2] * gain[2]) >> 16)


def draw(rng, modcod, kind):
    if kind == 0:
        return [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(32)]
    if kind == 1:
        return [(-32768, -32768)] * 32
    if kind == 2:
        return [(32767, -32768)] * 32
    if kind == 3:
        return [(rng.choice(EXTREMES), rng.choice(EXTREMES)) for _ in range(32)]
    return [(model.sat(i + rng.randint(-400, 400), 16), model.sat(q + rng.randint(-400, 400), 16))
            for i, q in model.IDEAL[modcod]]


def expected(modcod, centroids):
    rings = len(model.rings(modcod))
    unit = unit_thresholds(centroids, rings == 3)
    ref = model.thresholds(modcod, centroids)
    used = rings - 1
    for j in range(used):
        if unit[j] != ref[j]:
            sys.exit(f"thresholds.py: MODCOD {modcod}: the unit's sums give T{j} = {unit[j]}, "
                     f"the model {ref[j]}")
    thr0, thr1 = (ref[j] if j < used else unit[j] for j in range(2))
    # The unit holds T1 as the larger of T0 and T1 (doc/spec.rst, Slicer).
    return thr0, max(thr0, thr1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/checks/thresholds")
    parser.add_argument("--sets", type=int, default=6, help="centroid sets per MODCOD")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    bad = os.environ.get("BAD", "0") not in ("", "0")
    rng = random.Random(args.seed)
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    lines = []
    for modcod in range(1, 29):
        for kind in range(args.sets):
            centroids = draw(rng, modcod, kind % 5)
            thr0, thr1 = expected(modcod, centroids)
            # BAD=1 writes entry 0 as (-32768, -32768) and keeps the expected values, so the check must fail.
            written = [(-32768, -32768)] + centroids[1:] if bad else centroids
            words = " ".join(f"{part(i):04x}{part(q):04x}" for i, q in written)
            lines.append(f"{modcod:02x} {words} {thr0:06x} {thr1:06x}")
    vectors = out / "vectors.hex"
    vectors.write_text("\n".join(lines) + "\n")

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
              kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    binary = out / "thresholds.vvp"
    compile_log = out / "compile.log"
    with open(compile_log, "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "thresholds_tb", "-o", str(binary),
                                 *RTL, *[str(m) for m in models], "tests/checks/thresholds_tb.sv"],
                                cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"thresholds.py: compilation failed, see {compile_log}")
    run = subprocess.run(["vvp", "-n", str(binary), f"+vectors={vectors}"], cwd=ROOT,
                         capture_output=True, text=True)
    report = [line for line in run.stdout.splitlines() if line.startswith("thresholds_tb")]
    print("\n".join(report))
    if run.returncode != 0 or not report or report[-1] != "thresholds_tb: PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
