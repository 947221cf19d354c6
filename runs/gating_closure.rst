Clock gating: why global routing missed, and the trees that route
===================================================================

These runs follow ``gating_first_runs.rst``. Each is a variant build of the
flow at eight threads, on the RTL of commit adfa0b6 (the commits after it
change no RTL), started from the stage that changed.

Global routing of the tree of commit d6375a0
--------------------------------------------

Global routing of commit adfa0b6 read -7.6 to -7.7 ns of setup before repair,
against +0.223 ns at the repaired placement (placement estimates) and
-1.186 ns in release 1.0. The worst path runs from
``u_interp_b/write_trib_q[8]`` to ``u_es_hi_b`` ``A_MEN``. Its nets grew from
placement to global route: the flip-flop's output from 0.134 to 0.378 pF, and
the next two nets from 0.121 to 0.358 and 0.159 to 0.415 pF. The flip-flop's
clock slew rose from 0.100 to 0.905 ns.

Each net's routed length was compared with its pin box, on this design and on
release 1.0 (own scripts in the build folder, not committed):

.. list-table::
   :header-rows: 1

   * - Build
     - Clock nets, pin boxes / routed
     - Clock nets across a macro row
     - Signal nets across a macro row
     - Nets routed over 400 um longer than 1.3 x their box
   * - release 1.0 (commit c3024ba)
     - 186 / 279 mm
     - 8
     - 498
     - 208 nets, 129 mm in all
   * - commit adfa0b6, tree of d6375a0
     - 287 / 425 mm
     - 53
     - 649
     - 381 nets, 316 mm in all
   * - the same with gates split by part
     - 270 / 381 mm
     - 4
     - 656
     - 361 nets, 296 mm in all

The longest detours crossed the south macro rows near the store row's west
channel. A net of 497 um from ``_21030_`` at (788, 140) to
``u_interp_b/write_lanes_q[5]`` at (797, 620) was routed in 2,038 um: between
the south band and that channel lies only the 20 um slot between ``u_ctx_b``
and ``u_stat_b``. The clock gates added crossings of their own, since the tree
builder clustered a gate's flip-flops on both sides of a macro row.

Gates split by part
-------------------

A gate whose flip-flops lie in more than one part of the core (north band,
spine, south band) gets a clone in each further part (commit 57ddd71). The
adfa0b6 placement has 12 such gates, for example
``u_interp_b/u_held_status_gate``, 14 of whose 40 flip-flops lie in the south
band. Clock nets across a macro row fell from 53 to 4 (the trunks), but
global routing still read -6.180 ns before repair, since the signal nets still
passed the 20 um slot.

Floorplan: the west channels open
---------------------------------

The status memories now stand in line with the middle store macros (commit
f297199), so each store row's west channel runs on, 100 um wide, through the
context row to its band. Die and core stay as they were (2371.20 x 1591.38
um).

.. code-block:: text

   variant ch (clones, channels open, SRAM clock pins on capture leaves)
   global route:                       worst slack max -1.155   tns -46.644   worst slack min 0.073
   repaired on global route, round 0:  worst slack max  0.005   tns   0.000   worst slack min 0.083
   repaired on global route, round 1:  worst slack max  0.099   tns   0.000   worst slack min 0.100
   global route usage 26.12%, no overflow; wirelength 4.008 m (4.186 m before)
   detailed route: 0 violations

The tree of that build reached the core sinks in 2.557 to 3.031 ns on
placement estimates. The latest were the capture flip-flops of ``u_es_lo_a``:
its clock pins, hung on a capture leaf whose driver moved to the pins,
arrived at 2.870 ns, and its capture flops were delayed after them to
3.013 ns. The command's power check (``signoff run --only power`` on the
routed layout of this build) gave 64.568 mW:

