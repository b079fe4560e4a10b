#!/usr/bin/env python3
import argparse
import os
import re
import signal
import sys

import design_reader as reader
from check_scan_sim import model_files
from power_workloads import Failure, latest_top_def, run, stop, write_netlist

USAGE = """four_state_sim.py [--work DIR] [LEVEL NETLIST [SLICE_NETLIST]]
       four_state_sim.py --rtl [--files FILE_LIST] [--work DIR]
Simulates a netlist in four states from an unknown start, holds rst_n low for the specification's minimum of
four clock edges, sends lookups, and fails if a control output is unknown in any cycle after rst_n rises or if a
lookup is lost. Without arguments it runs the synthesized and routed slice netlists and both top netlists, each
top with the slice netlist of the same stage, after the RTL runs.
With --rtl it runs the bench on the RTL of FILE_LIST instead: the start and reset runs in four states, and the
start run from random register contents, drawn in turn for the top and its submodules and for the slices alone."""

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PERIOD_NS = 0.6667
RESET_EDGES = 4
SETTLE_CYCLES = 20
TRAFFIC_CYCLES = 32
DRAIN_CYCLES = 80

# inputs known from the start, while every other input stays unknown unless it carries a lookup
CONTROL_INPUTS = {"clk", "rst_n", "scan_clk", "scan_mode", "scan_en", "act_next", "req_valid", "wr_valid", "ing_valid"}
CONTROL_OUTPUTS = {"nhr_slice": ["res_valid"], "koeiachain_nhr": ["res_valid", "ing_ready"]}

SLICE_DEF = "build/nhr_slice/final/nhr_slice.def"
SLICE_SYNTH = "build/nhr_slice/synth/nhr_slice.v"
TOP_SYNTH = "build/koeiachain_nhr/synth/koeiachain_nhr.v"
SLICE_LEF = "build/nhr_slice/views/nhr_slice.lef"

# bench runs on the RTL: the run, and the module whose registers start from random contents (none: unknown)
BENCH_FILES = "tb/files.f"
RANDOM_SEEDS = (1, 2, 3)
RTL_RUNS = [("start", None, 1), ("reset", None, 1)] + [
    ("start", module, seed) for module in ("koeiachain_nhr", "nhr_slice") for seed in RANDOM_SEEDS]


def declaration(netlist, port):
    top = netlist.top
    if port not in top.directions:
        raise reader.ReadError(f"port {port} has no direction")
    width = ""
    if port in top.ranges:
        high, low = top.ranges[port]
        width = f"[{high}:{low}] "
    return top.directions[port], width


