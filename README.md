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

![Routed layout of release 1.1, the release run of commit 0d7b597](runs/release_1.1.png)

![Release 1.2's re-alignment ECO on release 1.1's layout, its 461 cells marked (build of commit 7091427)](runs/release_1.2_eco.png)

## Targets and results

Release 1.1 is commit 0d7b597: the clock-gated design, with a power goal of
at most 75.0 mW on the workload. Its figures come from its release run:
`make signoff SIGNOFF_ARGS=--release` and `make handoff` on a fresh clone
with the lock in place, from synthesis through the ECO stage to GDS at the
pinned eight threads, the whole `signoff run` in release mode with an empty
pending list, and beside it the project's own checks, simulations and
hand-off views (`runs/release_1.1.rst`). Release 1.0, commit 3f386fb, stays
named with the figures of its release run (`runs/release_1.0.rst`); it is
rebuilt by `git checkout 3f386fb` and `make signoff`. The
continuous-integration figures are those of the last runs whose time is on
record.

Release 1.2 is under way: the re-alignment fix as an ECO on release 1.1's
routed database, with a sign-off configuration of its own
(`signoff/khamsin_vtx_realign.toml`). Its column gives the sign-off run of
the ECO built from commit 7091427 (`make VARIANT=realign signoff
SIGNOFF_ARGS=--record` after `make route gds` of release 1.1, on one build
folder), which is not a release run (`runs/release_1.2_eco.rst`).

