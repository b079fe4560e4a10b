#!/usr/bin/env python3
import argparse
import concurrent.futures
import contextlib
import functools
import glob
import json
import os
import re
import signal
import subprocess
import sys
import threading

import design_reader as reader
from check_scan_sim import model_files

USAGE = """power_workloads.py [options]
       power_workloads.py --judge FIGURES
Standard-cell power of the top and of each slice at the typical corner, for the bench's full-load, 25% load and
idle runs, from activity simulated on the layout netlists. Fails unless idle and 25% load stay within their shares
of full-load power. --judge reads the figures of an earlier run and judges them again. --jobs N runs up to N
simulations or power sessions side by side (4), each layout tool session on --threads threads (1)."""

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
SLICES = 8
WORKLOADS = ("workload", "load25", "idle")
CELL_GROUPS = ("Sequential", "Combinational", "Clock")

# the specification's targets, as shares of full-load standard-cell power
IDLE_SHARE = 0.15
LOAD25_SHARE = 0.40

# the specification's 25% load is a quarter of the full-load lookup rate, so a run far from that judges another load
LOAD25_RATE = (0.20, 0.30)

# power is taken over the last frames of the bench's full-load window, each frame with its write slot, because the
# netlist simulations dump every pin of a slice and take minutes a frame at full load
POWER_FRAMES = 4
FRAME_CYCLES = 128
DESIGN = "designs/koeiachain_nhr.json"

# sign-off asks the same share of annotated pins of its own power run
ACTIVITY_SHARE = 0.95

# the specification's SRAM figures in mW, which are estimates
SRAM_ENABLED_MW = {"fakeram_256x64": 5.0, "fakeram_256x128": 8.0}
SRAM_DISABLED_MW = 0.2

TOP_DEFS = ["build/koeiachain_nhr/final/koeiachain_nhr.def", "build/koeiachain_nhr/9_route.def",
            "build/koeiachain_nhr/8_cts.def", "build/koeiachain_nhr/6_placed.def"]
SLICE_DEF = "build/nhr_slice/final/nhr_slice.def"
SLICE_SPEF = "build/nhr_slice/views/nhr_slice.spef"
SLICE_LEF = "build/nhr_slice/views/nhr_slice.lef"
SLICE_TT_VIEW = "build/nhr_slice/views/nhr_slice_TT.lib"


class Failure(Exception):
    pass


def latest_top_def():
    # a stage that the flow ran again may leave an older database of a later stage behind, so the newest one counts
    found = [path for path in TOP_DEFS if os.path.isfile(os.path.join(REPOSITORY, path))]
    if not found:
        raise reader.ReadError(f"no top database among {' '.join(TOP_DEFS)}")
    return max(found, key=lambda path: os.path.getmtime(os.path.join(REPOSITORY, path)))


def frame_ns():
    with reader.open_text(os.path.join(REPOSITORY, DESIGN)) as stream:
        clocks = json.load(stream)["clocks"]
    return FRAME_CYCLES * clocks[0]["period_ns"]


