#!/usr/bin/env python3
"""Copy of the generator whose size difference copy loads on a size write alone, without the
switch at clear_last: usage edit.py RTL COPY"""
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
line = ".enable      (size_written || cleared_q),"
if text.count(line) != 1:
    sys.exit(f"{source}: the line '{line}' is not there exactly once")
open(copy, "w").write(text.replace(line, ".enable      (size_written),"))
