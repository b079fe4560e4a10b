#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import sys

import design_reader as reader
from power_workloads import Failure, cell_liberty, latest_top_def, run, sram_liberty, stop

USAGE = """flat_timing.py [options]
       flat_timing.py --judge FIGURES
Times the whole chip flat, the top's netlist with every slice's netlist and parasitics under its instance path, in
both modes at the slow, typical and fast corners, each corner in an OpenSTA session of its own with the ports' reference
register of that corner, and fails on any negative setup or hold slack. --judge reads the
figures of an earlier run and judges them again."""

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MODES = ("func", "shift")
CORNERS = ("ss", "tt", "ff")
CHECKS = {"max": "setup", "min": "hold"}

SLICE_DEF = "build/nhr_slice/final/nhr_slice.def"
SLICE_SPEF = "build/nhr_slice/views/nhr_slice.spef"
SLICE_LEF = "build/nhr_slice/views/nhr_slice.lef"
SLICE_SS_VIEW = "build/nhr_slice/views/nhr_slice_SS.lib"
SLICE_TT_VIEW = "build/nhr_slice/views/nhr_slice_TT.lib"
SLICE_FF_VIEW = "build/nhr_slice/views/nhr_slice_FF.lib"

# The clock gates' output arcs carry a when condition; with the test enable held at 1 (shift mode) OpenSTA passes no
# rising edge through them and leaves every register behind a gate untimed, where sign-off times them. The sessions
# read copies of the sequential libraries without that condition, as the fix stage's timing does.
GATE_WHEN = re.compile(r'^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\s*$', re.MULTILINE)


def liberty(corner, work):
    # the macros have typical views only, which serve both corners
    paths = []
    for path in cell_liberty(corner):
        if "_SEQ_" not in os.path.basename(path):
            paths.append(path)
            continue
        copy = os.path.join(work, "libs", os.path.basename(path))
        if not os.path.isfile(copy):
            with reader.open_text(path) as stream:
                text, count = GATE_WHEN.subn("", stream.read())
            if count == 0:
                raise Failure(f"no_clock_gate_when_condition_in_{os.path.basename(path)}")
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            with open(copy + ".part", "w") as stream:
                stream.write(text)
            os.replace(copy + ".part", copy)
        paths.append(copy)
    return paths + sram_liberty()


def layout_session(script, log, environment, threads, timeout):
    # the layout tool's call is the make include's
    rule = f"flat_run:\n\t$(call pnr_run,{script},{log},{threads})\n"
    return run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", "flat_run"], log + ".make",
               environment, timeout, rule)


def sta_session(script, log, environment, threads, timeout):
    # the whole chip is timed in OpenSTA, the timer that sign-off runs: the layout tool's timer gave the top's
    # outputs far less common-path credit (on the layout of commit 9195896 it read -18.1 ps of hold at FF on
    # scan_out[0], where sign-off passes that path by 36 ps), and OpenSTA read the same misses as sign-off
    if shutil.which("sta") is None:
        return "sta_not_found"
    return run(["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script], log, environment,
               timeout)


def openroad_session(script, log, environment, threads, timeout):
    # the ports' reference registers are chosen in OpenROAD, as sign-off chooses them, from the top's DEF
    if shutil.which("openroad") is None:
        return "openroad_not_found"
    return run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script], log, environment,
               timeout)


def worst(path):
    # warnings raised while the report is made land in the same file, ahead of the report
    with reader.open_text(path) as stream:
        text = stream.read()
    start = text.find('{"checks"')
    if start < 0:
        raise Failure(f"{path}_holds_no_report")
    checks = json.loads(text[start:]).get("checks")
    if not checks:
        raise Failure(f"{path}_holds_no_path")
    slowest = min(checks, key=lambda check: check["slack"])
    return 1e12 * slowest["slack"], slowest["startpoint"], slowest["endpoint"]


def violations(path):
    count = 0
    with reader.open_text(path) as stream:
        for line in stream:
            if "(VIOLATED)" in line:
                count += 1
    return count


def has_loads(pin, netlists):
    # an output that drives nothing has no wire to extract
    netlist = netlists["top"]
    if re.match(r"u_slice\d+/", pin):
        netlist = netlists["slice"]
        pin = pin.split("/", 1)[1]
    name, pin = pin.rsplit("/", 1)
    instance = netlist.instances.get(name)
    if instance is None or pin not in instance.connections:
        raise Failure(f"unannotated_driver_{name}/{pin}_is_not_in_the_netlist")
    net = instance.connections[pin]
    others = [load for load in netlist.loads.get(net, []) if load[0] is not instance]
    return bool(others) or net in netlist.outputs


