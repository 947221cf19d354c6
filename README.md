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

![Release 1.3: routed layout, spare groups marked](runs/release_1.3.png)


## Targets and results

Release 1.3 is commit f24dea6 and is signed off. Its figures come from its
release run, from a fresh clone with the lock beside it
([Release 1.3: release run of commit f24dea6](runs/release_1.3.rst)). One
own check, the clock room near the spare groups, misses at seven groups.
The head differs from f24dea6 only in documents. Releases 1.2, 1.1 and 1.0,
with the full table, are in [Khamsin-VTX releases](runs/releases.rst).

| Target (specification) | Required | Release 1.3, release run of f24dea6 | Release 1.2, release run of 0a34cfe |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, release mode | SIGNOFF PASS in release mode, 31 checks passed (lock, clocks 27 of 27, record 17 of 17 and goals 5 of 5 among them), nothing pending; `make signoff` exited 2 on the own clock report (spare room, below) | SIGNOFF PASS, 32 checks in the ECO configuration, nothing pending |
| Standard-cell area, spare cells counted | at most 655,000 um2 (goal of release 1.3) | 646,378 um2 (goal met) | 681,752 um2 |
| Tie cells | at most 8 loads a tie | 713 for the function's 4,957 loads, 6.95 a tie, and 5 in each spare group | 4,987, one per load |
| Spare cells | a group within about 150 um of every cell, clock room near each | 70 groups, 15,431 um2; 7 groups at the east ends, 113 to 410 um from the nearest cell of the function, have no clock net within 200 um (missed) | none |
| Power on the workload, typical corner | at most 75.0 mW | 60.249 mW | 64.297 mW |
| Setup, slow corner, OCV 5% | slack >= 0 | core_clk +0.441 ns (func and capture); +0.227 ns in shift, scan_en to the core select latch against the edge that opens it; pkt_clk +2.028 ns (flow report) | core_clk +0.530 ns, pkt_clk +1.957 ns |
| Hold | slack >= 0 | +0.017 ns (capture, fast corner, cpu_wdata[18] to its held word) | +0.024 ns (capture, fast corner) |
| scan_en within 16 ns of a scan_clk rise, shift mode | met at every endpoint | scan enables +18.48 ns setup, +0.51 ns hold; clock gates' test enables +17.20 ns, +0.51 ns or more; select latches +0.35 ns (core) and +0.37 ns (pkt) to the edge that opens them, hold +1.17 ns; synchronizers +19.28 ns against their 40 ns bound | not timed |
| Clock gate enables, slow corner | slack >= 0 | met (slack check 57 of 57); the own gate-enable check passes in every mode, worst +1.019 ns in func | +1.854 ns |
| Port budgets | met | constrained and sdc checks pass | met |
| Insertion delay, controller included | core 3.0 ns, pkt 2.7 ns | 2.827 ns, 1.978 ns | 2.854 ns, 2.158 ns |
| Clock skew, every mode | core 0.7 ns, pkt 0.5 ns | 0.581 ns, 0.174 ns | 0.479 ns, 0.111 ns |
| SRAM clock pins no later than their capture flops (R12) | none after | every pin 0.117 to 0.167 ns ahead | 0.077 to 0.201 ns ahead |
| Add byte after its add_en | within 7 cycles | 4 cycles (bench assertion) | 4 cycles |
| Sustained add-bus throughput | >= 648 bytes per 1,000 cycles | 648 | 648 |
| Die area | 3,712,000 to 3,864,000 um2 | 2371.20 x 1591.38 um (3,773,480 um2), utilization 55.0% | 2371.20 x 1591.38 um (3,773,480 um2) |
| Pin edges, macro orientation, layers | as specified | floorplan check passes on the routed layout | pass |
| DRC, LVS, antennas | clean | 0 markers (density rules not run), LVS clean, antennas pass | 0 markers, LVS clean, antennas pass |
| Slew, capacitance, fanout | met | 28 of 28 | 28 of 28 |
| Static IR drop | 3% per rail | 0.25% (3.03 mV), static, ideal supplies | 0.13% |
| Coverage of the RTL | 90% lines and branches | 98.30%, 98.13% | 98.27%, 98.09% |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 17 of 20; survivors 2, 19, 100, 101 and 103 | 29 of 30, 17 of 20 |
| Size | about 30,000 cells as placed | 32,055 placed (fill left out), 24,351 synthesized | 35,580 placed, 23,964 synthesized |
| Clock controllers, routed delays | two pulses per trigger, no runt | pass: two pulses per trigger at both corners, the select moves 0.335 to 0.346 ns after scan_clk falls at the mux (slow corner), and the three bad cases fail for their own reasons | pass |
| Hand-off views | built and checked | every view built; abstract check and timing model comparison pass in nine corners and modes, largest output difference 1.5 ps | pass, largest difference 4.3 ps |
| Gate-level runs | within the command's time-out | 20 of 20; slowest 1,001 s of processor time (`test=pointer_events`, final netlist), time-out 1,800 s with `patience = 1.5` | 20 minutes, slowest 972 s |
| Continuous integration | 20 minutes | 956 s, 10 of 10 passed (`.ci/run` on a clone of e9c73ce, whose tests equal those of f24dea6) | 1,174 s |
| Bench runs | 40 s | 10 runs: 141 s in the release run (missed) | 136 s (missed) |

