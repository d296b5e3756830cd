#!/usr/bin/env python3
"""Netlist with the reset removed from one output register."""

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "cells"))
from sim_netlist import OUTPUT_PINS, SEQUENTIAL, Netlist, NetlistError, write_copy  # noqa: E402

BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with the register behind one output left unreset")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", default="req_valid")
    parser.add_argument("--top", default="salina_rb6")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist, arguments.top)
    except (OSError, NetlistError) as error:
        print("case: FAIL %s" % error)
        return 1
    if arguments.port not in netlist.ports["output"]:
        print("case: FAIL %s is not an output of %s" % (arguments.port, arguments.top))
        return 1

    # Index the driver of every net
    drivers = {}
    for instance, pins in netlist.pins.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    drivers[netlist.find(net)] = instance

    # Walk back from the port through buffers to its register
    net = netlist.find(arguments.port)
    register = None
    for _ in range(16):
        instance = drivers.get(net)
        if instance is None:
            break
        cell = netlist.cells[instance]
        if SEQUENTIAL.match(cell):
            register = instance
            break
        if not BUFFER.match(cell):
            break
        net = netlist.net_of(instance, "A")
    if register is None or "RESET_B" not in netlist.pins[register]:
        print("case: FAIL no register with a reset drives %s" % arguments.port)
        return 1

    write_copy(netlist, arguments.output, rewire={(register, "RESET_B"): "1'b1"})
    print("case: reset of %s (%s), which drives %s, tied inactive in %s"
          % (register, netlist.cells[register], arguments.port, arguments.output))
    return 0


if __name__ == "__main__":
    sys.exit(main())
