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

![Routed layout of the build of commit 2ac7a5a](runs/clock_area_room.png)


## Targets and results

The head carries a mend of the pointer generator (a full elastic store is
read on), laid out anew from synthesis, and a repair of the clock tree
stage that gives back the cell area and the spare clock room that the first
layout of the mend lost. Its figures come from `make signoff
SIGNOFF_ARGS=--release` on the build of commit 2ac7a5a (run record
[Cell area and spare clock room of the full-store layout](runs/clock_area_room.rst)),
run in the working checkout with the lock beside it, whose later commits
change only the recorded figures, the pending list, documents and the
breakdown's delay pattern. Insertion, skew,
the SRAM clock pins and the cell count come from the own clock report and
the flow's size report of the same build, pkt_clk setup from the flow's
timing report. That run, of commit 46d44fd with an empty home folder and at eight jobs, gave SIGNOFF PASS in release mode with 31 checks passed and nothing pending, in 87 min. `make signoff` exited 2: on the own clock report, which fails for release 1.3's seven spare groups, and on the buffer breakdown, which did not know the name of one new delay buffer; that pattern is mended in commit 64f2a28, after which the breakdown, its bad cases and the power table pass on the same database. Release 1.3 (commit f24dea6) is
signed off; its column comes from its release run
([Release 1.3: release run of commit f24dea6](runs/release_1.3.rst)).
Releases 1.2, 1.1 and 1.0, with the full table, are in
[Khamsin-VTX releases](runs/releases.rst).

| Target (specification) | Required | Head, build of 2ac7a5a, release-mode run | Release 1.3, release run of f24dea6 |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, release mode | SIGNOFF PASS in release mode, 31 checks passed (lock, clocks 27 of 27, gatesim 22 of 22, goals 5 of 5, record 17 of 17 among them), nothing pending; `make signoff` exited 2 on the own clock report (seven groups) and on the breakdown's delay name, mended after the run | SIGNOFF PASS in release mode, 31 checks passed, nothing pending; `make signoff` exited 2 on the own clock report |
| Standard-cell area, spare cells counted | at most 655,000 um2 (goal of release 1.3) | 652,037 um2 (goal met) | 646,378 um2 (goal met) |
| Tie cells | at most 8 loads a tie | 708 for the function, at most 8 loads, and 5 in each spare group | 713 for 4,957 loads, 6.95 a tie |
| Spare cells | a group within about 150 um of every cell, clock room near each | 70 groups, 15,431 um2; release 1.3's 7 groups have no clock net with room within 200 um (missed) | 70 groups; 7 groups without clock room (missed) |
| Power on the workload, typical corner | at most 75.0 mW | 61.296 mW | 60.249 mW |
| Setup, slow corner, OCV 5% | slack >= 0 | core_clk +0.418 ns (func and capture); pkt_clk +1.911 ns (flow report); shift 0 ns, scan_en to the core select latch, which borrows 0.233 ns from its opening edge | core_clk +0.441 ns; shift +0.227 ns; pkt_clk +2.028 ns |
| Hold | slack >= 0 | +0.030 ns (capture, fast corner, cpu_wdata[18] to its held word) | +0.017 ns |
| Clock gate enables, slow corner | slack >= 0 | met (slack check 57 of 57); own gate-enable check passes, worst +1.755 ns | met |
| Port budgets | met | constrained and sdc checks pass | met |
| Insertion delay, controller included | core 3.0 ns, pkt 2.7 ns | 2.767 ns, 2.031 ns | 2.827 ns, 1.978 ns |
| Clock skew, every mode | core 0.7 ns, pkt 0.5 ns | 0.628 ns, 0.133 ns | 0.581 ns, 0.174 ns |
| SRAM clock pins no later than their capture flops (R12) | none after | every pin 0.132 to 0.208 ns ahead | 0.117 to 0.167 ns ahead |
| Add byte after its add_en | within 7 cycles | 4 cycles (bench assertion) | 4 cycles |
| Sustained add-bus throughput | >= 648 bytes per 1,000 cycles | 648 | 648 |
| Die area | 3,712,000 to 3,864,000 um2 | 2371.20 x 1591.38 um (3,773,480 um2) | the same |
| DRC, LVS, antennas | clean | 0 markers (density rules not run), LVS clean, antennas pass | 0 markers, LVS clean, antennas pass |
| Slew, capacitance, fanout | met | 28 of 28 | 28 of 28 |
| Static IR drop | 3% per rail | 0.20% (2.45 mV on VSS), static, ideal supplies | 0.25% (3.03 mV) |
| Coverage of the RTL | 90% lines and branches | 98.30%, 98.14% | 98.30%, 98.13% |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20; survivors 2, 20, 100, 101 and 103 | 28 of 30, 17 of 20 |
| Size | about 30,000 cells as placed | 32,023 placed (fill left out) | 32,055 placed, 24,351 synthesized |
| Clock controllers, routed delays | two pulses per trigger, no runt | pass, and the three bad cases fail for their own reasons | pass |
| Hand-off views | built and checked | every view built; abstract check and timing model comparison pass in nine corners and modes, largest output difference 1.5 ps | pass, 1.5 ps |
| Gate-level runs | within the command's time-out | 22 of 22; slowest 1,199 s of processor time (`test=pointer_events`, final netlist), time-out 1,800 s with `patience = 1.5`; `test=full_store` up to 533 s | 20 of 20, slowest 1,001 s |
| Continuous integration | 20 minutes | 1,166 s, 10 of 10, on commit a7ec12c; the clock tree stage is not among its checks | 956 s |
| Bench runs | 40 s | 11 runs: 214 s in the release-mode run (missed) | 141 s (missed) |

