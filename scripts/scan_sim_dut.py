#!/usr/bin/env python3
"""Wrapper of a level's netlist for the scan shift testbench: scan ports out, every other input tied."""

import argparse
import re
import sys

# Reset is held and both test inputs are high, so that only the shift path
# moves. Every functional input is 0.
HELD = {"rst_n": "1'b0", "scan_en": "1'b1", "test_mode": "1'b1"}
PASSED = ("clk", "scan_in", "scan_out")


def ports(text, module):
    header = re.search(r"^module\s+%s\s*\((.*?)\);(.*?)^endmodule" % re.escape(module), text, re.S | re.M)
    if not header:
        sys.exit(f"scan_sim_dut: no module {module} in the netlist")
    names = [name.strip() for name in header.group(1).split(",") if name.strip()]
    found = {}
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", header.group(2), re.M):
        found[name] = (direction, width.strip())
    missing = [name for name in names if name not in found]
    if missing:
        sys.exit(f"scan_sim_dut: no direction for ports {', '.join(missing)}")
    return [(name,) + found[name] for name in names]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("chains", type=int)
    parser.add_argument("output")
    args = parser.parse_args()

    declared = ports(open(args.netlist).read(), args.module)
    by_name = {name: (direction, width) for name, direction, width in declared}
    for name in PASSED + tuple(HELD):
        if name not in by_name:
            sys.exit(f"scan_sim_dut: {args.module} has no port {name}")
    for name in ("scan_in", "scan_out"):
        if by_name[name][1] != f"[{args.chains - 1}:0]":
            sys.exit(f"scan_sim_dut: {name} of {args.module} is {by_name[name][1] or 'one bit'}, "
                     f"expected {args.chains} chains")

    connections = []
    for name, direction, width in declared:
        if name in PASSED:
            value = name
        elif name in HELD:
            value = HELD[name]
        elif direction == "input":
            value = "'0"
        elif direction == "output":
            value = ""
        else:
            sys.exit(f"scan_sim_dut: inout port {name} cannot be tied")
        connections.append(f"    .{name}({value})")

    with open(args.output, "w") as out:
        out.write(f"module scan_sim_dut (\n  input logic clk,\n  input logic [{args.chains - 1}:0] scan_in,\n"
                  f"  output wire [{args.chains - 1}:0] scan_out\n);\n\n")
        out.write(f"  {args.module} dut (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    print(f"scan_sim_dut: {args.module} with {len(declared)} ports, {args.chains} chains")


if __name__ == "__main__":
    main()
