#!/usr/bin/env python3
"""usage: unroute_net.py DEF_IN DEF_OUT

Writes a copy of a routed DEF in which the first signal net that has wiring has none (its ROUTED statement
and the NEW segments after it dropped), the bad case of the database check's unrouted-net count. Prints
the net's name; fails if the DEF has no routed net."""

import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    source, target = sys.argv[1:]
    in_nets = dropping = done = False
    net = None
    with open(source) as text, open(target, "w") as out:
        for line in text:
            words = line.split()
            if words[:1] == ["NETS"]:
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            if in_nets and not done:
                if words[:1] == ["-"]:
                    net = words[1]
                elif words[:2] in (["+", "ROUTED"], ["+", "FIXED"]):
                    dropping = True
                if dropping:
                    if line.rstrip().endswith(";"):
                        out.write("  ;\n")
                        done = True
                    continue
            out.write(line)
    if not done:
        print("unroute_net: no routed net found")
        return 1
    print(f"unrouted {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
