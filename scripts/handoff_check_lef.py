import re
import sys

BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHIP_LAYERS = ["TopVia2", "TopMetal2"]
SUPPLY_LAYER = "TopMetal1"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
PIN_SIDES = [
    (r"pa_.*|add_.*", "north"),
    (r"pb_.*|cpu_.*|core_clk|reg_clk|scan_clk|core_rst_n|reg_rst_n|test_mode|scan_en|scan_in.*|scan_out.*", "south"),
    (r"pkt_in.*|pkt_clk|pkt_rst_n", "west"),
    (r"pkt_out.*", "east"),
]
TOLERANCE = 0.005

lef_path, facts_path = sys.argv[1], sys.argv[2]
failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def key(values):
    return tuple(round(value / TOLERANCE) for value in values)


# layout facts
die = None
layout_pins = {}
stripes = {}
for number, line in enumerate(open(facts_path), 1):
    words = line.split()
    if words[:1] == ["die"] and len(words) == 3:
        die = (float(words[1]), float(words[2]))
    elif words[:1] == ["pin"] and len(words) == 4:
        layout_pins.setdefault(words[1], set()).add((words[2], words[3]))
    elif words[:1] == ["stripe"] and len(words) == 7:
        stripes.setdefault(words[1], set()).add(key(map(float, words[3:7])))
    else:
        sys.exit(f"FAIL {facts_path}:{number}: unparsed line '{line.strip()}'")
if die is None or not layout_pins:
    sys.exit(f"FAIL {facts_path} gives no die or no pins")

# abstract
size = None
pins = {}
obstructions = {}
section = None
pin = None
layer = None
for number, line in enumerate(open(lef_path), 1):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "SIZE":
        size = (float(words[1]), float(words[3]))
    elif words[0] == "PIN":
        section, pin = "pin", words[1]
        pins[pin] = {"use": None, "shapes": []}
    elif words[0] == "OBS":
        section = "obs"
    elif words[0] == "USE" and section == "pin":
        pins[pin]["use"] = words[1]
    elif words[0] == "LAYER":
        layer = words[1]
    elif words[0] == "RECT":
        box = tuple(float(value) for value in words[-4:])
        if section == "pin":
            pins[pin]["shapes"].append((layer, box))
        elif section == "obs":
            obstructions.setdefault(layer, []).append(box)
        else:
            sys.exit(f"FAIL {lef_path}:{number}: RECT outside a pin or the obstructions")
    elif words[0] == "END" and len(words) == 2 and section == "pin" and words[1] == pin:
        section = None
    elif words[0] == "END" and len(words) == 1 and section == "obs":
        section = None
if size is None:
    sys.exit(f"FAIL {lef_path} has no SIZE")


def edge_of(box):
    x0, y0, x1, y1 = box
    if x0 <= TOLERANCE:
        return "west"
    if x1 >= size[0] - TOLERANCE:
        return "east"
    if y0 <= TOLERANCE:
        return "south"
    if y1 >= size[1] - TOLERANCE:
        return "north"
    return "inside"


# size
check(abs(size[0] - die[0]) < TOLERANCE and abs(size[1] - die[1]) < TOLERANCE,
      f"size {size[0]} x {size[1]} um is not the die, {die[0]} x {die[1]} um")

# signal pins
signals = [name for name in layout_pins if name not in SUPPLIES]
for name in signals:
    if not check(name in pins, f"pin {name} of the layout is missing"):
        continue
    shapes = {(layer, edge_of(box)) for layer, box in pins[name]["shapes"]}
    check(shapes == layout_pins[name], f"pin {name} is {sorted(shapes)} in the abstract, {sorted(layout_pins[name])} in the layout")
    for layer, edge in shapes:
        check(layer in SIGNAL_LAYERS, f"pin {name} is on {layer}")
        wanted = next((side for pattern, side in PIN_SIDES if re.fullmatch(pattern, name)), None)
        check(edge == wanted, f"pin {name} is on the {edge} edge, not {wanted}")
for name in pins:
    check(name in layout_pins, f"pin {name} is not in the layout")

# supply pins
for name, use in SUPPLIES.items():
    if not check(name in pins, f"supply pin {name} is missing"):
        continue
    check(pins[name]["use"] == use, f"supply pin {name} has USE {pins[name]['use']}, not {use}")
    layers = {layer for layer, box in pins[name]["shapes"]}
    check(layers == {SUPPLY_LAYER}, f"supply pin {name} is on {sorted(layers)}, not {SUPPLY_LAYER} alone")
    shapes = {key(box) for layer, box in pins[name]["shapes"] if layer == SUPPLY_LAYER}
    wanted = stripes.get(name, set())
    check(wanted and shapes == wanted,
          f"supply pin {name} has {len(shapes)} {SUPPLY_LAYER} shapes, the grid has {len(wanted)} stripes, and they differ")

# obstructions
outline = key((0.0, 0.0) + size)
for layer in BLOCKED_LAYERS:
    boxes = obstructions.get(layer, [])
    check(any(key(box) == outline for box in boxes), f"no obstruction covers the outline on {layer}")
for layer in CHIP_LAYERS:
    check(layer not in obstructions, f"obstruction on {layer}, which is the chip's")
    for name, found in pins.items():
        check(all(shape_layer != layer for shape_layer, box in found["shapes"]), f"pin {name} has a shape on {layer}")

supply_summary = ", ".join(f"{name} with {len(pins[name]['shapes'])} {SUPPLY_LAYER} shapes" for name in SUPPLIES if name in pins)
for message in failures:
    print(f"FAIL {message}")
print(f"{'FAIL' if failures else 'PASS'} abstract {lef_path}: size {size[0]} x {size[1]} um, "
      f"{len(signals)} signal pins, supply pins {supply_summary or 'none'}, "
      f"obstructions on {', '.join(sorted(obstructions))}")
sys.exit(1 if failures else 0)
