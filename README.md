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

![Routed layout of release 1.0, the release run of commit 3f386fb](runs/release_1.0.png)

## Targets and results

Release 1.0 is commit 3f386fb. Figures come from its release run:
`make signoff SIGNOFF_ARGS=--release` and `make handoff` on a fresh clone,
from synthesis through the ECO stage to GDS at the pinned eight threads, the
whole `signoff run` in release mode with an empty pending list, and beside it
the project's own checks, simulations and hand-off views
(`runs/release_1.0.rst`). The continuous-integration figure is that of the
last landed commit whose time is on record, e6cb51b.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in release mode, 29 checks passed, nothing pending | release run of 3f386fb |
| core_clk setup, slow corner, OCV 5%, uncertainty 250 ps | 8.333 ns, slack >= 0 | +0.550 ns in func and capture; in shift +6.64 ns on the clock paths and +3.10 ns on the reset pins' maximum delay (sign-off) | release run of 3f386fb |
| pkt_clk setup, slow corner, uncertainty 240 ps | 8.0 ns, slack >= 0 | +1.929 ns (sign-off timing report, pkt_clk paths) | release run of 3f386fb |
| Hold, uncertainty 50 ps | slack >= 0 | fast corner +0.032 ns (func), +0.029 ns (shift), +0.022 ns (capture); slow corner +0.034 ns (shift) | release run of 3f386fb |
| Port budgets (A and add 3.3 ns, B 4.2 ns, packet 4.0 ns, register 10/11 ns, scan 16 ns) | met | constrained and sdc checks pass | release run of 3f386fb |
| Insertion delay, controller included | core 3.0 ns, pkt 2.7 ns | core 2.971 ns latest, pkt 1.990 ns latest (clock report, slow corner, func and capture) | release run of 3f386fb |
| Clock skew, every mode | core 0.7 ns, pkt 0.5 ns | core 0.470 ns, pkt 0.138 ns (clock report, every mode) | release run of 3f386fb |
| SRAM clock pins no later than their capture flops (review finding R12) | none after | every pin at or before its earliest capture flop, worst -0.000 ns (``u_ctx_a``), every mode | release run of 3f386fb |
| Add byte after its add_en | within 7 cycles | exactly 4 cycles (bench assertion, every run) | release run of 3f386fb |
| Sustained add-bus throughput | >= 648 bytes per 1,000 cycles | 648 | release run of 3f386fb |
| Outline: die area within 2% of the frozen floorplan | 3,712,000 to 3,864,000 um2 | die 2376.48 x 1595.16 um (3,790,866 um2), core 2356.32 x 1572.48 um, 55.7% routed | release run of 3f386fb |
| Pin edges, macro orientation, layers | as specified | floorplan check passes on the placed and the routed design | release run of 3f386fb |
| DRC, LVS, antennas | clean | 0 DRC markers (density rules and the kit's extra rules not run), LVS clean, antenna check passes | release run of 3f386fb |
| Slew, capacitance and fanout limits | met | electrical 28 of 28 | release run of 3f386fb |
| Static IR drop | 3% per rail | 0.172% (2.06 mV), static, supplies ideal at the TopMetal1 pins | release run of 3f386fb |
| Power on the workload, typical corner | reported | 83.00 mW (clock 31.10 mW, SRAMs 15.83 mW) | release run of 3f386fb |
| Power goal of release 1.1, same workload window | at most 75.0 mW | 64.011 mW on the clock-gated design, not yet released (see Status) | record run of 0eae8d3 |
| Coverage of the RTL | 90% lines and branches | 98.0% and 97.7% | release run of 3f386fb |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | release run of 3f386fb |
| Size | about 30,000 cells as placed | 36,522 placed and routed; 25,357 synthesized (23,052 logic) | release run of 3f386fb |
| Clock controllers with routed delays | two pulses per trigger, no runt | 18 triggers per controller and corner, two pulses each, narrowest phase 3.982 ns | release run of 3f386fb |
| Hand-off views | built and checked | every view built; abstract check and timing model comparison pass in nine corners and modes | release run of 3f386fb |
| Continuous integration | 20 minutes | 13 min 7 s (787 s), passed; `.ci/run` on a fresh clone with an empty HOME, 12 min 37 s, 6 of 6 passed | CI of e6cb51b; the latter of 0ee3e88 |
| Bench runs | 40 s | 76 s for the seven runs | release run of 3f386fb |

## Status

Release 1.1, clock gating throughout for at most 75.0 mW on the workload, is
under way: its record run gives SIGNOFF PASS with the power goal met, but its
release run and hand-off are still to come, and one own check fails. The targets table gives release 1.0, the
signed-off design, which is rebuilt from its commit by `git checkout 3f386fb`
and `make signoff`. The figures of release 1.1 below come from the record run
of commit 0eae8d3 (`make signoff SIGNOFF_ARGS=--record` on a fresh clone,
`runs/gating_closure.rst`); the commits after it change documents only.

What release 1.1 has:

- The RTL gates the configuration copies, the per-STS-1 position entries and
  the pipeline stages of the receivers, interpreters, generator, add-side
  timing and register file: 99 new gates, 123 `sg13g2_slgcp_1` in the
  synthesized netlist of 23,775 cells in the record run (25,357 in release
  1.0). The
  specification's clock gating section gives each group, its gate and its
  enable, and the review table findings G1 to G5 with their tests.
- Power on the workload: 64.011 mW against 75.0 mW (83.02 mW in release
  1.0): clock tree buffers 21.7 mW (28.3 mW before), delay cells 0.5 mW
  (2.7), flip-flops on ungated leaves 10.5 mW (27.1) and 8.1 mW behind the
  gates, SRAMs 15.5 mW (`make power-table`, `runs/gating_closure.rst`).
- The clock tree meets its targets on the own clock report of the routed
  layout in every mode: core_clk 2.376 to 2.855 ns (3.0 ns allowed), skew
  0.479 ns; pkt_clk 2.165 ns latest, skew 0.114 ns; every SRAM clock pin
  0.088 to 0.201 ns ahead of its earliest capture flip-flop (R12). A gate
  whose flip-flops lie in more than one part of the core is cloned per part
  (6 clones), each SRAM's clock pins hang on a buffer of their own, and the
  taps are balanced on their latest ungated flip-flop.
- The floorplan keeps its die, but each status memory now stands in line
  with the middle store macro, so the west channel of each store row runs
  through the context row. Through the 20 um slot that was left, global
  routing had lengthened 381 nets by 316 mm and read -7.6 ns of setup;
  now -1.117 ns before repair and +0.053 ns after it, as in release 1.0.
- Clock gate enables on the routed layout: 2.283 ns of slack at the worst,
  every mode, slow corner (2.671 ns at placement in the CI rehearsal).
- The record run gave SIGNOFF PASS with 29 checks passed and renewed
  `runs/signoff.csv`: setup +0.530 ns (func and capture, slow corner), hold
  +0.024 ns at the worst (shift, fast corner), 23,775 synthesized cells, die
  2371.20 x 1591.38 um (3,773,480 um2), 0 DRC markers (density rules not
  run), LVS clean, electrical 28 of 28, static IR drop 0.14% (1.63 mV),
  gate-level runs 14 of 14 (at most 1,039 s of processor time each),
  coverage and mutants passed with survivors 1, 99 and 100. Every own script
  and bad case of `make signoff` passed except the hand-off timing model
  comparison (below), so `make` exited 1.
- The locked testbench passes all seven runs. A CI rehearsal of commit
  0eae8d3 (`.ci/run` on a fresh clone with an empty HOME) passed 9 of 9 in
  974 s; its function checks left the survivors 1, 99 and 100 of the draw of
  commit adfa0b6.
- Besides the two survivors of release 1.0, that draw has a new one, 99: the
  lost reset of `u_rx_a.mapped_valid_q`. The flip-flop loads `sized_valid_q`
  on every edge, which is held at zero in reset, and every output it reaches
  (`out_valid` and the data behind it) has a reset of its own, so no port can
  differ. This is an argument, not a proof; the command left it undecided.

What is open:

- The hand-off timing model comparison of the record run fails at the slow
  corner in every mode: the register port's read data (`cpu_rdata`) and one
  packet output differ between the routed block and its Liberty model by up
  to 0.059 ns, against 0.035 ns allowed (typical and fast pass, largest
  0.034 and 0.018 ns). Those flip-flops are ungated reg_clk flip-flops; the
  cause is not yet found.
- The gate-level runs of the locked bench take up to about 1,000 s of
  processor time each (pointer_events; 380 s in release 1.0), against the
  command's limit of 20 minutes. In a record run beside two other flows one
  run went past the limit (`runs/gating_closure.rst`); in the record run of
  commit 0eae8d3, with no other flow running, all passed.
- The bench runs take 93 to 136 s together with the gates, against 76 s
  before and the 40 s aimed at, because the kit's clock gate model slows the
  simulation. The bench is locked for this release.
- The release run of release 1.1 and its hand-off are still to come, and the
  integration notes give release 1.0, with the record run's figures of
  release 1.1 beside them.

Release 1.0 is declared at commit 3f386fb, and the design is signed off. Its
release run from a clean checkout gave SIGNOFF PASS in release mode with
nothing pending, the record check within tolerance on all 17 recorded
figures (setup +0.550 ns against +0.410 ns recorded, 0.167 ns allowed), and
every script of the project's own passed with its bad cases: the clock
report in all three modes (R12 met), clock paths, fast-domain clocking, the
floorplan check of the routed design, buffer breakdown, SRAM read hold,
controller pulses with unit and with routed delays, four-state reset, scan
flush, and `make handoff` with its abstract check and the timing model
comparison in nine corners and modes. A second clean clone of the same
commit, run beside it, also gave SIGNOFF PASS in release mode, with
+0.540 ns of setup from a different detailed route.

Three release runs of earlier commits had failed on the record alone
(`runs/release_run.rst`, `runs/release_run_e6cb51b.rst`), one on a bench
figure that the record did not hold and two on setup, against a record that
had come from another route. The ECO stage's setup target and floor
(commit 55bc347) and the record renewed from its run closed that. Commits
after 3f386fb change documents and add a check to the interpreter's unit
bench with its bad case. They touch neither the RTL, the constraints, the
flow nor the top-level bench. A whole `make signoff` and `make handoff` of
commit 0ee3e88 on a fresh clone also gave SIGNOFF PASS, with +0.460 ns of
setup from yet another detailed route, and its new bad case failed as it
must (`runs/signoff_0ee3e88.rst`).

Release 1.0's RTL changed once after its freeze at commit 2000018: the
interpreter no longer decodes a V2 whose V1 it has not seen since alignment
(commit 420f19e), for the failing run test=first_pointer. The clock gating
of release 1.1 is the second change, with the power report of release 1.0 as
its reason. `doc/design_review.rst` names the test or run that covers each
review finding.

For release 1.0 nothing of the specification's targets is open. The bench's
run time and the items below are known and listed. They were written for
release 1.0, and its figures are those of its runs.

Known weaknesses:

- Detailed routing does not repeat exactly at the pinned eight threads. The
  two clones of the release run routed differently from the first pass on
  (881 and 878 violations at 30%), and ended at +0.550 and +0.540 ns of
  setup, and the run of commit 0ee3e88, with the same RTL and flow, at
  +0.460 ns. Six clean-checkout runs of one global route on the machine of the
  earlier runs ended in four different routes, at +0.200 to +0.441 ns after
  the ECO stage of that time (`runs/release_run_e6cb51b.rst`). The record
  allows 2% of the period (0.167 ns) either way. The ECO stage's setup
  target and floor narrow the spread from below only: a route that gives
  more than about +0.58 ns would still miss the record, and the release run
  came within 0.027 ns of that bound. The stage's setup rounds on the
  extraction have run only in a trial.
- Two mutants survive. An abandoned register access
  (`u_regfile.abandoned_q`, survivor 2) is equivalent at every port: a reg
  reset clears the request level, which cannot rise again for 140 ns, while
  a started access ends within 108 ns. The argument stands in the
  specification's register port section. Survivor 98 inverts
  `write_trib_q == peer_rd_addr` in interpreter B, so that its write unit
  sends a write in the cycle when it meets the generator's read of the same
  word and holds every other write for one cycle. The kit's behavioural
  macro model returns the old word when the two ports meet, which is what
  the interface requires of the block, and the delayed writes land in a
  later cycle, which the interface allows. A test at the block's ports
  would need the cycle of the interpreter's write, which the interface does
  not give, and the top-level bench does not look inside the design, so the
  command's mutant check still counts it. The macros themselves give no
  defined read data when the ports meet. The interpreter's unit bench
  checks the macro ports for a write that meets the read in its own code
  and fails on this mutant with the RTL's assertions left out
  (`make interp-collision-bad`, which `make signoff` runs). In the run of
  commit 0ee3e88 it gave 1,541 errors, the first `a write meets the
  generator's read of word 21`.
- A missing J1 marker makes the V1 markers of that frame count as J1
  markers, so the STS-1 re-aligns to a wrong position until the next J1
  marker. The specification gives the J1 marker in every frame.
- The interpreter does not see alignment. If an STS-1 loses alignment in
  frame 0 after a tributary's V1 and aligns again at the J1 of frame 1 (a J1
  that moves later within frame 0), that V2 is decoded with the V1 from
  before the loss. No test drives this case.
