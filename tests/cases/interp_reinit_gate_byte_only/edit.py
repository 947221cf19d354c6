#!/usr/bin/env python3
"""Copy of the interpreter whose pipeline gates after the fetch stage open on a byte alone, so
that a re-initialization item in a gap carries the fields of the last byte: usage edit.py RTL COPY"""
import sys

source, copy = sys.argv[1], sys.argv[2]
text = open(source).read()
edits = [
    (".enable      (fetch_byte_q || fetch_reinit_q),", ".enable      (fetch_byte_q),"),
    (".enable      (wait_byte_q || wait_reinit_q),", ".enable      (wait_byte_q),"),
    ("assign update_load = decode_byte_q || decode_reinit_q;", "assign update_load = decode_byte_q;"),
    ("assign write_load = update_byte_q || update_reinit_q;", "assign write_load = update_byte_q;"),
]
for line, fault in edits:
    if text.count(line) != 1:
        sys.exit(f"{source}: the line '{line}' is not there exactly once")
    text = text.replace(line, fault)
open(copy, "w").write(text)