.. code-block:: text

   class                                    cells        mW   share
   clock tree buffers                        1945    21.491   33.3%
   clock delay cells                          393     1.193    1.8%
   flip-flops behind functional gates        3913     8.108   12.6%
   flip-flops on ungated leaves              1659    10.468   16.2%
   functional clock gates                     127     0.515    0.8%
   controllers and reg clock mux               23     0.119    0.2%
   SRAMs                                       10    15.536   24.1%
   other logic                              27553     7.139   11.1%
   total                                   158515    64.568  100.0%

   class                     gates  flops    duty  lowest highest  gates mW  flops mW
   configuration copies         12    528   0.000   0.000   0.000     0.021     0.006
   position entries             48    720   0.051   0.046   0.052     0.118     0.900
   pipeline stages              45   1639   0.558   0.004   0.640     0.328     6.936
   queue banks                  12    768   0.048   0.046   0.050     0.031     0.266
   register words               10    258   0.000   0.000   0.000     0.018     0.000

Against release 1.0 (83.020 mW on the same window): clock tree buffers 28.342
to 21.491 mW, delay cells 2.698 to 1.193 mW, ungated flip-flops 27.135 to
10.468 mW, with 8.108 mW for the gated ones. The ECO of this build left hold
at -0.007 ns, so it was not carried to a sign-off run.

SRAM clock buffers
------------------

Both clock pins of each SRAM now hang on a buffer of their own, fed from the
lowest net of its capture flip-flops' branch that leaves the pins 0.04 ns
ahead of them, and placed beside that net's driver (commit 57ddd71). A first
try placed the buffer at the pins: the wire on a net high in the tree then
delayed every sink below it by about 0.04 ns (2.498 to 2.951 ns). Placed
beside the driver (variant t3):

.. code-block:: text

   core_clk: 5739 sinks, 2.514 to 2.907 ns, mean 2.692 ns   (placement estimates)
   SRAM clock pins 0.069 to 0.157 ns ahead of their earliest capture flops
   global route: -1.046 ns before repair, +0.075 ns and hold +0.100 ns after two rounds
   detailed route: 0 violations; after the ECO +0.402 ns setup, +0.043 ns hold (flow mode)

The own clock report of its routed layout (``make clock-report``, slow
corner, extracted) failed on insertion:

.. code-block:: text

   tree                 clock      sinks  earliest      mean    latest      skew insertion_limit skew_limit
   core                 core_clk    5355     2.515     2.713     3.004     0.489       3.0       0.7
   packet               pkt_clk      146     2.050     2.095     2.177     0.127       2.7       0.5
   FAIL core tree: core_clk insertion 3.004 ns at u_interp_a/held_lanes_q[1]$_DFFE_PP_/CLK is over 3.0 ns

Every SRAM clock pin arrived 0.097 to 0.205 ns before its earliest capture
flop there. All 237 sinks over 2.93 ns lay below the spine tap, which the tap
balance had delayed by three buffers to bring the spine's mean arrival to the
bands' means; the spine's tree spreads wider than the bands', so its latest
leaves set the insertion delay. Commit 13b02ec balances the taps on the
latest ungated flip-flop of each part instead.

Record run of commit 57ddd71
----------------------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 57ddd71,
the tree of variant t3 with the same results up to the routed layout (own
clock report 3.004 ns as above). The run was stopped once the remaining
checks could not change the verdict, so it renewed no record. The command's
lines as far as they ran:

.. code-block:: text

   PASS  lock 3 of 3, design 14 of 14, size 2 of 2, structure 6 of 6, equiv 6 of 6, grid 7 of 7,
         crossings 9 of 9, placement 3 of 3, antenna 1 of 1, bench 13 of 13, parasitics 3 of 3
   FAIL  electrical   19 of 28 items passed, 191 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst core_south_3/X 9 (at most 8)
           (the same in every mode and corner)
   PASS  corners 15 of 15, slack 57 of 57, coverage 3 of 3, routing 6 of 6, lvs 11 of 11, macros 11 of 11,
         exceptions 3 of 3, clocks 27 of 27, constrained 26 of 26, sdc 32 of 32, drc 3 of 3,
         power 6 of 6, rtl 6 of 6, ir 2 of 2
   FAIL  gatesim      10 of 14 items passed, 3223 s
           fail final/test=pointer_events: fails from seed2: no verdict after 20 minutes
           (bursts, registers and first_pointer then not run)

