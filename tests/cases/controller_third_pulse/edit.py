import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import netlist_sim as sim

# The core controller's gate enable takes the fall detector in place of test_mode, so the gate
# opens in the cycle that sees the fall as well as in the counter's two. Every trigger then gives
# a third pulse two fast cycles ahead of the pair. Only pins move, so every cell keeps its SDF entry.
source, target = sys.argv[1], sys.argv[2]
netlist = sim.Netlist(source)

gate = netlist.find(r"^u_core_occ/u_fast_gate/u_cell$")
if len(gate) != 1:
    sim.fail("no fast clock gate in u_core_occ")
enable = netlist.driver.get(netlist.pins[gate[0]]["GATE"], (None, None))[0]
if enable is None or not netlist.cells[enable].startswith("sg13g2_nand2_"):
    sim.fail("the enable of u_core_occ/u_fast_gate is not a two-input nand")
test_pins = [pin for pin in ("A", "B") if netlist.follow_back(netlist.pins[enable][pin])[1] == "test_mode"]
if len(test_pins) != 1:
    sim.fail("no test_mode input on the enable of u_core_occ/u_fast_gate")

last = netlist.find(r"^u_core_occ/scan_en_last_q")
if len(last) != 1:
    sim.fail("no scan_en_last_q in u_core_occ")
detectors = [instance for instance, pin in netlist.loads.get(netlist.pins[last[0]]["Q"], [])
             if re.match(r"sg13g2_nand2b_", netlist.cells[instance])]
if len(detectors) != 1:
    sim.fail("no fall detector behind u_core_occ/scan_en_last_q")
not_fall = netlist.pins[detectors[0]]["Y"]

text = sim.rewire(netlist.text, enable, test_pins[0], not_fall)
Path(target).write_text(text)
print(f"{enable.lstrip(chr(92))} {test_pins[0]} now on {not_fall}")
