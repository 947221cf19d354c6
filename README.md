# Khamsin-VTX

Khamsin-VTX is the add-direction VT/TU cross-connect of an STS-12/STM-4
grooming chip. Two STS-12 telecom buses (port A from the line receive framer,
port B from the PDH mapper) are delineated into VT1.5 and VT2 tributaries,
whose V1/V2 pointers are interpreted and whose bytes are written into an
eight-byte elastic store per tributary. A memory switch places any source
tributary in any output slot of the same size, and a pointer generator
regenerates V1/V2 for the outgoing STS-12 add bus to the line transmit
framer. A 72-bit packet bus of the neighbouring blocks passes through on its
own clock. The block is one flat level, `khamsin_vtx`, in IHP SG13G2 at
120 MHz, with ten two-port SRAMs, three functional clocks and the modes
func, shift and capture.

![Routed layout of the build of the flow of commit 1635311](runs/sram_antennas.png)


## Targets and results

The head carries the full elastic store mend of the pointer generator over
release 1.3, laid out anew from synthesis, with diodes beside the SRAM
inputs, clock taps for the spare groups that have no logic near them, and
the strict antenna check of the final GDS. Its figures come from
`make signoff SIGNOFF_ARGS=--record` on the build of the flow of commit
1635311 (run record
[SRAM antenna diodes and spare clock taps](runs/sram_antennas.rst)), made
from an empty build folder in the working checkout, with an empty home
folder, the lock beside it and eight jobs; later commits change no flow
file. That run gave SIGNOFF PASS with 30 checks passed (record not applicable, since the run renewed `runs/signoff.csv`), in 86 min, and `make signoff` exited 0: every own check, bad case, netlist simulation, hand-off view and unit bench passed, the own clock report and the strict antenna check among them. Insertion, skew, the SRAM clock pins, the
cell count and the cell area come from the own clock report and the flow's
size report of the same build, pkt_clk setup from the flow's timing report.
Release 1.3 (commit f24dea6) is signed off; its column comes from its
release run ([Release 1.3: release run of commit f24dea6](runs/release_1.3.rst)).
Releases 1.2, 1.1 and 1.0, with the full table, are in
[Khamsin-VTX releases](runs/releases.rst).

