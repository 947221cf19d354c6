import re
import sys
from pathlib import Path

# Port B of the macro core drives unknown data in every cycle without a read, instead of
# holding the word of its last read.
source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()

read = re.compile(r"(else if\s*\(\s*B_MEN_MUX\s*==\s*1'b1\s*&&\s*B_REN_MUX\s*==\s*1'b1\s*\)\s*begin\s*"
                  r"dr_b_r\s*<=\s*mem_arr\[B_ADDR_MUX\];\s*end)")
text, count = read.subn(r"\1\n    else begin\n        dr_b_r <= {P_DATA_WIDTH{1'bx}};\n    end", text)
if count != 1:
    sys.exit(f"FAIL port B read branch found {count} times in {source}")

Path(target).write_text(text)
print(f"{target}: port B output dropped between reads")
