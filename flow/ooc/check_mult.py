#!/usr/bin/env python3

# every MULT18X18D of the synthesized filter must keep its input and output registers

import json
import sys

expected = {
    "REG_INPUTA_CLK": "CLK0",
    "REG_INPUTB_CLK": "CLK0",
    "REG_INPUTB_CE": "CE1",
    "REG_INPUTB_RST": "RST1",
    "REG_PIPELINE_CLK": "NONE",
    "REG_OUTPUT_CLK": "CLK0",
}

netlist = sys.argv[1] if len(sys.argv) > 1 else "build/ooc_filter/template_filter.json"
with open(netlist) as handle:
    modules = json.load(handle)["modules"]

multipliers = [(name, cell) for module in modules.values() for name, cell in module.get("cells", {}).items()
               if cell["type"] == "MULT18X18D"]
errors = 0
for name, cell in multipliers:
    for parameter, value in expected.items():
        found = cell["parameters"].get(parameter)
        if found != value:
            print(f"FAIL {name}: {parameter} is {found}, expected {value}")
            errors += 1
    for pin in ("SIGNEDA", "SIGNEDB"):
        if cell["connections"].get(pin) != ["1"]:
            print(f"FAIL {name}: {pin} is not tied high")
            errors += 1

if len(multipliers) != 28:
    print(f"FAIL {netlist}: {len(multipliers)} MULT18X18D, expected 28")
    errors += 1
print(f"{len(multipliers)} MULT18X18D checked in {netlist}, {errors} errors")
sys.exit(1 if errors else 0)
