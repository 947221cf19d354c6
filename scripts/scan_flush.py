import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim as sim

SCAN_PERIOD = 40.0
PATTERN = [0, 0, 1, 1]
MARGIN = 64
ROOTS = [
    (r"^u_core_occ/u_out_mux/u_cell$", "core_clk"),
    (r"^u_pkt_occ/u_out_mux/u_cell$", "pkt_clk"),
    (r"^u_reg_clock_mux/u_cell$", "reg_clk"),
]


def is_scan_flop(netlist, instance):
    return re.match(r"sg13g2_sdf", netlist.cells.get(instance, "")) is not None


def clock_domain(netlist, instance, roots, cache):
    net = netlist.pins[instance].get("CLK")
    path = []
    domain = None
    for _ in range(64):
        if net in cache:
            domain = cache[net]
            break
        path.append(net)
        driver, pin, _ = netlist.follow_back(net)
        if driver is None:
            domain = f"port {pin}"
            break
        if driver in roots:
            domain = roots[driver]
            break
        if re.match(r"sg13g2_(s?lgcp)", netlist.cells[driver]):
            net = netlist.pins[driver]["CLK"]
            continue
        domain = f"{netlist.cells[driver]} {driver.lstrip(chr(92))}"
        break
    for seen in path:
        cache[seen] = domain
    return domain


def trace_chain(netlist, chain):
    flops = []
    inversions = 0
    net = netlist.net(f"scan_out[{chain}]")
    limit = sum(1 for instance in netlist.cells if is_scan_flop(netlist, instance)) + 1
    while len(flops) <= limit:
        driver, pin, flips = netlist.follow_back(net)
        inversions += flips
        if driver is None:
            if pin == f"scan_in[{chain}]":
                flops.reverse()
                return flops, inversions, None
            return flops[::-1], inversions, f"reaches {pin or 'an undriven net'} instead of scan_in[{chain}]"
        if not is_scan_flop(netlist, driver):
            return flops[::-1], inversions, f"meets {netlist.cells[driver]} {driver.lstrip(chr(92))} pin {pin}"
        if pin == "Q_N":
            inversions += 1
        flops.append(driver)
        net = netlist.pins[driver].get("SCD")
        if net is None or "'" in net:
            return flops[::-1], inversions, f"scan input of {driver.lstrip(chr(92))} is {net or 'open'}"
    return flops[::-1], inversions, "loops"


