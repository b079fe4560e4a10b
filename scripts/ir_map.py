#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import signal
import subprocess
import sys

import numpy

import design_reader as reader
from power_workloads import Failure, cell_liberty, run, stop

USAGE = """ir_map.py [--power FIGURES] [--work DIR] [--images DIR] [--feed-step UM]
       ir_map.py --judge FIGURES
       ir_map.py --signoff-top DIR --signoff-slice DIR [--images DIR]
Static IR drop of the top and of the busiest slice at full load, from the activity and the databases of the last
power_workloads.py run, with each macro and each slice at its own power. The top is fed at its bump pins on M9,
the slice from its M6 supply pins: by default at the centre of each M9 pin shape of a bump (one point on each strap
under the pad), with --feed-step at points that far apart along each pin shape, the pad's whole length. Fails where a rail's drop at 1.25 times full load passes its level's share of
the limit, or where the two levels together pass the limit, and writes the maps of both rails of both levels at
1.25 times full load. --judge reads the figures of an earlier run and judges them again. --signoff-top and
--signoff-slice draw the same maps from the node voltages of the sign-off runs' ir check in those folders, at the
power of their own workload, and judge nothing."""

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# the specification's supply at the slow corner and its limits at 1.25 times full load, as a share of the supply
SUPPLY_V = 0.63
LOAD_FACTOR = 1.25
LIMITS = {"top": 0.0225, "slice": 0.0075}
SUM_LIMIT = 0.03
BUMP_PITCH_UM = 50.0
RAILS = ("VDD", "VSS")

MAP_WIDTH = 200
COLOURS = [(0.0, (40, 30, 110)), (0.25, (30, 110, 200)), (0.5, (40, 180, 120)), (0.75, (235, 200, 40)),
           (1.0, (200, 30, 30))]
EMPTY = (60, 60, 60)

def layer_resistance(layer):
    # the first entry of the layer's resistance table in the kit's extraction rules
    path = os.path.join(PLATFORM, "rcx_patterns.rules")
    with reader.open_text(path) as stream:
        lines = stream.read().splitlines()
    heading = f"Metal {layer} RESOVER 0"
    for index, line in enumerate(lines):
        if line.strip() == heading:
            for entry in lines[index + 1:index + 4]:
                words = entry.split()
                if len(words) == 4 and not entry.startswith("DIST"):
                    return float(words[3])
    raise reader.ReadError(f"{path}: no resistance table for metal {layer}")


def analyse(level, work, environment, threads, timeout, item):
    out = os.path.join(work, level)
    os.makedirs(out, exist_ok=True)
    for old in glob.glob(os.path.join(out, "*")):
        os.remove(old)
    log = os.path.join(work, f"{level}.log")
    environment = dict(environment, IR_OUT=out, PLATFORM_DIR=PLATFORM, IR_SUPPLY=str(SUPPLY_V),
                       IR_M8_RESISTANCE=str(layer_resistance(8)), IR_M9_RESISTANCE=str(layer_resistance(9)))
    print(f"analysing {level}, log {log}")
    problem = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads),
                   os.path.join(REPOSITORY, "scripts", "ir_analysis.tcl")], log, environment, timeout)
    if problem:
        raise Failure(f"ir_analysis_of_{level}_{problem},see_{log}")

    reports = {}
    feeds = {}
    unconnected = 0
    annotated = None
    net = None
    with reader.open_text(log) as stream:
        for line in stream:
            text = line.strip()
            match = re.match(r"feeds (\S+) (\d+)$", text)
            if match:
                feeds[match.group(1)] = int(match.group(2))
            match = re.match(r"Annotated (\d+) pin activities", text)
            if match:
                annotated = int(match.group(1))
            if re.search(r"PSM-00(38|39|42)", text):
                unconnected += 1
            match = re.match(r"Net\s*:\s*(\S+)$", text)
            if match:
                net = match.group(1)
                reports[net] = {}
            match = re.match(r"(Total power|Worstcase IR drop|Average IR drop)\s*:\s*(\S+)", text)
            if match and net:
                reports[net][match.group(1)] = float(match.group(2))
    if not annotated:
        raise Failure(f"{log}_shows_no_activity_read")
    item(unconnected == 0, f"connected.{level}", f"{unconnected}_unconnected_warnings", "0")
    if environment["IR_BUMP_PITCH"]:
        for rail in RAILS:
            item(feeds.get(rail, 0) > 0, f"feeds.{level}.{rail}", feeds.get(rail, 0), "above_0")

    figures = {}
    for rail in ("VDD", "VSS"):
        report = reports.get(rail, {})
        if "Worstcase IR drop" not in report or "Total power" not in report:
            raise Failure(f"{log}_has_no_IR_report_for_{rail}")
        figures[rail] = {"drop_v": report["Worstcase IR drop"], "average_v": report.get("Average IR drop"),
                         "power_w": report["Total power"], "voltages": os.path.join(out, f"{rail}.csv")}
    figures["blocks"] = os.path.join(out, "blocks.txt")
    return figures


