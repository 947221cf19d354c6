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

![Release 1.3: routed layout of the build of commit 4e567cd, spare groups marked](runs/release_1.3.png)

## Targets and results

Release 1.2 is commit 0a34cfe and is signed off. Its figures come from its
release run ([Release 1.2: release run of commit 0a34cfe](runs/release_1.2.rst)).
Release 1.3 is the head of the repository and is not signed off. Its
figures come from `make signoff` on the build of commit 4e567cd, which is
not a release run. Releases 1.1 and 1.0, with the full table, are in
[Khamsin-VTX releases](runs/releases.rst).

| Target (specification) | Required | Release 1.3, build of commit 4e567cd (`make signoff`, not a release run) | Release 1.2, release run of 0a34cfe |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, release mode | SIGNOFF FAIL: 30 checks passed (lock and goals 5 of 5 among them), record failed on 4 of 17 figures that the new implementation moved (no record run yet) | SIGNOFF PASS, 32 checks in the ECO configuration, nothing pending |
| Standard-cell area, spare cells counted | at most 655,000 um2 (goal of release 1.3) | 650,314 um2 (goal met) | 681,752 um2 |
| Tie cells | at most 8 loads a tie | 782 for the function's 4,987 loads, 6.38 a tie, and 5 in each spare group | 4,987, one per load |
| Spare cells | a group within about 150 um of every cell | 70 groups, 15,431 um2, every cell within 142.5 um; every group has clock room one level above the leaves | none |
| Power on the workload, typical corner | at most 75.0 mW | 61.988 mW (clock 20.38 mW, SRAMs 15.54 mW) | 64.297 mW |
| Setup, slow corner, OCV 5% | slack >= 0 | core_clk +0.370 ns, under the +0.40 ns that release 1.3 keeps (open); pkt_clk +1.898 ns (flow report) | core_clk +0.530 ns, pkt_clk +1.957 ns |
| Hold | slack >= 0 | +0.026 ns (capture, fast corner) | +0.024 ns (capture, fast corner) |
| Clock gate enables, slow corner | slack >= 0 | +1.508 ns (routed, func and capture) | +1.854 ns |
| Port budgets | met | constrained and sdc checks pass | met |
| Insertion delay, controller included | core 3.0 ns, pkt 2.7 ns | 2.869 ns, 2.160 ns | 2.854 ns, 2.158 ns |
| Clock skew, every mode | core 0.7 ns, pkt 0.5 ns | 0.487 ns, 0.163 ns | 0.479 ns, 0.111 ns |
| SRAM clock pins no later than their capture flops (R12) | none after | every pin 0.116 to 0.253 ns ahead | 0.077 to 0.201 ns ahead |
| Add byte after its add_en | within 7 cycles | 4 cycles (bench assertion) | 4 cycles |
| Sustained add-bus throughput | >= 648 bytes per 1,000 cycles | 648 | 648 |
| Die area | 3,712,000 to 3,864,000 um2 | 2371.20 x 1591.38 um (3,773,480 um2), utilization 55.1% | 2371.20 x 1591.38 um (3,773,480 um2) |
| Pin edges, macro orientation, layers | as specified | floorplan check passes on the routed layout, spare flops tied and off the chains | pass |
| DRC, LVS, antennas | clean | 0 markers (density rules not run), LVS clean, antennas pass | 0 markers, LVS clean, antennas pass |
| Slew, capacitance, fanout | met | 28 of 28 | 28 of 28 |
| Static IR drop | 3% per rail | 0.17% (2.0 mV), static, ideal supplies | 0.13% |
| Coverage of the RTL | 90% lines and branches | 98.27%, 98.09% | 98.27%, 98.09% |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20; survivors 2, 99, 100 and 102 | 29 of 30, 17 of 20 |
| Size | about 30,000 cells as placed | 31,991 placed (fill left out), 23,964 synthesized | 35,580 placed, 23,964 synthesized |
| Clock controllers, routed delays | two pulses per trigger, no runt | fails at the slow corner: scan_en reaches the core select 3.0 ns after its pin (1.05 ns in release 1.2), so one trigger lets a runt through (open) | pass |
| Hand-off views | built and checked | every view built; abstract check and timing model comparison pass in nine corners and modes, largest output difference 2.8 ps | pass, largest difference 4.3 ps |
| Continuous integration | 20 minutes | 899 s, 10 of 10 passed (`.ci/run` on a clone of 28d651e, beside a flow run) | 1,174 s |
| Bench runs | 40 s | 134 s for the eight runs (missed; the bench is locked) | 136 s (missed) |

## Status

Release 1.2 is signed off at commit 0a34cfe. Its release run from a clean
checkout with the lock in place gave SIGNOFF PASS in release mode with
nothing pending, and every own script passed with its bad cases.

Release 1.3 is under way at the head and is not signed off. It builds
release 1.2's function anew in the same floorplan and outline, to recover
area and to place spare cells for metal-only changes:

- Release 1.2's fix is folded into `rtl/` and `tb/`, and the testbench has
  eight runs. The ECO configuration and its scripts are gone from the head.
- The outline is release 1.1's, fixed in the flow settings.
- Ties are shared at detailed placement, at most eight loads within 50 um.
- Global placement keeps no repair buffers, and electrical repair buffers
  the placed netlist. The ECO stage counts fanout as sign-off does.
- The clock tree's leaf buffers are sized to their loads, and the tree keeps
  room one level above the leaves near every spare group.
- A field of 70 spare groups is placed, and the own checks cover its
  flip-flops, ties, outputs and clock room.

The release 1.3 column comes from `make signoff` on the build of commit
4e567cd (run record
[Release 1.3: area recovery and spare cells, first build](runs/release_1.3_build.rst)).
The cell area is 650,314 um2 against the goal of 655,000 um2, and power
61.988 mW. The sign-off run passed 30 checks, with the area and power goals
among them, and failed only the record check, whose rows are release 1.1's.
Open:

- core_clk setup is +0.370 ns, under the +0.40 ns that release 1.3 keeps in
  func and capture. Four rounds of sizing on the extraction did not pass
  +0.39 ns.
- The controller simulation with routed delays found a runt at the slow
  corner on the build of 4e567cd, because the merged scan select gate of
  the two controllers was placed in the spine. Commit 28d651e places the
  gate with the core controller; on its build the check passes, setup is
  +0.379 ns and the cell area 654,864 um2, 136 um2 under the goal (no
  sign-off run yet).
- The record rows of release 1.3, and the release run itself.
- Continuous integration: `.ci/run` on a clone of 28d651e passed 10 of 10
  in 899 s, beside a flow run.

The specification's floorplan and clocking section gives the tie cells,
spare cells and area budget, and the integration notes say how a metal-only
change uses the spares. The known weaknesses are listed in
[Khamsin-VTX known weaknesses](doc/weaknesses.rst), and the review findings
with their tests in [Design review](doc/design_review.rst).

## Rebuilding a release

| Release | Commit | Command |
|---|---|---|
| 1.3 | head | `make signoff` |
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
