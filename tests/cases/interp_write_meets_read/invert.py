#!/usr/bin/env python3
"""Copy of the interpreter whose new write unit is held when it misses the generator's read
and sent when it meets it: usage invert.py RTL COPY"""
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
line = "assign new_meets_read = peer_rd_en && write_trib_q == peer_rd_addr;"
if text.count(line) != 1:
    sys.exit(f"{source}: the line '{line}' is not there exactly once")
open(copy, "w").write(text.replace(line, line.replace("==", "!=")))
