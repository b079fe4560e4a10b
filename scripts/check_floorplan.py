#!/usr/bin/env python3
import argparse
import os
import re
import sys
import traceback

import design_reader as reader

USAGE = """check_floorplan.py [--lef FILE ...] LEVEL DEF [SETTINGS ...]
Reads the placed (or routed) DEF of LEVEL (nhr_slice or koeiachain_nhr), the ASAP7 cell and SRAM LEFs for
cell sizes and pin directions (--lef adds a view; the top reads build/nhr_slice/views/nhr_slice.lef unless
--lef is given), and the flow's settings (make includes or Tcl stage scripts) for the routing layers and the
macro halo. Holds the design to the floorplan and scan targets: utilization, die aspect, macro columns and
orientation, keep-outs, pin sides and layers, channels, scan chains and routing layers."""

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICE_LEF = os.path.join(REPOSITORY, "build", "nhr_slice", "views", "nhr_slice.lef")

UTILIZATION_PERCENT = 66.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01
CHANNEL_LIMIT = 10.0
CHAIN_SPREAD = 0.20
MIDDLE_SHARE = 0.60
CLOCK_HEIGHT_TOLERANCE = 0.02
SLICE_PIN_LAYERS = {"M2", "M4"}
EDGE_SLACK = 0.01
SITE_WIDTH = 0.054

LEVELS = {
    "nhr_slice": {"chains": 4, "top_layer": 5},
    "koeiachain_nhr": {"chains": 8, "top_layer": 7},
}

# slice macro columns from the west by their 256x128 macro, with one 256x64 macro below it in columns 1 to 6;
# the two low list macros share channel 2-3 and the two high ones channel 4-5 (specification, Slice floorplan)
SLICE_COLUMNS = ["u_tunnel", "u_list_pair0_low", "u_list_pair1_low", "u_list_pair0_high", "u_list_pair1_high",
                 "u_exp_low", "u_exp_high"]