The power check's per-instance report sums to 64.109 mW. ``core_south_3``,
the south tap's root, drove its first tree buffer, two gates and six twins of
that buffer: a twin took its input from the full tap root. Commit 0eae8d3
gives a twin's input room the same way as the twin's own net.

The gate-level runs of the locked bench take 565 to 1,002 s of processor
time each on the final netlist (workload about 570 s, pointer_events about
990 s), against 380 s for pointer_events in release 1.0. The 99 gates and
their clones slow the netlist simulation, as they slow the RTL bench. Seed 2
of pointer_events ran beside a second flow and a CI rehearsal at eight
threads each, and ran past the command's 20 minutes. Within that limit the
margin is about 200 s on an otherwise idle machine; it is listed as a
weakness.

The same record run showed the spine tap's three balance buffers overshoot
(``tap balance round 1: spine at 2.565 ns, latest part 2.565 ns`` after
2.252 ns, south 2.534 ns), with its leaves latest on the routed layout.
Balanced on the latest flip-flop instead of the mean (commit 13b02ec), the
spine still took three buffers, since the count used 0.09 ns a buffer;
each measured 0.104 ns. Commit 0eae8d3 counts with 0.105 ns and rounds down.

Record run of commit 0eae8d3
----------------------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit 0eae8d3
(build folder under the cache, eight threads, 117 min 31 s). The command
gave SIGNOFF PASS and renewed ``runs/signoff.csv``; ``make`` exited 1,
because the hand-off timing model comparison failed (below). The picture is
``release_1.1.png``; the release run's picture, made later from its own
layout, is byte for byte the same file.

.. code-block:: text

   PASS  lock 3 of 3, design 14 of 14, size 2 of 2, structure 6 of 6, equiv 6 of 6, placement 3 of 3,
         antenna 1 of 1, grid 7 of 7, bench 13 of 13, parasitics 3 of 3, crossings 9 of 9,
         electrical 28 of 28, corners 15 of 15, slack 57 of 57, routing 6 of 6, clocks 27 of 27,
         constrained 26 of 26, exceptions 3 of 3, sdc 32 of 32, coverage 3 of 3, lvs 11 of 11,
         macros 11 of 11, power 6 of 6, ir 2 of 2, rtl 6 of 6, drc 3 of 3, gatesim 14 of 14,
         mutants 2 of 2, goals 4 of 4
   figures: synth_cells=23775 die_area_um2=3.7735e+06 power_mw=64.011 setup_slack_ns=0.53021
            hold_slack_ns=0.023637 timed_endpoints=44842 exceptions=24
   SIGNOFF PASS khamsin_vtx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Worst setup, func and capture at the slow corner: +0.530 ns, from
``u_add_timing/sts_q[0]`` to ``u_add_queue/data_q[2]``. Worst hold: +0.024 ns
(shift, fast corner), +0.025 ns (capture, fast), +0.040 ns (func, fast).
Static IR drop 0.13% on VDD and 0.14% on VSS (1.63 mV). The gate-level runs
took at most 1,039 s of processor time each. The mutant survivors are 1, 99
and 100, as in the draw of commit adfa0b6.

Before global route the tree gave, on placement estimates:

.. code-block:: text

   tap balance round 1: spine at 2.523 ns, latest part 2.607 ns   (two buffers)
   core_clk: 5739 sinks, 2.413 to 2.805 ns, mean 2.613 ns
   clock gates by part: 6 clones
   global route: -1.117 ns; after two repair rounds +0.053 ns, hold +0.100 ns
   after the ECO stage (flow estimate): +0.477 ns, hold +0.034 ns

Own clock report of the routed layout (every mode passed; func shown):

.. code-block:: text

   tree                 clock      sinks  earliest      mean    latest      skew insertion_limit skew_limit
   core                 core_clk    5355     2.376     2.592     2.855     0.479       3.0       0.7
   packet               pkt_clk      146     2.051     2.090     2.165     0.114       2.7       0.5
   register             reg_clk       91     0.815     0.823     0.833     0.018         -         -

Every SRAM clock pin arrives 0.088 (``u_stat_a``) to 0.201 ns (``u_es_lo_b``)
ahead of its earliest capture flip-flop, in every mode.

Clock gate enables on the routed layout (``make gate-enables-final``), func:

