#!/usr/bin/env python3
"""Time windows of a VCD file."""

import argparse
import re
import sys

UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}


def main():
    parser = argparse.ArgumentParser(description="Copy time windows of a VCD file, each into a VCD of its own.")
    parser.add_argument("vcd")
    parser.add_argument("--window", nargs=4, action="append", required=True,
                        metavar=("NAME", "START_NS", "END_NS", "OUTPUT"))
    arguments = parser.parse_args()

    source = open(arguments.vcd, "r")

    # Read the header up to the end of the definitions
    header = []
    for line in source:
        header.append(line)
        if "$enddefinitions" in line:
            break
    else:
        sys.exit(f"vcd_window: {arguments.vcd} has no $enddefinitions")
    text = "".join(header)
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", text)
    if not match:
        sys.exit(f"vcd_window: {arguments.vcd} has no readable $timescale")
    unit_ns = int(match.group(1)) * UNITS[match.group(2)]
    identifiers = set(re.findall(r"\$var\s+\S+\s+\d+\s+(\S+)\s", text))
    print(f"vcd_window: {len(identifiers)} signals, time unit {unit_ns} ns")

    # Open one output a window
    windows = []
    for name, start_ns, end_ns, output in arguments.window:
        start = round(float(start_ns) / unit_ns)
        end = round(float(end_ns) / unit_ns)
        if end <= start:
            sys.exit(f"vcd_window: window {name} is empty ({start_ns} to {end_ns} ns)")
        handle = open(output, "w")
        handle.write(text)
        windows.append({"name": name, "start": start, "end": end, "file": handle, "state": "waiting", "changes": 0})

    # Follow every value, and copy the changes that fall inside each window
    values = {}
    time = 0
    last_time = 0
    for line in source:
        if line.startswith("#"):
            time = int(line[1:])
            last_time = time
            for window in windows:
                if window["state"] == "waiting" and time >= window["start"]:
                    window["file"].write(f"#{window['start']}\n$dumpvars\n")
                    for code, value in values.items():
                        window["file"].write(value_line(code, value))
                    window["file"].write("$end\n")
                    window["state"] = "open"
                    if time > window["start"]:
                        window["file"].write(line)
                elif window["state"] == "open" and time >= window["end"]:
                    window["file"].write(f"#{window['end']}\n")
                    window["file"].close()
                    window["state"] = "closed"
                elif window["state"] == "open":
                    window["file"].write(line)
            continue
        stripped = line.strip()
        if not stripped or stripped.startswith("$"):
            continue
        if stripped[0] in "bBrR":
            value, code = stripped.split()
        else:
            value, code = stripped[0], stripped[1:]
        values[code] = value
        for window in windows:
            if window["state"] == "open":
                window["file"].write(line)
                window["changes"] += 1

    # Fail on a window that the dump does not cover
    failed = False
    for window in windows:
        if window["state"] != "closed":
            print(f"vcd_window: the dump ends at {last_time * unit_ns:.1f} ns, before the end of window {window['name']}")
            window["file"].close()
            failed = True
        else:
            print(f"vcd_window: {window['name']} from {window['start'] * unit_ns:.1f} to "
                  f"{window['end'] * unit_ns:.1f} ns, {window['changes']} value changes")
    if failed:
        sys.exit(1)


def value_line(code, value):
    if value[0] in "bBrR":
        return f"{value} {code}\n"
    return f"{value}{code}\n"


if __name__ == "__main__":
    main()