SLICE_LOWER = ["u_nhg_bank0", "u_nhg_bank1", "u_nhg_bank2", "u_nhg_bank3", "u_adj_bank0", "u_adj_bank1"]
SLICE_COUNT = 8

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, passed, name, value, limit):
        print(f"{'PASS' if passed else 'FAIL'} {name} {value} {limit}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def detail(self, text):
        print(f"  {text}")


# settings

def read_settings(paths):
    layers = {}
    halos = {}
    for path in paths:
        read_setting_file(path, layers, halos)
    where = ", ".join(paths)
    if not layers:
        raise reader.ReadError(f"{where}: no signal or clock layer setting")
    top = 0
    for name, value in layers.items():
        numbers = re.findall(r"\bM(\d+)\b", value)
        if not numbers or "$" in value:
            raise reader.ReadError(f"{where}: {name} = {value} does not name its layers")
        top = max(top, max(int(number) for number in numbers))
    halo = None
    if len(set(halos.values())) > 1:
        raise reader.ReadError(f"{where}: macro halo set to {sorted(set(halos.values()))}")
    if halos:
        value = next(iter(halos.values()))
        try:
            halo = float(value)
        except ValueError:
            raise reader.ReadError(f"{where}: macro halo {value} is not a number")
    return top, sorted(layers), halo


def read_setting_file(path, layers, halos):
    with reader.open_text(path) as stream:
        text = stream.read()
    text = text.replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        match = re.match(r"\s*(?:export\s+|override\s+)?(\w*(?:SIGNAL|CLOCK)_LAYERS)\s*(?::{1,2}=|\?=|=)\s*(.*?)\s*$", line)
        if match:
            layers[match.group(1)] = match.group(2)
        match = re.match(r"\s*set\s+(?:::env\()?(\w*(?:SIGNAL|CLOCK)_LAYERS)\)?\s+(\S+)", line)
        if match:
            layers[match.group(1)] = match.group(2)
        if re.match(r"\s*set_routing_layers\b", line):
            for match in re.finditer(r"-(signal|clock)\s+(\S+)", line):
                layers[f"{os.path.basename(path)} set_routing_layers -{match.group(1)}"] = match.group(2)
        match = re.match(r"\s*(?:export\s+|override\s+)?(\w*MACRO_HALO)\s*(?::{1,2}=|\?=|=)\s*(\S+)\s*$", line)
        if match:
            halos[match.group(1)] = match.group(2)
        match = re.match(r"\s*set\s+(?:::env\()?(\w*MACRO_HALO)\)?\s+(\S+)", line)
        if match:
            halos[match.group(1)] = match.group(2)


# geometry

def covered(box, rects):
    # every piece of box lies in the union of rects
    xs = sorted({box[0], box[2]} | {value for rect in rects for value in (rect[0], rect[2]) if box[0] < value < box[2]})
    ys = sorted({box[1], box[3]} | {value for rect in rects for value in (rect[1], rect[3]) if box[1] < value < box[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x = (left + right) / 2
            y = (bottom + top) / 2
            if not any(rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3] for rect in rects):
                return False
    return True


def clip(box, limit):
    result = (max(box[0], limit[0]), max(box[1], limit[1]), min(box[2], limit[2]), min(box[3], limit[3]))
    if result[2] <= result[0] or result[3] <= result[1]:
        return None
    return result


def ring(box, left, bottom, right, top):
    return [
        (box[0] - left, box[1] - bottom, box[0], box[3] + top),
        (box[2], box[1] - bottom, box[2] + right, box[3] + top),
        (box[0], box[1] - bottom, box[2], box[1]),
        (box[0], box[3], box[2], box[3] + top),
    ]


def pin_side(pin, die):
    if pin.x is None:
        return None
    reach = max([max(rect[2] - rect[0], rect[3] - rect[1]) for rect in pin.rects] + [0.0]) + EDGE_SLACK
    distances = {
        "west": abs(pin.x - die[0]),
        "east": abs(die[2] - pin.x),
        "south": abs(pin.y - die[1]),
        "north": abs(die[3] - pin.y),
    }
    side = min(distances, key=distances.get)
    return side if distances[side] <= reach else "inside"


# checks

def check_utilization(design, masters, sites, results):
    core = reader.core_box(design, sites)
    cell_area = 0.0
    macro_area = 0.0
    for component in design.components.values():
        master = masters[component.master]
        if master.is_block():
            if component.x is not None:
                overlap = reader.overlap_area(reader.component_box(component, master), core)
            else:
                overlap = master.width * master.height
            macro_area += overlap
        elif not master.is_spacer() and not re.match(r"(FILLER|DECAP)", master.name):
            cell_area += master.width * master.height
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    if free_area <= 0:
        results.item(False, "utilization", "no_free_core_area", f"{UTILIZATION_PERCENT:.0f}+-{UTILIZATION_TOLERANCE:.0f}%")
        return
    utilization = 100.0 * cell_area / free_area
    results.detail(f"core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, cells {cell_area:.1f} um2, "
                   f"macros {macro_area:.1f} um2")
    results.item(abs(utilization - UTILIZATION_PERCENT) <= UTILIZATION_TOLERANCE, "utilization",
                 f"{utilization:.2f}%", f"{UTILIZATION_PERCENT:.0f}+-{UTILIZATION_TOLERANCE:.0f}%")


def check_placed(design, results):
    unplaced = [component.name for component in design.components.values() if component.x is None]
    for name in unplaced[:5]:
        results.detail(f"unplaced {name}")
    results.item(not unplaced, "placed", f"{len(unplaced)}_unplaced", "0_unplaced")


def wrapper_name(name):
    match = re.match(r"(u_\w+?)[./]u_macro$", name)
    return match.group(1) if match else name


def check_slice_macros(design, masters, macros, results):
    placed = {}
    for component in macros:
        wrapper = wrapper_name(component.name)
        if wrapper in placed:
            results.item(False, f"macro.{wrapper}", "placed_twice", "once")
        placed[wrapper] = component
    boxes = {wrapper: reader.component_box(component, masters[component.master])
             for wrapper, component in placed.items()}

    columns = []
    for wrapper in sorted(boxes, key=lambda name: boxes[name][0]):
        box = boxes[wrapper]
        if columns and box[0] < columns[-1]["right"] - EDGE_SLACK:
            columns[-1]["members"].append(wrapper)
            columns[-1]["right"] = max(columns[-1]["right"], box[2])
        else:
            columns.append({"members": [wrapper], "right": box[2]})
    column_of = {wrapper: index + 1 for index, column in enumerate(columns) for wrapper in column["members"]}
    results.item(len(columns) == len(SLICE_COLUMNS), "macro_columns", len(columns), len(SLICE_COLUMNS))

    for index, wrapper in enumerate(SLICE_COLUMNS, 1):
        expected = f"column{index},{'R0' if index % 2 else 'MY'},fakeram_256x128"
        if wrapper not in placed:
            results.item(False, f"macro.{wrapper}", "missing", expected)
            continue
        component = placed[wrapper]
        value = f"column{column_of[wrapper]},{ORIENTATIONS.get(component.orient, component.orient)},{component.master}"
        results.item(value == expected, f"macro.{wrapper}", value, expected)

    lower_columns = []
    for wrapper in SLICE_LOWER:
        expected = "column1-6,R0|MY_by_column,fakeram_256x64,below"
        if wrapper not in placed:
            results.item(False, f"macro.{wrapper}", "missing", expected)
            continue
        component = placed[wrapper]
        column = column_of[wrapper]
        orient = ORIENTATIONS.get(component.orient, component.orient)
        upper = SLICE_COLUMNS[column - 1] if column <= len(SLICE_COLUMNS) else None
        below = upper in boxes and boxes[wrapper][3] <= boxes[upper][1] + EDGE_SLACK
        passed = (column <= 6 and orient == ("R0" if column % 2 else "MY")
                  and component.master == "fakeram_256x64" and below)
        lower_columns.append(column)
        results.item(passed, f"macro.{wrapper}",
                     f"column{column},{orient},{component.master},{'below' if below else 'not_below'}", expected)
    results.item(sorted(lower_columns) == list(range(1, 7)), "macro_lower_columns",
                 ",".join(str(column) for column in sorted(lower_columns)) or "none", "1,2,3,4,5,6")

    for wrapper in sorted(set(placed) - set(SLICE_COLUMNS) - set(SLICE_LOWER)):
        results.item(False, f"macro.{wrapper}", "not_in_plan", "none")


def check_top_macros(design, macros, results):
    found = {component.name: component for component in macros}
    for index in range(SLICE_COUNT):
        name = f"u_slice{index}"
        if name not in found:
            results.item(False, f"orientation.{name}", "missing", "R0")
            continue
        orient = ORIENTATIONS.get(found[name].orient, found[name].orient)
        results.item(orient == "R0", f"orientation.{name}", orient, "R0")
    for name in sorted(set(found) - {f"u_slice{index}" for index in range(SLICE_COUNT)}):
        results.item(False, f"orientation.{name}", "not_in_plan", "none")


def check_keepouts(design, masters, sites, macros, halo_setting, results):
    core = reader.core_box(design, sites)
    boxes = {component.name: reader.component_box(component, masters[component.master]) for component in macros}
    hard_blockages = [blockage["rect"] for blockage in design.placement_blockages if not blockage["soft"]]
    probe = halo_setting if halo_setting else 0.0
    keepouts = {}
    for component in macros:
        box = boxes[component.name]
        rects = [rect for rect in hard_blockages if reader.overlap_area(rect, box) > 0 or touches(rect, box)]
        # a soft halo binds global placement only, and the legalizer may still put cells in it
        if component.halo is not None and not component.soft_halo:
            rects += ring(box, *component.halo)
        keepouts[component.name] = rects
        others = [other for name, other in boxes.items() if name != component.name]
        width = probe if probe > 0 else SITE_WIDTH
        present = bool(rects)
        if present:
            for strip in ring(box, width, width, width, width):
                strip = clip(strip, core)
                if strip is not None and not covered(strip, rects + others):
                    present = False
        if component.halo is not None:
            value = ("soft_halo=" if component.soft_halo else "halo=") + "/".join(f"{side:.3f}" for side in component.halo)
        elif rects:
            value = f"blockages={len(rects)}"
        else:
            value = "none"
        limit = f"{probe:.3f}um_each_side" if probe > 0 else "present_each_side"
        results.item(present, f"keepout.{wrapper_name(component.name)}", value, limit)

    inside = {name: [] for name in keepouts}
    regions = {}
    for name, rects in keepouts.items():
        shapes = rects + [boxes[name]]
        extent = (min(shape[0] for shape in shapes), min(shape[1] for shape in shapes),
                  max(shape[2] for shape in shapes), max(shape[3] for shape in shapes))
        regions[name] = (extent, shapes)
    for component in design.components.values():
        master = masters[component.master]
        if master.is_block() or component.x is None:
            continue
        box = reader.component_box(component, master)
        for name, (extent, shapes) in regions.items():
            if reader.overlap_area(box, extent) > 0 and any(reader.overlap_area(box, shape) > 1e-9 for shape in shapes):
                inside[name].append(component.name)
    for name, cells in inside.items():
        for cell in cells[:3]:
            results.detail(f"in keep-out of {name}: {cell}")
        results.item(not cells, f"keepout_cells.{wrapper_name(name)}", len(cells), 0)


def touches(first, second):
    # coordinates come from DEF units, so edges that meet may differ in the last bits
    slack = 1e-6
    return (first[0] <= second[2] + slack and second[0] <= first[2] + slack and first[1] <= second[3] + slack
            and second[1] <= first[3] + slack)


def check_channels(design, masters, macros, results):
    slices = [(component.name, reader.component_box(component, masters[component.master])) for component in macros
              if re.match(r"u_slice\d+$", component.name)]
    gaps = []
    for name, box in slices:
        north = [(other[1] - box[3], other_name) for other_name, other in slices
                 if other_name != name and min(box[2], other[2]) > max(box[0], other[0]) and other[1] >= box[1] + EDGE_SLACK]
        east = [(other[0] - box[2], other_name) for other_name, other in slices
                if other_name != name and min(box[3], other[3]) > max(box[1], other[1]) and other[0] >= box[0] + EDGE_SLACK]
        for found in (north, east):
            if found:
                gap, other_name = min(found)
                gaps.append((name, other_name, gap))
    if not gaps:
        results.item(False, "channels", "no_neighbouring_slices", f"<={CHANNEL_LIMIT:.0f}um")
    for name, other_name, gap in gaps:
        results.item(0.0 <= gap <= CHANNEL_LIMIT + EDGE_SLACK, f"channel.{name}-{other_name}", f"{gap:.3f}um",
                     f"0-{CHANNEL_LIMIT:.0f}um")


def check_aspect(design, results):
    width = design.die[2] - design.die[0]
    height = design.die[3] - design.die[1]
    ratio = height / width
    results.detail(f"die {width:.3f} x {height:.3f} um")
    results.item(abs(ratio - ASPECT) <= ASPECT * ASPECT_TOLERANCE, "aspect", f"{ratio:.4f}",
                 f"{ASPECT:.1f}+-{100 * ASPECT_TOLERANCE:.0f}%")


def pin_group(results, name, pins, rule, limit_text, die):
    if not pins:
        results.item(False, name, "no_pins", limit_text)
        return
    off = []
    for pin in pins:
        side = pin_side(pin, die)
        if not rule(pin, side):
            off.append((pin, side or "unplaced"))
    for pin, side in off[:5]:
        where = f" at {pin.x:.3f} {pin.y:.3f} um" if pin.x is not None else ""
        results.detail(f"{name}: {pin.name} on {side}{where}")
    results.item(not off, name, f"{len(off)}_of_{len(pins)}_off", limit_text)


def check_slice_pins(design, results):
    die = design.die
    pins = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]
    inputs = [pin for pin in pins if pin.direction == "INPUT"]
    outputs = [pin for pin in pins if pin.direction == "OUTPUT"]
    others = [pin for pin in pins if pin.direction not in ("INPUT", "OUTPUT")]
    for pin in others[:5]:
        results.detail(f"pin {pin.name} has direction '{pin.direction}'")
    results.item(not others, "pins_direction", f"{len(others)}_unknown", "0_unknown")
    pin_group(results, "pins_inputs_west", inputs, lambda pin, side: side == "west", "all_west", die)
    pin_group(results, "pins_outputs_east", outputs, lambda pin, side: side == "east", "all_east", die)

    clock = design.pins.get("clk")
    height = die[3] - die[1]
    if clock is None or clock.x is None:
        results.item(False, "pin_clk", "missing", "west,0.50")
    else:
        level = (clock.y - die[1]) / height
        side = pin_side(clock, die)
        results.item(side == "west" and abs(level - 0.5) <= CLOCK_HEIGHT_TOLERANCE, "pin_clk",
                     f"{side},{level:.3f}", f"west,0.50+-{CLOCK_HEIGHT_TOLERANCE:.2f}")

    wrong = [pin for pin in pins if not pin.layers or not set(pin.layers) <= SLICE_PIN_LAYERS]
    for pin in wrong[:5]:
        results.detail(f"pin {pin.name} on {','.join(pin.layers) or 'no layer'}")
    results.item(not wrong, "pin_layers", f"{len(wrong)}_of_{len(pins)}_off", "M2|M4")


def check_top_pins(design, results):
    die = design.die
    height = die[3] - die[1]
    low = die[1] + height * (1 - MIDDLE_SHARE) / 2
    high = die[3] - height * (1 - MIDDLE_SHARE) / 2
    pins = [pin for pin in design.pins.values() if pin.use not in ("POWER", "GROUND")]

    ingress = [pin for pin in pins if pin.name.startswith("ing_")]
    pin_group(results, "pins_ingress_west_middle", ingress,
              lambda pin, side: side == "west" and low <= pin.y <= high, f"west_{100 * MIDDLE_SHARE:.0f}%_middle", die)
    results_pins = [pin for pin in pins if pin.name.startswith("res_")]
    pin_group(results, "pins_results_east", results_pins, lambda pin, side: side == "east", "all_east", die)
    clocks = [design.pins[name] for name in ("clk", "scan_clk") if name in design.pins]
    if len(clocks) < 2:
        results.item(False, "pins_clocks_west", "clk_or_scan_clk_missing", "all_west")
    else:
        pin_group(results, "pins_clocks_west", clocks, lambda pin, side: side == "west", "all_west", die)
    test = [pin for pin in pins if pin.name.startswith("scan_") and pin.name != "scan_clk"]
    pin_group(results, "pins_test_north_south", test, lambda pin, side: side in ("north", "south"), "north|south", die)


# scan

class Connectivity:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for net in design.nets.values():
            for inst, pin in net.connections:
                self.net_of[(inst, pin)] = net.name

    def master(self, inst):
        component = self.design.components.get(inst)
        if component is None:
            raise reader.ReadError(f"net names instance {inst}, which is not a component")
        return self.masters[component.master]

    def direction(self, inst, pin):
        if inst == "PIN":
            port = self.design.pins.get(pin)
            return port.direction if port else ""
        master = self.master(inst)
        if pin not in master.pins:
            raise reader.ReadError(f"{master.name} has no pin {pin}")
        return master.pins[pin]

    def sinks(self, net_name):
        # loads reached through buffers and inverters
        found = []
        pending = [net_name]
        seen = set()
        while pending:
            name = pending.pop()
            if name in seen:
                continue
            seen.add(name)
            net = self.design.nets.get(name)
            if net is None:
                raise reader.ReadError(f"net {name} is not in NETS")
            for inst, pin in net.connections:
                if inst == "PIN":
                    if self.direction(inst, pin) == "OUTPUT":
                        found.append((inst, pin))
                    continue
                master = self.master(inst)
                if master.pins.get(pin) != "INPUT":
                    continue
                if reader.is_buffer(master.name):
                    output = self.net_of.get((inst, "Y"))
                    if output is not None:
                        pending.append(output)
                else:
                    found.append((inst, pin))
        return found

    def source(self, net_name):
        inversions = 0
        for _ in range(64):
            net = self.design.nets.get(net_name)
            if net is None:
                return None, inversions
            drivers = [(inst, pin) for inst, pin in net.connections
                       if (inst == "PIN" and self.direction(inst, pin) == "INPUT")
                       or (inst != "PIN" and self.direction(inst, pin) == "OUTPUT")]
            if len(drivers) != 1:
                return None, inversions
            inst, pin = drivers[0]
            if inst == "PIN":
                return pin, inversions
            master = self.master(inst)
            if not reader.is_buffer(master.name):
                return master.name, inversions
            if reader.is_inverter(master.name):
                inversions += 1
            net_name = self.net_of.get((inst, "A"))
            if net_name is None:
                return None, inversions
        return None, inversions


def traced_chains(connectivity, count):
    chains = {}
    for index in range(count):
        port = f"scan_in[{index}]"
        members = []
        net = connectivity.net_of.get(("PIN", port))
        end = None
        visited = set()
        while net is not None:
            sinks = connectivity.sinks(net)
            flops = [(inst, pin) for inst, pin in sinks
                     if inst != "PIN" and pin == "SI" and reader.is_scan_flop(connectivity.master(inst).name)]
            outputs = [pin for inst, pin in sinks if inst == "PIN" and pin.startswith("scan_out")]
            if len(flops) + len(outputs) != 1:
                end = f"branch_of_{len(flops) + len(outputs)}" if flops or outputs else "open"
                break
            if outputs:
                end = outputs[0]
                break
            inst = flops[0][0]
            if inst in visited:
                end = "loop"
                break
            visited.add(inst)
            members.append(inst)
            net = connectivity.net_of.get((inst, "QN"))
            if net is None:
                end = "open"
        if net is None and end is None:
            end = "open" if members else "no_net"
        chains[index] = {"members": members, "end": end}
    return chains


def scan_stages(connectivity):
    # plain flops that alone join a top scan port to a slice scan pin, by slice and pin
    stages = {}
    for index in range(SLICE_COUNT):
        name = f"u_slice{index}"
        for chain in range(4):
            top_bit = 8 + 4 * index + chain
            net = connectivity.net_of.get(("PIN", f"scan_in[{top_bit}]"))
            sinks = connectivity.sinks(net) if net else []
            if len(sinks) == 1 and sinks[0][1] == "D":
                stage = sinks[0][0]
                output = connectivity.net_of.get((stage, "QN"))
                if output and connectivity.sinks(output) == [(name, f"scan_in[{chain}]")]:
                    stages[stage] = (name, f"scan_in[{chain}]")
            net = connectivity.net_of.get((name, f"scan_out[{chain}]"))
            sinks = connectivity.sinks(net) if net else []
            if len(sinks) == 1 and sinks[0][1] == "D":
                stage = sinks[0][0]
                output = connectivity.net_of.get((stage, "QN"))
                if output and connectivity.sinks(output) == [("PIN", f"scan_out[{top_bit}]")]:
                    stages[stage] = (name, f"scan_out[{chain}]")
    return {stage: where for stage, where in stages.items()
            if reader.is_flop(connectivity.master(stage).name) and not reader.is_scan_flop(connectivity.master(stage).name)}


def check_scan(design, masters, level, results):
    if not design.nets:
        raise reader.ReadError("no NETS section, so the scan chains cannot be traced")
    count = LEVELS[level]["chains"]
    connectivity = Connectivity(design, masters)

    flops = [component.name for component in design.components.values() if reader.is_flop(component.master)]

    # at the top, each slice chain passes one plain flop by its pins at either end
    stages = {}
    if level == "koeiachain_nhr":
        stages = scan_stages(connectivity)
    plain = [name for name in flops if not reader.is_scan_flop(design.components[name].master) and name not in stages]
    for name in plain[:5]:
        results.detail(f"not a scan flop: {name} ({design.components[name].master})")
    results.item(bool(flops) and not plain, "scan_flops", f"{len(plain)}_of_{len(flops)}_plain", "0_plain")

    if design.scan_chains is not None:
        results.detail(f"chains from the SCANCHAINS section ({len(design.scan_chains)})")
        chains = {}
        for chain in design.scan_chains:
            start = chain["start"][1] if chain["start"] else ""
            match = re.match(r"scan_in\[(\d+)\]$", start)
            index = int(match.group(1)) if match else chain["name"]
            stop = chain["stop"][1] if chain["stop"] else "none"
            unknown = [name for name in chain["members"] if name not in design.components]
            if unknown:
                raise reader.ReadError(f"scan chain {chain['name']} names {unknown[0]}, which is not a component")
            chains[index] = {"members": chain["members"], "end": stop}
    else:
        chains = traced_chains(connectivity, count)

    complete = [index for index, chain in chains.items() if chain["members"] and chain["end"] == f"scan_out[{index}]"]
    results.item(sorted(complete) == list(range(count)) and len(chains) == count, "scan_chains",
                 f"{len(complete)}_complete_of_{len(chains)}", f"{count}_complete")
    lengths = [len(chain["members"]) for chain in chains.values()]
    mean = sum(lengths) / len(lengths) if lengths else 0.0
    for index in sorted(chains, key=str):
        chain = chains[index]
        length = len(chain["members"])
        ends_right = chain["end"] == f"scan_out[{index}]"
        passed = ends_right and mean > 0 and abs(length - mean) <= CHAIN_SPREAD * mean
        results.item(passed, f"chain.{index}", f"{length},{chain['end']}",
                     f"{(1 - CHAIN_SPREAD) * mean:.1f}-{(1 + CHAIN_SPREAD) * mean:.1f},scan_out[{index}]")

    appearances = {}
    for chain in chains.values():
        for name in chain["members"]:
            appearances[name] = appearances.get(name, 0) + 1
    off = [name for name in flops if appearances.get(name, 0) != 1 and name not in stages]
    for name in off[:5]:
        results.detail(f"flop {name} is on {appearances.get(name, 0)} chains")
    results.item(bool(flops) and not off, "flops_on_one_chain", f"{len(off)}_of_{len(flops)}_off", "0_off")

    enable = []
    scan_flops = [name for name in flops if reader.is_scan_flop(design.components[name].master)]
    for name in scan_flops:
        net = connectivity.net_of.get((name, "SE"))
        source, inversions = connectivity.source(net) if net else (None, 0)
        if source != "scan_en" or inversions % 2:
            enable.append((name, source, inversions))
    for name, source, inversions in enable[:5]:
        results.detail(f"scan enable of {name} comes from {source} through {inversions} inverters")
    results.item(bool(scan_flops) and not enable, "scan_enable", f"{len(enable)}_of_{len(scan_flops)}_off", "0_off")

    if level == "koeiachain_nhr":
        for index in range(SLICE_COUNT):
            name = f"u_slice{index}"
            if name not in design.components:
                results.item(False, f"scan_ports.{name}", "missing", "8_of_8")
                continue
            joined = sum(1 for stage in stages.values() if stage[0] == name)
            results.item(joined == 8, f"scan_ports.{name}", f"{joined}_of_8", "8_of_8")


def check_routing(design, level, settings, results):
    top_layer = LEVELS[level]["top_layer"]
    if settings is not None:
        setting, names, _ = settings
        results.detail(f"routing layers from {', '.join(names)}")
        results.item(setting <= top_layer, "routing_layer_setting", f"M{setting}", f"<=M{top_layer}")
    if design.routed:
        used = set()
        for net in design.nets.values():
            if net.use in ("POWER", "GROUND"):
                continue
            for layer in net.layers:
                match = re.fullmatch(r"M(\d+)", layer)
                if match is None:
                    raise reader.ReadError(f"net {net.name} is routed on layer {layer}, which is not read")
                used.add(int(match.group(1)))
        results.item(max(used) <= top_layer, "routing_layer_wires", f"M{max(used)}", f"<=M{top_layer}")
    if settings is None and not design.routed:
        results.item(False, "routing_layers", "no_settings_and_no_routed_wires", f"<=M{top_layer}")


def main(arguments):
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("def_file")
    parser.add_argument("settings", nargs="*")
    parser.add_argument("--lef", action="append", default=[])
    options = parser.parse_args(arguments)
    results = Results()

    try:
        lefs = reader.platform_lefs() + options.lef
        if options.level == "koeiachain_nhr" and not options.lef:
            lefs.append(SLICE_LEF)
        masters, sites = reader.read_lef(lefs)
        settings = read_settings(options.settings) if options.settings else None
        design = reader.read_def(options.def_file)
        if not design.components:
            raise reader.ReadError(f"{options.def_file}: no COMPONENTS section")
        if not design.pins:
            raise reader.ReadError(f"{options.def_file}: no PINS section")
        missing = sorted({component.master for component in design.components.values()} - set(masters))
        if missing:
            raise reader.ReadError(f"no LEF holds {', '.join(missing[:4])}")
        macros = [component for component in design.components.values() if masters[component.master].is_block()]

        check_placed(design, results)
        placed_macros = [component for component in macros if component.x is not None]
        if options.level == "nhr_slice":
            check_utilization(design, masters, sites, results)
            check_slice_macros(design, masters, placed_macros, results)
            check_slice_pins(design, results)
        else:
            check_aspect(design, results)
            check_top_macros(design, placed_macros, results)
            check_channels(design, masters, placed_macros, results)
            check_top_pins(design, results)
        if not macros:
            results.item(False, "keepouts", "no_macros", "present")
        check_keepouts(design, masters, sites, placed_macros, settings[2] if settings else None, results)
        check_scan(design, masters, options.level, results)
        check_routing(design, options.level, settings, results)
    except reader.ReadError as error:
        results.item(False, "read", str(error).replace(" ", "_"), "readable")
    except Exception as error:
        traceback.print_exc()
        results.item(False, "crash", type(error).__name__, "none")

    verdict = "PASS" if results.failed == 0 else "FAIL"
    print(f"check_floorplan {options.level}: {verdict} ({results.passed} passed, {results.failed} failed)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