| Target (specification) | Required | Head, build of the flow of 1635311, sign-off run with `--record` | Release 1.3, release run of f24dea6 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, release mode | SIGNOFF PASS, 30 checks passed (clocks 27 of 27, electrical 28 of 28, gatesim 22 of 22, goals 5 of 5 among them); record not applicable (renewed); no release-mode run; `make signoff` exited 0 | SIGNOFF PASS in release mode, 31 checks passed, nothing pending; `make signoff` exited 2 on the own clock report |
| Standard-cell area, spare cells counted | at most 655,000 um2 (goal of release 1.3) | 654,421 um2 (goal met, 579 um2 to spare; sign-off 6.5442e+05); 543 antenna diodes take 2,956 um2 | 646,378 um2 (goal met) |
| Tie cells | at most 8 loads a tie | 708 for the function, at most 8 loads, and 5 in each spare group | 713 for 4,957 loads, 6.95 a tie |
| Spare cells | a group within about 150 um of every cell, clock room near each | 70 groups, 15,431 um2; every group has a net one level above the leaves with room within 200 um (four through a clock tap of their own, three through a neighbour's) | 70 groups; 7 groups without clock room (missed) |
| Antennas at the SRAMs | the kit's rule, gates inside the SRAMs counted | strict antenna check: no marker at an SRAM; one gate of the function at a ratio of 200.18 on Metal4 (over the kit's 200, within the check's 220); 378 SRAM input diodes | not checked |
| Power on the workload, typical corner | at most 75.0 mW | 61.423 mW | 60.249 mW |
| Setup, slow corner, OCV 5% | slack >= 0 | core_clk +0.436 ns (func and capture, flow report); shift +0.294 ns (sign-off, worst over the modes); pkt_clk +1.995 ns (flow report) | core_clk +0.441 ns; shift +0.227 ns; pkt_clk +2.028 ns |
| Hold | slack >= 0 | +0.029 ns (sign-off; capture, fast corner) | +0.017 ns |
| Clock gate enables, slow corner | slack >= 0 | met (slack check 57 of 57); own gate-enable check passes, worst +1.918 ns | met |
| Port budgets | met | constrained and sdc checks pass | met |
| Insertion delay, controller included | core 3.0 ns, pkt 2.7 ns | 2.780 ns, 2.030 ns | 2.827 ns, 1.978 ns |
| Clock skew, every mode | core 0.7 ns, pkt 0.5 ns | 0.622 ns, 0.119 ns | 0.581 ns, 0.174 ns |
| SRAM clock pins no later than their capture flops (R12) | none after | every pin 0.132 to 0.203 ns ahead | 0.117 to 0.167 ns ahead |
| Add byte after its add_en | within 7 cycles | 4 cycles (bench assertion) | 4 cycles |
| Sustained add-bus throughput | >= 648 bytes per 1,000 cycles | 648 | 648 |
| Die area | 3,712,000 to 3,864,000 um2 | 2371.20 x 1591.38 um (3,773,480 um2) | the same |
| DRC, LVS, antennas | clean | 0 markers (density rules not run), LVS clean, sign-off's antenna check passes; strict antenna check passes (one gate within its tolerance, above) | 0 markers, LVS clean, antennas pass |
| Slew, capacitance, fanout | met | 28 of 28 | 28 of 28 |
| Static IR drop | 3% per rail | 0.17% (2.03 mV on VSS), static, ideal supplies | 0.25% (3.03 mV) |
| Coverage of the RTL | 90% lines and branches | 98.30%, 98.14% | 98.30%, 98.13% |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20; survivors 2, 20, 100, 101 and 103 | 28 of 30, 17 of 20 |
| Size | about 30,000 cells as placed | 32,413 placed (fill left out) | 32,055 placed, 24,351 synthesized |
| Clock controllers, routed delays | two pulses per trigger, no runt | pass, and the three bad cases fail for their own reasons | pass |
| Hand-off views | built and checked | every view built; abstract check and timing model comparison pass in nine corners and modes, largest output difference 1.5 ps | pass, 1.5 ps |
| Gate-level runs | within the command's time-out | 22 of 22, `test=full_store` and `test=pointer_events` included, on the synthesized and the final netlist | 20 of 20, slowest 1,001 s |
| Continuous integration | 20 minutes | 1,140 s, 11 of 11, on commit 13b4f92 in a clone beside the flow at low priority; the clock tree and global route stages are not among its checks | 956 s |
| Bench runs | 40 s | 11 runs: 147 s in the sign-off run (missed) | 141 s (missed) |

## Status

Release 1.3 is signed off at commit f24dea6, and release 1.2 at commit
0a34cfe. The head is not a release: its sign-off run was made with
`--record` in the working checkout, not in release mode from a fresh clone.

The head carries one mend of the function over release 1.3. A full elastic
store, with eight unread bytes, is read on and gives a decrement at the
slot's next V1; only a store that has run empty or past eight bytes restarts
the slot. The slot state keeps one bit that tells a fill of 8 to 10 from
one of 0 to 2. `test=full_store`, in which every connected source justifies
at its highest legal rate, fails on the RTL before the mend with 228 errors
(slots sending AIS with no cause) and passes after it, also at gate level.

The clock tree stage gives a clock gate a clone for each 300 um stretch of
its registers' spread, lets a gate climb its branch and its tap's trunk,
and delays early branches from each tree's root down. A spare group with no
net one level above the leaves within 200 um gets one by splitting the
nearest leaf, and a group with no leaf near it either, at the east ends of
the bands, gets a clock tap: a buffer with an open output on the nearest net
one level above the leaves, 160 um from the group. The own clock report now
passes for all 70 groups.

The layout of commit 2ac7a5a broke the kit's antenna rule at three address
pins of one SRAM (ratios 231 to 249 on Metal4), which the router's checker
and sign-off's antenna check do not see. The global route stage now places
a diode beside each SRAM input whose estimated ratio exceeds 160, after its
repair, and the ECO stage places any that a new buffer leaves missing and
sizes up a driver that the diodes' load puts over the slew limit. The own
check `make antenna-strict` runs a stricter copy of the kit's antenna deck
on the final GDS; it finds no marker at an SRAM, and one gate of the
function at 200.18, which its tolerance of 220 lets stand.

`make signoff` now exits 0 on this build: the own clock report passes in every mode, and the strict antenna check passes.

Open:

- The head has had no release run from a fresh clone; its sign-off run was
  made with `--record` in the working checkout.
- One gate (`_25365_`, input of an `sg13g2_a221oi_1`) stands at a strict
  antenna ratio of 200.18 on Metal4, over the kit's 200, within the check's
  tolerance of 220; it has no diode.
- The SRAM diodes are placed by an estimate: 216 functional SRAM inputs
  (nets up to 74 um half-perimeter) and the gates that the SRAM outputs
  drive have none, and a new route can move a fault onto them.
- The cell area is 579 um2 under its goal.
- Core clock skew 0.622 ns against 0.7 ns, set by SRAM clock pins that hang
  0.132 to 0.203 ns ahead of their capture flip-flops.
- Survivor 20 (the epoch match of the generator's state write-back, numbered
  19 in release 1.3) is argued in the known weaknesses, not killed.
- Listed items unchanged: bench time against 40 s, survivors 2, 100, 101 and
  103, the missing J1 marker, static IR, density and fill, nominal-delay
  models, the register read bound, route repeatability.

No ECO or metal-only change script was needed: the mends were brought in by
the flow. The scripts of release 1.2's ECO run at commit 0a34cfe (table
below). The run records are
[SRAM antenna diodes and spare clock taps](runs/sram_antennas.rst),
[Cell area and spare clock room of the full-store layout](runs/clock_area_room.rst),
[Full elastic store and the span of gated branches](runs/full_store.rst)
and the [table of runs](runs/README.rst). The known weaknesses are listed in
[Khamsin-VTX known weaknesses](doc/weaknesses.rst), and the review findings
with their tests in [Design review](doc/design_review.rst).

