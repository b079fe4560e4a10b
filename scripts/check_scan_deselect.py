#!/usr/bin/env python3
"""usage: check_scan_deselect.py DEF SDC [--lef F ...] [--lib F ...] [--log FILE]

Proves the functional mode's false setup paths from the scan inputs into SI pins: reads a placed or routed
layout of the top with the mode's constraints in the open timer and, for every SI pin that a scan input port
reaches, reads the logic value that the constraints' case analysis gives the same flop's SE pin. Each must be
0, so that the flop takes D and the scan input cannot reach its state. Exits 1 if one is not, if no SI pin is
reached, or if the timer's report is incomplete."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_database import kit_lefs, kit_libs  # noqa: E402

TCL = r"""
foreach lef {@LEFS@} { read_lef $lef }
foreach lib {@LIBS@} { read_liberty $lib }
read_def @DEF@
read_sdc @SDC@
set ports [get_ports {scan_in[*]}]
puts "ports [llength $ports]"
foreach port $ports {
  foreach end [get_fanout -from $port -endpoints_only] {
    if {[get_property $end is_port]} {
      puts "other [get_full_name $port] [get_full_name $end]"
      continue
    }
    set name [get_full_name $end]
    if {![regexp {^(.*)/SI$} $name -> inst]} {
      puts "other [get_full_name $port] $name"
      continue
    }
    set se [get_pins -quiet "[string map {[ \\[ ] \\] * \\* ? \\?} $inst]/SE"]
    if {$se eq ""} {
      puts "si [get_full_name $port] $name none"
    } else {
      puts "si [get_full_name $port] $name [sta::pin_sim_logic_value $se]"
    }
  }
}
puts "marker done"
"""


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("sdc")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--lib", nargs="*", default=[])
    parser.add_argument("--log")
    args = parser.parse_args()

    for path in [args.def_file, args.sdc] + args.lef + args.lib:
        if not os.path.exists(path):
            print(f"FAIL read {path} missing")
            print("check_scan_deselect: FAIL")
            return 1
    tcl = (TCL.replace("@LEFS@", " ".join(kit_lefs() + args.lef))
           .replace("@LIBS@", " ".join(kit_libs() + args.lib))
           .replace("@DEF@", args.def_file).replace("@SDC@", args.sdc))
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(tcl)
    try:
        run = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", "-threads", "2", script.name],
                             capture_output=True, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        print("FAIL read openroad time-out")
        print("check_scan_deselect: FAIL")
        return 1
    finally:
        os.unlink(script.name)
    text = run.stdout + run.stderr
    if args.log:
        with open(args.log, "w") as log:
            log.write(text)
    if "marker done" not in text or run.returncode != 0:
        print(f"FAIL read openroad stopped early (exit {run.returncode})")
        print("\n".join(text.splitlines()[-15:]))
        print("check_scan_deselect: FAIL")
        return 1

    failures = 0
    ports = re.search(r"^ports (\d+)$", text, re.M)
    if not ports or int(ports.group(1)) == 0:
        print("FAIL ports no scan input port")
        failures += 1
    held = 0
    for port, pin, value in re.findall(r"^si (\S+) (\S+) (\S+)$", text, re.M):
        if value == "0":
            held += 1
        else:
            print(f"FAIL deselect {pin} from {port}: SE is {value}, not held at 0")
            failures += 1
    others = re.findall(r"^other (\S+) (\S+)$", text, re.M)
    if held == 0 and failures == 0:
        print("FAIL deselect no SI pin reached from a scan input")
        failures += 1
    print(f"{'FAIL' if failures else 'PASS'} scan_deselect {held} SI pins reached from scan inputs with SE held at 0; "
          f"{len(others)} other endpoints (not under the exception)")
    print(f"check_scan_deselect: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