## Status

Release 1.3 is signed off at commit f24dea6, and release 1.2 at commit
0a34cfe. The head is not a release. Its release-mode run gave SIGNOFF PASS with nothing pending, on the build of commit 2ac7a5a; it ran in the working checkout rather than a fresh clone, so it is not declared a release.

The head carries one mend of the function over release 1.3. A full elastic
store, with eight unread bytes, is read on and gives a decrement at the
slot's next V1; only a store that has run empty or past eight bytes restarts
the slot. The slot state keeps one bit that tells a fill of 8 to 10 from
one of 0 to 2. `test=full_store`, in which every connected source justifies
at its highest legal rate, fails on the RTL before the mend with 228 errors
(slots sending AIS with no cause) and passes after it, also at gate level.

The mend was brought into the layout by a new run of the flow from
synthesis, and after the repair of the clock tree stage the flow ran again
from that stage on the same placement. The clock tree stage gives a clock gate a clone for each 300 um
stretch of its registers' spread. A gate's clock pin climbs its branch and
the trunk of its tap, and a trunk net carries the gate on a twin of its
buffer, so that the gated banks of the add queue in the north band arrive
with the rest of the core. Early branches are delayed from each tree's root
down, one buffer for a whole early branch. A spare group with no net one
level above the leaves within 200 um gets one by splitting the nearest
leaf. The build of commit 2ac7a5a has 652,037 um2 of standard cells, under
the goal of 655,000 um2.

Open:

- The clock report fails for seven spare groups: `spare_easta_7`,
  `spare_eastb_6`, `spare_eastb_7`, `spare_north_11`, `spare_north_12`,
  `spare_south_11` and `spare_south_12` have no core_clk net within 200 um,
  since the placement without routability inflation leaves the east ends of
  the bands without logic. So `make signoff` exits 2, as for release 1.3. No
  fix has been run; the three weighed are in the known weaknesses.
- The scan_en path to the core select latch meets setup in shift only with
  0.233 ns borrowed from the latch's opening edge; sign-off's slack check
  reads 0 ns there.
- Core clock skew 0.628 ns against 0.7 ns, set by SRAM clock pins that hang
  0.157 to 0.163 ns ahead of their capture flip-flops.
- Survivor 20 (the epoch match of the generator's state write-back, numbered
  19 in release 1.3) is argued in the known weaknesses, not killed.
- Listed items unchanged: bench time against 40 s, survivors 2, 100, 101 and
  103, the missing J1 marker, static IR, density and fill, nominal-delay
  models, the register read bound, route repeatability.

No ECO or metal-only change script was needed: the mends of release 1.3 and
of the head were brought in by the flow. The scripts of release 1.2's ECO
run at commit 0a34cfe (table below). The run records are
[Cell area and spare clock room of the full-store layout](runs/clock_area_room.rst),
[Full elastic store and the span of gated branches](runs/full_store.rst),
[Slot re-centring, controller handover and the scan_en budget](runs/recentre_handover.rst)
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
