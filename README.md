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

![Routed layout of the run of commit 673cb5a](runs/routed.png)

## Targets and results

Figures come from the run of commit 673cb5a: `make signoff` on a fresh clone,
from synthesis through the ECO stage to GDS at the pinned eight threads, the
project's own checks and simulations and the hand-off views beside it, and
the whole `signoff run --record` on the same build (`runs/signoff_release.rst`).
The continuous-integration figures come from a rehearsal of commit 33a8af5 in
a fresh clone with an empty home folder.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, OCV 5%, uncertainty 250 ps | 8.333 ns, slack >= 0 | +0.441 ns in func and capture, +6.64 ns in shift (sign-off) | 673cb5a |
| pkt_clk setup, slow corner, uncertainty 240 ps | 8.0 ns, slack >= 0 | +1.904 ns (flow report) | 673cb5a |
| Hold, fast corner, uncertainty 50 ps | slack >= 0 | +0.025 ns (shift), +0.022 ns (capture), +0.046 ns (func) | 673cb5a |
| Port budgets (A and add 3.3 ns, B 4.2 ns, packet 4.0 ns, register 10/11 ns, scan 16 ns) | met | constrained and sdc checks pass | 673cb5a |
| Insertion delay, controller included | core 3.0 ns, pkt 2.7 ns | core 2.977 ns latest, pkt 2.007 ns latest (clock report, slow corner, func and capture) | 673cb5a |
| Clock skew, every mode | core 0.7 ns, pkt 0.5 ns | core 0.480 ns, pkt 0.150 ns (clock report, every mode) | 673cb5a |
| SRAM clock pins no later than their capture flops (review finding R12) | none after | every pin at or before its earliest capture flop, worst -0.000 ns (``u_ctx_a``) | 673cb5a |
| Add byte after its add_en | within 7 cycles | exactly 4 cycles (bench assertion, every run) | 673cb5a |
| Sustained add-bus throughput | >= 648 bytes per 1,000 cycles | 648 | 673cb5a |
| Outline: die area within 2% of the frozen floorplan | 3,712,000 to 3,864,000 um2 | die 2376.48 x 1595.16 um (3,790,866 um2), core 2356.32 x 1572.48 um, 55.7% routed | 673cb5a |
| Pin edges, macro orientation, layers | as specified | floorplan check passes on the placed and the routed design | 673cb5a |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, antenna check passes | 673cb5a |
| Slew, capacitance and fanout limits | met | one pin over: `u_stat_a/rd_data[4]` at 329.7 fF against 300 fF (pending); slew and fanout met | 673cb5a |
| Static IR drop | 3% per rail | 0.169% (2.03 mV), static, supplies ideal at the TopMetal1 pins | 673cb5a |
| Power on the workload, typical corner | reported | 82.98 mW (clock 31.08 mW, SRAMs 15.83 mW) | 673cb5a |
| Coverage of the RTL | 90% lines and branches | 98.0% and 97.7% | 673cb5a |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 673cb5a |
| Size | about 30,000 cells as placed | 36,545 placed and routed; 25,357 synthesized (23,052 logic) | 673cb5a |
| Continuous integration | 20 minutes | 12 min 24 s, 6 checks passed | CI rehearsal of 33a8af5 |
| Bench runs | 40 s | 104 s for the seven runs | 673cb5a |

## Status

The design is not signed off. In the run of commit 673cb5a the whole
`signoff run` ended in FAIL. The one failing check is electrical: the
routed net of `u_stat_a/rd_data[4]` loads its flip-flop with 329.7 fF against
the limit of 300 fF at the slow corner, in every mode. The ECO stage had split
that net on a placement estimate, and the routed load came out higher. The
stage now repairs slew and capacitance once more on the extraction (commit
76a13e2). On a copy of the same routed database this cleared the pin with one
resize and five buffers, and `signoff run --only slack,electrical,clocks` on
the result passed. A whole run of that commit from a clean checkout has not
been made, so the electrical row stands in `signoff/pending`.

Every other check of the command passed in that run, DRC and LVS included,
and so did every script of the project's own with its bad cases: the clock
report (R12 met in every mode), clock paths, fast-domain clocking, floorplan
check of the routed design, buffer breakdown, SRAM read hold, controller
pulses with unit and with routed delays, four-state reset and scan flush, and
`make handoff` with its abstract check and the timing model comparison in
nine corners and modes.

`make signoff SIGNOFF_ARGS="--release --record"` could not run the command:
it takes `--record` only in a run of its own, and a release run compares
with the record. The whole run with `--record` followed on the same build,
and its figures are in `runs/signoff.csv`. A release run (`--release`) has
not been made, so no release is declared.

The RTL changed once after the freeze at commit 2000018: the interpreter no
longer decodes a V2 whose V1 it has not seen since alignment (commit
420f19e), for the failing run test=first_pointer. `doc/design_review.rst`
names the test or run that covers each review finding.