| Target (specification) | Required | Release 1.2 ECO (sign-off run of 7091427, not a release run) | Release 1.1 (release run of 0d7b597) | Release 1.0 (release run of 3f386fb) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | not finished in this session: the checks that ended passed (lock, design, size, structure, antenna, placement, frozen, bench, grid, crossings, routing, parasitics, electrical, slack, corners, equiv); the release run has not run | SIGNOFF PASS in release mode, 30 checks passed (lock and record among them), nothing pending | SIGNOFF PASS in release mode, 29 checks passed, nothing pending |
| Power on the workload, typical corner | at most 75.0 mW (goal of release 1.1) | see the status section | 64.011 mW (clock tree 22.72 mW, SRAMs 15.54 mW) | 83.00 mW (clock 31.10 mW, SRAMs 15.83 mW), no goal then |
| core_clk setup, slow corner, OCV 5%, uncertainty 250 ps | 8.333 ns, slack >= 0 | +0.530 ns in func and capture (flow report of the ECO's final layout); shift +6.98 ns on the clock paths, +1.20 ns on the reset pins' maximum delay | +0.530 ns in func and capture; shift +6.64 ns on the clock paths, +1.39 ns on the reset pins' maximum delay | +0.550 ns; shift +6.64 ns and +3.10 ns |
| pkt_clk setup, slow corner, uncertainty 240 ps | 8.0 ns, slack >= 0 | +1.957 ns (flow report) | +1.880 ns | +1.929 ns |
| Hold, uncertainty 50 ps | slack >= 0 | fast corner +0.040 ns (func), +0.040 ns (shift), +0.024 ns (capture); slow corner +0.112 ns (flow report) | fast corner +0.040 ns (func), +0.024 ns (shift), +0.025 ns (capture); slow corner +0.111 ns | fast +0.032, +0.029, +0.022 ns; slow +0.034 ns |
| Clock gate enables, slow corner | slack >= 0 (0.3 ns at placement) | gate enable check passes on the ECO's layout in every mode | +2.283 ns on the routed layout, every mode (127 gates timed) | no target then (22 gates) |
| Port budgets (A and add 3.3 ns, B 4.2 ns, packet 4.0 ns, register 10/11 ns, scan 16 ns) | met | constrained and sdc of the ECO's run: see the status section | constrained and sdc checks pass | pass |
| Insertion delay, controller included | core 3.0 ns, pkt 2.7 ns | core 2.854 ns latest, pkt 2.158 ns latest (clock report, func and capture) | core 2.855 ns latest, pkt 2.165 ns latest (clock report, slow corner, func and capture) | core 2.971 ns, pkt 1.990 ns |
| Clock skew, every mode | core 0.7 ns, pkt 0.5 ns | core 0.479 ns, pkt 0.111 ns | core 0.479 ns, pkt 0.114 ns | core 0.470 ns, pkt 0.138 ns |
| SRAM clock pins no later than their capture flops (review finding R12) | none after | every pin 0.077 to 0.201 ns ahead of its earliest capture flop | every pin 0.088 to 0.201 ns ahead of its earliest capture flop, every mode | worst -0.000 ns |
| Add byte after its add_en | within 7 cycles | 4 cycles (bench assertion, every run of the patched bench) | exactly 4 cycles (bench assertion, every run) | 4 cycles |
| Sustained add-bus throughput | >= 648 bytes per 1,000 cycles | 648 | 648 | 648 |
| Outline: die area within 2% of the frozen floorplan | 3,712,000 to 3,864,000 um2 | die unchanged (2371.20 x 1591.38 um), core utilization 55.9% routed; ports, pins, pin order and outline frozen | die 2371.20 x 1591.38 um (3,773,480 um2), core utilization 55.8% routed | die 2376.48 x 1595.16 um (3,790,866 um2), 55.7% |
| Pin edges, macro orientation, layers | as specified | floorplan check passes on the ECO's layout | floorplan check passes on the placed and the routed design | passes |
| DRC, LVS, antennas | clean | antenna passes; DRC and LVS of the ECO's run: see the status section | 0 DRC markers (density rules and the kit's extra rules not run), LVS clean, antenna check passes | the same |
| Slew, capacitance and fanout limits | met | electrical 28 of 28 (sign-off run of 7091427) | electrical 28 of 28 | 28 of 28 |
| Static IR drop | 3% per rail | see the status section | 0.13% VDD, 0.14% VSS (1.63 mV), static, supplies ideal at the TopMetal1 pins | 0.172% (2.06 mV) |
| Coverage of the RTL | 90% lines and branches | see the status section | 98.25% and 98.08% | 98.0% and 97.7% |
| Mutants caught | 26 of 30, 14 of 20 in control | see the status section | 29 of 30, 18 of 20; survivors 1, 99 and 100 | 29 of 30, 19 of 20; survivors 2 and 98 |
| Size | about 30,000 cells as placed | 23,964 synthesized from the patched copy (21,898 logic), 35,580 placed and routed (flow report) | 23,775 synthesized (21,745 logic), 35,132 placed and routed (power report, fill cells left out) | 25,357 synthesized (23,052 logic), 36,522 placed |
| Clock controllers with routed delays | two pulses per trigger, no runt | see the status section | passes at the slow and fast corners, with its three bad cases failing | passes |
| Hand-off views | built and checked | see the status section | every view built; abstract check and timing model comparison pass in nine corners and modes, largest output difference 4.3 ps | pass (35 ps allowed then) |
| Continuous integration | 20 minutes | 1,008 s, 11 of 11 passed (`.ci/run` on a fresh clone of aab7347, beside a sign-off run) | 974 s, 9 of 9 passed (`.ci/run` on a fresh clone of 0eae8d3, whose tests equal those of 0d7b597) | 787 s (CI of e6cb51b) |
| Bench runs | 40 s | eight runs with `test=realign` (about 15 s); total in the status section | 107 s for the seven runs (missed; the bench is locked) | 76 s (missed) |

## Status

Release 1.2 is under way and not declared. Its RTL change is a patch
(`eco/realign.patch`) on a copy of the sources; release 1.1's `rtl/`, `tb/`,
`constraints/`, `flow/` and `signoff/khamsin_vtx.toml` are unchanged, and make
still rebuilds release 1.1 from them. The ECO is built and closes timing on
release 1.1's layout (`runs/release_1.2_eco.rst`).