.. code-block:: text

   functional gates: 127, timed 127
   worst enable slack: 2.283 ns at u_rx_b/g_position[0].u_position_gate/u_cell (limit 0.000 ns)
   u_rx_b/g_position[0].u_position_gate/u_cell     core_clk  2.283   6  u_rx_b/sized_sts_q[0]$_DFF_P_
   u_interp_a/u_held_status_gate/u_cell            core_clk  2.385   5  u_regfile/sweep_active$_DFF_PN0_
   u_add_timing/g_entry[0].u_gate/u_cell           core_clk  2.448  10  u_add_timing/sts_q[2]$_DFF_PN0_
   u_interp_a/u_held_store_gate/u_cell             core_clk  2.481   4  u_regfile/sweep_active$_DFF_PN0_
   u_rx_b/g_position[10].u_position_gate/u_cell    core_clk  2.587   5  u_rx_b/sized_sts_q[0]$_DFF_P_
   u_add_queue/g_bank[7].u_gate/u_cell             core_clk  2.723   4  u_add_timing/flush_valid$_DFF_PN0_
   u_add_queue/g_bank[10].u_gate/u_cell            core_clk  2.745   5  u_add_timing/flush_valid$_DFF_PN0_
   u_rx_a/g_position[8].u_position_gate/u_cell     core_clk  2.814   6  u_rx_a/sized_sts_q[1]$_DFF_P_
   u_add_queue/g_bank[3].u_gate/u_cell             core_clk  2.815   5  u_add_timing/flush_valid$_DFF_PN0_
   u_add_timing/g_entry[1].u_gate/u_cell           core_clk  2.828  10  u_add_timing/sts_q[2]$_DFF_PN0_

Capture gives the same list; shift's worst is 33.950 ns.

Power by class (``make power-table`` on the power check of this run):

.. code-block:: text

   class                                    cells        mW   share
   clock tree buffers                        1955    21.685   33.9%
   clock delay cells                          161     0.521    0.8%
   flip-flops behind functional gates        3913     8.118   12.7%
   flip-flops on ungated leaves              1659    10.478   16.4%
   functional clock gates                     127     0.516    0.8%
   controllers and reg clock mux               23     0.119    0.2%
   SRAMs                                       10    15.536   24.3%
   other logic                              27284     7.038   11.0%
   total                                   158397    64.011  100.0%

   clock tree power (gates, buffers, delay)    2243    22.722 mW; hold buffers 786, 0.334 mW

   class                     gates  flops    duty  lowest highest  gates mW  flops mW
   configuration copies         12    528   0.000   0.000   0.000     0.021     0.006
   position entries             48    720   0.051   0.046   0.052     0.118     0.900
   pipeline stages              45   1639   0.558   0.004   0.640     0.328     6.946
   queue banks                  12    768   0.048   0.046   0.050     0.031     0.266
   register words               10    258   0.000   0.000   0.000     0.018     0.000

Before and after, from the same class script on the power check's
per-instance report (release 1.0: own run of commit c3024ba):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0 (83.020 mW)
     - Record run of 0eae8d3 (64.011 mW)
   * - clock tree buffers
     - 1,468, 28.342 mW
     - 1,955, 21.685 mW
   * - delay cells
     - 722, 2.698 mW
     - 161, 0.521 mW
   * - flip-flops on ungated leaves
     - 4,538, 27.135 mW
     - 1,659, 10.478 mW
   * - flip-flops behind gates
     - 1,026, 0.413 mW
     - 3,913, 8.118 mW
   * - functional gates
     - 22, 0.049 mW
     - 127, 0.516 mW
   * - hold buffers
     - 738, 0.463 mW
     - 786, 0.334 mW
   * - SRAMs
     - 15.827 mW
     - 15.536 mW
   * - other logic
     - 8.437 mW
     - 7.038 mW

Every own script and bad case of ``make signoff`` passed except the hand-off
timing model comparison, which failed at the slow corner in all three modes:

