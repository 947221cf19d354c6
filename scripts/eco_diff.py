#!/usr/bin/env python3
"""Functional ECO plan: the logic of a resynthesized netlist that the start netlist lacks.

usage: eco_diff.py START.v ECO.v LIBERTY... > plan.json

Registers are matched by the name of their output net or instance, and macros and clock gates
by instance name. Both netlists are simulated on the same random words at their boundaries
(registers, macros, clock gates and ports). A register of the ECO netlist whose inputs take
other values than its namesake's is changed, and one with no namesake is new. Their inputs are
then resolved from the ECO netlist: a net that the start netlist drives with the same structure
of cells down to the boundaries is taken from it, and any other comes with its driving cell.
Equal values alone are not enough, since a net that differs from another only under a rare
condition (a wide compare, a column position) looks equal on random words. The change of a
register and the match of unnamed registers rest on the simulation, so the result must be
proved equivalent to the ECO netlist afterwards.
"""
import hashlib
import json
import random
import re
import sys

sys.setrecursionlimit(200000)

# Each boundary takes four runs of random words: two even, and two in which it leans to 0 or to
# 1 (one in four, then one in sixteen), so that comparators and wide conditions, which even
# words seldom meet, are met too. Two nets that differed on one word in 16,384 were once taken
# for equal on 4,096 even words.
SEGMENT = 16384
WORDS = 4 * SEGMENT
MASK = (1 << WORDS) - 1
# a net that is almost always 0 or 1 on random words can look like another one by chance, so
# such a net is never matched on values
MINIMUM_ONES = 256
ANONYMOUS = re.compile(r"_\d+_")


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"outputs": set(), "inputs": set(), "buses": set(), "functions": {}}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if direction and direction.group(1) == "output":
                    cell["outputs"].add(pin.group(1))
                    if function:
                        cell["functions"][pin.group(1)] = function.group(1)
                elif direction:
                    cell["inputs"].add(pin.group(1))
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[bus.end():bus.end() + 400]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", tail)
                kind = "outputs" if direction and direction.group(1) == "output" else "inputs"
                cell[kind].add(bus.group(1))
                cell["buses"].add(bus.group(1))
            state = re.search(r"\b(ff|latch|clock_gating_integrated_cell|statetable)\s*\(", body)
            cell["state"] = bool(state) or bool(cell["buses"]) or not cell["functions"]
            cell["expression"] = {pin: compile_function(text) for pin, text in cell["functions"].items()}
            cells.setdefault(name, cell)
    return cells


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b0\b", "0", expression)
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: match.group(1) if match.group(1) == "MASK"
                        else f"values['{match.group(1)}']", expression)
    return compile(f"({expression}) & MASK", text, "eval")


