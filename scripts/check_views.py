#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
# The SRAMs' fast view is characterized at -55 C, the cells' at -40 C.
SRAM_CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m55C"}
MODELS = [("func", "slow"), ("func", "typ"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PIN_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# The timer computes in single precision, so two sessions can differ by a few fs at a 25 ns slack.
RESOLUTION = 0.00001

failures = []


def fail(text):
    failures.append(text)
    print(f"check-views: FAIL: {text}")


def note(text):
    print(f"check-views: {text}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
        return None


def stop():
    print(f"check-views: FAIL: {len(failures)} problem{'' if len(failures) == 1 else 's'}")
    sys.exit(1)


# NETLIST PORTS
def netlist_ports(path):
    text = read(path)
    if text is None:
        return {}
    header = re.search(r"^module\s+spey_dfe\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        fail(f"{path} has no module spey_dfe")
        return {}
    names = [name.strip() for name in header.group(1).split(",")]
    body = text[header.end():text.find("endmodule", header.end())]
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if declared != set(names):
        fail(f"{path}: the port list and the declarations differ in {sorted(declared ^ set(names))}")
    return ports


# LEF
def read_lef(path):
    text = read(path)
    if text is None:
        return None
    lef = {"size": None, "pins": {}, "obstructions": {}, "layers": set()}
    pin = None
    section = "top"
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        where = f"{path}:{number}"
        if section == "top":
            if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS", "END"):
                if key == "END" and len(words) > 1 and words[1] == "LIBRARY":
                    section = "done"
                continue
            if key == "MACRO":
                if words[1] != "spey_dfe":
                    fail(f"{where}: macro {words[1]}, not spey_dfe")
                continue
            if key == "SIZE" and len(words) == 4 and words[2] == "BY":
                lef["size"] = (float(words[1]), float(words[3]))
                continue
            if key == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                section = "pin"
                continue
            if key == "OBS":
                section = "obs"
                continue
        elif section == "pin":
            if key == "DIRECTION":
                pin["direction"] = words[1]
                continue
            if key == "USE":
                pin["use"] = words[1]
                continue
            if key in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and len(words) == 2:
                pin[key] = float(words[1])
                continue
            if key in ("PORT", "SHAPE"):
                continue
            if key == "LAYER":
                layer = words[1]
                lef["layers"].add(layer)
                continue
            if key == "RECT" and len(words) == 5:
                pin["shapes"].append((layer, *map(float, words[1:])))
                continue
            if key == "END" and len(words) == 1:
                continue
            if key == "END" and words[1] == pin["name"]:
                lef["pins"][pin["name"]] = pin
                section = "top"
                continue
        elif section == "obs":
            if key == "LAYER":
                layer = words[1]
                lef["layers"].add(layer)
                lef["obstructions"].setdefault(layer, [])
                continue
            if key == "RECT" and len(words) == 5:
                lef["obstructions"][layer].append(tuple(map(float, words[1:])))
                continue
            if key == "END" and len(words) == 1:
                section = "top"
                continue
        elif section == "done":
            fail(f"{where}: text after END LIBRARY")
            return None
        fail(f"{where}: unparsed line '{line.strip()}'")
        return None
    if section != "done":
        fail(f"{path} ends without END LIBRARY")
        return None
    return lef


def check_lef(lef, ports, supply_ports, die):
    width, height = die[2] - die[0], die[3] - die[1]
    if lef["size"] is None or any(abs(a - b) > 0.0005 for a, b in zip(lef["size"], (width, height))):
        fail(f"LEF size {lef['size']} differs from DIE_AREA {width} by {height}")
    else:
        note(f"LEF size {lef['size'][0]} by {lef['size'][1]} um equals DIE_AREA")

    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] == "SIGNAL"}
    supply = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    other = set(lef["pins"]) - set(signal) - set(supply)
    if other:
        fail(f"LEF pins of no known use: {sorted(other)}")
    if set(signal) != set(ports):
        fail(f"LEF signal pins and netlist ports differ: only in the LEF {sorted(set(signal) - set(ports))}, "
             f"only in the netlist {sorted(set(ports) - set(signal))}")
    wrong = [name for name, pin in signal.items() if name in ports and pin["direction"].lower() != ports[name]]
    if wrong:
        fail(f"LEF pin directions differ from the netlist: {wrong}")
    off_edge = []
    for name, pin in signal.items():
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            on_edge = min(x1, y1) <= 0.0005 or x2 >= width - 0.0005 or y2 >= height - 0.0005
            if layer not in PIN_LAYERS or not on_edge:
                off_edge.append(f"{name} {layer}")
    if off_edge:
        fail(f"signal pins off the die's edge or off Metal2 to Metal5: {off_edge[:10]}")
    if not any(pin["shapes"] for pin in signal.values()):
        fail("no signal pin has a shape")
    note(f"LEF: {len(signal)} signal pins equal the netlist's {len(ports)} ports in name and direction, all on the die's edge")

    # Antenna areas, so that the top's router can judge the wire into each pin
    areas = {"INPUT": "ANTENNAGATEAREA", "OUTPUT": "ANTENNADIFFAREA"}
    missing = [name for name, pin in signal.items() if pin.get(areas.get(pin["direction"], ""), 0.0) <= 0.0]
    if missing:
        fail(f"signal pins without {' or '.join(areas.values())}: {len(missing)}, first {sorted(missing)[:5]}")
    else:
        for direction, key in areas.items():
            values = [pin[key] for pin in signal.values() if pin["direction"] == direction]
            if values:
                note(f"LEF: {len(values)} {direction.lower()} pins with {key} {min(values):.4f} to {max(values):.4f} um2")

    expected = {name: SUPPLIES[name] for name in supply_ports if name in SUPPLIES}
    found = {name: pin["use"] for name, pin in supply.items()}
    if found != expected or set(supply_ports) != set(SUPPLIES):
        fail(f"supply pins {found} in the LEF, {sorted(supply_ports)} in the netlist with supplies, expected {SUPPLIES}")
    for name, pin in supply.items():
        layers = {shape[0] for shape in pin["shapes"]}
        if layers != {"TopMetal1"}:
            fail(f"supply pin {name} on {sorted(layers)}, expected TopMetal1 alone")
        else:
            note(f"LEF: supply pin {name} ({pin['use']}) with {len(pin['shapes'])} TopMetal1 straps")

    if sorted(lef["obstructions"]) != OBSTRUCTED:
        fail(f"obstructions on {sorted(lef['obstructions'])}, expected {OBSTRUCTED}")
    for layer, boxes in lef["obstructions"].items():
        if not any(x1 <= 0.0005 and y1 <= 0.0005 and x2 >= width - 0.0005 and y2 >= height - 0.0005
                   for x1, y1, x2, y2 in boxes):
            fail(f"the obstruction on {layer} does not cover the die")
    if "TopMetal2" in lef["layers"]:
        fail("the LEF draws on TopMetal2")
    note(f"LEF: obstructions on {', '.join(sorted(lef['obstructions']))}, nothing on TopMetal2")


# LIBERTY
def read_liberty(path):
    text = read(path)
    if text is None:
        return None
    cell = re.search(r'cell\s*\(\s*"?spey_dfe"?\s*\)', text)
    if not cell:
        fail(f"{path} has no cell spey_dfe")
        return None
    pins = {}
    for match in re.finditer(r'\b(pg_pin|pin)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        kind, name = match.groups()
        depth = 1
        position = match.end()
        while depth and position < len(text):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        body = text[match.end():position]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.M)
        pins[name] = {"kind": kind, "direction": direction.group(1) if direction else None, "body": body}
    if not pins:
        fail(f"{path}: no pins read")
        return None
    return pins


def tree_delay(pins, clock, kind):
    if clock not in pins:
        return None
    values = []
    for arc in re.finditer(r"timing_type\s*:\s*" + kind + r"\s*;(.*?)\n\s*\}\s*\n\s*\}", pins[clock]["body"], re.S):
        values += [float(value) for value in re.findall(r'values\("([-0-9.]+)"\)', arc.group(1))]
    if not values:
        return None
    return min(values) if kind.startswith("min") else max(values)


def clock_to_output(pins, name):
    values = []
    for arc in re.finditer(r"timing_type\s*:\s*rising_edge\s*;(.*?)\n\s*\}\s*\n\s*\}", pins[name]["body"], re.S):
        for table in re.finditer(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", arc.group(1), re.S):
            values += [float(value) for value in re.search(r'values\("([^"]+)"\)', table.group(1)).group(1).split(",")]
    return values


def check_liberty(models, ports):
    delays = {}
    for (mode, corner, side), pins in models.items():
        if pins is None:
            continue
        signal = {name: pin for name, pin in pins.items() if pin["kind"] == "pin"}
        supply = {name for name, pin in pins.items() if pin["kind"] == "pg_pin"}
        if set(signal) != set(ports):
            fail(f"model {mode} {corner} {side}: pins differ from the netlist: {sorted(set(signal) ^ set(ports))[:10]}")
        wrong = [name for name, pin in signal.items() if name in ports and pin["direction"] != ports[name]]
        if wrong:
            fail(f"model {mode} {corner} {side}: directions differ from the netlist: {wrong[:10]}")
        if supply != set(SUPPLIES):
            fail(f"model {mode} {corner} {side}: supply pins {sorted(supply)}, expected {sorted(SUPPLIES)}")
        if side != "max":
            continue
        for clock in ("clk", "ring_clk"):
            latest = tree_delay(pins, clock, "max_clock_tree_path")
            earliest = tree_delay(pins, clock, "min_clock_tree_path")
            if latest is None or earliest is None:
                fail(f"model {mode} {corner}: no clock tree path on {clock}, so the tree's latency is not in the model")
            delays[mode, corner, clock] = (earliest, latest)
    note(f"models: {len(models)} read, pins equal the netlist's ports, VDD and VSS as supply pins")

    # The min library's clock-to-output lies at or below the max library's, load for load.
    for (mode, corner, side), pins in models.items():
        other = models.get((mode, corner, "min"))
        if side != "max" or pins is None or other is None:
            continue
        outputs = [name for name, pin in pins.items() if pin["kind"] == "pin" and pin["direction"] == "output"]
        above = []
        for name in outputs:
            late, early = clock_to_output(pins, name), clock_to_output(other, name)
            if not late or len(late) != len(early):
                fail(f"model {mode} {corner}: {name} has {len(late)} late and {len(early)} early clock-to-output values")
            elif any(low > high for low, high in zip(early, late)):
                above.append(name)
        if above:
            fail(f"model {mode} {corner}: the early clock-to-output exceeds the late one at {above[:5]}")

    # With several corners loaded in one session, every view gets the slow corner's delays.
    for mode in ("func", "shift"):
        order = [corner for corner in ("slow", "typ", "fast") if (mode, corner, "clk") in delays]
        for clock in ("clk", "ring_clk"):
            latest = [delays[mode, corner, clock][1] for corner in order]
            if any(value is None for value in latest):
                continue
            if any(a <= b for a, b in zip(latest, latest[1:])):
                fail(f"{mode} {clock}: the latest tree delay does not fall from slow to fast: {dict(zip(order, latest))}")
    return delays


# TIMING SESSIONS
def libraries(corner, srams, cell_dir, sram_dir, with_srams=True):
    names = [f"{cell_dir}/lib/sg13g2_stdcell_{CORNERS[corner]}.lib"]
    if with_srams:
        names += [f"{sram_dir}/lib/{sram}_{SRAM_CORNERS[corner]}.lib" for sram in srams]
    return names


def run(command, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode


def read_slacks(path):
    rows = {"reference": {}, "port": {}}
    if not Path(path).exists():
        return None
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "reference":
            rows["reference"][words[1]] = [float(value) for value in words[2:5]]
        elif words[0] == "port":
            rows["port"][words[1]] = {"direction": words[2], "role": words[3], "max": float(words[4]),
                                      "min": float(words[5])}
    return rows


def signoff_ports(path):
    ports = {}
    if not Path(path).exists():
        return None
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] == "slack" and words[3] == "1":
            ports[words[5], words[1]] = float(words[4])
    return ports


def session_pair(mode, corner, args, srams, wrapper, out):
    stem = f"{mode}_{corner}"
    sdc = Path(args.views) / f"spey_dfe_{mode}.sdc"
    spef = Path(args.signoff) / "parasitics" / f"{CORNERS[corner]}.spef"
    flat_out = out / f"flat_{stem}.txt"
    model_out = out / f"model_{stem}.txt"
    for path in (flat_out, model_out):
        path.unlink(missing_ok=True)
    flat = {
        "TIMING_KIND": "flat", "TIMING_SDC": str(sdc), "TIMING_OUT": str(flat_out), "TIMING_SPEF": str(spef),
        "TIMING_ODB": args.odb, "TIMING_LIBS": " ".join(libraries(corner, srams, args.cell_dir, args.sram_dir)),
    }
    code = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(args.timing_script)], flat,
               out / f"flat_{stem}.log")
    if code:
        return stem, f"flat session failed ({code}), log {out / f'flat_{stem}.log'}"
    model = {
        "TIMING_KIND": "model", "TIMING_SDC": str(sdc), "TIMING_OUT": str(model_out),
        "TIMING_LIB_MAX": str(Path(args.views) / f"spey_dfe_{stem}_max.lib"),
        "TIMING_LIB_MIN": str(Path(args.views) / f"spey_dfe_{stem}_min.lib"), "TIMING_WRAPPER": str(wrapper),
        "TIMING_REFERENCE": str(flat_out),
        "TIMING_LIBS": " ".join(libraries(corner, srams, args.cell_dir, args.sram_dir, with_srams=False)),
    }
    code = run(["sta", "-no_init", "-no_splash", "-exit", str(args.timing_script)], model, out / f"model_{stem}.log")
    if code:
        return stem, f"model session failed ({code}), log {out / f'model_{stem}.log'}"
    return stem, None


def compare(mode, corner, args, out, tolerance, excluded, required):
    stem = f"{mode}_{corner}"
    flat = read_slacks(out / f"flat_{stem}.txt")
    model = read_slacks(out / f"model_{stem}.txt")
    if flat is None or model is None:
        fail(f"{stem}: no slack table")
        return None
    flat_log = (out / f"flat_{stem}.log").read_text()
    unread = len(re.findall(r"STA-1650", flat_log))
    if unread:
        fail(f"{stem}: {unread} SPEF nets not found in the flat session")

    # The flat session must give sign-off's own slack at every output port.
    tsv = Path(args.signoff) / "timing" / mode / CORNERS[corner] / "sta.tsv"
    reference = signoff_ports(tsv)
    if reference is None:
        fail(f"{stem}: no sign-off report {tsv}")
        return None
    worst_agreement = 0.0
    for (port, side), slack in reference.items():
        if port not in flat["port"]:
            fail(f"{stem}: sign-off's port {port} is missing in the flat session")
            continue
        worst_agreement = max(worst_agreement, abs(flat["port"][port][side] - slack))
    if not reference or worst_agreement > 0.001:
        fail(f"{stem}: flat session and sign-off differ by {worst_agreement:.4f} ns at the outputs ({len(reference)} slacks)")

    if set(flat["port"]) != set(model["port"]):
        fail(f"{stem}: the sessions see different ports: {sorted(set(flat['port']) ^ set(model['port']))}")
        return None
    result = {"compared": 0, "skipped": [], "worst": {}, "low": {}, "high": {}, "agreement": worst_agreement,
              "reference": flat["reference"], "bounded": {},
              "compared_ports": set()}
    for side in ("max", "min"):
        result["worst"][side] = (math.inf, math.inf, "")
        result["low"][side] = (math.inf, "")
        result["high"][side] = (-math.inf, "")
    outside = {"max": [], "min": []}
    for port, row in sorted(flat["port"].items()):
        other = model["port"][port]
        if row["role"] != other["role"]:
            fail(f"{stem}: {port} is {row['role']} flat and {other['role']} in the model")
            continue
        if row["role"] != "data" or (mode, port) in excluded:
            result["skipped"].append(port)
            if (mode, port) in excluded:
                result["bounded"][port] = row["max"]
            continue
        result["compared"] += 1
        result["compared_ports"].add(port)
        for side in ("max", "min"):
            a, b = row[side], other[side]
            if math.isinf(a) or math.isinf(b):
                if a != b:
                    fail(f"{stem}: {port} {side} slack {a} flat, {b} in the model")
                continue
            difference = b - a
            result["low"][side] = min(result["low"][side], (difference, port))
            result["high"][side] = max(result["high"][side], (difference, port))
            if a < result["worst"][side][0]:
                result["worst"][side] = (a, b, port)
            if not tolerance[side][0] - RESOLUTION <= difference <= tolerance[side][1] + RESOLUTION:
                outside[side].append((abs(difference), f"{port} {b:.3f} in the model, {a:.3f} flat ({difference:+.3f})"))
    for side, ports in outside.items():
        if ports:
            worst = "; ".join(text for _, text in sorted(ports, reverse=True)[:3])
            fail(f"{stem}: {len(ports)} ports with {'setup' if side == 'max' else 'hold'} slack off by more than "
                 f"{tolerance[side][0]:+.2f} to {tolerance[side][1]:+.2f} ns, worst: {worst}")
    if result["compared"] == 0:
        fail(f"{stem}: no port compared")
    for required_mode, port in required:
        if required_mode == mode and port not in result["compared_ports"]:
            fail(f"{stem}: {port} has no timed arc to compare")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="flow/config.mk, for DIE_AREA and SRAM_MACROS")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of the same database")
    parser.add_argument("--root", default=str(Path(__file__).resolve().parent.parent))
    parser.add_argument("--out", help="default: VIEWS/check")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--models", default=" ".join(f"{mode}:{corner}" for mode, corner in MODELS))
    # A model may read a port worse than the flat block, never better, and only by a little worse: the
    # arcs are measured at the SDC's driver and load, and a systematic error such as a driver delay
    # counted twice (0.017 ns on clk at slow) must show.
    parser.add_argument("--setup", default="-0.01,0.0", help="model minus flat setup slack allowed, ns")
    parser.add_argument("--hold", default="-0.01,0.0", help="model minus flat hold slack allowed, ns")
    parser.add_argument("--exclude", default="func:rst_n func:ring_rst_n",
                        help="mode:port pairs bounded by set_max_delay alone")
    parser.add_argument("--require", default="shift:scan_en",
                        help="mode:port pairs that must be compared")
    args = parser.parse_args()
    args.cell_dir = f"{os.environ.get('PDK_ROOT', '')}/ihp-sg13g2/libs.ref/sg13g2_stdcell"
    args.sram_dir = f"{os.environ.get('PDK_ROOT', '')}/ihp-sg13g2/libs.ref/sg13g2_sram"
    args.timing_script = Path(args.root) / "scripts/views_timing.tcl"
    views = Path(args.views)
    out = Path(args.out) if args.out else views / "check"
    out.mkdir(parents=True, exist_ok=True)
    models = [tuple(view.split(":")) for view in args.models.split()]
    tolerance = {side: tuple(float(value) for value in text.split(","))
                 for side, text in (("max", args.setup), ("min", args.hold))}

    # FILES
    required = ["spey_dfe.gds", "spey_dfe.v", "spey_dfe_pg.v", "spey_dfe.lef", "spey_dfe_func.sdc", "spey_dfe_shift.sdc"]
    required += [f"spey_dfe_{corner}.spef" for corner in CORNERS]
    required += [f"spey_dfe_{mode}_{corner}_{side}.lib" for mode, corner in models for side in ("max", "min")]
    missing = [name for name in required if not (views / name).is_file() or (views / name).stat().st_size == 0]
    if missing:
        fail(f"missing or empty in {views}: {missing}")
        stop()
    note(f"{len(required)} views in {views}")

    config = read(args.config) or ""
    die_match = re.search(r"^export\s+DIE_AREA\s*=\s*([-0-9. ]+)$", config, re.M)
    sram_match = re.search(r"^SRAM_MACROS\s*=\s*(.+)$", config, re.M)
    if not die_match or not sram_match:
        fail(f"no DIE_AREA or SRAM_MACROS in {args.config}")
        stop()
    die = [float(value) for value in die_match.group(1).split()]
    srams = sram_match.group(1).split()

    # STRUCTURE
    ports = netlist_ports(views / "spey_dfe.v")
    supply_ports = {name for name, direction in netlist_ports(views / "spey_dfe_pg.v").items() if name not in ports}
    if not ports:
        fail("no ports read from the netlist")
        stop()
    lef = read_lef(views / "spey_dfe.lef")
    if lef is None:
        stop()
    check_lef(lef, ports, supply_ports, die)
    libraries_read = {(mode, corner, side): read_liberty(views / f"spey_dfe_{mode}_{corner}_{side}.lib")
                      for mode, corner in models for side in ("max", "min")}
    delays = check_liberty(libraries_read, ports)

    # PORT SLACKS
    wrapper = out / "spey_dfe_top.v"
    names = sorted({re.sub(r"\[\d+\]$", "", port) for port in ports})
    widths = {}
    for port in ports:
        match = re.match(r"(\w+)\[(\d+)\]$", port)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)))
    lines = [f"module spey_dfe_top ({', '.join(names)});"]
    for name in names:
        direction = ports.get(name) or ports[f"{name}[0]"]
        lines.append(f"  {direction} {f'[{widths[name]}:0] ' if name in widths else ''}{name};")
    lines.append(f"  spey_dfe u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    wrapper.write_text("\n".join(lines) + "\n")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(session_pair, mode, corner, args, srams, wrapper, out) for mode, corner in models]
        for job in jobs:
            stem, problem = job.result()
            if problem:
                fail(f"{stem}: {problem}")

    excluded = set(tuple(pair.split(":", 1)) for pair in args.exclude.split())
    must_compare = set(tuple(pair.split(":", 1)) for pair in args.require.split())
    results = {}
    for mode, corner in models:
        result = compare(mode, corner, args, out, tolerance, excluded, must_compare)
        if result:
            results[mode, corner] = result

    # SUMMARY
    table = [f"{'mode':6s} {'corner':6s} {'ports':>5s} {'signoff':>8s} {'setup flat':>10s} {'model':>7s} "
             f"{'hold flat':>9s} {'model':>7s} {'setup diff':>15s} {'hold diff':>15s}"]
    for (mode, corner), result in results.items():
        setup, hold = result["worst"]["max"], result["worst"]["min"]
        spans = [f"{result['low'][side][0]:+.4f}..{result['high'][side][0]:+.4f}" for side in ("max", "min")]
        table.append(f"{mode:6s} {corner:6s} {result['compared']:5d} {result['agreement']:8.4f} {setup[0]:10.3f} "
                     f"{setup[1]:7.3f} {hold[0]:9.3f} {hold[1]:7.3f} {spans[0]:>15s} {spans[1]:>15s}")
    table.append("")
    table.append(f"{'mode':6s} {'corner':6s} {'clock':8s} {'mean':>7s} {'reference late':>14s} {'early':>7s} "
                 f"{'model min':>9s} {'max':>7s}")
    for (mode, corner), result in results.items():
        for clock, (late, early, mean) in sorted(result["reference"].items()):
            earliest, latest = delays.get((mode, corner, clock), (None, None))
            table.append(f"{mode:6s} {corner:6s} {clock:8s} {mean:7.3f} {late:14.3f} {early:7.3f} "
                         f"{earliest if earliest is not None else float('nan'):9.3f} "
                         f"{latest if latest is not None else float('nan'):7.3f}")
    table.append("")
    for (mode, corner), result in results.items():
        bounded = ", ".join(f"{port} {slack:.3f}" for port, slack in sorted(result["bounded"].items()))
        table.append(f"{mode:6s} {corner:6s} flat setup slack of the ports bounded by set_max_delay: {bounded}")
    (out / "summary.txt").write_text("\n".join(table) + "\n")
    print("\n".join(table))
    note(f"tolerance, model minus flat: setup {tolerance['max'][0]:+.2f} to {tolerance['max'][1]:+.2f} ns, "
         f"hold {tolerance['min'][0]:+.2f} to {tolerance['min'][1]:+.2f} ns; not compared: {' '.join(':'.join(pair) for pair in sorted(excluded))}, "
         "clock ports and ports held by case analysis")
    if failures:
        stop()
    note("PASS")


if __name__ == "__main__":
    main()
