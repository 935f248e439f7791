#!/usr/bin/env python3
"""Write a planted copy of an RTL file for the reset and memory checks."""

import argparse
import re
import sys

# name: source file, then pairs of pattern and replacement, each to match once
PLANTS = {
    # pointers cleared by their own side's reset, whatever the other side does
    "cdc_fifo_unguarded": ("rtl/common/cdc_fifo.v", [
        (r"always @\(posedge wr_clk\)\n(\s+)if \(wr_clear_ok\) begin",
         r"always @(posedge wr_clk or negedge wr_rst_n)\n\1if (!wr_rst_n) begin"),
        (r"always @\(posedge rd_clk\)\n(\s+)if \(rd_clear_ok\) begin",
         r"always @(posedge rd_clk or negedge rd_rst_n)\n\1if (!rd_rst_n) begin"),
    ]),
    # the CPU register file back as a plain array
    "register_file_array": ("rtl/cpu/rv32_core.v", [
        (r"    mem_dist #\(\.WIDTH\(32\), \.DEPTH\(32\), \.AW\(5\)\) registers_rs1 \(.*?\);\n\n"
         r"    mem_dist #\(\.WIDTH\(32\), \.DEPTH\(32\), \.AW\(5\)\) registers_rs2 \(.*?\);\n",
         "    reg [31:0] registers [0:31];\n\n"
         "    always @(posedge clk)\n"
         "        if (register_write)\n"
         "            registers[rd] <= result;\n\n"
         "    assign rs1_read = registers[rs1];\n"
         "    assign rs2_read = registers[rs2];\n"),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plant", choices=sorted(PLANTS))
    parser.add_argument("output")
    args = parser.parse_args()
    source, edits = PLANTS[args.plant]
    text = open(source).read()
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text, flags=re.S)
        if count != 1:
            print(f"plant: {args.plant}: pattern matched {count} times in {source}")
            return 1
    with open(args.output, "w") as out:
        out.write(text)
    print(f"plant: {args.plant} written to {args.output}, replacing {source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
