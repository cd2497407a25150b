#!/usr/bin/env python3
"""Cell models for the scan shift simulation, from the platform's ASAP7 Verilog."""

import argparse
import pathlib
import re
import sys

FILES = [
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]

# Verilator runs the flops' UDP tables as if they were transparent, so a
# chain shifts through in one edge. Each edge flop is written out again as a
# plain always block with the same ports.
FLOPS = {
    r"SDFHx\d": "always @(posedge CLK) QN <= ~(SE ? SI : D);",
    r"SDFLx\d": "always @(negedge CLK) QN <= ~(SE ? SI : D);",
    r"DFFHQNx\d": "always @(posedge CLK) QN <= ~D;",
    r"DFFLQNx\d": "always @(negedge CLK) QN <= ~D;",
}

MODULE = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\((.*?)\))?\s*;.*?^endmodule", re.S | re.M)


def flop_model(name, ports, flavour):
    for pattern, body in FLOPS.items():
        if re.fullmatch(pattern, name):
            inputs = [port.strip() for port in ports.split(",") if port.strip() != "QN"]
            return (f"module {name}_ASAP7_75t_{flavour} ({ports});\n"
                    f"  output reg QN;\n  input {', '.join(inputs)};\n  {body}\nendmodule\n")
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform", help="the platform's verilog/stdcell folder")
    parser.add_argument("output")
    parser.add_argument("--flavours", default="R L SL")
    args = parser.parse_args()

    folder = pathlib.Path(args.platform)
    texts = []
    for name in FILES:
        path = folder / name
        if not path.is_file():
            sys.exit(f"scan-sim: no cell models at {path}")
        texts.append(path.read_text())

    out = []
    count = 0
    for flavour in args.flavours.split():
        for text in texts:
            # UDPs keep their include guards, so the second flavour skips them
            def rename(match):
                nonlocal count
                count += 1
                name, ports = match.group(1), match.group(2)
                model = flop_model(name, ports or "", flavour)
                if model:
                    return model
                return re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", match.group(0))
            out.append(MODULE.sub(rename, text))

    pathlib.Path(args.output).write_text("\n".join(out))
    print(f"scan-sim: {count} cell models written to {args.output}")


if __name__ == "__main__":
    main()