.. code-block:: text

   FAIL slow func: 514 figures, worst setup 2.171 ns (pkt_in[17]), worst hold 0.457 ns (cpu_wdata[29]),
        largest difference -0.0593 ns (cpu_rdata[29] setup)
   FAIL slow func: cpu_rdata[29] setup: routed 7.8946 ns, model 7.8353 ns, difference -0.0593 ns beyond 0.035 ns
   PASS typ func: ... largest difference -0.0342 ns (cpu_rdata[29] setup)
   PASS fast func: ... largest difference -0.0175 ns (cpu_rdata[29] setup)

The failing ports are ``cpu_rdata`` bits (setup and hold, 0.035 to 0.059 ns)
and ``pkt_out[59]`` (0.037 ns). The ``cpu_rdata`` flip-flops
(``u_cpu_if/cpu_rdata[*]``) are ungated reg_clk flip-flops in the clock
class report of this run, so no functional gate lies on those paths; the
cause was not found in this run.

The release-1.0 detailed-route spread (+0.46 to +0.55 ns after the ECO
stage) lay 0.027 to 0.117 ns inside the upper bound of the record that it
was judged against (+0.410 ns recorded, 0.167 ns either way: +0.243 to
+0.577 ns). The renewed record holds +0.530 ns for release 1.1, whose spread
over detailed routes has not been measured.

The hand-off comparison: figures taken in the model's session
-------------------------------------------------------------

The failing figures were read again on the layout of that record run, in
OpenROAD sessions of the slow corner with the hand-off SDC of func (scripts
in the build folder, not committed):

- The model read in a top of its own gave ``cpu_rdata[29]`` 7.8353 ns of
  setup slack and 0.8133 ns of hold, as in the comparison.
- The routed block, timed in a fresh session, gave 7.8342 ns and 0.8140 ns:
  the model agreed within 1.1 ps.
- The comparison's routed figure, 7.8946 ns, came from the session that had
  first written the model. There the port buffer ``output14159``
  (``sg13g2_buf_1``, 60 um west and 11 um north of its pin) drove 0.0200 pF, the port load
  alone, against 0.0332 pF in a fresh session: the wiring of the port net
  (0.0132 pF) was gone, and the buffer's delay fell from 0.302 to 0.252 ns.

The timer reduces a net's parasitics once, for the port loads set at that
moment, and the model writer sets the port loads aside while it times the
block, so the figures taken after it in the same session lost the wiring of
every output port net. The ports that failed were those with the longest port
nets (``cpu_rdata[29]`` 0.0132 pF, ``cpu_rdata[20]`` 0.0131 pF,
``pkt_out[59]`` 0.0075 pF, in the models' pin capacitances). Why release 1.0
passed with the same scripts was not examined; its largest output difference
was 29 ps, on ``cpu_rdata`` as here. Written the other way round, a model
taken after the block had been timed with its loads counted the port load
into its output delays (0.09 ns on ``cpu_rdata[29]``).

Commit 0f95071 writes the routed block's figures in a session of their own.
``make handoff-check handoff-bad`` on the layout of the record run (the new
scripts in a separate hand-off folder, 73 s at six sessions side by side;
the middle of each line is left out here):

.. code-block:: text

   PASS slow func: 514 figures, ... largest difference +0.0043 ns (pkt_out[33] hold)
   PASS slow shift: 546 figures, ... largest difference +0.0043 ns (pkt_out[2] hold)
   PASS slow capture: 514 figures, ... largest difference +0.0043 ns (pkt_out[33] hold)
   PASS typ func: 514 figures, ... largest difference +0.0020 ns (pkt_out[24] hold)
   PASS typ shift: 546 figures, ... largest difference +0.0020 ns (pkt_out[33] hold)
   PASS typ capture: 514 figures, ... largest difference +0.0020 ns (pkt_out[24] hold)
   PASS fast func: 514 figures, ... largest difference +0.0012 ns (cpu_rdata[8] setup)
   PASS fast shift: 546 figures, ... largest difference +0.0013 ns (cpu_rdata[8] setup)
   PASS fast capture: 514 figures, ... largest difference +0.0012 ns (cpu_rdata[16] setup)

The output tolerance fell from 35 ps to 15 ps with it. The bad case, a model
written from the database before the ECO stage, still failed, with 235 port
figures outside the tolerance.
