#!/usr/bin/env python3
"""Copy of the receiver without the per-group hold behind the effective size gate, so that every
interpreted group takes the size of the group being applied: usage edit.py RTL COPY"""
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
line = "end else if (size_update && reinit_group_q == 7'(group)) begin"
if text.count(line) != 1:
    sys.exit(f"{source}: the line '{line}' is not there exactly once")
open(copy, "w").write(text.replace(line, "end else begin"))
