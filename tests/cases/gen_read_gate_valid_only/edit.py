#!/usr/bin/env python3
"""Copy of the generator whose data stage gates 5 to 8 open on a position alone, so that a
register read token passes them with the previous slot's words: usage edit.py RTL COPY"""
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
gates = [("u_stage5_gate", 4), ("u_stage5_word_gate", 4), ("u_stage6_gate", 5), ("u_stage6_word_gate", 5),
         ("u_stage7_gate", 6), ("u_stage7_word_gate", 6), ("u_stage8_gate", 7), ("u_stage8_word_gate", 7),
         ("u_stage8_store_gate", 7)]
for gate, stage in gates:
    block = f"vtx_clock_gate {gate} (\n    .clk         (clk),\n    .enable      (valid_s{stage} | token_s{stage}),"
    if text.count(block) != 1:
        sys.exit(f"{source}: the enable of {gate} is not there exactly once")
    text = text.replace(block, block.replace(f" | token_s{stage}", ""))
open(copy, "w").write(text)
