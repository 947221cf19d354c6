#!/usr/bin/env python3
"""Copy of the receiver that loads the per-STS-1 V1 alignment flag at the J1 byte of frame 0
instead of the column 1 V1 byte: usage edit.py RTL COPY"""
import re
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
statement = re.compile(r"assign first_v1_byte = [^;]*;")
if len(statement.findall(text)) != 1:
    sys.exit(f"{source}: the assignment of first_v1_byte is not there exactly once")
at_j1 = "assign first_v1_byte = spe_byte && sized_at_origin_q && sized_phase_q == 2'd0;"
open(copy, "w").write(statement.sub(at_j1, text))
