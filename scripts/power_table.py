import argparse
import collections
import re
import sys

# gate classes, by the gate's place in the design; the first match decides
GATE_CLASSES = [
    ("configuration copies", r"^u_rx_[ab]/.*u_(difference|effective)_gate/|^u_gen/g_size_(difference|used)\["),
    ("position entries", r"^u_rx_[ab]/g_position\[|^u_add_timing/g_entry\[|^u_gen/g_table\["),
    ("pipeline stages", r"^u_gen/u_stage[5-8]_|^u_interp_[ab]/|^u_rx_[ab]/u_(counted|entry|sized|mapped|out)_gate/"
                        r"|^u_regfile/u_(access|read)_gate/"),
    ("queue banks", r"^u_add_queue/"),
    ("register words", r"^u_regfile/"),
]

POWER_CLASSES = [
    ("clock buffer", "clock tree buffers"),
    ("clock delay", "clock delay cells"),
    ("gated flop", "flip-flops behind functional gates"),
    ("ungated flop", "flip-flops on ungated leaves"),
    ("functional gate", "functional clock gates"),
    ("controller", "controllers and reg clock mux"),
    ("sram", "SRAMs"),
    ("other", "other logic"),
    ("spare", "spare cells"),
    ("fill", "fill cells"),
]


def fail(message):
    print(f"FAIL {message}")
    print("power table failed")
    sys.exit(1)


def read_rows(path, columns):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    if not lines or lines[0].split("\t")[:len(columns)] != columns:
        fail(f"{path} does not begin with the columns {' '.join(columns)}")
    rows = [line.split("\t") for line in lines[1:] if line]
    if not rows:
        fail(f"{path} holds no instance")
    return rows


# The power check names each pin as the timer does, with dots for slashes and no escapes.
def activity_key(pin):
    return pin.replace("/", ".")


def read_activity(path):
    pattern = re.compile(r'^set "?\{?::so::activity\((.+)\)\}?"? \{(\S+) (\S+)\}$')
    activity = {}
    try:
        with open(path) as file:
            for line in file:
                found = pattern.match(line.strip())
                if found:
                    activity[found[1].replace("\\", "")] = (float(found[2]), float(found[3]))
    except OSError as error:
        fail(f"{path} cannot be read ({error.strerror})")
    if not activity:
        fail(f"{path} annotates no pin")
    return activity


def gate_class(gate):
    return next((name for name, pattern in GATE_CLASSES if re.search(pattern, gate)), "unclassified")


def milliwatts(watts):
    return f"{watts * 1e3:9.3f}"


arguments = argparse.ArgumentParser(description="power by clock class from the sign-off power check")
arguments.add_argument("--instances", required=True, help="instances.tsv of the power check")
arguments.add_argument("--classes", required=True, help="instance list that scripts/clock_classes.tcl writes")
arguments.add_argument("--activity", required=True, help="activity.tcl of the power check")
options = arguments.parse_args()

power = {}
for row in read_rows(options.instances, ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]):
    try:
        power[row[0]] = float(row[5])
    except (IndexError, ValueError):
        fail(f"{options.instances}: no power for {row[0]}")
classes = {}
for row in read_rows(options.classes, ["instance", "master", "class", "cause", "gate"]):
    if len(row) != 5:
        fail(f"{options.classes}: a short row for {row[0]}")
    classes[row[0]] = dict(zip(["master", "class", "cause", "gate"], row[1:]))
    if classes[row[0]]["class"] == "other" and row[1].startswith(("sg13g2_fill", "sg13g2_decap")):
        classes[row[0]]["class"] = "fill"
activity = read_activity(options.activity)

missing = sorted(power.keys() - classes.keys())
extra = sorted(classes.keys() - power.keys())
if missing or extra:
    fail(f"the power report and the database differ: {len(missing)} instances only in the power report "
         f"({' '.join(missing[:3])}), {len(extra)} only in the database ({' '.join(extra[:3])})")
total = sum(power.values())
if total <= 0:
    fail(f"{options.instances} gives no power")

# gates and their duty
# A gate opens in the cycles where GCLK rises, so its duty is the toggle rate at GCLK over the
# rate at CLK. Both come from the same workload window.
gates = sorted(name for name, entry in classes.items() if entry["class"] == "functional gate")
flops_of = collections.defaultdict(list)
for name, entry in classes.items():
    if entry["class"] == "gated flop":
        flops_of[entry["gate"]].append(name)