def write_bench(netlist, level, path):
    top = netlist.top
    ports = top.ports
    for needed in ["clk", "rst_n"] + CONTROL_OUTPUTS[level]:
        if needed not in ports:
            raise reader.ReadError(f"{top.name} has no port {needed}")
    lines = ["module four_state_tb;", "  timeunit 1ns;", "  timeprecision 1ps;", ""]
    for port in ports:
        direction, width = declaration(netlist, port)
        if direction == "input":
            value = "'0" if port in CONTROL_INPUTS else "'x"
            lines.append(f"  logic {width}{port} = {value};")
        else:
            lines.append(f"  wire {width}{port};")
    connections = ", ".join(f".{port}({port})" for port in ports)
    outputs = CONTROL_OUTPUTS[level]
    sample = " ".join(f"{name}=%b" for name in outputs)
    lines += [
        "  longint cycle = 0;",
        "  bit after_reset = 0;",
        "  int accepted = 0;",
        "  int results = 0;",
        "",
        f"  {top.name} dut ({connections});",
        "",
        f"  always #({PERIOD_NS / 2}) clk = ~clk;",
        "",
        "  // outputs are registered, so they are settled half a cycle after the rising edge",
        "  always @(negedge clk) begin",
        "    cycle++;",
        "    if (cycle == 1)",
        f'      $display("start {sample}", {", ".join(outputs)});',
        "    if (after_reset) begin",
        f'      $display("sample %0d {sample}", cycle, {", ".join(outputs)});',
        "      results += $countones(res_valid);",
    ]
    if level == "koeiachain_nhr":
        lines.append("      accepted += $countones(ing_valid & ing_ready);")
    lines += [
        "    end",
        "  end",
        "",
        "  task automatic next_cycle();",
        "    @(posedge clk);",
        f"    #({0.2 * PERIOD_NS:.4f});",
        "  endtask",
        "",
        "  initial begin",
        f"    repeat ({RESET_EDGES}) next_cycle();",
        "    rst_n = 1;",
        "    after_reset = 1;",
        f"    repeat ({SETTLE_CYCLES}) next_cycle();",
    ]
    if level == "nhr_slice":
        # act_next is high exactly one cycle ahead of each request
        lines += [
            "    act_next = 1;",
            "    next_cycle();",
            f"    for (int i = 0; i < {TRAFFIC_CYCLES}; i++) begin",
            "      req_valid = 1;",
            "      req_desc = {$urandom, $urandom};",
            f"      act_next = i < {TRAFFIC_CYCLES - 1};",
            "      next_cycle();",
            "    end",
            "    req_valid = 0;",
            "    req_desc = 'x;",
            "    act_next = 0;",
            f"    accepted = {TRAFFIC_CYCLES};",
        ]
    else:
        # every port offers lookups (kind 0) and holds each one until it is taken
        width = top.ranges["ing_desc"][0] + 1 if "ing_desc" in top.ranges else 0
        ports_count = top.ranges["ing_valid"][0] + 1 if "ing_valid" in top.ranges else 0
        if not width or not ports_count or width % ports_count:
            raise reader.ReadError("ing_valid and ing_desc have no matching widths")
        each = width // ports_count
        lines += [
            f"    for (int p = 0; p < {ports_count}; p++)",
            f"      ing_desc[{each} * p +: {each}] = {{2'b00, {each - 2}'({{$urandom, $urandom, $urandom}})}};",
            "    ing_valid = '1;",
            f"    for (int i = 0; i < {TRAFFIC_CYCLES}; i++) begin",
            "      logic [$bits(ing_valid)-1:0] taken;",
            "      @(negedge clk);",
            "      taken = ing_valid & ing_ready;",
            "      next_cycle();",
            f"      for (int p = 0; p < {ports_count}; p++)",
            "        if (taken[p])",
            f"          ing_desc[{each} * p +: {each}] = {{2'b00, {each - 2}'({{$urandom, $urandom, $urandom}})}};",
            "    end",
            "    @(negedge clk);",
            "    next_cycle();",
            "    ing_valid = '0;",
            "    ing_desc = 'x;",
        ]
    lines += [
        f"    repeat ({DRAIN_CYCLES}) next_cycle();",
        '    $display("accepted %0d", accepted);',
        '    $display("results %0d", results);',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def simulate(file_list, log, timeout):
    rule = f"four_state:\n\t$(call sim_run,{file_list},four_state_tb,1,{log})\n"
    return run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", "four_state"],
               log + ".make", timeout=timeout, stdin_text=rule)


def check_case(name, level, netlist_path, slice_path, lefs, work, timeout, item):
    folder = os.path.join(work, name)
    os.makedirs(folder, exist_ok=True)
    masters, _ = reader.read_lef(lefs)
    netlist = reader.FlatNetlist(netlist_path, masters)
    netlists = [netlist]
    sources = [os.path.abspath(netlist_path)]
    if level == "koeiachain_nhr":
        if not slice_path:
            raise reader.ReadError("the top needs the slice netlist")
        netlists.append(reader.FlatNetlist(slice_path, masters))
        sources.append(os.path.abspath(slice_path))
    bench = os.path.join(folder, "four_state_tb.sv")
    write_bench(netlist, level, bench)
    file_list = os.path.join(folder, "files.f")
    with open(file_list, "w") as stream:
        stream.write("\n".join(model_files(folder, netlists) + sources + [bench]) + "\n")
    log = os.path.join(folder, "sim.log")
    if os.path.exists(log):
        os.remove(log)
    print(f"simulating {name}: {' '.join(sources)}")
    problem = simulate(file_list, log, timeout)
    item(problem is None, f"simulation.{name}", problem or "exit_0", "exit_0")

    outputs = CONTROL_OUTPUTS[level]
    samples = 0
    start = None
    unknown = {output: [] for output in outputs}
    counts = {}
    values = " ".join(rf"{output}=([01xzXZ]+)" for output in outputs)
    pattern = re.compile(rf"sample (\d+) {values}\s*$")
    with reader.open_text(log) as stream:
        for line in stream:
            match = pattern.match(line)
            if match:
                samples += 1
                for index, output in enumerate(outputs):
                    if re.search(r"[xzXZ]", match.group(index + 2)):
                        unknown[output].append(int(match.group(1)))
                continue
            match = re.match(rf"start {values}\s*$", line)
            if match:
                start = "".join(match.groups())
                continue
            words = line.split()
            if len(words) == 2 and words[0] in ("accepted", "results"):
                counts[words[0]] = int(words[1])
    # a start that is not unknown would let every later sample pass
    item(start is not None and re.search(r"[xzXZ]", start) is not None, f"start_unknown.{name}", start or "no_sample",
         "unknown_before_reset")
    expected = SETTLE_CYCLES + TRAFFIC_CYCLES + DRAIN_CYCLES
    item(samples >= expected, f"samples.{name}", samples, f"{expected}_cycles_after_reset")
    for output in outputs:
        cycles = unknown[output]
        value = f"{len(cycles)}_cycles_unknown" + (f",first_{cycles[0]}" if cycles else "")
        item(samples > 0 and not cycles, f"unknown.{name}.{output}", value, "0_cycles_unknown")
    if "accepted" not in counts or "results" not in counts:
        raise Failure(f"{log}_has_no_accepted_or_results_line")
    item(counts["accepted"] > 0 and counts["results"] == counts["accepted"], f"results.{name}",
         f"{counts['results']}_of_{counts['accepted']}", "every_lookup_returned")