def bits(text):
    """The bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        parts = []
        depth = 0
        current = ""
        for char in text[1:-1]:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char == "{"
            depth -= char == "}"
            current += char
        parts.append(current)
        result = []
        for part in parts:
            result.extend(bits(part))
        return result
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-F]+)", text)
    if constant:
        width = int(constant.group(1))
        value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(width))]
    if text.startswith("\\"):
        return [text[1:].strip()]
    return [text]


def read_netlist(path, wide):
    text = open(path).read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    body = module.group(3)
    if re.search(r"\n\s*assign\s", body):
        sys.exit(f"{path}: assign statements are not handled")
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for match in re.finditer(r"\n\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        master, name, connections = match.groups()
        if master in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", connections):
            if not net.strip():
                continue
            net_bits = bits(net)
            if pin in wide.get(master, ()):
                for index, bit in enumerate(reversed(net_bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = net_bits[0]
        instances[name.lstrip("\\")] = (master, pins)
    return ports, instances


def is_register(master):
    return master.startswith("sg13g2_df") or master.startswith("sg13g2_sdf")


class Netlist:
    def __init__(self, path, cells):
        self.ports, self.instances = read_netlist(path, {name: cell["buses"] for name, cell in cells.items()})
        self.cells = cells
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            if master not in cells:
                sys.exit(f"{path}: no Liberty cell {master} for {name}")
            for pin, net in pins.items():
                if pin.split("[")[0] in cells[master]["outputs"]:
                    self.driver[net] = (name, pin)
        self.registers = {pins["Q"]: name for name, (master, pins) in self.instances.items() if is_register(master)}
        # a register goes by its output net, else by its instance, and else by a match on values
        self.salt = ""
        self.signatures = {}
        self.alias = {}
        for q, name in self.registers.items():
            if ANONYMOUS.fullmatch(q) and not ANONYMOUS.fullmatch(name):
                self.alias[q] = f"instance {name}"
        self.values = {}

    def is_state(self, instance):
        return self.cells[self.instances[instance][0]]["state"]

    def boundary(self, net):
        """The key of a boundary net, or None for the output of a combinational cell."""
        if net.startswith("1'b"):
            return ("const", net[-1])
        if net in self.ports:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        instance, pin = self.driver[net]
        if is_register(self.instances[instance][0]):
            return ("register", self.alias.get(net, net))
        if self.is_state(instance):
            return ("state", instance, pin)
        return None

    def signature(self, net):
        """The structure that drives a net, down to the boundaries, as a digest."""
        if net in self.signatures:
            return self.signatures[net]
        key = self.boundary(net)
        if key is None:
            instance, pin = self.driver[net]
            master, pins = self.instances[instance]
            if master.startswith("sg13g2_buf_"):
                result = self.signature(pins["A"])
                self.signatures[net] = result
                return result
            inputs = sorted((name, self.signature(value)) for name, value in pins.items()
                            if name in self.cells[master]["inputs"])
            result = hashlib.sha1(repr((master, pin, inputs)).encode()).hexdigest()
        else:
            result = repr(key)
        self.signatures[net] = result
        return result

    def value(self, net):
        if net in self.values:
            return self.values[net]
        key = self.boundary(net)
        if key is None:
            instance, pin = self.driver[net]
            master, pins = self.instances[instance]
            cell = self.cells[master]
            inputs = {name: self.value(value) for name, value in pins.items() if name in cell["inputs"]}
            result = eval(cell["expression"][pin], {"MASK": MASK}, {"values": inputs})
        elif key[0] == "const":
            result = MASK if key[1] == "1" else 0
        elif key[0] == "undriven":
            result = 0
        else:
            seed = int.from_bytes(hashlib.sha256((self.salt + repr(key)).encode()).digest()[:8], "little")
            generator = random.Random(seed)
            result = 0
            for depth in (1, 1, 2, 4):
                word = generator.getrandbits(SEGMENT)
                for _ in range(depth - 1):
                    word &= generator.getrandbits(SEGMENT)
                if depth > 1 and seed & 1:
                    word = ~word & ((1 << SEGMENT) - 1)
                result = (result << SEGMENT) | word
            result &= MASK
        self.values[net] = result
        return result


def main():
    start_path, eco_path, *liberty = sys.argv[1:]
    cells = read_liberty(liberty)
    start = Netlist(start_path, cells)
    eco = Netlist(eco_path, cells)

    # registers that synthesis left without a name, matched on the values of their inputs
    # Each round takes the registers matched so far as named, so that chains of them resolve.
    def anonymous_keys(netlist):
        keys = {}
        for q, instance in netlist.registers.items():
            if isinstance(netlist.alias.get(q), tuple):
                pins = netlist.instances[instance][1]
                key = tuple(sorted((pin, netlist.value(net)) for pin, net in pins.items() if pin != "Q"))
                keys.setdefault(key, []).append(q)
        netlist.values = {}
        return keys

    for netlist, label in ((start, "start"), (eco, "eco")):
        for q in netlist.registers:
            if ANONYMOUS.fullmatch(q) and q not in netlist.alias:
                netlist.alias[q] = (label, q)
    matched = 0
    while True:
        start_keys = anonymous_keys(start)
        eco_keys = anonymous_keys(eco)
        found = 0
        for key, nets in eco_keys.items():
            if len(nets) == 1 and len(start_keys.get(key, [])) == 1:
                eco.alias[nets[0]] = f"values of {start_keys[key][0]}"
                start.alias[start_keys[key][0]] = f"values of {start_keys[key][0]}"
                found += 1
        matched += found
        if not found:
            break
    unmatched = sum(isinstance(name, tuple) for name in eco.alias.values())
    print(f"registers without a name: {matched} matched, {unmatched} not", file=sys.stderr)

    start_registers = {start.alias.get(q, q): instance for q, instance in start.registers.items()}
    start_outputs = {start.alias.get(q, q): q for q in start.registers}

    # Every net taken from the start is checked on values as well, on other random words, and a
    # pair that differs is left out and the plan made again.
    excluded = set()
    while True:
        # start nets by structure
        # Buffers count as wires, since the flow removes the synthesis buffers.
        start_nets = {}
        for net in sorted(start.driver):
            instance, pin = start.driver[net]
            if start.is_state(instance) or start.instances[instance][0].startswith("sg13g2_buf_"):
                continue
            start_nets.setdefault(start.signature(net), net)

        plan = {"registers": [], "cells": [], "renames": []}
        brought = {}
        pending = []

        def resolve(net):
            key = eco.boundary(net)
            if key and key[0] == "const":
                return {"const": int(key[1])}
            if key and key[0] == "register":
                if key[1] in start_registers:
                    return {"old": start_outputs[key[1]], "driver": [start_registers[key[1]], "Q"]}
                return {"new": net}
            if key and key[0] in ("state", "port"):
                return {"old": net, "driver": list(start.driver[net]) if net in start.driver else None}
            if key:
                sys.exit(f"net {net} of the ECO netlist is {key[0]}")
            # the flow gives every tie pin a tie cell of its own, so a tie is a constant here
            tie = eco.instances[eco.driver[net][0]][0]
            if tie in ("sg13g2_tiehi", "sg13g2_tielo"):
                return {"const": int(tie == "sg13g2_tiehi")}
            signature = eco.signature(net)
            if signature in start_nets and (net, start_nets[signature]) not in excluded:
                old = start_nets[signature]
                return {"old": old, "driver": list(start.driver[old])}
            instance, pin = eco.driver[net]
            master, pins = eco.instances[instance]
            if master.startswith("sg13g2_buf_"):
                return resolve(pins["A"])
            if instance not in brought:
                brought[instance] = f"eco_realign_{len(brought)}"
                pending.append(instance)
            return {"new": net}

        # A pin that is almost constant on random words tells nothing, so it counts as changed when
        # its cone reaches a register that the start lacks.
        def reaches_new(net, seen):
            if net in seen:
                return False
            seen.add(net)
            key = eco.boundary(net)
            if key:
                return key[0] == "register" and key[1] not in start_registers
            instance, pin = eco.driver[net]
            master, pins = eco.instances[instance]
            return any(reaches_new(value, seen) for name, value in pins.items() if name in cells[master]["inputs"])

        def differs(eco_net, start_net):
            value = eco.value(eco_net)
            if value != start.value(start_net):
                return True
            informative = MINIMUM_ONES <= bin(value).count("1") <= WORDS - MINIMUM_ONES
            return not informative and reaches_new(eco_net, set())

        renames = []
        for q, instance in sorted(eco.registers.items()):
            master, pins = eco.instances[instance]
            name = eco.alias.get(q, q)
            if isinstance(name, tuple):
                sys.exit(f"register {q} of the ECO netlist has no name and no counterpart")
            if name in start_registers and name.startswith("values of "):
                renames.append({"start_instance": start_registers[name], "start_q": start_outputs[name],
                                "instance": instance, "q": q})
            if name in start_registers:
                start_pins = start.instances[start_registers[name]][1]
                changed = {pin: net for pin, net in pins.items() if pin != "Q" and differs(net, start_pins[pin])}
                if not changed:
                    continue
                status = "changed"
            else:
                changed = {pin: net for pin, net in pins.items() if pin != "Q"}
                status = "new"
            plan["registers"].append({"q": name, "status": status, "master": master,
                                      "start_instance": start_registers.get(name),
                                      "pins": {pin: resolve(net) for pin, net in sorted(changed.items())}})

        plan["renames"] = renames

        while pending:
            instance = pending.pop(0)
            master, pins = eco.instances[instance]
            entry = {"name": brought[instance], "eco_instance": instance, "master": master, "pins": {}}
            for pin, net in sorted(pins.items()):
                if pin in cells[master]["outputs"]:
                    entry["pins"][pin] = {"new": net}
                else:
                    entry["pins"][pin] = resolve(net)
            plan["cells"].append(entry)

        # Every net taken from the start on values is checked again on other random words.
        for netlist in (start, eco):
            netlist.salt = "check"
            netlist.values = {}
        checked = 0
        failed = set()
        for entry in plan["cells"]:
            master, pins = eco.instances[entry["eco_instance"]]
            for pin, reference in entry["pins"].items():
                if "old" in reference and pin in cells[master]["inputs"] and not eco.boundary(pins[pin]):
                    checked += 1
                    if eco.value(pins[pin]) != start.value(reference["old"]):
                        failed.add((pins[pin], reference["old"]))
        print(f"nets taken on values and checked again: {checked}, {len(failed)} differ", file=sys.stderr)
        if not failed:
            break
        excluded |= failed
        for netlist in (start, eco):
            netlist.salt = ""
            netlist.values = {}

    # start cells that only the changed registers' old data pins read
    readers = {}
    for name, (master, pins) in start.instances.items():
        for pin, net in pins.items():
            if pin in cells[master]["inputs"]:
                readers.setdefault(net, []).append((name, pin))
    freed = set()
    nets = [start.instances[start_registers[entry["q"]]][1]["D"] for entry in plan["registers"]
            if entry["status"] == "changed" and "D" in entry["pins"]]
    changed_pins = {(start_registers[entry["q"]], "D") for entry in plan["registers"] if entry["status"] == "changed"}
    while nets:
        net = nets.pop()
        if net not in start.driver or net in start.ports:
            continue
        instance = start.driver[net][0]
        master, pins = start.instances[instance]
        if instance in freed or start.is_state(instance):
            continue
        if all(reader in freed or reader_pin in changed_pins for reader, reader_pin in
               [(name, (name, pin)) for name, pin in readers.get(net, [])]):
            freed.add(instance)
            nets.extend(value for pin, value in pins.items() if pin in cells[master]["inputs"])
    plan["start_cells_freed"] = sorted(freed)

    new_registers = sum(entry["status"] == "new" for entry in plan["registers"])
    print(f"eco plan: {new_registers} new registers, {len(plan['registers']) - new_registers} changed "
          f"registers, {len(plan['cells'])} cells brought in, {len(freed)} cells of the start freed", file=sys.stderr)
    json.dump(plan, sys.stdout, indent=1, sort_keys=True)
    print()


main()