rows = []
for gate in gates:
    pins = [f"{gate}/{pin}" for pin in ("CLK", "GCLK", "GATE")]
    lost = [pin for pin in pins if activity_key(pin) not in activity]
    if lost:
        fail(f"{options.activity} has no activity for {', '.join(lost)}")
    clock, gated, enable = (activity[activity_key(pin)] for pin in pins)
    if clock[0] <= 0:
        fail(f"{gate}/CLK does not toggle in the workload")
    rows.append((gate_class(gate), gate, len(flops_of[gate]),
                 gated[0] / clock[0], enable[1], power[gate], sum(power[flop] for flop in flops_of[gate])))
if not rows:
    fail(f"{options.classes} holds no functional clock gate")

# power by class
counts = collections.Counter()
sums = collections.Counter()
for name, entry in classes.items():
    counts[entry["class"]] += 1
    sums[entry["class"]] += power[name]
unknown = set(counts) - {key for key, _ in POWER_CLASSES}
if unknown:
    fail(f"{options.classes} has unknown classes {', '.join(sorted(unknown))}")
print(f"Power by class, {total * 1e3:.3f} mW in all")
print()
print(f"{'class':38s} {'cells':>7s} {'mW':>9s} {'share':>7s}")
for key, title in POWER_CLASSES:
    print(f"{title:38s} {counts[key]:7d} {milliwatts(sums[key])} {100 * sums[key] / total:6.1f}%")
print(f"{'total':38s} {sum(counts.values()):7d} {milliwatts(total)} {100.0:6.1f}%")

# clock network
controller_gates = [name for name, entry in classes.items()
                    if entry["class"] == "controller" and entry["master"] == "sg13g2_slgcp_1"]
below = [name for name, entry in classes.items()
         if entry["class"] in ("clock buffer", "clock delay") and entry["gate"] != "-"]
holds = [name for name, entry in classes.items() if entry["cause"] == "hold repair"]
network = [
    ("functional clock gates", gates),
    ("controller clock gates", controller_gates),
    ("clock tree buffers", [name for name, entry in classes.items() if entry["class"] == "clock buffer"]),
    ("clock delay cells", [name for name, entry in classes.items() if entry["class"] == "clock delay"]),
    ("  buffers and delay cells below gates", below),
    ("hold buffers", holds),
]
print()
print("Clock network")
print()
print(f"{'cells':38s} {'count':>7s} {'mW':>9s}")
for title, names in network:
    print(f"{title:38s} {len(names):7d} {milliwatts(sum(power[name] for name in names))}")
tree = [name for name, entry in classes.items() if entry["class"] in ("clock buffer", "clock delay", "functional gate")]
print(f"{'clock tree power (gates, buffers, delay)':38s} {len(tree):7d} {milliwatts(sum(power[name] for name in tree))}")

print()
print("Gate classes")
print()
print(f"{'class':24s} {'gates':>6s} {'flops':>6s} {'duty':>7s} {'lowest':>7s} {'highest':>7s} {'gates mW':>9s} {'flops mW':>9s}")
by_class = collections.defaultdict(list)
for row in rows:
    by_class[row[0]].append(row)
for name in [name for name, _ in GATE_CLASSES] + ["unclassified"]:
    members = by_class.get(name)
    if not members:
        continue
    flops = sum(row[2] for row in members)
    duty = sum(row[3] * row[2] for row in members) / flops if flops else 0.0
    print(f"{name:24s} {len(members):6d} {flops:6d} {duty:7.3f} {min(row[3] for row in members):7.3f} "
          f"{max(row[3] for row in members):7.3f} {milliwatts(sum(row[5] for row in members))} "
          f"{milliwatts(sum(row[6] for row in members))}")
print("duty: the fraction of clock cycles in which the gate opens, weighted by flops over a class")
print()
print(f"{'gate':68s} {'class':22s} {'flops':>6s} {'duty':>7s} {'enable':>7s} {'flops mW':>9s}")
for row in sorted(rows):
    print(f"{row[1]:68s} {row[0]:22s} {row[2]:6d} {row[3]:7.3f} {row[4]:7.3f} {milliwatts(row[6])}")
print("enable: the fraction of the window in which GATE is high")
