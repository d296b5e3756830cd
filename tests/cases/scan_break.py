#!/usr/bin/env python3
"""Broken scan chain netlists."""

import argparse
import os
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(here, "..", "cells"))
sys.path.insert(0, os.path.join(here, "..", "scan"))
from sim_netlist import Netlist, NetlistError, write_copy  # noqa: E402
from trace_chains import trace  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain broken")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--mode", choices=("swap", "tie", "enable"), required=True,
                        help="swap the scan inputs of two neighbouring flops, tie one scan input low, "
                             "or tie one scan enable low")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--top", default="salina_rb6")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, NetlistError) as error:
        print("case: FAIL %s" % error)
        return 1
    chains, errors = trace(netlist, arguments.chain + 1)
    content = chains[arguments.chain]
    if errors or content is None or len(content["flops"]) < 4:
        print("case: FAIL chain %d of %s cannot be traced" % (arguments.chain, arguments.netlist))
        return 1

    # Pick two neighbouring flops in the middle of the chain
    flops = content["flops"]
    position = len(flops) // 2
    first, second = flops[position], flops[position + 1]
    first_input = netlist.connections[first]["SCD"]
    second_input = netlist.connections[second]["SCD"]
    if arguments.mode == "swap":
        rewire = {(first, "SCD"): second_input, (second, "SCD"): first_input}
        print("case: chain %d, scan inputs of flops %d (%s) and %d (%s) swapped"
              % (arguments.chain, position, first, position + 1, second))
    elif arguments.mode == "tie":
        rewire = {(first, "SCD"): "1'b0"}
        print("case: chain %d, scan input of flop %d (%s) tied low" % (arguments.chain, position, first))
    else:
        rewire = {(first, "SCE"): "1'b0"}
        print("case: chain %d, scan enable of flop %d (%s) tied low" % (arguments.chain, position, first))

    write_copy(netlist, arguments.output, rewire=rewire)
    print("case: written to %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