def tech_lefs(slice_lef):
    return [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")] + reader.platform_lefs() + [slice_lef]


def cell_liberty(corner):
    # the libraries that the flow reads
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        files += [os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_211120.lib.gz")
                  for group in ("AO", "OA", "SIMPLE")]
        files.append(os.path.join(folder, f"asap7sc7p5t_INVBUF_{flavour}_{corner}_nldm_220122.lib.gz"))
        files.append(os.path.join(folder, f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib"))
    for path in files:
        if not os.path.isfile(path):
            raise reader.ReadError(f"{path}: no such file")
    return files


def sram_liberty():
    return [os.path.join(PLATFORM, "lib", "NLDM", f"{name}.lib") for name in SRAM_ENABLED_MW]


RUNNING = set()
STOPPING = threading.Event()


def end_running():
    # each tool runs in a session of its own, so its whole group is ended
    STOPPING.set()
    for group in list(RUNNING):
        try:
            os.killpg(group, signal.SIGTERM)
        except ProcessLookupError:
            pass


def stop(signum, frame):
    end_running()
    sys.exit(f"stopped by signal {signum}")


def run(command, log, environment=None, timeout=3600, stdin_text=None):
    # a run asked for after a failure or a signal starts nothing and fails
    if STOPPING.is_set():
        return "not_started_after_a_failure"
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=REPOSITORY, stdout=stream, stderr=subprocess.STDOUT, text=True,
                                   stdin=subprocess.PIPE if stdin_text is not None else subprocess.DEVNULL,
                                   env=dict(os.environ, **(environment or {})), start_new_session=True)
        RUNNING.add(process.pid)
        try:
            process.communicate(stdin_text, timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            return f"timed_out_after_{timeout}s"
        finally:
            RUNNING.discard(process.pid)
    return None if process.returncode == 0 else f"exit_{process.returncode}"


def side_by_side(tasks, jobs):
    # runs independent calls, at most jobs at a time, and yields their results in the order given, so that the
    # checks print as in a serial run; the first failure ends the calls still running and stops the rest
    if jobs <= 1:
        for task in tasks:
            yield task()
        return
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(task) for task in tasks]
        try:
            for future in futures:
                yield future.result()
        except BaseException:
            # closing the generator once every call has ended is no failure
            if not all(future.done() for future in futures):
                for future in futures:
                    future.cancel()
                end_running()
            raise


def simulate(file_list, log, timeout):
    # the simulator's call is the make include's
    rule = f"power_run:\n\t$(call sim_run,{file_list},nhr_tb,1,{log})\n"
    return run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", "power_run"],
               log + ".make", timeout=timeout, stdin_text=rule)


def write_netlist(def_path, lefs, out, threads, timeout):
    log = out + ".log"
    problem = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads),
                   os.path.join(REPOSITORY, "scripts", "write_netlist.tcl")], log,
                  {"NETLIST_LEFS": " ".join(lefs), "NETLIST_DEF": def_path, "NETLIST_OUT": out}, timeout)
    if problem or not os.path.isfile(out):
        raise Failure(f"netlist_of_{os.path.basename(def_path)}_{problem or 'missing'},see_{log}")


def bench_sources():
    with reader.open_text(os.path.join(REPOSITORY, "tb", "files.f")) as stream:
        return [line.strip() for line in stream if line.strip() and not line.startswith("//")]