## Rebuilding a release

| Release | Commit | Command |
|---|---|---|
| 1.3 | f24dea6 | `git checkout f24dea6`, then `make signoff` (the head builds the same) |
| 1.2 | 0a34cfe | `git checkout 0a34cfe`, then `make signoff` (release 1.1, then the ECO) |
| 1.1 | 0d7b597 | `git checkout 0d7b597`, then `make signoff` |
| 1.0 | 3f386fb | `git checkout 3f386fb`, then `make signoff` |

## Repository

| Path | Contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog RTL, one module per file, and the reference model with the self-checking testbench |
| `tests/` | unit benches, and the bad cases of the project's own checks |
| `constraints/` | SDC by mode and the flow SDC |
| `flow/`, `mk/`, `scripts/` | synthesis settings, the Tcl stages, make targets and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | [specification](doc/specification.rst), [interface](doc/interface.rst), [integration notes](doc/integration.rst), [design review](doc/design_review.rst), [known weaknesses](doc/weaknesses.rst) |
| `runs/` | [table of runs](runs/README.rst), run records, [releases](runs/releases.rst), layout pictures, recorded figures |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

Every stage runs at eight threads, which the Makefile pins.

| Command | What it does |
|---|---|
| `make test` | the test command, which continuous integration calls (`.ci/run`, `scripts/ci_test.sh`): unit benches, `signoff run --only lock,design,bench,coverage,mutants`, synthesis and placement, `signoff run --early`, the floorplan check and the gate enables, each with its bad cases |
| `make place` | synthesis through detailed placement, with timing reports in every mode |
| `make signoff` | from a clean checkout to GDS, then the whole `signoff run` and the project's own checks, netlist simulations and hand-off views with their bad cases (hours, not in CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off views in `build/handoff-flow/`, with the abstract check and the timing model comparison |
| `make clock-report` | insertion, skew, SRAM clock pins and the clock room near each spare group |
| `make buffer-breakdown` | ties, repair buffers by class, spare cells and cell area |
| `make antenna-strict` | a stricter copy of the kit's antenna deck on the final GDS, which counts a diode or driver only from the metal that joins it and sees the gates inside the SRAMs (about 8 min) |
| `tests/run_bench.sh [run ...]` | the top-level testbench alone, under Verilator |

A release is one plain invocation with the lock in place. Clone the release
commit into a fresh folder that sits where the `signoff` command finds the
locked copy, so that the lock check runs in the same run. A lock check that
reads N/A is not a release. Then, with an empty home folder and an empty
build folder:

```
export HOME=$(mktemp -d)
make signoff SIGNOFF_ARGS=--release
make handoff
```

`--record` is never given with `--release`, since the command refuses the
pair. Build products go to `build/`, which may be a link to a cache folder.
