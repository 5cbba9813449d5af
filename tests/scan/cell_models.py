#!/usr/bin/env python3
"""Kit cell models for the cells that a netlist uses, readable by Verilator and Icarus."""

import argparse
import glob
import os
import re
import sys

CELL = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:L|SL|R))\b")
MODULE = re.compile(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule\n", re.MULTILINE | re.DOTALL)
TIMING = re.compile(r"^\s*// Timing\n.*?(?=^endmodule)", re.MULTILINE | re.DOTALL)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\n", re.MULTILINE | re.DOTALL)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)$")
DELAYED = re.compile(r"\bdelayed_(\w+)\b")
PRIMITIVE = re.compile(r"^(\s*)(altos_\w+)\s*\(([^)]*)\);\n", re.MULTILINE)


# The kit models keep their state in UDP tables, which Verilator cannot
# read. Each table is replaced by the process that it describes, with
# nonblocking assignments so that no flop sees a neighbour's new value
# through a deeper clock branch.
def state_process(indent, primitive, pins):
    if primitive.endswith("_err"):
        return ""
    if primitive == "altos_dff":
        state, _, clock, data, _ = pins
        body = f"always @(posedge {clock}) {state}_state <= {data};"
    elif primitive == "altos_latch":
        state, _, enable, data = pins
        body = f"always @* if ({enable}) {state}_state = {data};"
    elif primitive == "altos_dff_sr_0":
        state, _, clock, data, preset, clear, _ = pins
        body = (f"always @(posedge {clock} or posedge {preset} or posedge {clear}) "
                f"{state}_state <= {clear} ? 1'b0 : {preset} ? 1'b1 : {data};")
    else:
        raise ValueError(f"no replacement for {primitive}")
    return (f"{indent}reg {state}_state;\n{indent}{body}\n"
            f"{indent}assign {state} = {state}_state;\n")


def convert(text):
    text = TIMING.sub("", text)
    text = SPECIFY.sub("", text)
    text = re.sub(r"^\s*reg notifier;\n", "", text, flags=re.MULTILINE)
    text = PRIMITIVE.sub(lambda match: state_process(
        match.group(1), match.group(2), [pin.strip() for pin in match.group(3).split(",")]), text)

    # The timing checks drove the delayed copies of the inputs.
    inputs = set()
    for declaration in re.findall(r"^\s*input ([^;]*);", text, flags=re.MULTILINE):
        inputs.update(pin.strip() for pin in declaration.split(","))
    delayed = sorted(set(DELAYED.findall(text)) & inputs)
    if delayed:
        copies = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in delayed)
        text = re.sub(r"\nendmodule\n$", "\n" + copies + "endmodule\n", text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="directory of the kit's Verilog models")
    parser.add_argument("--out", required=True)
    parser.add_argument("netlist", nargs="+")
    arguments = parser.parse_args()

    used = set()
    for path in arguments.netlist:
        with open(path) as handle:
            used.update(CELL.findall(handle.read()))

    kit = {}
    files = sorted(glob.glob(os.path.join(arguments.kit, "asap7sc7p5t_*.v")))
    for path in files:
        with open(path) as handle:
            for match in MODULE.finditer(handle.read()):
                kit[match.group(1)] = match.group(0)
    if not kit:
        print(f"FAIL no cell models in {arguments.kit}")
        return 1

    # The kit has RVT models only. A cell's function is the same at every Vt,
    # so the LVT and SLVT cells take renamed copies.
    missing = []
    parts = ["`timescale 1ns/1ps\n"]
    for cell in sorted(used):
        base = cell.rsplit("_ASAP7_75t_", 1)[0]
        if PHYSICAL.match(base):
            parts.append(f"module {cell};\nendmodule\n")
            continue
        if base not in kit:
            missing.append(cell)
            continue
        text = kit[base].replace(f"{base}_ASAP7_75t_R", cell, 1)
        try:
            parts.append(convert(text))
        except ValueError as error:
            print(f"FAIL {cell}: {error}")
            return 1
    if missing:
        print(f"FAIL no kit model for {' '.join(missing)}")
        return 1
    with open(arguments.out, "w") as handle:
        handle.write("".join(parts))
    print(f"cell models: {len(used)} cells from {arguments.kit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
