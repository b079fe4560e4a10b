#!/usr/bin/env python3
import argparse
import glob
import os
import re
import signal
import subprocess
import sys

import design_reader as reader

USAGE = """check_scan_sim.py [--work DIR] [--seed N] [--timeout SECONDS] [--lef FILE ...] LEVEL NETLIST [SLICE_NETLIST]
Reads the flat netlist of LEVEL (nhr_slice or koeiachain_nhr; the top also needs the slice's netlist), the
ASAP7 LEFs for pin directions, the kit's Verilog cell models and the project's SRAM models. Traces every
scan chain, then flushes random data through all chains at once in shift mode with the simulator (the
tools/ make include gives its call) and compares each scan_out with its scan_in delayed by the chain
length, inverted where the chain holds an odd number of inverting stages."""

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
SRAM_MODELS = [os.path.join(REPOSITORY, "sim", "fakeram_256x64.v"), os.path.join(REPOSITORY, "sim", "fakeram_256x128.v")]
CHAINS = {"nhr_slice": 4, "koeiachain_nhr": 40}
SLICE_CHAINS = 4
EXTRA_CYCLES = 128
PERIOD_NS = 10


def scan_loads(netlist, net, blocks):
    # scan inputs, plain flops, block scan pins and scan outputs reached through buffers and inverters, with the
    # inversions on the way
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        port = netlist.outputs.get(net)
        if port is not None and port.startswith("scan_out"):
            found.append(("port", port, None, inversions))
        for instance, pin in netlist.loads.get(net, []):
            if instance.master in blocks:
                if pin.startswith("scan_in["):
                    found.append(("block", instance, pin, inversions))
            elif netlist.direction(instance, pin) != "INPUT":
                continue
            elif reader.is_scan_flop(instance.master) and pin == "SI":
                found.append(("flop", instance, pin, inversions))
            elif reader.is_flop(instance.master) and not reader.is_scan_flop(instance.master) and pin == "D":
                # a plain flop on a chain is a scan stage, such as the top's stages at each end of a slice's chain
                found.append(("flop", instance, pin, inversions))
            elif reader.is_buffer(instance.master) and pin == "A" and "Y" in instance.connections:
                step = 1 if reader.is_inverter(instance.master) else 0
                pending.append((instance.connections["Y"], inversions + step))
    return found


def trace_chain(netlist, start, blocks):
    # flop count, inversion count and the port the chain leaves by, or what stopped the trace
    flops = 0
    inversions = 0
    net = netlist.find(start)
    visited = set()
    while True:
        loads = scan_loads(netlist, net, blocks)
        if len(loads) != 1:
            return flops, inversions, "open" if not loads else f"branch_of_{len(loads)}"
        kind, instance, pin, steps = loads[0]
        inversions += steps
        if kind == "port":
            return flops, inversions, instance
        name = reader.plain_name(instance.name)
        if (name, pin) in visited:
            return flops, inversions, "loop"
        visited.add((name, pin))
        if kind == "flop":
            flops += 1
            inversions += 1
            output = "QN"
        else:
            index = int(re.search(r"\[(\d+)\]", pin).group(1))
            inner = blocks[instance.master].get(index)
            if inner is None or inner[2] != f"scan_out[{index}]":
                return flops, inversions, f"broken_in_{name}"
            flops += inner[0]
            inversions += inner[1]
            output = inner[2]
        if output not in instance.connections:
            return flops, inversions, f"open_at_{name}"
        net = instance.connections[output]


def model_files(work, netlists):
    originals = sorted(glob.glob(os.path.join(MODEL_DIR, "asap7sc7p5t_*_RVT_TT_*.v")))
    if not originals:
        raise reader.ReadError(f"no cell models in {MODEL_DIR}")
    files = list(originals)

    # the kit models only the R cells, so renamed copies stand in for the L and SL cells of the same function
    for flavour in ("L", "SL"):
        path = os.path.join(work, f"cell_models_{flavour}.v")
        with open(path, "w") as output:
            for original in originals:
                with open(original) as stream:
                    text = stream.read()
                text = re.sub(r"^\s*primitive\b.*?^\s*endprimitive\b", "", text, flags=re.MULTILINE | re.DOTALL)
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        files.append(path)

    # tap, fill and decap cells have no function and no model
    physical = sorted({instance.master for netlist in netlists for instance in netlist.top.instances
                       if reader.is_physical(instance.master)})
    path = os.path.join(work, "physical_cells.v")
    with open(path, "w") as output:
        for master in physical:
            output.write(f"module {master};\nendmodule\n")
    files.append(path)

    for path in SRAM_MODELS:
        if not os.path.isfile(path):
            raise reader.ReadError(f"{path}: no such file")
    return files + SRAM_MODELS


