import re
import sys

# The abstract without its VDD pin, as write_abstract_lef gives it for a block whose supply
# nets have no pins of their own.
text = open(sys.argv[1]).read()
text, count = re.subn(r"\n  PIN VDD\n.*?\n  END VDD\n", "\n", text, flags=re.S)
if count != 1:
    sys.exit(f"{sys.argv[1]} has no VDD pin to drop")
open(sys.argv[2], "w").write(text)