def write_bench(path, netlist, chain_count, cycles, fill, reset_pins):
    lines = ["`timescale 1ns/1fs", "module scan_flush_tb;", sim.port_declarations(netlist), ""]
    lines.append("  khamsin_vtx dut (\n    " + sim.port_list(netlist) + "\n  );")
    lines.append("")

    lines.append("  // clocks")
    lines.append(f"  initial begin #{SCAN_PERIOD / 2}; forever begin scan_clk = 1; #{SCAN_PERIOD / 2}; scan_clk = 0; #{SCAN_PERIOD / 2}; end end")
    lines.append("  initial begin #1.7; forever begin core_clk = 1; #4.1665; core_clk = 0; #4.1665; end end")
    lines.append("  initial begin #3.1; forever begin pkt_clk = 1; #4.0; pkt_clk = 0; #4.0; end end")
    lines.append("  initial begin #5.3; forever begin reg_clk = 1; #10.0; reg_clk = 0; #10.0; end end")
    lines.append("")

    lines.append("  // reset pins of every flip-flop")
    lines.append(f"  wire [{len(reset_pins) - 1}:0] reset_pins = {{")
    lines.append(",\n".join(f"    {reference}" for reference in reset_pins))
    lines.append("  };")
    lines.append("  reg watching = 0;")
    lines.append("  integer reset_events = 0;")
    lines.append("  always @(reset_pins) begin")
    lines.append(f"    if (watching && reset_pins !== {{{len(reset_pins)}{{1'b1}}}}) begin")
    lines.append("      reset_events = reset_events + 1;")
    lines.append("      if (reset_events <= 5) $display(\"RESET %b at %.3f\", reset_pins, $realtime);")
    lines.append("    end")
    lines.append("  end")
    lines.append("")

    lines.append("  // shift zeros to flush, then the pattern over and over")
    lines.append("  integer cycle;")
    lines.append(f"  wire [{len(PATTERN) - 1}:0] pattern = {len(PATTERN)}'b{''.join(str(bit) for bit in reversed(PATTERN))};")
    lines.append("  initial begin")
    lines.append("    test_mode = 1;")
    lines.append("    scan_en = 1;")
    lines.append("    core_rst_n = 1;")
    lines.append("    pkt_rst_n = 1;")
    lines.append("    reg_rst_n = 1;")
    lines.append("    #1 watching = 1;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      @(negedge scan_clk);")
    lines.append(f"      if (cycle < {fill}) scan_in = 0;")
    lines.append(f"      else scan_in = {{{chain_count}{{pattern[(cycle - {fill}) % {len(PATTERN)}]}}}};")
    lines.append("      $display(\"SHIFT %0d %b %b\", cycle, scan_in, scan_out);")
    lines.append("    end")
    lines.append("    $display(\"RESET_EVENTS %0d\", reset_events);")
    lines.append("    $display(\"FINISHED\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="scan flush through every chain of a netlist")
    parser.add_argument("netlist")
    parser.add_argument("--work", default="build/verif/scan_flush")
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    netlist = sim.Netlist(arguments.netlist)
    netlist.require_legal_names()
    chain_count = sum(1 for bit in netlist.outputs if bit.startswith("scan_out["))
    if chain_count == 0 or chain_count != sum(1 for bit in netlist.inputs if bit.startswith("scan_in[")):
        sim.fail("scan_in and scan_out do not pair up")

    roots = {}
    for pattern, domain in ROOTS:
        found = netlist.find(pattern)
        if len(found) != 1:
            sim.fail(f"no clock root matching {pattern}")
        roots[found[0]] = domain

    # chains in the netlist
    scan_flops = [instance for instance in netlist.cells if is_scan_flop(netlist, instance)]
    cache = {}
    traced = []
    owner = {}
    for chain in range(chain_count):
        flops, inversions, problem = trace_chain(netlist, chain)
        if problem:
            failures.append(f"chain {chain}: after {len(flops)} flip-flops from scan_out[{chain}] the path {problem}")
        domains = sorted({clock_domain(netlist, flop, roots, cache) for flop in flops})
        if len(domains) > 1:
            failures.append(f"chain {chain} mixes clock domains {', '.join(domains)}")
        for flop in flops:
            if flop in owner:
                failures.append(f"{flop.lstrip(chr(92))} is on chains {owner[flop]} and {chain}")
            owner[flop] = chain
        traced.append((flops, inversions, domains, problem))
    stray = [flop for flop in scan_flops if flop not in owner and not flop.lstrip(chr(92)).startswith("spare_")]
    if stray:
        failures.append(f"{len(stray)} scan flip-flops on no chain, first {stray[0].lstrip(chr(92))}")

    # reset pins that are not tied
    reset_nets = {}
    for instance, cell in netlist.cells.items():
        if not re.match(r"sg13g2_s?df", cell):
            continue
        net = netlist.pins[instance].get("RESET_B")
        if net is None or "'" in net or net in reset_nets:
            continue
        driver, _, _ = netlist.follow_back(net)
        if driver is not None and netlist.cells[driver].startswith("sg13g2_tie"):
            continue
        reset_nets[net] = sim.reference(instance) + ".RESET_B"

    longest = max(len(flops) for flops, _, _, _ in traced)
    fill = longest + MARGIN
    cycles = fill + longest + MARGIN + len(PATTERN) * 16
    bench = work / "scan_flush_tb.v"
    write_bench(bench, netlist, chain_count, cycles, fill, list(reset_nets.values()))
    binary = sim.compile_bench(work, bench, arguments.netlist, "scan_flush_tb")
    output = sim.run_bench(work, binary)

    # scan_in as set and scan_out as sampled at each falling edge, bit 0 first
    applied = []
    seen = []
    reset_events = None
    for line in output:
        match = re.match(r"SHIFT (\d+) (\S+) (\S+)", line)
        if match:
            applied.append(match.group(2)[::-1])
            seen.append(match.group(3)[::-1])
        match = re.match(r"RESET_EVENTS (\d+)", line)
        if match:
            reset_events = int(match.group(1))
        if line.startswith("RESET "):
            print(line[:200])

    print(f"netlist {arguments.netlist}")
    print(f"{len(scan_flops)} scan flip-flops, {chain_count} chains, {len(reset_nets)} reset nets watched, "
          f"{cycles} scan_clk cycles of {SCAN_PERIOD:.0f} ns")
    first_one = fill + PATTERN.index(1)
    for chain, (flops, inversions, domains, problem) in enumerate(traced):
        output_bits = [word[chain] for word in seen]
        input_bits = [word[chain] for word in applied]
        expected_one = "0" if inversions % 2 else "1"
        measured = next((cycle - first_one for cycle in range(first_one, len(output_bits))
                         if output_bits[cycle] == expected_one), None)
        mismatches = 0
        first_mismatch = None
        if measured is not None:
            for cycle in range(measured, len(output_bits)):
                want = input_bits[cycle - measured]
                if inversions % 2:
                    want = {"0": "1", "1": "0"}[want]
                if output_bits[cycle] != want:
                    mismatches += 1
                    if first_mismatch is None:
                        first_mismatch = (cycle, output_bits[cycle], want)
        domain = domains[0] if len(domains) == 1 else "/".join(domains) or "none"
        length = f"broken {len(flops)} flip-flops before scan_out" if problem else f"{len(flops)} flip-flops"
        latency = f"latency {measured} cycles" if measured is not None else "pattern never arrived"
        sense = ", inverting" if inversions % 2 else ""
        print(f"chain {chain}: {domain}, {length}, {latency}{sense}, {mismatches} mismatches")
        if measured is None:
            failures.append(f"chain {chain}: the pattern never reached scan_out[{chain}]")
            continue
        if not problem and measured != len(flops):
            failures.append(f"chain {chain}: latency {measured} cycles for {len(flops)} flip-flops")
        if mismatches:
            cycle, got, want = first_mismatch
            failures.append(f"chain {chain}: {mismatches} mismatches, first at cycle {cycle} ({got} for {want})")
    if reset_events is None:
        failures.append("no reset count from the testbench")
    elif reset_events:
        failures.append(f"a reset pin fell {reset_events} times during the shift")
    else:
        print("no reset pin fell during the shift")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("scan_flush: FAIL")
        sys.exit(1)
    print("scan_flush: PASS")


if __name__ == "__main__":
    main()