def write_bench(netlist, path, cycles):
    top = netlist.top
    ports = top.ports
    shift_clock = "scan_clk" if "scan_clk" in ports else "clk"
    held_high = {"scan_en", "scan_mode", "rst_n"}
    lines = ["`timescale 1ns/10ps", "module scan_flush_tb;"]
    for port in ports:
        if port not in top.directions:
            raise reader.ReadError(f"port {port} has no direction")
        width = ""
        if port in top.ranges:
            high, low = top.ranges[port]
            width = f"[{high}:{low}] "
        if top.directions[port] == "input":
            value = "'1" if port in held_high else "'0"
            lines.append(f"  logic {width}{port} = {value};")
        else:
            lines.append(f"  wire {width}{port};")
    connections = ", ".join(f".{port}({port})" for port in ports)
    lines += [
        f"  {top.name} dut ({connections});",
        f"  always #{PERIOD_NS // 2} {shift_clock} = ~{shift_clock};",
        "  initial begin",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      @(posedge {shift_clock});",
        "      #2;",
        '      $display("cycle %0d in %b out %b", cycle, scan_in, scan_out);',
        "      scan_in = {$urandom, $urandom};",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run_simulator(file_list, log, seed, timeout):
    # the simulator's call is the make include's, so it is run through make
    rule = f"scan_flush:\n\t$(call sim_run,{file_list},scan_flush_tb,{seed},{log})\n"
    process = subprocess.Popen(["make", "--no-print-directory", "-s", "-f", "tools/tools.mk", "-f", "-", "scan_flush"],
                               cwd=REPOSITORY, stdin=subprocess.PIPE, text=True, start_new_session=True)
    try:
        process.communicate(rule, timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        return f"timed_out_after_{timeout}s"
    return None if process.returncode == 0 else f"exit_{process.returncode}"


def read_log(log, width):
    samples = []
    with reader.open_text(log) as stream:
        for line in stream:
            match = re.match(r"cycle (\d+) in ([01xzXZ]+) out ([01xzXZ]+)\s*$", line)
            if match:
                if int(match.group(1)) != len(samples):
                    raise reader.ReadError(f"{log}: cycle {match.group(1)} out of order")
                if len(match.group(2)) != width or len(match.group(3)) != width:
                    raise reader.ReadError(f"{log}: line of cycle {match.group(1)} is not {width} bits wide")
                samples.append((match.group(2)[::-1].lower(), match.group(3)[::-1].lower()))
    return samples


def compare(samples, chain, length, inversions):
    expected_flip = inversions % 2
    checked = 0
    wrong = 0
    ones = 0
    for cycle in range(length - 1, len(samples)):
        applied = samples[cycle - length + 1][0][chain]
        seen = samples[cycle][1][chain]
        if applied not in "01":
            wrong += 1
            continue
        expected = str(int(applied) ^ expected_flip)
        checked += 1
        ones += expected == "1"
        if seen != expected:
            wrong += 1
    return checked, wrong, ones


def observed_length(samples, chain):
    for delay in range(1, len(samples) - EXTRA_CYCLES // 2):
        for flip in (0, 1):
            pairs = [(samples[cycle - delay + 1][0][chain], samples[cycle][1][chain])
                     for cycle in range(delay - 1, len(samples))]
            if pairs and all(seen in "01" and applied in "01" and int(seen) == int(applied) ^ flip
                             for applied, seen in pairs):
                return f"{delay}{'_inverted' if flip else ''}"
    return "none"


def main(arguments):
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("netlist")
    parser.add_argument("slice_netlist", nargs="?")
    parser.add_argument("--work")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--lef", action="append", default=[])
    options = parser.parse_args(arguments)
    work = os.path.abspath(options.work or os.path.join(REPOSITORY, "build", options.level, "scan_sim"))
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
        masters, _ = reader.read_lef(reader.platform_lefs() + options.lef)
        netlist = reader.FlatNetlist(options.netlist, masters)
        blocks = {}
        netlists = [netlist]
        sources = [os.path.abspath(options.netlist)]
        if options.level == "koeiachain_nhr":
            if not options.slice_netlist:
                raise reader.ReadError("the top needs the slice netlist for the chains through the slices")
            slice_netlist = reader.FlatNetlist(options.slice_netlist, masters)
            blocks[slice_netlist.top.name] = {index: trace_chain(slice_netlist, f"scan_in[{index}]", {})
                                              for index in range(SLICE_CHAINS)}
            netlist.directions[slice_netlist.top.name] = {
                bit: direction.upper() for port, direction in slice_netlist.top.directions.items()
                for bit in slice_netlist.port_bits(port)}
            sources.append(os.path.abspath(options.slice_netlist))
            netlists.append(slice_netlist)

        count = CHAINS[options.level]
        chains = {index: trace_chain(netlist, f"scan_in[{index}]", blocks) for index in range(count)}
        longest = 0
        for index, (flops, inversions, end) in chains.items():
            if end != f"scan_out[{index}]":
                item(False, f"chain.{index}", f"{flops},{end}", f"scan_out[{index}]")
            longest = max(longest, flops)
        if longest == 0:
            raise reader.ReadError("no chain holds a flop")

        os.makedirs(work, exist_ok=True)
        files = model_files(work, netlists) + sources
        bench = os.path.join(work, "scan_flush_tb.sv")
        write_bench(netlist, bench, longest + EXTRA_CYCLES)
        file_list = os.path.join(work, "files.f")
        with open(file_list, "w") as stream:
            stream.write("\n".join(files + [bench]) + "\n")
        log = os.path.join(work, "scan_flush.log")
        if os.path.exists(log):
            os.remove(log)
        print(f"simulating {longest + EXTRA_CYCLES} shift cycles, log {log}")
        problem = run_simulator(file_list, log, options.seed, options.timeout)
        item(problem is None, "simulation", problem or "exit_0", "exit_0")
        samples = read_log(log, count)
        item(len(samples) == longest + EXTRA_CYCLES, "shift_cycles", len(samples), longest + EXTRA_CYCLES)

        for index, (flops, inversions, end) in chains.items():
            if end != f"scan_out[{index}]":
                continue
            checked, wrong, ones = compare(samples, index, flops, inversions)
            ok = wrong == 0 and checked >= EXTRA_CYCLES and 0 < ones < checked
            value = f"{flops}_flops,{wrong}_of_{checked}_wrong"
            if wrong:
                value += f",seen_length_{observed_length(samples, index)}"
            item(ok, f"chain.{index}", value, f"0_wrong,{'inverted' if inversions % 2 else 'true'}")
    except reader.ReadError as error:
        item(False, "read", str(error).replace(" ", "_"), "readable")

    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"check_scan_sim {options.level}: {verdict} ({passed} passed, {failed} failed)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
