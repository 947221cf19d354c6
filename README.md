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

![Release 1.2: the re-alignment ECO on release 1.1's layout, its 461 cells marked (release run of commit 0a34cfe)](runs/release_1.2_eco.png)

![Routed layout of release 1.1, the release run of commit 0d7b597](runs/release_1.1.png)

## Targets and results

Release 1.2 is commit 0a34cfe: release 1.1's routed layout with the
re-alignment fix (specification, first pointer after alignment) brought in
as an ECO, signed off in a configuration of its own
(`signoff/khamsin_vtx_realign.toml`). Its figures come from its release
run: `make signoff SIGNOFF_ARGS=--release` and `make handoff` on a fresh
clone with the lock in place, which builds release 1.1 from synthesis to
GDS and signs it off, then builds the ECO on release 1.1's final database
and signs that off, each with the project's own checks, simulations and
hand-off views beside it (`runs/release_1.2.rst`; how the ECO is built:
`runs/release_1.2_eco.rst`).

Release 1.1 is commit 0d7b597, the clock-gated design with a power goal of
at most 75.0 mW on the workload (`runs/release_1.1.rst`), and release 1.0
is commit 3f386fb (`runs/release_1.0.rst`); each stays named with the
figures of its own release run. Every `make signoff` of release 1.2
rebuilds release 1.1's layout and sign-off, since it is the ECO's start,
and `make handoff HANDOFF_RESULTS=build/flow/results` gives release 1.1's
hand-off views; `git checkout 0d7b597` or `git checkout 3f386fb` and `make
signoff` rebuild either release alone. The continuous-integration figures
are those of the last runs whose time is on record.

| Target (specification) | Required | Release 1.2 (release run of 0a34cfe, ECO configuration) | Release 1.1 (release run of 0d7b597) | Release 1.0 (release run of 3f386fb) |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS in release mode, 32 checks passed (lock, frozen, faults, goals and record among them), nothing pending; release 1.1's configuration in the same run: SIGNOFF PASS, 29 checks passed, its lock check N/A (status section) | SIGNOFF PASS in release mode, 30 checks passed (lock and record among them), nothing pending | SIGNOFF PASS in release mode, 29 checks passed, nothing pending |
| Power on the workload, typical corner | at most 75.0 mW (goal of release 1.1) | 64.297 mW (clock tree 22.75 mW, SRAMs 15.54 mW) | 64.011 mW (clock tree 22.72 mW, SRAMs 15.54 mW) | 83.00 mW (clock 31.10 mW, SRAMs 15.83 mW), no goal then |
| core_clk setup, slow corner, OCV 5%, uncertainty 250 ps | 8.333 ns, slack >= 0 | +0.530 ns in func and capture; shift +6.98 ns on the clock paths, +1.20 ns on the reset pins' maximum delay | +0.530 ns in func and capture; shift +6.64 ns on the clock paths, +1.39 ns on the reset pins' maximum delay | +0.550 ns; shift +6.64 ns and +3.10 ns |
| pkt_clk setup, slow corner, uncertainty 240 ps | 8.0 ns, slack >= 0 | +1.957 ns | +1.880 ns | +1.929 ns |
| Hold, uncertainty 50 ps | slack >= 0 | fast corner +0.040 ns (func), +0.040 ns (shift), +0.024 ns (capture); slow corner +0.112 ns | fast corner +0.040 ns (func), +0.024 ns (shift), +0.025 ns (capture); slow corner +0.111 ns | fast +0.032, +0.029, +0.022 ns; slow +0.034 ns |
| Clock gate enables, slow corner | slack >= 0 (0.3 ns at placement) | +1.854 ns on the routed layout, func and capture (127 gates timed); shift +33.521 ns | +2.283 ns on the routed layout, every mode (127 gates timed) | no target then (22 gates) |
| Port budgets (A and add 3.3 ns, B 4.2 ns, packet 4.0 ns, register 10/11 ns, scan 16 ns) | met | constrained and sdc checks pass | constrained and sdc checks pass | pass |
| Insertion delay, controller included | core 3.0 ns, pkt 2.7 ns | core 2.854 ns latest, pkt 2.158 ns latest (clock report, slow corner, func and capture) | core 2.855 ns latest, pkt 2.165 ns latest (clock report, slow corner, func and capture) | core 2.971 ns, pkt 1.990 ns |
| Clock skew, every mode | core 0.7 ns, pkt 0.5 ns | core 0.479 ns, pkt 0.111 ns | core 0.479 ns, pkt 0.114 ns | core 0.470 ns, pkt 0.138 ns |
| SRAM clock pins no later than their capture flops (review finding R12) | none after | every pin 0.077 to 0.201 ns ahead of its earliest capture flop, every mode | every pin 0.088 to 0.201 ns ahead of its earliest capture flop, every mode | worst -0.000 ns |
| Add byte after its add_en | within 7 cycles | 4 cycles (bench assertion, every run of the patched bench) | exactly 4 cycles (bench assertion, every run) | 4 cycles |
| Sustained add-bus throughput | >= 648 bytes per 1,000 cycles | 648 | 648 | 648 |
| Outline: die area within 2% of the frozen floorplan | 3,712,000 to 3,864,000 um2 | die unchanged (2371.20 x 1591.38 um, 3,773,480 um2); ports, pins, pin order, outline, placement and clock tree frozen against release 1.1 (frozen check) | die 2371.20 x 1591.38 um (3,773,480 um2), core utilization 55.8% routed | die 2376.48 x 1595.16 um (3,790,866 um2), 55.7% |
| Pin edges, macro orientation, layers | as specified | floorplan check passes on the routed layout | floorplan check passes on the placed and the routed design | passes |
| DRC, LVS, antennas | clean | 0 DRC markers (density rules and the kit's extra rules not run), LVS clean, antenna check passes | 0 DRC markers (density rules and the kit's extra rules not run), LVS clean, antenna check passes | the same |
| Slew, capacitance and fanout limits | met | electrical 28 of 28 | electrical 28 of 28 | 28 of 28 |
| Static IR drop | 3% per rail | 0.13% (1.58 mV), static, supplies ideal at the TopMetal1 pins | 0.13% VDD, 0.14% VSS (1.63 mV), static, supplies ideal at the TopMetal1 pins | 0.172% (2.06 mV) |
| Coverage of the RTL | 90% lines and branches | 98.27% and 98.09% (patched RTL, patched bench) | 98.25% and 98.08% | 98.0% and 97.7% |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 17 of 20 on the patched RTL; survivors 2, 99, 100 and 102 | 29 of 30, 18 of 20; survivors 1, 99 and 100 | 29 of 30, 19 of 20; survivors 2 and 98 |
| Size | about 30,000 cells as placed | 23,964 synthesized from the patched copy (21,898 logic), 35,580 placed and routed (flow report); ECO: 417 cells and 34 flip-flops brought in, 86 removed | 23,775 synthesized (21,745 logic), 35,132 placed and routed (power report, fill cells left out) | 25,357 synthesized (23,052 logic), 36,522 placed |
| Clock controllers with routed delays | two pulses per trigger, no runt | passes at the slow and fast corners, with its bad cases failing | passes at the slow and fast corners, with its three bad cases failing | passes |
| Hand-off views | built and checked | every view built from the ECO's database; abstract check and timing model comparison pass in nine corners and modes, largest output difference 4.3 ps | every view built; abstract check and timing model comparison pass in nine corners and modes, largest output difference 4.3 ps | pass (35 ps allowed then) |
| Continuous integration | 20 minutes | 1,174 s, 11 of 11 passed (`.ci/run` on a fresh clone of 0a34cfe, beside the end of the release run) | 974 s, 9 of 9 passed (`.ci/run` on a fresh clone of 0eae8d3, whose tests equal those of 0d7b597) | 787 s (CI of e6cb51b) |
| Bench runs | 40 s | 136 s for the eight runs of the patched bench (missed; the bench is locked) | 107 s for the seven runs (missed; the bench is locked) | 76 s (missed) |

## Status

Release 1.2 is declared at commit 0a34cfe, and the design is signed off at
it. Its release run from a clean checkout with the lock in place gave
SIGNOFF PASS in release mode with nothing pending in both configurations:
`khamsin_vtx_realign`, the ECO, with 32 checks passed (the lock; frozen,
with 544 cells added, 94 removed, 1 resized and moved and 1,129 nets
rerouted, within the goals; the fault that ties the receiver's field high,
which fails `test=realign`; the goals and the record among them), and
`khamsin_vtx`, release 1.1 rebuilt as the ECO's start, with 29 checks
passed and its record on all 17 figures. Release 1.1's lock check read N/A
in that run (the command found no locked copy to compare against),
because the clone stood in a folder beside which the command found no
locked copy; the ECO configuration's lock check, which compares the same
six locked files, passed in the release run once the copy was put beside
the clone, and release 1.1's configuration passed its lock check in a run
of its own on the same clone. Every own script passed on both layouts,
with its bad cases failing for their own reasons: the clock report in all
three modes, clock paths, the floorplan check of the routed layout,
fast-domain clocking, the buffer breakdown, gate enables, SRAM read hold,
controller pulses with unit and with routed delays, four-state reset, the
scan flush through all eight chains (with the ECO's new flip-flops), the
power table, the patched copy's unit benches with the flag's bad copy, and
the hand-off views of both releases with the abstract check and the timing
model comparison in nine corners and modes. `make handoff` then found
release 1.2's views built from the ECO's database and exited 0.

The first `make signoff` of that run was given `--release --record`, which
the command refuses; `make signoff SIGNOFF_ARGS=--release` was called again
in the same clone, where every flow stage, built there from the empty build
folder, was up to date, and exited 0 after 146 minutes. Release 1.1's route
repeated a fourth time and the ECO repeated the build on which it was made,
line for line in the final DEF, netlist and parasitics
(`runs/release_1.2.rst`).

What release 1.2 changed:

- The function, and nothing of the interface: a V2 is decoded only when its
  STS-1 has been aligned without a break since the first V1 byte of the
  frame 0 before it (specification, first pointer after alignment). Release
  1.1 decoded the V2 of an STS-1 that loses alignment in frame 0 after its
  V1 bytes and aligns again at the J1 of frame 1 with the V1 from before the
  loss. The patched testbench's run `test=realign` fails on release 1.1's
  RTL (743 errors) and passes on release 1.2's; the configuration's fault,
  the receiver's field tied high, fails it in the release run.
- The RTL change is a patch (`eco/realign.patch`) on a copy of the sources,
  so release 1.1's `rtl/`, `tb/`, `constraints/`, `flow/` and
  `signoff/khamsin_vtx.toml` are unchanged and make still rebuilds release
  1.1 from them. The patch adds the per-STS-1 flag `v1_frame_aligned_q` in
  each receiver and carries it to the interpreter's decode, where it joins
  the no-V1 condition from the flip-flop `decode_v1_aligned_q`.
- The ECO (`scripts/eco_diff.py`, `eco/realign.tcl`) brought 417 cells and
  34 flip-flops into release 1.1's final database, removed 86 dead cells,
  spliced the flip-flops into core_clk chains 0 to 5 on existing leaves of
  their own stage clocks, repaired and rerouted only the nets that it made
  or touched (825), and then ran release 1.1's ECO and final stages. The
  frozen check against release 1.1's database counted 544 cells added, 94
  removed, 1 resized and moved and 1,129 nets rerouted, within the goals
  set from the synthesized difference of the final plan before its ECO ran
  (677, 110, 10, 10 and 1,700). No spare cells were placed in release 1.1, so this is
  not a metal-only change (`doc/integration.rst`).
- Before and after, on the same layout: setup +0.530 ns in both, hold
  +0.024 ns in both, power 64.297 mW against 64.011 mW, 35,580 placed cells
  against 35,132, chain lengths 906/893/902/889/889/890/146/91 against
  889 (five chains)/890/146/91; the worst path through the new cells has
  1.559 ns of setup slack.

What is open for release 1.2: nothing of the specification's targets. The
bench's run time (136 s for the eight runs against the 40 s aimed at) and
the known weaknesses below stay listed, the slowest gate-level run among
them.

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
  release 1.1 repeated its record run exactly, and release 1.1's route in
  the release run of release 1.2 repeated it a fourth time (final DEF,
  netlist and parasitics equal line for line); why was not examined, and
  the spread of release 1.1 over detailed routes is not measured. Its
  record (+0.530 ns, 0.167 ns allowed either way: +0.363 to +0.697 ns)
  would hold release 1.0's spread of +0.46 to +0.55 ns 0.10 to 0.19 ns from
  its lower bound, if the gated design spreads as much. The ECO stage's
  setup rounds on the extraction have run only in a trial.
- Three mutants survive in the draw of release 1.1, and the same three with
  a fourth in the draw of release 1.2's patched RTL (survivors 2, 99, 100
  and 102 there; the fourth is the flag loaded at column 7, below). An
  abandoned register access (`u_regfile.abandoned_q`, survivor 1 of release
  1.1, survivor 2 of release 1.0 and of release 1.2)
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
- The ECO's plan (`scripts/eco_diff.py`) finds the changed registers by
  simulating both synthesized netlists on random words, and takes a net of
  release 1.1 only where it has the same structure of cells down to the
  boundaries. The search is a simulation, not a proof; the sign-off
  equivalence check is the proof, and it passed on the ECO's netlist. Two
  earlier plans that took nets on equal values alone failed that check
  (`runs/release_1.2_eco.rst`).
- The ECO's `[frozen]` table names the removed cells, the renamed
  registers and the one resized buffer of the route of release 1.1 that it
  ran on, which the release run repeated; another route may need other
  names. Its repair adds 67 buffers on touched nets that the timer counts
  over the fanout limit of 8 because of antenna diodes.
- The specified bound of one register read in 16 cycles cannot be reached
  through the register port, whose handshake gives one read in 35 core cycles
  at 50 MHz reg_clk. test=bursts reads STAT_A and STAT_B back to back at that
  rate during 648-cycle add bursts and checks every add byte and the underrun
  flag. The lowest queue level, 6 of 8, was read with a probe in a copy of the
  bench, since the bench does not look inside the design.
- The seven bench runs take 107 s together in the release run of release
  1.1 (76 s in that of release 1.0), over the 40 s aimed at; in the release
  run of release 1.2 they took 128 s, and the patched bench's
  eight runs 136 s. About 60% of it
  is bring-up, since three equal pointers must be accepted before a slot is
  in service, and the kit's clock gate model slows the gated design's
  simulation. The bench is locked for release 1.1.
- The gate-level runs of the locked bench took up to 1,039 s of processor
  time each in the record run of commit 0eae8d3 (380 s in release 1.0),
  against the command's limit of 20 minutes. In a record run beside two
  other flows one run went past the limit (`runs/gating_closure.rst`). The
  per-run times of release 1.1's release run were not read. In the release
  run of release 1.2, the slowest run of the final netlist took 904 s
  (`test=pointer_events`) in release 1.1's configuration and 972 s in
  the ECO's, whose added run `test=realign` took at most 360 s
  (`runs/release_1.2.rst`). The slowest run keeps about a quarter of the
  limit; the configurations set no `patience`, since no run came within
  that margin, and no run was shortened.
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
| `make signoff` | from a clean checkout to GDS, with the ECO stage on the routed database, then the whole `signoff run` and, beside it, the project's own checks, netlist and controller simulations and the hand-off views, each with its bad cases, for release 1.1 and then for release 1.2's ECO (in release 1.2's release run: 43 min to release 1.1's GDS, then 146 min for release 1.1's sign-off, the ECO and its sign-off; not in CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `--release` needs a run of its own, since the command refuses it beside `--record` |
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