- The specified bound of one register read in 16 cycles cannot be reached
  through the register port, whose handshake gives one read in 35 core cycles
  at 50 MHz reg_clk. test=bursts reads STAT_A and STAT_B back to back at that
  rate during 648-cycle add bursts and checks every add byte and the underrun
  flag. The lowest queue level, 6 of 8, was read with a probe in a copy of the
  bench, since the bench does not look inside the design.
- The seven bench runs take 76 s together in the release run (108 s in the
  record run of commit 55bc347 on the machine of the earlier runs), over the
  40 s aimed at. About 60% of it is bring-up, since three equal pointers must
  be accepted before a slot is in service.
- `scan_en` is held constant by case analysis in every mode, so static timing
  covers none of its edges. The controller simulation with routed delays
  covers the handover, and the interface requires a change no later than
  2 ns before a scan_clk rise.
- The command's crossing check does not search shift mode, which only
  shifts the chains. The scan flush of all eight chains on the final
  netlist covers shift.
- IR drop is static, with the supplies taken as ideal at the TopMetal1 pin
  shapes of each rail. The drop in the chip's own grid comes on top.
- DRC runs without the kit's density rules and, for a release of this size,
  without its extra rules, and the hand-off GDS holds filler cells and no
  metal fill.
- The ECO stage judges fanout with the timer, which counts antenna diodes as
  loads where sign-off does not, so it may repair a net that sign-off passes.