Closed since the last landing:

- R12: the tree holds the capture flip-flops after their SRAM on estimates,
  and the ECO stage gives a clock buffer to a capture flip-flop that
  extraction shows early. The trial that hung the SRAM pins one buffer ahead
  of the leaves met R12 with margin and cut hold cells, but took core
  insertion over 3.0 ns, and was withdrawn (`runs/signoff_release.rst`).
- ECO sizing: electrical repair in the ECO stage uses buf_4 and buf_8 and
  then sizes its own buffers on the extraction. On the previous routed
  database it kept setup at +0.436 ns, where the old stage lost it to
  +0.171 ns.
- Threads: every stage runs at the eight threads that the Makefile pins, and
  the database of the run above is the one that `make signoff` built.
- Survivors 23, 102 and 94 are caught by new checks, register reads run during
  the add bursts, the first pointer after alignment follows a written rule,
  and a unit bench holds the SRAM read data across idle cycles, as the
  macro's datasheet gives.
- Continuous integration runs the function checks and unit benches beside
  placement, in 12 minutes in rehearsal.
- Controller simulations with routed delays, the fast-domain clocking
  report, the hand-off views and `doc/integration.rst` are in place.

Open:

- electrical: one capacitance pin in the run of commit 673cb5a, cleared by
  commit 76a13e2 on a copy of the same routed database; a whole run from a
  clean checkout of it is still to be made;
- a whole run that gives SIGNOFF PASS, and then the release run with
  `--release` from a clean checkout of the release commit.

Known weaknesses:

- Three mutants survive the draw of the run of commit 673cb5a. An abandoned register access
  (`u_regfile.abandoned_q`, survivor 2) is equivalent at every port: a reg
  reset clears the request level, which cannot rise again for 140 ns, while a
  started access ends within 108 ns. The argument stands in the
  specification's register port section. The generator's epoch compare on
  read-back (survivor 20) only changes positions still inside the generator at
  a flush, which no port shows and the model does not track. The held write
  unit of interpreter B (survivor 98) only shifts writes by a cycle, which the
  unchanged design also does after a collision, and the kit's SRAM model
  returns the old word where a read meets a write. Survivors 23, 102 (a size
  change one re-initialization operation early) and 94 (a receiver aligned
  without its V1 marker) are caught by checks added to test=size_change and
  test=first_pointer.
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
- The seven bench runs take 104 s together in the sign-off run, over the 40 s
  aimed at. About 60%
  of it is bring-up, since three equal pointers must be accepted before a
  slot is in service.
- `scan_en` is held constant by case analysis in every mode, so static timing
  covers none of its edges. The controller simulation with routed delays
  covers the handover, and the interface now requires a change no later than
  2 ns before a scan_clk rise.
- IR drop is static, with the supplies taken as ideal at the 39 pin shapes
  of each rail on TopMetal1. The drop in the chip's own grid comes on top.
- The ECO stage judges fanout with the timer, which counts antenna diodes as
  loads where sign-off does not, so it may repair a net that sign-off passes.
- The Liberty models carry nominal delays, so a chip top must add the 5%
  derate on the input arcs itself (up to 0.26 ns at the slow corner), and
  their output hold is optimistic by up to 27 ps.
- The hand-off GDS holds filler cells and no metal fill.
- Electrical repair during timing-driven global placement adds 3,811
  buffers, the largest group after the tie cells; it was left as it is.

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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs, run records, layout pictures, recorded figures |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

Every stage runs at eight threads, which the Makefile pins, so that a run
repeats exactly.

| Command | What it does |
|---|---|
| `make test` | the test command: unit benches and `signoff run --only lock,design,bench,coverage,mutants` beside synthesis and placement, then `signoff run --early` on the placed database and the floorplan check with its bad cases |
| `make place` | synthesis through detailed placement, with timing reports in every mode |
| `make signoff` | from a clean checkout to GDS, with the ECO stage on the routed database, then the whole `signoff run` and, beside it, the project's own checks, netlist and controller simulations and the hand-off views, each with its bad cases (about two and a half hours; not in CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `--release` needs a run of its own after it |
| `make handoff` | the hand-off views in `build/handoff/` from the final database, with the abstract check and the timing model comparison |
| `make controller-sdf` | the clock controllers' pulse pairs with routed delays at the slow and fast corners |
| `make fast-clocking` | every core_clk and pkt_clk register and SRAM clock pin traced to its controller |
| `make buffer-breakdown` | buffers and delay cells by cause and by the stage that added them |
| `tests/run_bench.sh [run ...]` | the top-level testbench alone, under Verilator |
| `scripts/run_unit_tests.sh` | the unit benches |

Build products go to `build/`, which may be a link to a cache folder.