def write_probe(path, dump_scope, macros):
    # bound into the bench, it finds the last cycle with traffic, counts cycles, results and macro enables inside
    # the window, and dumps one scope's activity from the window's start
    lines = [
        "module power_probe;",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
        "  string vcd_path;",
        "  real from_ns = -1.0;",
        "  real to_ns = -1.0;",
        "  real last_traffic_ns = -1.0;",
        "  longint cycles = 0;",
        "  longint results = 0;",
        f"  longint enabled [{max(len(macros), 1)}];",
        "",
        "  initial begin",
        "    foreach (enabled[i])",
        "      enabled[i] = 0;",
        '    void\'($value$plusargs("power_from_ns=%f", from_ns));',
        '    void\'($value$plusargs("power_to_ns=%f", to_ns));',
        '    if ($value$plusargs("power_vcd=%s", vcd_path) && from_ns >= 0.0) begin',
        "      $dumpfile(vcd_path);",
        "      #(from_ns);",
        f"      $dumpvars(2, {dump_scope});",
        "    end",
        "  end",
        "",
        "  // values are settled at the falling edge, half a cycle before the macros sample them",
        "  always @(negedge nhr_tb.clk) begin",
        "    if (nhr_tb.ing_valid != '0)",
        "      last_traffic_ns = $realtime;",
        "    if ($realtime >= from_ns && $realtime < to_ns) begin",
        "      cycles++;",
        "      results += $countones(nhr_tb.res_valid);",
    ]
    for index, (_, pin) in enumerate(macros):
        lines.append(f"      if ({pin} === 1'b1)")
        lines.append(f"        enabled[{index}]++;")
    lines += [
        "    end",
        "  end",
        "",
        "  final begin",
        '    $display("POWER last_traffic_ns %0.3f", last_traffic_ns);',
        '    $display("POWER end_ns %0.3f", $realtime);',
        '    $display("POWER window_cycles %0d", cycles);',
        '    $display("POWER window_results %0d", results);',
    ]
    for index, (name, _) in enumerate(macros):
        lines.append(f'    $display("POWER enabled {name} %0d", enabled[{index}]);')
    lines += [
        "  end",
        "",
        "endmodule",
        "",
        "bind nhr_tb power_probe power_probe_instance ();",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def read_bench_log(log):
    found = {"figures": {}, "enabled": {}, "passed": False, "failed": False}
    with reader.open_text(log) as stream:
        for line in stream:
            words = line.split()
            if line.startswith("BENCH PASS"):
                found["passed"] = True
            elif line.startswith("BENCH FAIL") or line.startswith("BENCH ERROR"):
                found["failed"] = True
            elif len(words) == 3 and words[0] == "FIGURE":
                found["figures"][words[1]] = float(words[2])
            elif len(words) == 4 and words[:2] == ["POWER", "enabled"]:
                found["enabled"][words[2]] = int(words[3])
            elif len(words) == 3 and words[0] == "POWER":
                found[words[1]] = float(words[2])
    for key in ("last_traffic_ns", "end_ns", "window_cycles", "window_results"):
        if key not in found:
            raise Failure(f"{log}_has_no_POWER_{key}_line")
    return found


def macro_pins(netlist):
    # macro chip enables
    pins = []
    for instance in netlist.top.instances:
        if instance.master in SRAM_ENABLED_MW:
            name = reader.plain_name(instance.name)
            pins.append((name, instance.master))
    return sorted(pins)


def clip_vcd(raw, clipped, end_ps):
    # the dump runs on to the end of the run, so the file is cut at the window's end, which the timer takes as the
    # end of the activity
    body = False
    last = None
    with open(raw) as source, open(clipped, "w") as target:
        for line in source:
            if body and line.startswith("#"):
                stamp = int(line[1:])
                if stamp > end_ps:
                    break
                last = stamp
            elif line.startswith("$enddefinitions"):
                body = True
            target.write(line)
        target.write(f"#{end_ps}\n")
    if last is None:
        raise Failure(f"{raw}_holds_no_change")


def rtl_pass(work, workload, timeout):
    folder = os.path.join(work, workload)
    os.makedirs(folder, exist_ok=True)
    probe = os.path.join(folder, "probe_rtl.sv")
    write_probe(probe, "nhr_tb.dut", [])
    file_list = os.path.join(folder, "rtl.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(bench_sources() + [probe, f"+test={workload}"]) + "\n")
    log = os.path.join(folder, "rtl.log")
    problem = simulate(file_list, log, timeout)
    found = read_bench_log(log)
    return problem, found


def netlist_pass(work, workload, scope, window, sources, macros, timeout):
    folder = os.path.join(work, workload)
    label = scope.split(".")[-1]
    probe = os.path.join(folder, f"probe_{label}.sv")
    write_probe(probe, f"nhr_tb.{scope}", [(name, f"nhr_tb.dut.{path}") for name, path in macros])
    raw = os.path.join(folder, f"{label}.raw.vcd")
    file_list = os.path.join(folder, f"{label}.f")
    plusargs = [f"+test={workload}", f"+power_from_ns={window[0]:.3f}", f"+power_to_ns={window[1]:.3f}",
                f"+power_vcd={raw}"]
    with open(file_list, "w") as stream:
        stream.write("\n".join(sources + [probe] + plusargs) + "\n")
    log = os.path.join(folder, f"{label}.log")
    if os.path.exists(raw):
        os.remove(raw)
    problem = simulate(file_list, log, timeout)
    found = read_bench_log(log)
    vcd = os.path.join(folder, f"{label}.vcd")
    if not os.path.isfile(raw):
        raise Failure(f"no_activity_dump_from_{log}")
    clip_vcd(raw, vcd, int(round(window[1] * 1000)))
    os.remove(raw)
    return problem, found, vcd


def power_session(work, name, def_path, lefs, liberty, sdc, spef, runs, threads, timeout):
    out = os.path.join(work, f"reports_{name}")
    os.makedirs(out, exist_ok=True)
    for old in glob.glob(os.path.join(out, "*.json")):
        os.remove(old)
    log = os.path.join(work, f"power_{name}.log")
    environment = {
        "POWER_LEFS": " ".join(lefs),
        "POWER_LIBERTY": " ".join(liberty),
        "POWER_DEF": def_path,
        "POWER_SDC": sdc,
        "POWER_SPEF": spef or "",
        "POWER_RUNS": " ".join(f"{run_name} {scope} {vcd}" for run_name, scope, vcd in runs),
        "POWER_OUT": out,
        "PLATFORM_DIR": PLATFORM,
    }
    problem = run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads),
                   os.path.join(REPOSITORY, "scripts", "power_report.tcl")], log, environment, timeout)
    if problem:
        raise Failure(f"power_session_{name}_{problem},see_{log}")

    # annotated share of pins
    pins = None
    annotated = {}
    current = None
    with reader.open_text(log) as stream:
        for line in stream:
            match = re.match(r"pins (\d+) ports (\d+)$", line.strip())
            if match:
                pins = int(match.group(1)) + int(match.group(2))
            match = re.match(r"activity (\S+)$", line.strip())
            if match:
                current = match.group(1)
            match = re.match(r"Annotated (\d+) pin activities", line.strip())
            if match and current:
                annotated[current] = int(match.group(1))
    if not pins:
        raise Failure(f"{log}_has_no_pin_count")

    reports = {}
    for run_name, _, _ in runs:
        path = os.path.join(out, f"{run_name}.json")
        with reader.open_text(path) as stream:
            groups = json.load(stream)
        missing = [group for group in CELL_GROUPS + ("Macro", "Total") if group not in groups]
        if missing or run_name not in annotated:
            raise Failure(f"{path}_lacks_{'_'.join(missing) or 'its_annotation_count'}")
        reports[run_name] = {
            "cells_mw": 1e3 * sum(groups[group]["total"] for group in CELL_GROUPS),
            "leakage_mw": 1e3 * sum(groups[group]["leakage"] for group in CELL_GROUPS),
            "annotated_share": annotated[run_name] / pins,
        }
    return reports


