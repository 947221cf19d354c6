import os
import re
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
CELL_MODELS = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"
PRIMITIVES = KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v"
SRAM_MODELS = [
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x16_c2_bm_bist.v",
    KIT / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
SRAM_OUTPUTS = {"A_DOUT", "B_DOUT"}

# The kit's flip-flop models switch Q in the same time step as the clock edge. A flop whose
# clock arrives through more buffers then samples its neighbour's new value, so the run-time
# copy gives every sequential output 100 ps of delay.
Q_DELAY_NS = 0.1

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def plain_name(token):
    token = token.strip()
    if token.startswith("\\"):
        bare = token[1:]
        if re.fullmatch(r"[A-Za-z_][\w$]*", bare):
            return bare
    return token


def reference(name):
    if name.startswith("\\"):
        return f"dut.{name} "
    return f"dut.{name}"


def cell_outputs():
    outputs = {}
    module = None
    for line in CELL_MODELS.read_text().splitlines():
        match = re.match(r"\s*module\s+(\w+)", line)
        if match:
            module = match.group(1)
            outputs[module] = set()
            continue
        match = re.match(r"\s*output\s+([^;]+);", line)
        if match and module:
            outputs[module].update(name.strip() for name in match.group(1).split(","))
    return outputs


class Netlist:
    def __init__(self, path, top="khamsin_vtx"):
        self.path = Path(path)
        self.text = self.path.read_text()
        start = re.search(rf"^\s*module\s+{top}\s*\(", self.text, re.M)
        if not start:
            fail(f"{path} has no module {top}")
        end = self.text.find("endmodule", start.end())
        body = self.text[start.start():end]

        self.inputs = []
        self.outputs = []
        for kind, high, low, name in PORT.findall(body):
            name = plain_name(name)
            if high:
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            else:
                bits = [name]
            (self.inputs if kind == "input" else self.outputs).extend(bits)

        self.wires = {plain_name(name) for name in re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", body, re.M)}

        self.alias = {}
        for left, right in ASSIGN.findall(body):
            self._join(plain_name(left), plain_name(right))

        outputs = cell_outputs()
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in KEYWORDS:
                continue
            name = plain_name(name)
            pins = {}
            for pin, net in PIN.findall(connections):
                if not net or "{" in net or "'" in net:
                    pins[pin] = net or None
                    continue
                net = self.net(plain_name(net))
                pins[pin] = net
                if pin in outputs.get(cell, SRAM_OUTPUTS):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.cells[name] = cell
            self.pins[name] = pins
        for port in self.inputs:
            self.driver.setdefault(self.net(port), (None, port))

    # Verilog keeps instances and nets in one name space, so a shared name stops every simulator.
    def require_legal_names(self):
        clashes = sorted(name for name in self.cells if name in self.wires)
        if clashes:
            fail(f"{len(clashes)} instances share their name with a net in {self.path}, "
                 f"first {clashes[0].lstrip(chr(92))}")

    def _root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def _join(self, first, second):
        first = self._root(first)
        second = self._root(second)
        if first != second:
            self.alias[first] = second

    def net(self, name):
        return self._root(name)

    def find(self, pattern):
        found = [name for name in self.cells if re.search(pattern, name.lstrip("\\"))]
        return sorted(found)

    # driver behind buffers and inverters
    def follow_back(self, net):
        inversions = 0
        for _ in range(256):
            instance, pin = self.driver.get(net, (None, None))
            if instance is None:
                return None, pin, inversions
            cell = self.cells[instance]
            if re.match(r"sg13g2_(buf|dlygate)", cell):
                net = self.pins[instance]["A"]
            elif re.match(r"sg13g2_inv", cell):
                net = self.pins[instance]["A"]
                inversions += 1
            else:
                return instance, pin, inversions
        fail(f"buffer loop behind {net}")


def write_cell_models(work):
    text = CELL_MODELS.read_text()
    text, count = re.subn(r"^(\s*)buf \((Q|Q_N), ", rf"\1buf #({Q_DELAY_NS}) (\2, ", text, flags=re.M)
    if count < 20:
        fail(f"found only {count} flip-flop outputs in {CELL_MODELS}")
    path = Path(work) / "sg13g2_stdcell_qdelay.v"
    path.write_text(text)
    return path


def compile_bench(work, bench, netlist, top):
    work = Path(work)
    cells = write_cell_models(work)
    binary = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", str(binary),
               str(bench), str(netlist), str(cells), str(PRIMITIVES)] + [str(model) for model in SRAM_MODELS]
    result = subprocess.run(command, capture_output=True, text=True)
    messages = [line for line in (result.stdout + result.stderr).splitlines() if "sorry: ifnone" not in line]
    (work / f"{top}.compile.log").write_text("\n".join(messages) + "\n")
    if result.returncode != 0:
        print("\n".join(messages[-20:]))
        fail(f"iverilog could not build {top} on {netlist}")
    return binary


def run_bench(work, binary):
    log = Path(work) / (Path(binary).stem + ".log")
    result = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "FINISHED" not in result.stdout:
        print((result.stdout + result.stderr)[-2000:])
        fail(f"vvp stopped early, see {log}")
    return result.stdout.splitlines()


def port_declarations(netlist):
    widths = {}
    for kind, bits in (("input", netlist.inputs), ("output", netlist.outputs)):
        for bit in bits:
            base = bit.split("[")[0]
            widths.setdefault(base, [kind, 0])[1] += 1
    lines = []
    for base, (kind, count) in widths.items():
        vector = f"[{count - 1}:0] " if count > 1 else ""
        if kind == "input":
            lines.append(f"  reg {vector}{base} = 0;")
        else:
            lines.append(f"  wire {vector}{base};")
    return "\n".join(lines)


def port_list(netlist):
    names = []
    for bit in netlist.inputs + netlist.outputs:
        base = bit.split("[")[0]
        if base not in names:
            names.append(base)
    return ",\n    ".join(f".{name}({name})" for name in names)


def rewire(text, instance, pin, net):
    head = re.escape(instance) + (r"\s" if instance.startswith("\\") else r"\b")
    match = re.search(r"^[ \t]*[A-Za-z_]\w*\s+" + head + r"\s*\((.*?)\)\s*;", text, re.M | re.S)
    if not match:
        fail(f"no instance {instance} in the netlist")
    connections = match.group(1)
    if net.startswith("\\"):
        net += " "
    new, count = re.subn(r"\.(" + pin + r")\s*\(\s*[^()]*?\s*\)", lambda _: f".{pin}({net})", connections)
    if count != 1:
        fail(f"{instance} has no pin {pin}")
    return text[:match.start(1)] + new + text[match.end(1):]


def scan_en_stimulus(resets, release, triggers, end):
    lines = ["  // capture mode, shift with scan_en pulled low now and then",
             "  initial begin",
             "    test_mode = 1;",
             "    scan_en = 1;",
             f"    #{release};"]
    lines += [f"    {reset} = 1;" for reset in resets]
    now = release
    for fall, rise in triggers:
        lines.append(f"    #{fall - now:.4f} scan_en = 0;")
        lines.append(f"    #{rise - fall:.4f} scan_en = 1;")
        now = rise
    lines += [f"    #{end - now:.4f};",
              "    $display(\"FINISHED\");",
              "    $finish;",
              "  end",
              "endmodule"]
    return lines
