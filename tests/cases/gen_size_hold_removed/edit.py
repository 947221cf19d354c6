#!/usr/bin/env python3
"""Copy of the generator without the per-group select behind the size copy gate, so that every
served group switches whenever the gate opens: usage edit.py RTL COPY"""
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
line = "if (Handled[42 * half + g] && clear_last && clear_group_q == 7'(42 * half + g)) begin"
if text.count(line) != 1:
    sys.exit(f"{source}: the line '{line}' is not there exactly once")
open(copy, "w").write(text.replace(line, "if (Handled[42 * half + g]) begin"))