def sram_power(enabled, masters, cycles):
    # mean macro power over the window
    power = {}
    for name, count in enabled.items():
        share = count / cycles
        power[name] = share * SRAM_ENABLED_MW[masters[name]] + (1 - share) * SRAM_DISABLED_MW
    return power


def measure(options, item):
    work = os.path.abspath(options.work)
    os.makedirs(work, exist_ok=True)
    top_def = options.top_def or latest_top_def()
    inputs = {"top_def": top_def, "slice_def": options.slice_def, "slice_spef": options.slice_spef,
              "top_spef": options.top_spef or "", "slice_lef": options.slice_lef, "slice_view": options.slice_view}
    for key, path in inputs.items():
        if path and not os.path.isfile(os.path.join(REPOSITORY, path)):
            raise reader.ReadError(f"{path}: no such file")
    print(f"database top {top_def}, parasitics {options.top_spef or 'estimated from the placement'}")
    print(f"database slice {options.slice_def}, parasitics {options.slice_spef}")
    lefs = tech_lefs(options.slice_lef)

    # netlists written from the databases
    top_netlist = os.path.join(work, "koeiachain_nhr.v")
    slice_netlist = os.path.join(work, "nhr_slice.v")
    jobs = max(1, options.jobs)
    netlists = [functools.partial(write_netlist, top_def, lefs, top_netlist, options.threads, options.timeout),
                functools.partial(write_netlist, options.slice_def, lefs, slice_netlist, options.threads,
                                  options.timeout)]
    list(side_by_side(netlists, jobs))
    masters, _ = reader.read_lef(lefs[1:])
    top = reader.FlatNetlist(top_netlist, masters)
    slices = reader.FlatNetlist(slice_netlist, masters)
    slice_macros = macro_pins(slices)
    if len(slice_macros) != 13:
        raise Failure(f"{len(slice_macros)}_macros_in_the_slice_netlist")
    slice_names = sorted(reader.plain_name(instance.name) for instance in top.top.instances
                         if instance.master == "nhr_slice")
    if len(slice_names) != SLICES:
        raise Failure(f"{len(slice_names)}_slices_in_the_top_netlist")
    macros = []
    masters_of = {}
    for slice_name in slice_names:
        for name, master in slice_macros:
            label = f"{slice_name}/{name}"
            macros.append((label, f"{slice_name}.\\{name} .ce_in"))
            masters_of[label] = master

    # cell and macro models, both netlists, then the bench without the RTL and its models
    models = model_files(work, [top, slices])
    bench = [path for path in bench_sources()
             if not path.startswith(("rtl/lib/", "rtl/top/", "rtl/slice/", "sim/"))]
    sources = models + [top_netlist, slice_netlist] + bench

    figures = {"databases": inputs, "workloads": {}}
    windows = {}
    rtl_runs = [functools.partial(rtl_pass, work, workload, options.timeout) for workload in WORKLOADS]
    for workload, (problem, found) in zip(WORKLOADS, list(side_by_side(rtl_runs, jobs))):
        item(problem is None and found["passed"] and not found["failed"], f"rtl_bench.{workload}",
             problem or ("BENCH_PASS" if found["passed"] else "no_BENCH_PASS"), "BENCH_PASS")

        # the end of the bench's own full-load window, then windows of the same length ending with the traffic at 25%
        # load, and at the end of the idle run, whose tables are loaded first
        if workload == "workload":
            for key in ("full_load_start_ns", "full_load_end_ns"):
                if key not in found["figures"]:
                    raise Failure(f"the_workload_run_prints_no_{key}")
            start = found["figures"]["full_load_start_ns"]
            end = found["figures"]["full_load_end_ns"]
            length = POWER_FRAMES * frame_ns()
            item(end - start >= length, "window.full_load_frames", f"{(end - start) / frame_ns():.2f}",
                 f"at_least_{POWER_FRAMES}")
            windows[workload] = (end - length, end)
        else:
            length = windows["workload"][1] - windows["workload"][0]
            end = found["last_traffic_ns"] if workload == "load25" else found["end_ns"]
            windows[workload] = (end - length, end)
        start, end = windows[workload]
        item(0 < start < end <= found["end_ns"], f"window.{workload}", f"{start:.0f}_to_{end:.0f}_ns",
             f"inside_0_to_{found['end_ns']:.0f}_ns")
        figures["workloads"][workload] = {"window_ns": [start, end], "rtl_last_traffic_ns": found["last_traffic_ns"]}

    # every workload and scope is a simulation of its own
    scopes = ["dut"] + [f"dut.{name}" for name in slice_names]
    passes = [(workload, scope) for workload in WORKLOADS for scope in scopes]
    print(f"simulating {len(passes)} runs on the netlists, {jobs} at a time", flush=True)
    for workload in WORKLOADS:
        figures["workloads"][workload]["vcd"] = {}
    tasks = [functools.partial(netlist_pass, work, workload, scope, windows[workload], sources, macros,
                               options.timeout) for workload, scope in passes]
    with contextlib.closing(side_by_side(tasks, jobs)) as results:
        for (workload, scope), (problem, found, vcd) in zip(passes, results):
            entry = figures["workloads"][workload]
            label = scope.split(".")[-1]
            item(problem is None and found["passed"] and not found["failed"], f"netlist_bench.{workload}.{label}",
                 problem or ("BENCH_PASS" if found["passed"] else "no_BENCH_PASS"), "BENCH_PASS")

            # the netlist must see the same traffic as the RTL, or the window means another stretch of the run
            same = abs(found["last_traffic_ns"] - entry["rtl_last_traffic_ns"]) < 1e-3
            item(same, f"same_traffic.{workload}.{label}", f"{found['last_traffic_ns']:.3f}_ns",
                 f"{entry['rtl_last_traffic_ns']:.3f}_ns")
            entry["vcd"][label] = vcd
            if scope == "dut":
                if len(found["enabled"]) != len(macros) or not found["window_cycles"]:
                    raise Failure(f"macro_enables_not_counted_in_{workload}")
                entry["cycles"] = int(found["window_cycles"])
                entry["results_per_cycle"] = found["window_results"] / found["window_cycles"]
                entry["sram_macro_mw"] = sram_power(found["enabled"], masters_of, found["window_cycles"])
                entry["sram_mw"] = {name: sum(power for label, power in entry["sram_macro_mw"].items()
                                              if label.startswith(name + "/"))
                                    for name in slice_names}

    # power at the typical corner, the top in one session and the slices in one session a workload
    top_runs = [(workload, "nhr_tb/dut", figures["workloads"][workload]["vcd"]["dut"]) for workload in WORKLOADS]
    sessions = [functools.partial(power_session, work, "top", top_def, lefs,
                                  cell_liberty("TT") + [options.slice_view], "constraints/koeiachain_nhr.func.sdc",
                                  options.top_spef, top_runs, options.threads, options.timeout)]
    for workload in WORKLOADS:
        slice_runs = [(f"{workload}.{name}", f"nhr_tb/dut/{name}", figures["workloads"][workload]["vcd"][name])
                      for name in slice_names]
        sessions.append(functools.partial(power_session, work, f"slice_{workload}", options.slice_def, lefs,
                                          cell_liberty("TT") + sram_liberty(), "constraints/nhr_slice.func.sdc",
                                          options.slice_spef, slice_runs, options.threads, options.timeout))
    top_reports = {}
    slice_reports = {}
    for index, reports in enumerate(side_by_side(sessions, jobs)):
        (slice_reports if index else top_reports).update(reports)
    for workload in WORKLOADS:
        entry = figures["workloads"][workload]
        entry["top"] = top_reports[workload]
        entry["slices"] = {name: slice_reports[f"{workload}.{name}"] for name in slice_names}
    return figures


