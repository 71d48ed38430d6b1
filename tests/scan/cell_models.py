# Cell models for gate-level simulation

import argparse
import glob
import os
import re
import sys

from netlist import NetlistError, instances, read_modules

FLAVOURS = ("R", "L", "SL")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*$")
DEFINITION = re.compile(r"^\s*(?:module|primitive)\s+(\w+)", re.M)

# Delay every flop, latch and SRAM output by 50 ps. The clock tree is zero-delay
# here, so a register clocked a few delta cycles after its neighbour would
# otherwise take the neighbour's new value in the same edge.
CLOCK_TO_OUTPUT = "0.05"


def kit_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise NetlistError("FLOW_HOME is not set")
    files = sorted(glob.glob(os.path.join(
        flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v")))
    if not files:
        raise NetlistError(f"no RVT cell models under {flow_home}/platforms/asap7/verilog/stdcell")
    return files


def adapt(text, path):
    # Drop the gates that only feed timing-check conditions, because timing checks are off
    text = re.sub(r"// Additional timing gates\n.*?(?=\n\s*specify\b)", "",
                  text, flags=re.S)

    if "_SEQ_" in os.path.basename(path):
        text, count = re.subn(r"^(\s*)buf \((QN?), ", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2, ",
                              text, flags=re.M)
        if count == 0:
            raise NetlistError(f"{path}: found no flop or latch output to delay")
    if re.search(r"\binitial\b", text):
        raise NetlistError(f"{path}: the model initializes a state")
    return text


def sram_copy(path):
    with open(path) as handle:
        text = handle.read()
    text, count = re.subn(r"\balways_ff\b", "always", text)
    text, count = re.subn(r"^(\s*)rd_out <= ", rf"\1rd_out <= #({CLOCK_TO_OUTPUT}) ",
                          text, flags=re.M)
    if count != 1:
        raise NetlistError(f"{path}: expected one rd_out assignment to delay, found {count}")
    return "`timescale 1ns/10ps\n" + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--sram", action="append", default=[])
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Rename the kit's RVT models for every flavour
    library = []
    for flavour in FLAVOURS:
        for path in kit_files():
            with open(path) as handle:
                text = adapt(handle.read(), path)
            library.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}"))
    defined = set()
    for text in library:
        defined.update(DEFINITION.findall(text))

    # Copy the SRAM models with an output delay
    files = []
    for path in args.sram:
        text = sram_copy(path)
        defined.update(DEFINITION.findall(text))
        copy = os.path.join(args.out, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        files.append(copy)

    # Find the cells that the netlists use
    modules = read_modules(args.netlist)
    defined.update(modules)
    used = {}
    for name, (path, body) in modules.items():
        for cell, _ in instances(body):
            used[cell] = used.get(cell, 0) + 1

    # Give fillers, taps and decaps empty modules, and fail on any other unknown cell
    empty = []
    missing = []
    for cell in sorted(set(used) - defined):
        if PHYSICAL_ONLY.match(cell):
            empty.append(cell)
        else:
            missing.append(cell)
    for cell in missing:
        print(f"cells: FAIL: no model for {cell} ({used[cell]} instances)")
    if missing:
        return 1
    for cell in empty:
        pins = set()
        for path, body in modules.values():
            for connection in re.finditer(rf"^\s*{cell}\s+\S+\s*\(([^;]*)\);", body, re.M):
                pins.update(re.findall(r"\.(\w+)\s*\(", connection.group(1)))
        header = ", ".join(sorted(pins))
        inputs = f"  input {header};\n" if pins else ""
        library.append(f"module {cell} ({header});\n{inputs}endmodule\n")

    cells = os.path.join(args.out, "cells.v")
    with open(cells, "w") as handle:
        handle.write("\n".join(library))
    files.append(cells)
    with open(os.path.join(args.out, "models.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")

    if not args.netlist:
        print(f"cells: kit models written for the {', '.join(FLAVOURS)} flavours")
        return 0
    count = sum(used.values())
    print(f"cells: {len(used)} cell types, {count} instances in {len(args.netlist)} netlists, "
          f"every type has a model ({len(empty)} physical-only types as empty modules)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError) as error:
        print(f"cells: FAIL: {error}")
        sys.exit(1)