def check_rtl(file_list, work, timeout, item):
    folder = os.path.join(work, "rtl")
    os.makedirs(folder, exist_ok=True)
    if not os.path.isfile(os.path.join(REPOSITORY, file_list)):
        raise reader.ReadError(f"{file_list}: no such file")
    period = f"+period_ns={PERIOD_NS}"
    for test, module, seed in RTL_RUNS:
        name = f"rtl.{test}." + (f"random.{module}.{seed}" if module else "four_state")
        log = os.path.join(folder, name + ".log")
        if os.path.exists(log):
            os.remove(log)
        if module:
            # the make include must name the simulator's option for a random start
            call = (f"$(if $(value sim_run_random),,$(error tools/tools.mk defines no sim_run_random))"
                    f"$(call sim_run_random,{file_list},nhr_tb,{seed},{module},+test={test} {period},{log})")
        else:
            call = f"$(call sim_run_with,{file_list},,nhr_tb,{seed},+test={test} {period},{log})"
        print(f"simulating {name}")
        problem = run(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", "rtl_run"],
                      log + ".make", timeout=timeout, stdin_text=f"rtl_run:\n\t{call}\n")
        last = ""
        errors = 0
        if os.path.exists(log):
            with reader.open_text(log) as stream:
                for line in stream:
                    if line.strip():
                        last = line.strip()
                    if line.startswith("BENCH ERROR"):
                        errors += 1
        passed = problem is None and last == "BENCH PASS"
        value = "BENCH_PASS" if passed else f"{problem or 'exit_0'},{errors}_bench_errors"
        if not os.path.exists(log):
            value = f"{problem},no_log_see_{os.path.basename(log)}.make"
        item(passed, name, value, "BENCH_PASS")


def main(arguments):
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("level", nargs="?", choices=sorted(CONTROL_OUTPUTS))
    parser.add_argument("netlist", nargs="?")
    parser.add_argument("slice_netlist", nargs="?")
    parser.add_argument("--work", default=os.path.join(REPOSITORY, "build", "fourstate"))
    parser.add_argument("--top-def")
    parser.add_argument("--slice-def", default=SLICE_DEF)
    parser.add_argument("--slice-lef", default=SLICE_LEF)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--rtl", action="store_true")
    parser.add_argument("--files", default=BENCH_FILES)
    options = parser.parse_args(arguments)
    signal.signal(signal.SIGTERM, stop)
    work = os.path.abspath(options.work)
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
        os.makedirs(work, exist_ok=True)
        if options.rtl or not options.level:
            check_rtl(options.files, work, options.timeout, item)
        lefs = reader.platform_lefs() + [options.slice_lef]
        if options.rtl:
            cases = []
        elif options.level:
            if not options.netlist:
                raise reader.ReadError("a level needs its netlist")
            cases = [(options.level, options.level, options.netlist, options.slice_netlist)]
        else:
            top_def = options.top_def or latest_top_def()
            for path in (top_def, options.slice_def, SLICE_SYNTH, TOP_SYNTH, options.slice_lef):
                if not os.path.isfile(os.path.join(REPOSITORY, path)):
                    raise reader.ReadError(f"{path}: no such file")
            tech = [os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")]
            slice_layout = os.path.join(work, "nhr_slice_layout.v")
            top_layout = os.path.join(work, "koeiachain_nhr_layout.v")
            write_netlist(options.slice_def, tech + lefs, slice_layout, 2, options.timeout)
            write_netlist(top_def, tech + lefs, top_layout, 2, options.timeout)
            print(f"databases: slice {options.slice_def}, top {top_def}")
            cases = [
                ("slice_synthesized", "nhr_slice", SLICE_SYNTH, None),
                ("slice_routed", "nhr_slice", slice_layout, None),
                ("top_synthesized", "koeiachain_nhr", TOP_SYNTH, SLICE_SYNTH),
                ("top_layout", "koeiachain_nhr", top_layout, slice_layout),
            ]
        for name, level, netlist, slice_netlist in cases:
            check_case(name, level, netlist, slice_netlist, lefs, work, options.timeout, item)
    except (reader.ReadError, Failure) as error:
        item(False, "read", str(error).replace(" ", "_"), "readable")

    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"four_state_sim: {verdict} ({passed} passed, {failed} failed)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
