#!/usr/bin/env python3
"""Zero-delay kit cell models for Verilator."""

import re
import sys

# Verilator leaves the delayed inputs of $recrem undriven, which holds every flop with a reset pin in reset.
# Drop each specify block and drive each delayed input straight from its pin, as the timing checks do when met.
# Verilator also evaluates a sequential primitive as combinational logic on every change of any input, which ran
# the 65,000-cell netlist at a few cycles a second, so each primitive instance becomes a named instance of its
# behavioural form in primitives.v.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
modules = 0
assigns = 0
primitives = 0


def name_primitive(match):
    global primitives
    primitives += 1
    return f"{match.group(1)}{match.group(2)}_model u_primitive_{primitives} ("


def rewrite(match):
    global modules, assigns
    body = match.group(0)
    delayed = []
    for declaration in re.findall(r"^\s*wire\s+([^;]*delayed_[^;]*);", body, flags=re.M):
        delayed += [name.strip() for name in declaration.split(",") if name.strip().startswith("delayed_")]
    body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
    body = re.sub(r"^(\s*)(ihp_\w+)\s*\(", name_primitive, body, flags=re.M)
    lines = "".join(f"\tassign {name} = {name[len('delayed_'):]};\n" for name in delayed)
    modules += 1
    assigns += len(delayed)
    return re.sub(r"\bendmodule\b", lines + "endmodule", body, count=1)


text = re.sub(r"^module\b.*?^endmodule\b", rewrite, text, flags=re.S | re.M)
if modules == 0:
    sys.exit(f"cell_models: no module found in {source}")
open(target, "w").write(text)
print(f"cell_models: {modules} cells, {assigns} delayed inputs driven from their pins, {primitives} primitives replaced")
