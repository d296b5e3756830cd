#!/usr/bin/env python3
"""Four-state testbench with stimulus at a clock edge."""

import argparse
import sys

BETWEEN_EDGES = "        repeat (14) @(posedge clk);\n        #1;\n        read_registers();\n"
AT_EDGE = "        repeat (14) @(posedge clk);\n        read_registers();\n"


def main():
    parser = argparse.ArgumentParser(
        description="Copy the four-state testbench with the reads of the aresetn phase started at a rising clk edge")
    parser.add_argument("testbench")
    parser.add_argument("output")
    arguments = parser.parse_args()

    try:
        with open(arguments.testbench) as handle:
            text = handle.read()
    except OSError as error:
        print("case: FAIL %s" % error)
        return 1
    if text.count(BETWEEN_EDGES) != 1:
        print("case: FAIL the reads of the aresetn phase are not found in %s" % arguments.testbench)
        return 1

    # Drop the delay after the edge, so that s_axi_arvalid rises with clk and aclk
    with open(arguments.output, "w") as handle:
        handle.write(text.replace(BETWEEN_EDGES, AT_EDGE))
    print("case: the reads of the aresetn phase start at a rising clk edge in %s" % arguments.output)
    return 0


if __name__ == "__main__":
    sys.exit(main())