## Status

Release 1.3 is signed off at commit f24dea6, and release 1.2 at commit
0a34cfe. Release 1.2's release run gave SIGNOFF PASS in release mode with
nothing pending, and every own script passed with its bad cases.

Release 1.3 carries release 1.2's function built anew in
the same outline, shared ties, placement repair at its causes and a field
of 70 spare groups (run record
[Release 1.3: area recovery and spare cells, first build](runs/release_1.3_build.rst)),
and three mends, brought into the layout by a new run of the flow:

- A slot is served only while its source STS-1 is aligned at its receiver,
  every flush of its add STS-1 restarts it, and a store that runs empty or
  over restarts it. `test=recentre` fails on the RTL before the mend with
  72,844 errors and passes after it.
- Each clock controller takes its output select from a latch that is open
  while scan_clk is low, so a change of scan_en anywhere in its 16 ns budget
  gives no extra edge and cuts no pulse. `test=scan_handover` fails before
  the mend (an edge at every rise of scan_en) and passes after it. The
  flow's ECO stage gives each latch the multiplexer's own scan_clk net.
- Shift mode times scan_en against its budget to every scan enable, clock
  gate test enable and select latch, and meets it.
- Global placement is no longer routability-driven, since that phase
  diverged on the new netlist, and each repair round at global routing
  routes the design in full.

Release 1.3's release run (`make signoff SIGNOFF_ARGS=--release`, then
`make handoff`, on a fresh clone of f24dea6 with an empty home and build
folder, 129 min) gave SIGNOFF PASS in release mode with nothing pending,
31 checks passed (frozen, rebuilt and levels do not apply). Every own check
passed with its bad cases except the clock report, so `make signoff` exited
2; `make handoff` exited 0. The run repeated the layout of the earlier
build of the same flow (commit 43bcb65) byte for byte in its final
database and netlist, and `make signoff` on commit e9c73ce on that build
had given the same verdict and figures.

Open:

- The clock report fails for seven spare groups at the east ends of the
  bands (`spare_easta_7`, `spare_eastb_6`, `spare_eastb_7`,
  `spare_north_11`, `spare_north_12`, `spare_south_11`, `spare_south_12`):
  no core_clk net lies within 200 um of them, since the placement without
  routability inflation leaves those ends without logic. Six of them lie 222
  to 410 um from the nearest cell of the function, `spare_easta_7` 112.7 um.
  No fix has been run; the three weighed are in the known weaknesses.
- Survivor 19 (the epoch match of the generator's state write-back) is
  argued in the known weaknesses, not killed.
- Listed items unchanged: bench time against 40 s, survivors 2, 100, 101 and
  103, the missing J1 marker, static IR, density and fill, nominal-delay
  models, the register read bound, route repeatability beyond this one repeat.

No ECO or metal-only change script was needed: the mends were brought in by
the flow from synthesis. The run records are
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
