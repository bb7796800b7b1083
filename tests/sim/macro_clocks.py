#!/usr/bin/env python3
import argparse
import re
import sys

MACRO = re.compile(r"^\s*(RM_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CLOCK_PIN = re.compile(r"\.(\w+_CLK)\s*\(")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    pins = []
    macros = 0
    for match in MACRO.finditer(open(arguments.netlist).read()):
        _, name, body = match.groups()
        macros += 1
        name = name.strip().lstrip("\\")
        for pin in CLOCK_PIN.findall(body):
            pins.append((name, pin))
    if not pins:
        print(f"FAIL scan shift: no macro clock pin in {arguments.netlist}")
        return 1

    # One counter for every clock pin, which counts rising edges, unknown
    # values included, while scan_en is high.
    lines = [
        f"localparam int MACRO_INSTANCES = {macros};",
        f"localparam int MACRO_CLOCK_PINS = {len(pins)};",
        "string macro_clock_pin [MACRO_CLOCK_PINS] = '{",
        ",\n".join(f'  "{name}/{pin}"' for name, pin in pins),
        "};",
        "int macro_clock_edges [MACRO_CLOCK_PINS];",
        "logic macro_clock_level [MACRO_CLOCK_PINS];",
    ]
    for index, (name, pin) in enumerate(pins):
        reference = f"dut.\\{name} .{pin}"
        lines.append(f"always @(posedge {reference}) if (scan_en === 1'b1) macro_clock_edges[{index}]++;")
        lines.append(f"assign macro_clock_level[{index}] = {reference};")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"macro clocks: {len(pins)} clock pins on {macros} macros")
    return 0


if __name__ == "__main__":
    sys.exit(main())
