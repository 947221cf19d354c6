"""Reads the report of the strict antenna deck; fails on a marker above the tolerance or without a ratio.

The strict copy of the kit's antenna deck counts a layer's metal against a gate only where no
diode or driver is joined to that gate by that layer or a lower one; the kit's own deck passes a
gate once any diode is on the net, whatever layer joins it. Every marker of the copy is a gate
whose cumulative ratio reached the kit's limit (Ant.b, 200, and the via and poly rules).
A marker with a ratio above 220 fails. One from 200 to 220 is listed as a NOTE and stands: the
copy has no standing of its own in the kit, and 220 is the tolerance that this block's
acceptance gives it. A marker whose ratio the report does not give fails.

Usage: antenna_strict.py REPORT.lyrdb [DATABASE.odb]
With a database (run under openroad -python), each marker is named by the instance that holds
it. Prints one FAIL or NOTE line per marker and a summary; exits 1 on any failing marker, on a
report that is missing or holds no category list, or on a value it cannot read.
"""
import re
import sys
import xml.etree.ElementTree as ET

# cumulative value that each category's layer judges
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
POLYGON = re.compile(r"^polygon: \((.*)\)$")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
KIT_LIMIT = 200.0
TOLERANCE = 220.0


def give_up(message):
    print(f"FAIL {message}")
    print("strict antenna check failed")
    sys.exit(1)


def read_markers(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        give_up(f"cannot read {path}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None or not len(categories):
        give_up(f"{path} has no category list, so the deck did not finish")
    markers = []
    for item in items:
        category = item.findtext("category", "").strip("'")
        points = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            polygon = POLYGON.match(text)
            if polygon:
                points = [tuple(float(c) for c in p.split(",")) for p in polygon.group(1).split(";")]
                continue
            number = VALUE.match(text)
            if number:
                values[number.group(1)] = float(number.group(2))
                continue
            if text.startswith("edge-pair:") or text.startswith("box:"):
                continue
            give_up(f"{path}: marker of {category}: cannot read value '{text}'")
        if points is None:
            give_up(f"{path}: marker of {category} has no polygon")
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = values.get(CUMULATIVE.get(layer, ""), None)
        markers.append((category, x, y, ratio))
    return [c.findtext("name", "").strip("'") for c in categories], markers


def instance_names(database, markers):
    """Names the instance whose box holds each marker, from the routed database."""
    import openroad
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    units = block.getDbUnitsPerMicron()
    boxes = []
    for inst in block.getInsts():
        box = inst.getBBox()
        boxes.append((box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units,
                      f"{inst.getName()} ({inst.getMaster().getName()})"))
    names = []
    for _, x, y, _ in markers:
        found = [b[4] for b in boxes if b[0] <= x <= b[2] and b[1] <= y <= b[3]]
        names.append(", ".join(found) if found else "no instance")
    return names


def main(argv):
    if len(argv) not in (2, 3):
        give_up("usage: antenna_strict.py REPORT.lyrdb [DATABASE.odb]")
    categories, markers = read_markers(argv[1])
    names = instance_names(argv[2], markers) if len(argv) == 3 else [""] * len(markers)
    print(f"strict antenna deck: {len(categories)} rules, {len(markers)} markers")
    failed = 0
    for (category, x, y, ratio), name in sorted(zip(markers, names), key=lambda m: -(m[0][3] or 0)):
        figure = f"ratio {ratio:.2f}" if ratio is not None else "ratio not given"
        where = f" in {name}" if name else ""
        if ratio is not None and ratio <= TOLERANCE:
            print(f"NOTE {category} {figure} at ({x:.2f}, {y:.2f}) um{where}: over the kit's {KIT_LIMIT:.0f},"
                  f" within {TOLERANCE:.0f}, stands")
            continue
        print(f"FAIL {category} {figure} at ({x:.2f}, {y:.2f}) um{where}")
        failed += 1
    print(f"{failed} markers over {TOLERANCE:.0f} or without a ratio, {len(markers) - failed} from"
          f" {KIT_LIMIT:.0f} to {TOLERANCE:.0f}")
    if failed:
        print("strict antenna check failed")
        return 1
    print("strict antenna check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