- The Liberty models carry nominal delays, so a chip top must add the 5%
  derate on the input arcs itself (up to 0.31 ns at the slow corner), and
  their output hold is optimistic by up to 29 ps (release run, slow corner).
- Electrical repair during timing-driven global placement adds 3,930
  buffers, the largest group after the tie cells; it was left as it is.
- The ECO stage and the clock report each find the capture flip-flops of an
  SRAM with their own copy of the same search.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `khamsin_vtx.sv` is the top |
| `tb/` | reference model and self-checking top-level testbench |
| `tests/unit/` | unit testbenches; `tests/cases/` bad inputs of the project's own checks |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `capture.sdc`, shared `common.sdc`) and the flow SDC |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages, the ECO stage and the hand-off views |
| `mk/` | make targets of the project's checks, simulations and hand-off views |
| `scripts/` | the project's own checks, simulations and hand-off scripts |
| `signoff/` | sign-off configuration and the locked limits (open items would stand in `signoff/pending`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, layout pictures, recorded figures |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

Every stage runs at eight threads, which the Makefile pins. Detailed routing
still does not repeat exactly from run to run (see the known weaknesses).

| Command | What it does |
|---|---|
| `make test` | the test command: unit benches and `signoff run --only lock,design,bench,coverage,mutants` beside synthesis and placement, then `signoff run --early` on the placed database and the floorplan check with its bad cases |
| `make place` | synthesis through detailed placement, with timing reports in every mode |
| `make signoff` | from a clean checkout to GDS, with the ECO stage on the routed database, then the whole `signoff run` and, beside it, the project's own checks, netlist and controller simulations and the hand-off views, each with its bad cases (78 minutes in the release run, beside a second run of the same size; not in CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `--release` needs a run of its own after it |
| `make handoff` | the hand-off views in `build/handoff/` from the final database, with the abstract check and the timing model comparison |
| `make controller-sdf` | the clock controllers' pulse pairs with routed delays at the slow and fast corners |
| `make fast-clocking` | every core_clk and pkt_clk register and SRAM clock pin traced to its controller |
| `make buffer-breakdown` | buffers and delay cells by cause and by the stage that added them |
| `tests/run_bench.sh [run ...]` | the top-level testbench alone, under Verilator |
| `scripts/run_unit_tests.sh` | the unit benches |
| `make interp-collision-bad` | the interpreter's unit bench on a copy whose write unit meets the generator's reads, which must fail |
| `make gate-enables` | the clock gate enables in every mode at the slow corner, worst ten per mode (`GATE_STAGE`, default the placement); `make gate-enables-bad` is its late-enable case |
| `make gating-bad` | six unit-bench runs on copies with one clock gating fault each (review findings G2, G4, G5), which must fail |
| `make power-table` | power by class and clock gate duty from the sign-off power check's per-instance report and activity (after `make signoff`) |

Build products go to `build/`, which may be a link to a cache folder.