def read_voltages(path):
    names, xs, ys, values = [], [], [], []
    with reader.open_text(path) as stream:
        header = stream.readline().strip().split(",")
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise reader.ReadError(f"{path}: unexpected header {header}")
        for line in stream:
            words = line.strip().split(",")
            if len(words) != 6:
                raise reader.ReadError(f"{path}: line not read: {line.strip()}")
            names.append(words[0])
            xs.append(float(words[3]))
            ys.append(float(words[4]))
            values.append(float(words[5]))
    if not values:
        raise reader.ReadError(f"{path}: no voltages")
    return names, numpy.array(xs), numpy.array(ys), numpy.array(values)


def read_blocks(path):
    die = None
    blocks = {}
    with reader.open_text(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "die":
                die = tuple(float(word) for word in words[1:5])
            elif words and words[0] == "block":
                blocks[words[1]] = tuple(float(word) for word in words[2:6])
    if die is None:
        raise reader.ReadError(f"{path}: no die line")
    return die, blocks


def colour(shares):
    stops = [stop for stop, _ in COLOURS]
    channels = [numpy.interp(shares, stops, [rgb[index] for _, rgb in COLOURS]) for index in range(3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def write_map(figures, rail, supply, title, path, work):
    names, xs, ys, values = read_voltages(figures[rail]["voltages"])
    die, blocks = read_blocks(figures["blocks"])

    # static drop is linear in the load currents, so the map at 1.25 times full load scales every node alike
    drops = LOAD_FACTOR * ((supply - values) if rail == "VDD" else values)
    scale = MAP_WIDTH / (die[2] - die[0])
    height = int(round((die[3] - die[1]) * scale))
    worst = numpy.full((height, MAP_WIDTH), -1.0)

    # a block draws its whole outline at the drop of its own supply node, and cells mark the pixel they stand in
    by_name = {}
    for name, drop in zip(names, drops):
        by_name[name] = max(by_name.get(name, 0.0), drop)
    for name, box in blocks.items():
        if name in by_name:
            left = int((box[0] - die[0]) * scale)
            right = max(int((box[2] - die[0]) * scale), left + 1)
            bottom = int((box[1] - die[1]) * scale)
            top = max(int((box[3] - die[1]) * scale), bottom + 1)
            worst[height - top:height - bottom, left:right] = by_name[name]
    columns = numpy.clip(((xs - die[0]) * scale).astype(int), 0, MAP_WIDTH - 1)
    rows = numpy.clip(height - 1 - ((ys - die[1]) * scale).astype(int), 0, height - 1)
    numpy.maximum.at(worst, (rows, columns), drops)

    peak = max(float(drops.max()), 1e-9)
    image = colour(numpy.clip(worst, 0, None) / peak)
    image[worst < 0] = EMPTY
    bar = colour(numpy.linspace(1.0, 0.0, height))[:, None, :].repeat(12, axis=1)
    gap = numpy.full((height, 8, 3), 255, dtype=numpy.uint8)
    picture = numpy.concatenate([image, gap, bar], axis=1)

    raw = os.path.join(work, os.path.basename(path).replace(".png", ".ppm"))
    with open(raw, "wb") as stream:
        stream.write(f"P6 {picture.shape[1]} {picture.shape[0]} 255\n".encode())
        stream.write(picture.tobytes())
    command = ["convert", raw, "-background", "white", "-gravity", "east", "-splice", "62x0", "-gravity", "north",
               "-splice", "0x18", "-font", "DejaVu-Sans", "-pointsize", "11", "-fill", "black",
               "-annotate", "+0+2", title, "-gravity", "northeast", "-annotate", "+2+18",
               f"{1e3 * peak:.1f} mV", "-gravity", "northeast", "-annotate", "+2+32", f"{100 * peak / supply:.2f}%",
               "-gravity", "southeast", "-annotate", "+2+0", "0 mV",
               "-set", "comment", "generated by scripts/ir_map.py", "-define", "png:exclude-chunks=date,time", path]
    result = subprocess.run(command, cwd=REPOSITORY, capture_output=True, text=True, timeout=300)
    if result.returncode != 0 or not os.path.isfile(path):
        raise Failure(f"picture_{os.path.basename(path)}_not_written_{result.stderr.strip()[:80]}".replace(" ", "_"))


def measure(options, item):
    with reader.open_text(options.power) as stream:
        power = json.load(stream)
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    databases = power["databases"]
    full = power["workloads"]["workload"]
    lefs = ([os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + reader.platform_lefs()
            + [databases["slice_lef"]])
    for path in lefs + [databases["top_def"], databases["slice_def"]] + list(full["vcd"].values()):
        if not os.path.isfile(os.path.join(REPOSITORY, path)):
            raise reader.ReadError(f"{path}: no such file")
    print(f"database top {databases['top_def']}, slice {databases['slice_def']}, activity of the full-load run")
    print("note: macro and slice powers rest on the specification's SRAM figures, so the drops are estimates")

    # each slice at its own full-load power, cells and macros
    slice_power = {name: full["slices"][name]["cells_mw"] + full["sram_mw"][name] for name in full["slices"]}
    busiest = max(slice_power, key=slice_power.get)
    for name, milliwatts in sorted(slice_power.items()):
        print(f"FIGURE full_load.{name}_mw {milliwatts:.2f}")

    common = {"IR_LEFS": " ".join(lefs), "IR_LIBERTY": " ".join(cell_liberty("TT"))}
    top = analyse("top", work, dict(common, IR_DEF=databases["top_def"], IR_SDC="constraints/koeiachain_nhr.func.sdc",
                                    IR_SPEF=databases.get("top_spef", ""), IR_VCD=full["vcd"]["dut"],
                                    IR_SCOPE="nhr_tb/dut", IR_BUMP_PITCH=str(BUMP_PITCH_UM),
                                    IR_FEED_STEP=str(options.feed_step),
                                    IR_INSTANCE_POWER=" ".join(f"{name} {1e-3 * milliwatts:.6g}"
                                                               for name, milliwatts in slice_power.items())),
                  options.threads, options.timeout, item)

    macros = {label.split("/", 1)[1]: milliwatts for label, milliwatts in full["sram_macro_mw"].items()
              if label.startswith(busiest + "/")}
    print(f"slice level from {busiest}, the busiest slice at full load")
    slice_level = analyse("slice", work, dict(common, IR_DEF=databases["slice_def"],
                                              IR_SDC="constraints/nhr_slice.func.sdc", IR_SPEF=databases["slice_spef"],
                                              IR_VCD=full["vcd"][busiest], IR_SCOPE=f"nhr_tb/dut/{busiest}",
                                              IR_BUMP_PITCH="", IR_FEED_STEP="0",
                                              IR_INSTANCE_POWER=" ".join(f"{name} {1e-3 * milliwatts:.6g}"
                                                                         for name, milliwatts in macros.items())),
                          options.threads, options.timeout, item)

    figures = {"databases": databases, "busiest_slice": busiest, "levels": {"top": top, "slice": slice_level}}
    source = f"own estimate, pad feeds every {options.feed_step:g} um" if options.feed_step else "own estimate"
    figures["feed_step_um"] = options.feed_step
    write_maps(figures["levels"], SUPPLY_V, options.images, work, source)
    return figures


def write_maps(levels, supply, images, work, source):
    images = os.path.abspath(images)
    os.makedirs(images, exist_ok=True)
    for level in ("top", "slice"):
        for rail in RAILS:
            path = os.path.join(images, f"ir_{level}_{rail.lower()}.png")
            title = f"{level} {rail} drop at 1.25 x full load, {source}"
            write_map(levels[level], rail, supply, title, path, work)
            print(f"map {path}")


def read_outline(def_path, lefs, work, level):
    # die and hard macros of a DEF, for the map's outlines
    masters, _ = reader.read_lef(lefs)
    sizes = {master.name: (master.width, master.height) for master in masters.values() if master.is_block()}
    units = None
    die = None
    blocks = {}
    placed = re.compile(r"\s*- (\S+) (\S+) .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)")
    with reader.open_text(def_path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            else:
                match = placed.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = float(match.group(3)) / units, float(match.group(4)) / units
                    blocks[reader.plain_name(match.group(1))] = (x, y, x + width, y + height)
            if line.startswith("NETS"):
                break
    if units is None or die is None:
        raise reader.ReadError(f"{def_path}: no units or die area")
    path = os.path.join(work, f"{level}.blocks.txt")
    with open(path, "w") as stream:
        stream.write("die " + " ".join(f"{value / units:.3f}" for value in die) + "\n")
        for name, box in blocks.items():
            stream.write(f"block {name} " + " ".join(f"{value:.3f}" for value in box) + "\n")
    return path


def from_signoff(options):
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    lefs = ([os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + reader.platform_lefs()
            + [os.path.join(REPOSITORY, "build", "nhr_slice", "views", "nhr_slice.lef")])
    layouts = {"top": os.path.join(REPOSITORY, "build", "koeiachain_nhr", "final", "koeiachain_nhr.def"),
               "slice": os.path.join(REPOSITORY, "build", "nhr_slice", "final", "nhr_slice.def")}
    levels = {}
    supply = None
    for level, folder in (("top", options.signoff_top), ("slice", options.signoff_slice)):
        levels[level] = {"blocks": read_outline(layouts[level], lefs, work, level)}
        for rail in RAILS:
            log = os.path.join(folder, "ir", f"{rail}.log")
            report = {}
            with reader.open_text(log) as stream:
                for line in stream:
                    match = re.match(r"(Total power|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)", line.strip())
                    if match:
                        report[match.group(1)] = float(match.group(2))
            if len(report) < 3:
                raise reader.ReadError(f"{log}: no IR report")
            supply = report["Supply voltage"] if rail == "VDD" else supply
            levels[level][rail] = {"voltages": os.path.join(folder, "ir", f"{rail}.voltage.csv"),
                                   "drop_v": report["Worstcase IR drop"], "power_w": report["Total power"]}
    for level in ("top", "slice"):
        for rail in RAILS:
            entry = levels[level][rail]
            print(f"FIGURE {level}.{rail}.full_load_drop_pct {100 * entry['drop_v'] / supply:.3f}")
            print(f"FIGURE {level}.{rail}.scaled_drop_pct {100 * LOAD_FACTOR * entry['drop_v'] / supply:.3f}")
    for rail in RAILS:
        total = sum(levels[level][rail]["drop_v"] for level in levels)
        print(f"FIGURE sum.{rail}.scaled_drop_pct {100 * LOAD_FACTOR * total / supply:.3f}")
    write_maps(levels, supply, options.images, work, "sign-off power")


def judge(figures, item):
    for level, limit in LIMITS.items():
        for rail in ("VDD", "VSS"):
            entry = figures["levels"][level][rail]
            share = entry["drop_v"] / SUPPLY_V
            print(f"FIGURE {level}.{rail}.full_load_drop_mv {1e3 * entry['drop_v']:.2f}")
            print(f"FIGURE {level}.{rail}.full_load_drop_pct {100 * share:.3f}")
            print(f"FIGURE {level}.{rail}.solver_power_mw {1e3 * entry['power_w']:.1f}")

            # static drop is linear in the load currents, so 1.25 times the power gives 1.25 times the drop
            scaled = LOAD_FACTOR * share
            item(scaled <= limit, f"ir.{level}.{rail}", f"{100 * scaled:.3f}%", f"{100 * limit:.2f}%")

    # the two levels' drops add along the path from a bump to a slice cell
    for rail in RAILS:
        scaled = LOAD_FACTOR * sum(figures["levels"][level][rail]["drop_v"] for level in LIMITS) / SUPPLY_V
        item(scaled <= SUM_LIMIT, f"ir.sum.{rail}", f"{100 * scaled:.3f}%", f"{100 * SUM_LIMIT:.2f}%")


def main(arguments):
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--judge")
    parser.add_argument("--power", default=os.path.join(REPOSITORY, "build", "power", "figures.json"))
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "ir"))
    parser.add_argument("--images", default=os.path.join(REPOSITORY, "doc", "images"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--signoff-top")
    parser.add_argument("--signoff-slice")
    parser.add_argument("--feed-step", type=float, default=0.0)
    options = parser.parse_args(arguments)
    if options.feed_step < 0:
        parser.error("--feed-step is a distance in um, 0 for one feed at the centre of each pin shape")
    if bool(options.signoff_top) != bool(options.signoff_slice):
        parser.error("--signoff-top and --signoff-slice go together")
    signal.signal(signal.SIGTERM, stop)
    passed = 0
    failed = 0

    def item(ok, name, value, limit):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {name} {value} {limit}")
        if ok:
            passed += 1
        else:
            failed += 1

    try:
        if options.signoff_top:
            from_signoff(options)
            return 0
        if options.judge:
            with reader.open_text(options.judge) as stream:
                figures = json.load(stream)
        else:
            figures = measure(options, item)
            with open(os.path.join(os.path.abspath(options.work), "figures.json"), "w") as stream:
                json.dump(figures, stream, indent=1)
        judge(figures, item)
    except (reader.ReadError, Failure, json.JSONDecodeError) as error:
        item(False, "read", str(error).replace(" ", "_"), "readable")
    except (KeyError, TypeError, ValueError) as error:
        item(False, "read", f"figures_incomplete_{type(error).__name__}_{error}".replace(" ", "_"), "readable")

    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"ir_map: {verdict} ({passed} passed, {failed} failed)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