def measure(options, item):
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    top_def = options.top_def or latest_top_def()
    inputs = {"top_def": top_def, "top_spef": options.top_spef or "", "slice_def": options.slice_def,
              "slice_spef": options.slice_spef, "slice_lef": options.slice_lef, "slice_view": options.slice_view,
              "slice_view_typical": options.slice_view_typical, "slice_view_fast": options.slice_view_fast}
    for path in inputs.values():
        if path and not os.path.isfile(os.path.join(REPOSITORY, path)):
            raise reader.ReadError(f"{path}: no such file")
    lefs = ([os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + reader.platform_lefs()
            + [options.slice_lef])
    top_spef = options.top_spef or os.path.join(work, "koeiachain_nhr.spef")
    print(f"database top {top_def}, parasitics {options.top_spef or 'estimated from the placement into ' + top_spef}")
    print(f"database slice {options.slice_def}, parasitics {options.slice_spef} at both corners")

    # the slice's netlist from its database
    slice_netlist = os.path.join(work, "nhr_slice.v")
    log = os.path.join(work, "slice_netlist.log")
    problem = layout_session(os.path.join(REPOSITORY, "scripts", "write_netlist.tcl"), log,
                             {"NETLIST_LEFS": " ".join(lefs), "NETLIST_DEF": options.slice_def,
                              "NETLIST_OUT": slice_netlist}, options.threads, options.timeout)
    if problem or not os.path.isfile(slice_netlist):
        raise Failure(f"slice_netlist_{problem or 'missing'},see_{log}")

    views = {"ss": options.slice_view, "tt": options.slice_view_typical, "ff": options.slice_view_fast}
    # the top's netlist from its layout, and its wires estimated from the placement where it has no extraction
    log = os.path.join(work, "top_netlist.log")
    writes = not options.top_spef
    problem = layout_session(os.path.join(REPOSITORY, "scripts", "flat_top.tcl"), log,
                             {"FLAT_LEFS": " ".join(lefs), "FLAT_LIBERTY": " ".join(liberty("SS", work)),
                              "FLAT_SLICE_VIEW": views["ss"], "FLAT_TOP_DEF": top_def, "FLAT_OUT": work,
                              "FLAT_WRITE_SPEF": top_spef if writes else "", "PLATFORM_DIR": PLATFORM},
                             options.threads, options.timeout)
    top_netlist = os.path.join(work, "koeiachain_nhr.v")
    if problem or not os.path.isfile(top_netlist) or (writes and not os.path.isfile(top_spef)):
        raise Failure(f"top_netlist_{problem or 'missing'},see_{log}")

    figures = {"databases": inputs, "modes": {}}
    netlists = None
    for mode in MODES:
        sdc = f"constraints/koeiachain_nhr.{mode}.sdc"
        for old in os.listdir(work):
            if old.startswith(f"{mode}_"):
                os.remove(os.path.join(work, old))
        references = {}
        flat_logs = {}
        # one corner a session, as sign-off times each corner with its own reference register
        for corner in CORNERS:
            # the top alone, with the slices' view of this corner, gives the ports' reference registers, in
            # OpenROAD from the top's DEF as sign-off reads it
            log = os.path.join(work, f"reference_{mode}_{corner}.log")
            problem = openroad_session(os.path.join(REPOSITORY, "scripts", "flat_reference.tcl"), log,
                                       {"FLAT_LEFS": " ".join(lefs),
                                        "FLAT_LIBERTY": " ".join(liberty(corner.upper(), work)),
                                        "FLAT_SLICE_VIEW": views[corner], "FLAT_TOP_DEF": top_def,
                                        "FLAT_TOP_SPEF": top_spef, "FLAT_SDC": sdc}, options.threads, options.timeout)
            if problem:
                raise Failure(f"reference_session_{mode}_{corner}_{problem},see_{log}")
            corner_references = {}
            with reader.open_text(log) as stream:
                for line in stream:
                    match = re.match(r"reference (\S+) (\S+)$", line.strip())
                    if match:
                        corner_references[match.group(1)] = match.group(2)
            if not corner_references or "none" in corner_references.values():
                raise Failure(f"no_reference_pin_in_{log}")
            references[corner] = corner_references

            # the whole chip at this corner
            log = os.path.join(work, f"flat_{mode}_{corner}.log")
            environment = {"FLAT_LIBERTY": " ".join(liberty(corner.upper(), work)), "FLAT_CORNER": corner,
                           "FLAT_TOP_NETLIST": top_netlist,
                           "FLAT_SLICE_NETLIST": slice_netlist, "FLAT_TOP_SPEF": top_spef,
                           "FLAT_SLICE_SPEF": options.slice_spef, "FLAT_SDC": sdc, "FLAT_OUT": work, "FLAT_MODE": mode}
            environment.update({f"FLAT_REFERENCE_{clock}": pin for clock, pin in corner_references.items()})
            print(f"timing {mode} flat at {corner}, reference "
                  f"{' '.join(f'{clock}:{pin}' for clock, pin in corner_references.items())}")
            problem = sta_session(os.path.join(REPOSITORY, "scripts", "flat_timing.tcl"), log, environment,
                                  options.threads, options.timeout)
            item(problem is None, f"session.{mode}.{corner}", problem or "exit_0", "exit_0")
            if problem:
                raise Failure(f"flat_session_{mode}_{corner}_{problem},see_{log}")
            flat_logs[corner] = log
        log = flat_logs[CORNERS[0]]

        if netlists is None:
            masters, _ = reader.read_lef(lefs[1:])
            netlists = {"top": reader.FlatNetlist(os.path.join(work, "koeiachain_nhr.v"), masters),
                        "slice": reader.FlatNetlist(slice_netlist, masters)}
        unannotated = []
        with reader.open_text(log) as stream:
            listing = False
            for line in stream:
                if re.match(r"Found \d+ unannotated drivers", line):
                    listing = True
                elif listing and line.startswith(" "):
                    unannotated.append(line.strip())
                elif listing:
                    listing = False
        inside = [pin for pin in unannotated if "/" in pin]
        loaded = [pin for pin in inside if has_loads(pin, netlists)]
        entry = {"references": references, "unannotated_ports": len(unannotated) - len(inside),
                 "unannotated_unloaded": len(inside) - len(loaded), "unannotated_pins": loaded[:20],
                 "unannotated_pin_count": len(loaded)}
        for corner in CORNERS:
            for side, check in CHECKS.items():
                base = os.path.join(work, f"{mode}_{corner}_{side}")
                slack, start, end = worst(base + ".json")
                entry[f"{corner}_{check}"] = {"slack_ps": slack, "startpoint": start, "endpoint": end,
                                              "violations": violations(base + ".end"), "report": base + ".rpt"}
        figures["modes"][mode] = entry
    return figures


def judge(figures, item):
    for mode in MODES:
        entry = figures["modes"][mode]

        # wires of the top's own ports are the top's to extract, so only drivers inside the chip must have parasitics
        print(f"FIGURE {mode}.unannotated_port_drivers {entry['unannotated_ports']}")
        print(f"FIGURE {mode}.unannotated_drivers_without_loads {entry['unannotated_unloaded']}")
        item(entry["unannotated_pin_count"] == 0, f"parasitics.{mode}",
             f"{entry['unannotated_pin_count']}_drivers_without" +
             (f",first_{entry['unannotated_pins'][0]}" if entry["unannotated_pins"] else ""), "0")
        for corner in CORNERS:
            for check in CHECKS.values():
                # a corner that the figures lack fails
                result = entry.get(f"{corner}_{check}")
                if result is None:
                    item(False, f"slack.{mode}.{corner}.{check}", "missing", "0ps")
                    continue
                print(f"FIGURE {mode}.{corner}.{check}.violating_endpoints {result['violations']}")
                item(result["slack_ps"] >= 0, f"slack.{mode}.{corner}.{check}",
                     f"{result['slack_ps']:.2f}ps,{result['endpoint']}", "0ps")


def main(arguments):
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--judge")
    parser.add_argument("--top-def")
    parser.add_argument("--top-spef")
    parser.add_argument("--slice-def", default=SLICE_DEF)
    parser.add_argument("--slice-spef", default=SLICE_SPEF)
    parser.add_argument("--slice-lef", default=SLICE_LEF)
    parser.add_argument("--slice-view", default=SLICE_SS_VIEW)
    parser.add_argument("--slice-view-typical", default=SLICE_TT_VIEW)
    parser.add_argument("--slice-view-fast", default=SLICE_FF_VIEW)
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "flat"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args(arguments)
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
    print(f"flat_timing: {verdict} ({passed} passed, {failed} failed)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