def judge(figures, item):
    for workload in WORKLOADS:
        entry = figures["workloads"][workload]
        reports = [("top", entry["top"])] + [(name, report) for name, report in sorted(entry["slices"].items())]
        for name, report in reports:
            share = report["annotated_share"]
            item(share >= ACTIVITY_SHARE, f"activity.{workload}.{name}", f"{share:.3f}", f"{ACTIVITY_SHARE:.2f}")

    # figures of each level and of the chip
    totals = {}
    for workload in WORKLOADS:
        entry = figures["workloads"][workload]
        top = entry["top"]["cells_mw"]
        slices = sum(report["cells_mw"] for report in entry["slices"].values())
        sram = sum(entry["sram_mw"].values())
        totals[workload] = {"top": top, "slices": slices, "chip": top + slices}
        print(f"FIGURE {workload}.top_cells_mw {top:.2f}")
        for name, report in sorted(entry["slices"].items()):
            print(f"FIGURE {workload}.{name}_cells_mw {report['cells_mw']:.2f}")
        print(f"FIGURE {workload}.slices_cells_mw {slices:.2f}")
        print(f"FIGURE {workload}.chip_cells_mw {top + slices:.2f}")
        print(f"FIGURE {workload}.sram_estimate_mw {sram:.1f}")
        print(f"FIGURE {workload}.chip_with_sram_estimate_mw {top + slices + sram:.1f}")
        print(f"FIGURE {workload}.results_per_cycle {entry['results_per_cycle']:.3f}")

    # idle means no lookup and no write, so no macro may be enabled in its window
    enabled = [label for label, power in figures["workloads"]["idle"]["sram_macro_mw"].items()
               if power != SRAM_DISABLED_MW]
    item(not enabled, "idle_macros_enabled", len(enabled), 0)

    rate = figures["workloads"]["load25"]["results_per_cycle"] / figures["workloads"]["workload"]["results_per_cycle"]
    item(LOAD25_RATE[0] <= rate <= LOAD25_RATE[1], "load25_rate", f"{rate:.3f}",
         f"{LOAD25_RATE[0]:.2f}_to_{LOAD25_RATE[1]:.2f}")

    for level in ("top", "slices", "chip"):
        full = totals["workload"][level]
        if full <= 0:
            item(False, f"full_load.{level}", f"{full:.3f}_mW", "above_0")
            continue
        idle = totals["idle"][level] / full
        partial = totals["load25"][level] / full
        item(idle <= IDLE_SHARE, f"idle_share.{level}", f"{idle:.3f}", f"{IDLE_SHARE:.2f}")
        item(partial <= LOAD25_SHARE, f"load25_share.{level}", f"{partial:.3f}", f"{LOAD25_SHARE:.2f}")


def main(arguments):
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("--judge")
    parser.add_argument("--top-def")
    parser.add_argument("--top-spef")
    parser.add_argument("--slice-def", default=SLICE_DEF)
    parser.add_argument("--slice-spef", default=SLICE_SPEF)
    parser.add_argument("--slice-lef", default=SLICE_LEF)
    parser.add_argument("--slice-view", default=SLICE_TT_VIEW)
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "power"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1)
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
    except (KeyError, TypeError, ValueError, ZeroDivisionError) as error:
        item(False, "read", f"figures_incomplete_{type(error).__name__}_{error}".replace(" ", "_"), "readable")

    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"power_workloads: {verdict} ({passed} passed, {failed} failed)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