The sign-off run of the ECO built from commit 7091427 (`make VARIANT=realign
signoff SIGNOFF_ARGS=--record`, on a build folder that
already held release 1.1's rebuilt layout) had not ended when this was
written. Of the command's checks, these had passed: lock, design, size,
structure, antenna, placement, frozen (figures within their goals: 544
cells added, 94 removed, 1 resized and moved, 1,129 nets rerouted), bench
(eight runs), grid, crossings, routing, parasitics, electrical (28 of 28),
slack (57 of 57, every mode and corner), corners and equiv, which proves the
ECO's netlist equal to the patched copy's synthesis register by register. Of the
project's own scripts on the ECO's layout, these passed: the clock report in
all three modes (core_clk 2.854 ns latest and 0.479 ns skew, pkt_clk 2.158
ns and 0.111 ns, every SRAM clock pin 0.077 to 0.201 ns ahead of its capture
flops), clock paths, the floorplan check of the routed layout, fast-domain
clocking, gate enables in every mode, controller pulses, four-state reset
and the scan flush through all eight chains with the new flip-flops, with
their bad cases failing as they must. The buffer breakdown could not run
on the ECO: it reads the placement stages of its own flow folder, which the
ECO does not have. Power, IR drop, DRC, LVS, clocks, sdc, constrained,
exceptions, coverage, mutants, gatesim, faults, goals, the record and the
hand-off views of the ECO had not finished and are open.

Open for release 1.2:

- The full sign-off run of the ECO configuration, its record row in
  `runs/signoff.csv`, and the release run of both configurations from a
  clean checkout with `--release`.
- The buffer breakdown on the ECO's layout (above).
- The per-run times of the gate-level runs of release 1.1's release run
  were not read; the ECO configuration adds an eighth run of about 15 s.

Release 1.1 is declared at commit 0d7b597, and the design is signed off at
it, power goal included. Its release run from a clean checkout with the
lock in place gave SIGNOFF PASS in release mode with nothing pending and
the power goal met (64.011 mW against 75.0 mW; 83.00 mW in release 1.0),
the record check within tolerance on all 17 recorded figures, and every own
script passing with its bad cases: the clock report in all three modes (R12
met), clock paths, the floorplan check of the routed design, fast-domain
clocking with its gate trace, buffer breakdown, gate enables, SRAM read
hold, controller pulses with unit and with routed delays, four-state reset,
scan flush, the power table, and `make handoff` with its abstract check and
the timing model comparison in nine corners and modes. `make signoff` took
98 min 48 s and exited 0; `make handoff` exited 0.

The release run repeated the route of the record run of commit 0eae8d3
exactly: every figure of the command, the clock report and the layout
picture are the same. Commits after 0eae8d3 up to the release commit change
the hand-off comparison scripts, their make rules and documents only.

What release 1.1 changed:

- The RTL gates the configuration copies, the per-STS-1 position entries,
  the queue banks, the register words and the pipeline stages of the
  receivers, interpreters, generator, add-side timing and register file:
  127 functional gates on 3,913 of the 5,335 core_clk flip-flops (22 gates
  on 1,026 in release 1.0). The specification's clock gating section gives
  each group, its gate and its enable, and the review table gives findings
  G1 to G5 with their tests.
- Power by class (`make power-table`): clock tree buffers 21.7 mW (28.3 mW
  before), delay cells 0.5 mW (2.7), flip-flops on ungated leaves 10.5 mW
  (27.1) and 8.1 mW behind the gates, SRAMs 15.5 mW.
- The clock tree: a gate whose flip-flops lie in more than one part of the
  core is cloned per part, each SRAM's clock pins hang on a buffer of their
  own, and the taps are balanced on their latest ungated flip-flop.
- The floorplan keeps its outline within 2% of the frozen one, with each
  status memory in line with the middle store macro, so that the west
  channel of each store row runs through the context row
  (`runs/gating_closure.rst`).
- The hand-off comparison writes the routed block's port figures in an
  OpenROAD session of its own. Taken in the session that had written the
  model, they lost the wiring of the output port nets, and the comparison of
  the record run failed by up to 0.059 ns. The output tolerance is now 15 ps;
  the release run's largest difference is 4.3 ps.

Release 1.0's RTL changed once after its freeze (commit 420f19e); the clock
gating of release 1.1 is the second change, with the power report of
release 1.0 as its reason. `doc/design_review.rst` names the test or run
that covers each review finding.

What is open: nothing of the specification's targets. The bench's run time
(107 s against 40 s aimed at, the bench being locked for this release) and
the items below are known and listed.

Known weaknesses (figures from the runs they name):

- Detailed routing does not always repeat at the pinned eight threads. The
  two clones of release 1.0's release run routed differently from the first
  pass on (881 and 878 violations at 30%), and ended at +0.550 and +0.540 ns
  of setup, and the run of commit 0ee3e88 at +0.460 ns. Six clean-checkout
  runs of one global route on the machine of the earlier runs ended in four
  different routes (`runs/release_run_e6cb51b.rst`). The release run of
  release 1.1 repeated its record run exactly; why was not examined, and
  the spread of release 1.1 over detailed routes is not measured. Its
  record (+0.530 ns, 0.167 ns allowed either way: +0.363 to +0.697 ns)
  would hold release 1.0's spread of +0.46 to +0.55 ns 0.10 to 0.19 ns from
  its lower bound, if the gated design spreads as much. The ECO stage's
  setup rounds on the extraction have run only in a trial.
- Three mutants survive in the draw of release 1.1. An abandoned register
  access (`u_regfile.abandoned_q`, survivor 1; survivor 2 of release 1.0)
  is equivalent at every port: a reg reset clears the request level, which
  cannot rise again for 140 ns, while a started access ends within 108 ns.
  The argument stands in the specification's register port section.
  Survivor 100 (98 of release 1.0) inverts `write_trib_q == peer_rd_addr`
  in interpreter B, so that its write unit sends a write in the cycle when
  it meets the generator's read of the same word and holds every other
  write for one cycle. The kit's behavioural macro model returns the old
  word when the two ports meet, which is what the interface requires of the
  block, and the delayed writes land in a later cycle, which the interface
  allows. A test at the block's ports would need the cycle of the
  interpreter's write, which the interface does not give, and the top-level
  bench does not look inside the design, so the command's mutant check
  still counts it. The interpreter's unit bench checks the macro ports for a
  write that meets the read in its own code and fails on this mutant with
  the RTL's assertions left out (`make interp-collision-bad`, which `make
  signoff` runs). Survivor 99 leaves `u_rx_a.mapped_valid_q` without reset.
  The flip-flop loads `sized_valid_q` on every edge, which is held at zero
  in reset, and every output it reaches has a reset of its own, so no port
  can differ. This is an argument, not a proof; the command left it
  undecided.
- A missing J1 marker makes the V1 markers of that frame count as J1
  markers, so the STS-1 re-aligns to a wrong position until the next J1
  marker. The specification gives the J1 marker in every frame.
- Release 1.1 decodes the V2 of an STS-1 that loses alignment in frame 0
  after its V1 bytes and aligns again at the J1 of frame 1 (a J1 that moves
  later within frame 0) with the V1 from before the loss. Release 1.2's ECO
  fixes it; its own test, `test=realign` of the patched testbench, fails on
  release 1.1's RTL.
- Release 1.2's flag rule equals the per-tributary rule of the reference
  model only while every V1 byte of frame 0 carries its marker, as the
  interface requires. The flag's clearing at a re-alignment or a slip never
  shows on a V2, since every return to alignment reloads it, and a mutant
  that loads the flag at column 7 instead of column 1 cannot be told apart
  at the ports (argument in the specification).
- The ECO's plan (`scripts/eco_diff.py`) takes nets of release 1.1 that
  equal a net of the ECO netlist on random words, checked again on other
  words. That is a simulation, not a proof; the sign-off equivalence check
  is the proof. A first plan took two nets that differ on one word in
  16,384 for equal, and its netlist failed the workload at gate level.
- The ECO's `[frozen]` table names the removed cells and two resized buffers
  of the one route of release 1.1 it ran on; another route may need other
  names. Its repair adds 54 buffers on touched nets that the timer counts
  over the fanout limit of 8 because of antenna diodes.
- The specified bound of one register read in 16 cycles cannot be reached
  through the register port, whose handshake gives one read in 35 core cycles
  at 50 MHz reg_clk. test=bursts reads STAT_A and STAT_B back to back at that
  rate during 648-cycle add bursts and checks every add byte and the underrun
  flag. The lowest queue level, 6 of 8, was read with a probe in a copy of the
  bench, since the bench does not look inside the design.
- The seven bench runs take 107 s together in the release run of release
  1.1 (76 s in that of release 1.0), over the 40 s aimed at. About 60% of it
  is bring-up, since three equal pointers must be accepted before a slot is
  in service, and the kit's clock gate model slows the gated design's
  simulation. The bench is locked for release 1.1.
- The gate-level runs of the locked bench took up to 1,039 s of processor
  time each in the record run of commit 0eae8d3 (380 s in release 1.0),
  against the command's limit of 20 minutes. In a record run beside two
  other flows one run went past the limit (`runs/gating_closure.rst`). The
  release run passed all 14 with no other flow running; its per-run times
  were not read.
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
  derate on the input arcs itself (up to 0.28 ns at the slow corner in
  release 1.1). The models agree with the routed block within 4.3 ps on
  outputs in the release run of release 1.1; release 1.0's comparison took
  its figures in the model's session, and its output differences of up to
  29 ps were not checked again.
- Electrical repair during timing-driven global placement adds 3,747
  buffers in release 1.1 (3,930 in release 1.0), the largest group after the tie cells; it was left as it is.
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
| `eco/` | release 1.2's re-alignment fix: the patch on the sources (RTL, the patched testbench's run `test=realign`, unit benches), the ECO script on release 1.1's routed database and its layout picture |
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
| `make test` | the test command: unit benches and `signoff run --only lock,design,bench,coverage,mutants` beside synthesis and placement, then `signoff run --early` on the placed database and the floorplan check with its bad cases; for release 1.2 the patched copy's lock, design and bench checks and its unit benches |
| `make place` | synthesis through detailed placement, with timing reports in every mode |
| `make signoff` | from a clean checkout to GDS, with the ECO stage on the routed database, then the whole `signoff run` and, beside it, the project's own checks, netlist and controller simulations and the hand-off views, each with its bad cases (98 min 48 s in the release run of release 1.1, alone on the machine; not in CI), for release 1.1 and then for release 1.2's ECO; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `--release` needs a run of its own after it |
| `make handoff` | release 1.2's hand-off views in `build/handoff-flow-realign/` from the ECO's final database, with the abstract check and the timing model comparison; `HANDOFF_RESULTS=build/flow/results` builds release 1.1's into `build/handoff-flow/` |
| `make VARIANT=realign route gds` | release 1.2's ECO: the patched copy synthesized, `scripts/eco_diff.py`, `eco/realign.tcl` on release 1.1's final database, then release 1.1's ECO and final stages, in `build/flow-realign/` |
| `make VARIANT=realign signoff` | the ECO's sign-off run and own checks (plain `make signoff` runs it after release 1.1's) |
| `make realign-checks` | the patched copy's unit benches and the receiver flag's bad copy |
| `make realign-paths`, `make realign-picture` | the worst paths through the ECO's cells, and the layout picture with them marked |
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
