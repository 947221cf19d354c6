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

![Routed layout](runs/routed.png)

## Targets and results

Figures come from the final run: a clean checkout of commit c0038c4 taken by
`make signoff` from synthesis through detailed routing, the ECO stage of commit
e5e139b on that routed database, and the whole `signoff run` on the result with
the bench of commit c81f4dd (`runs/signoff_eco.rst`). The RTL is unchanged since
commit 2000018. Placement figures come from the continuous-integration run of a
clean checkout of commit 41fde1f (CI). The picture shows the routed layout of
the clean-checkout run, before the ECO stage.

| Target (specification) | Required | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, OCV 5%, uncertainty 250 ps | 8.333 ns, slack >= 0 | +0.171 ns (func and capture), +3.074 ns (shift) | final |
| pkt_clk setup, slow corner, uncertainty 240 ps | 8.0 ns, slack >= 0 | +2.005 ns (flow report) | final |
| Hold, fast corner, uncertainty 50 ps | slack >= 0 | +0.011 ns (shift), +0.022 ns (capture), +0.028 ns (func) | final |
| Port budgets (A and add 3.3 ns, B 4.2 ns, packet 4.0 ns, register 10/11 ns, scan 16 ns) | met | constrained and sdc checks pass; port skew 0.153 ns | final |
| Insertion delay, controller included | core 3.0 ns, pkt 2.7 ns | core 2.906 ns latest (2.586 ns mean), pkt 1.926 ns latest (clock report, slow corner, func) | final |
| Clock skew, every mode | core 0.7 ns, pkt 0.5 ns | core 0.466 ns, pkt 0.108 ns in func, capture and shift (clock report) | final |
| Add byte after its add_en | within 7 cycles | exactly 4 cycles (bench assertion, every run) | final |
| Sustained add-bus throughput | >= 648 bytes per 1,000 cycles | 648 | final |
| Outline near 3:2 at 52% utilization | 3:2, 52% | die 2374.56 x 1595.16 um, core 2354.40 x 1572.48 um (1.50), 55.5% routed | final |
| Pin edges, macro orientation, layers | as specified | floorplan check passes; no net above Metal5, supply on TopMetal1 | CI; final |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS clean, 0 antenna faults, 0 router markers | final |
| Static IR drop | 3% per rail | 0.094% (1.13 mV), static, supplies ideal at the TopMetal1 pins | final |
| Power on the workload, typical corner | reported | 81.96 mW (clock 30.80 mW, SRAMs 15.42 mW) | final |
| Coverage of the RTL | 90% lines and branches | 97.6% and 97.3% | final |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | final |
| Size | about 30,000 cells as placed | 36,078 placed and routed (7,279 buffers); 25,062 synthesized (22,769 logic) | final |

`VT_GROUPS` stays at its planned 84: the placed count is already above the
planned 30,000, so no lower value within 56 to 84 comes nearer without cutting
function.

## Status

The design is not signed off. The final `signoff run` ended in SIGNOFF FAIL
with 27 checks passed and two failed, electrical and record. Both failed only
on a pending row that no longer covered a miss: the electrical row, which the
ECO stage had emptied, and the record row, which that same run filled by writing
`runs/signoff.csv`. Both rows are now removed. Every check of the command
itself passed, DRC and LVS included. No whole run has been made since, so no
run has yet given SIGNOFF PASS. A run of every check but DRC on the same
database with the pending rows of commit c6858da had passed 23 checks, with
none failed, when this README was written; gatesim, mutants and rtl had not
finished, and its verdict is not recorded.

Closed: the full RTL and its specification, the testbench with all eight runs
passing on the RTL and on both netlists, coverage and mutants, constraints for
the three modes, the flow from RTL to GDS with its ECO stage, timing in every
mode at both corners, electrical limits, power and IR drop, and the project's
own controller pulse, scan flush, four-state reset and floorplan checks on the
final layout.

RTL freeze is declared at commit 2000018, whose RTL the final run was built
from. A later RTL change needs a reason from a report, a review or a failing
test, and continuous integration runs the coverage check with the bench and
the mutant draw. `doc/design_review.rst` lists which review findings are
covered by which test or run.

Open:

- review finding R12: the clock pins of `u_stat_a/u_mem` arrive 0.023 ns
  after the earliest of their 16 capture flops, where the review asks for
  none after (the project's clock report, in `signoff/pending`);
- a whole `signoff run` that gives SIGNOFF PASS, with the pending rows as they
  now stand.

Known weaknesses:

- Five mutants survive the draw, each for a reason read from the design. An
  abandoned register access (`u_regfile.abandoned_q`) cannot finish before
  the abandon condition clears at the specified clock rates. The generator's
  epoch compare on read-back only changes how many store bytes a restarting
  slot skips, which the specification leaves open. The size of a group taking
  effect one re-initialization operation early (ports A and B) shows only for
  a V1 or V2 byte in that gap, which the size-change run avoids. The held
  write unit of interpreter B (`new_meets_read` inverted) only delays writes
  by a cycle, which no specified timing shows.
- A missing J1 marker makes the V1 markers of that frame count as J1
  markers, so the STS-1 re-aligns to a wrong position until the next J1
  marker. The specification gives the J1 marker in every frame.
- The eight bench runs take 69 to 101 s together on a loaded machine, over
  the 40 s aimed at, and the continuous-integration run took 38 to 47 minutes
  in a rehearsal on the same loaded machine, over the 20 minutes aimed at.
- The queue depth rests on the specification's bound (one register read per
  16 cycles, no collision cost). The bursts run exercises 648-cycle bursts,
  but no test drives register reads at that bound during a burst.
- An interpreter aligned in mid-multiframe decodes its first V2 with whatever
  V1 information the context holds, which can delay the first pointer's
  acceptance.
- The SRAM wrappers capture read data on every edge, with no enable mux,
  which relies on the macro holding its output between reads.
- IR drop is static, with the supplies taken as ideal at the 39 pin shapes
  of each rail on TopMetal1. The drop in the chip's own grid comes on top.
- The ECO stage judges fanout with the timer, which counts antenna diodes as
  loads where sign-off does not, so it may repair a net that sign-off passes.
- The ECO stage's database in the final run was made at four threads from the
  same routed database, with a copy of the script that differed only in its
  comments and in where two margins are set. `make signoff` builds it at
  eight threads by default, which was not run to the end.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `khamsin_vtx.sv` is the top |
| `tb/` | reference model and self-checking top-level testbench |
| `tests/unit/` | unit testbenches; `tests/cases/` bad inputs of the project's own checks |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`, `capture.sdc`, shared `common.sdc`) and the flow SDC |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks (floorplan, clock report, netlist simulations, unit bench runner) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs, run records, layout pictures |

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit in
`$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command: unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check with its bad cases |
| `make place` | synthesis through detailed placement, with timing reports in every mode |
| `make signoff` | from a clean checkout to GDS, with the ECO stage on the routed database, then the whole `signoff run` and the project's own scripts (about three hours; not in CI); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `tests/run_bench.sh [run ...]` | the top-level testbench alone, under Verilator |
| `scripts/run_unit_tests.sh` | the unit benches |

Build products go to `build/`, which may be a link to a cache folder.
