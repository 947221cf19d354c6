Cell area and spare clock room of the full-store layout
=======================================================

The build of commit 1e41044 carries the full-store mend of the pointer
generator (commit 5de8b6b), and its sign-off run missed the cell area goal
and left two more spare groups than release 1.3 without clock room. Both
came from the clock tree stage. The repair is in that stage alone (commit
2ac7a5a); the function, the netlist and the placement are those of the
build of 1e41044, and the flow was run again from the clock tree stage.

Cause
-----

A probe stopped a copy of the clock tree stage of the build of 1e41044 just
before the trim of early leaves and listed the latest sinks. The trim's
ceiling, 2.777 ns, was set by the add queue's bank gates in the north band.
Seven of them (banks 4, 5, 6, 7, 9, 10 and 11) had climbed their branches to
the north tap root itself, the highest net their search reached, and hung on
it directly. The root's wires and loads made their clock pins arrive at 1.81
to 1.91 ns, against 1.78 to 1.82 ns on the twins of the root's driver that
other gates of the north band took. From there three of the branches still
arrived 0.41 to 0.46 ns after their goal, the mean arrival of the north
tap's ungated flip-flops (2.306 ns)::

  GATE  mean   latest flops  gate, net it hangs on
  GATE 2.713 2.730  64 u_add_queue\/g_bank\[11\].u_gate\/u_cell core_north_2_out
  GATE 2.743 2.760  64 u_add_queue\/g_bank\[7\].u_gate\/u_cell core_north_2_out
  GATE 2.764 2.777  64 u_add_queue\/g_bank\[5\].u_gate\/u_cell core_north_2_out

while the ungated flip-flops of the spine reached 2.622 ns at the latest.
The trim then delayed every leaf whose first sink came more than 0.35 ns
before 2.777 ns, one buffer per leaf and round: 880 buffers in five rounds,
8,337 um2 of ``sg13g2_buf_2``, against 2,368 um2 in the build of release 1.3,
whose latest sink stood at 2.682 ns.

For ``spare_north_1`` and ``spare_north_7`` the stage's room step found no
net one level above the leaves within 200 um at all, full or not. A probe of
the tree listed the leaf nets near them: their nearest flip-flops lie 57 to
173 um from the groups' centres, but the builder's drivers of those leaves
stand 228 to 392 um away, so the nets one level above them have no pin
within reach.

Repair
------

Commit 2ac7a5a changes three steps of ``flow/clock_tree.tcl``:

- A gate's search goes on past its tap root, up the tap's own trunk and
  balance buffers to the shared root of the taps, which it leaves out. A
  trunk net takes no gate itself: the gate hangs on a twin of the trunk
  buffer that drives the net, fed from that buffer's input. Twins that a
  later pass leaves without a gate are removed with the idle leaves.
- The trim walks each tree from its root, and delays the highest net whose
  whole branch is early and whose latest sink stays a buffer's delay under
  the ceiling; it does not descend below a delayed net. Trunk nets and gate
  outputs are not delayed.
- A spare group with no net one level above the leaves within 200 um gets
  the nearest leaf net within 200 um split: a twin of its driver, at the
  centre of the half of its loads nearest the group, takes those loads, fed
  from the driver's input (or from a twin of the input's driver where the
  input has no room for two more loads). The net above then has a load near
  the group and room.

Clock tree stage
----------------

Both runs start from the same placement (``3_3_chains`` of the build of
1e41044) on this machine at eight threads. Arrivals are the stage's own
estimates from placement at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1e41044
     - 2ac7a5a
   * - latest sink at the trim (ns)
     - 2.777
     - 2.576
   * - nets delayed by the trim (rounds)
     - 880 leaves (586, 226, 60, 7, 1)
     - 21 branches (12, 9)
   * - area of the trim's ``sg13g2_buf_2`` (um2)
     - 8,337
     - 414
   * - core_clk sinks at the end of the stage (ns)
     - 2.306 to 2.816, mean 2.534
     - 2.205 to 2.578, mean 2.409
   * - pkt_clk sinks (ns)
     - 1.933 to 2.175, mean 2.001
     - 1.962 to 2.173, mean 2.011
   * - spare groups whose room step split a net
     - 3 (``spare_easta_6``, ``spare_north_8``, ``_10``)
     - 5 (the same, and ``spare_north_1`` and ``_7`` by leaf splits)
   * - hold buffers of the repair stage
     - 843
     - 632

The gates of banks 5, 6, 7, 9 and 11 moved in the second pass from a twin
of the tap root's driver (0.32 to 0.36 ns after their goal there) to a
twin of ``core_north_1``, one trunk buffer above the tap root, and the last
pass left them there.

Layout
------

The flow ran on from the clock tree stage to the final database (``make
route gds``, 104 min at eight threads). Slack and hold are the flow's reports
of the final database with extracted parasitics; the clock figures are the
own clock report's (slow corner, 5% derate).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1e41044
     - 2ac7a5a
   * - core_clk setup, func and capture, slow corner (ns)
     - +0.430
     - +0.418
   * - pkt_clk setup (ns)
     - +1.883
     - +1.911
   * - scan_clk setup in shift (ns)
     - +0.235
     - 0.000, with 0.233 ns borrowed by the core select latch from its
       opening edge (scan_en, 16 ns after the mean scan_clk arrival)
   * - worst hold, fast corner (ns)
     - +0.022 (shift), +0.056 (func), +0.030 (capture)
     - +0.051 (shift), +0.051 (func), +0.030 (capture)
   * - core_clk insertion, skew (ns)
     - 2.877, 0.601
     - 2.767, 0.628
   * - pkt_clk insertion, skew (ns)
     - 2.045, 0.135
     - 2.031, 0.133
   * - SRAM clock pins ahead of their capture flops (ns)
     - 0.108 to 0.197
     - 0.132 to 0.208
   * - cells placed, of which buffers
     - 32,882, 7,022
     - 32,023, 6,171
   * - standard-cell area (um2)
     - 659,525
     - 652,037
   * - detailed-route wire length before the ECO stage, and after it (um)
     - 2,736,415, 2,733,936
     - 2,748,135, 2,743,070

The area fell by 7,488 um2 to 4,963 um2 under the goal. The core skew rose
by 0.027 ns, since the earliest sinks are the SRAM clock pins of
``u_ctx_a`` and ``u_stat_a`` at 2.139 ns, which hang 0.157 and 0.163 ns
ahead of their capture flip-flops, while the latest flip-flop arrives 0.110
ns earlier than before.

Clock report, func mode, before (build of 1e41044)::

  FAIL spare group spare_easta_7: no core_clk leaf or level-above net with room within 200 um
  FAIL spare group spare_eastb_6: no core_clk leaf or level-above net with room within 200 um
  FAIL spare group spare_eastb_7: no core_clk leaf or level-above net with room within 200 um
  FAIL spare group spare_north_1: no core_clk level-above net with room within 200 um, 5 leaf nets
  FAIL spare group spare_north_7: no core_clk level-above net with room within 200 um, 6 leaf nets
  FAIL spare group spare_north_11: no core_clk leaf or level-above net with room within 200 um
  FAIL spare group spare_north_12: no core_clk leaf or level-above net with room within 200 um
  FAIL spare group spare_south_11: no core_clk leaf or level-above net with room within 200 um
  FAIL spare group spare_south_12: no core_clk leaf or level-above net with room within 200 um
  clock report failed

and after (build of 2ac7a5a), where ``spare_north_1`` and ``spare_north_7``
now count 6 and 7 leaf nets and one net one level above with room each::

  spare_north_1            north         107.8   1504.4          6           1             71.3
  spare_north_7            north        1283.3   1504.4          7           1             53.9
  FAIL spare group spare_easta_7: no core_clk leaf or level-above net with room within 200 um
  FAIL spare group spare_eastb_6: no core_clk leaf or level-above net with room within 200 um
  FAIL spare group spare_eastb_7: no core_clk leaf or level-above net with room within 200 um
  FAIL spare group spare_north_11: no core_clk leaf or level-above net with room within 200 um
  FAIL spare group spare_north_12: no core_clk leaf or level-above net with room within 200 um
  FAIL spare group spare_south_11: no core_clk leaf or level-above net with room within 200 um
  FAIL spare group spare_south_12: no core_clk leaf or level-above net with room within 200 um
  clock report failed

The seven groups left are those of release 1.3, at the east ends of the
bands, with no core_clk net within 200 um; the stage's room step finds
neither a net above the leaves nor a leaf there.

Sign-off
--------

Goal check, before: the sign-off run of the build of 1e41044 (``make
signoff SIGNOFF_ARGS=--record``, run record *Full elastic store and the span
of gated branches*)::

  FAIL  goals        4 of 5 items passed, 0 s
        fail cell_area_um2: 6.5953e+05 (at most 6.55e+05)
  SIGNOFF FAIL khamsin_vtx (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, record

Recorded figures. ``signoff run --only
placement,routing,power,slack,constrained,exceptions,goals,clocks,electrical,sdc
--record`` on the build of 2ac7a5a, with the lock beside it, took 29 min and
renewed ``runs/signoff.csv`` (commit 46d44fd)::

  PASS  placement    3 of 3 items passed, 12 s
  PASS  electrical   28 of 28 items passed, 83 s
  PASS  slack        57 of 57 items passed, 83 s
  PASS  routing      6 of 6 items passed, 119 s
  PASS  constrained  26 of 26 items passed, 193 s
  PASS  clocks       27 of 27 items passed, 194 s
  PASS  exceptions   3 of 3 items passed, 194 s
  PASS  sdc          32 of 32 items passed, 194 s
  PASS  power        6 of 6 items passed, 1736 s
  ERROR goals        4 of 5 items passed, 0 s
        error bench_add_bytes_per_kcycle: this run measured no figure bench_add_bytes_per_kcycle; ...
  figures: die_area_um2=3.7735e+06 core_area_um2=3.6881e+06 cell_area_um2=6.5204e+05 wire_length_um=2.7431e+06 power_mw=61.296 period_ns=8.333 setup_slack_ns=0 hold_slack_ns=0.030078 ...

The goals check failed there only on the bench figure, which that subset
does not measure; the cell area item passed. The worst setup slack is 0 ns,
in shift at the slow corner, from ``scan_en`` to the core select latch,
which borrows 0.233 ns from its opening edge (flow report); in func and
capture it is +0.418 ns (``u_gen/sts_s9[2]`` to ``u_gen/state_wr_data[15]``).
The pending row for the cell area goal was then removed (commit 46d44fd).

Release-mode run
~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--release`` at commit 46d44fd, in the working
checkout on the build above (no stage was rebuilt), with an empty home
folder and the lock beside it, took 87 min::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        57 of 57 items passed, 268 s
  PASS  clocks       27 of 27 items passed, 445 s
  PASS  lvs          11 of 11 items passed, 649 s
  PASS  drc          3 of 3 items passed, 1785 s
  PASS  power        6 of 6 items passed, 2627 s
  PASS  ir           2 of 2 items passed, 2808 s
  PASS  gatesim      22 of 22 items passed, 4622 s
  PASS  mutants      2 of 2 items passed, 5061 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 150 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS khamsin_vtx: 31 passed; not applicable: frozen, rebuilt, levels

Goal check, after: ``goals`` 5 of 5, cell area 652,037 um2 against at most
655,000 um2. Figures of the run: setup +0.418 ns in func and capture and
0 ns in shift (the select latch, above), hold +0.030 ns (capture, fast
corner, ``cpu_wdata[18]`` to ``u_cpu_if/hold_wdata[18]``), power 61.296 mW,
IR drop 0.20% (2.45 mV on VSS), DRC 0 markers (density not checked), LVS
clean, coverage 98.30% and 98.14%, mutants 28 of 30 and 17 of 20 (survivors
2, 20, 100, 101 and 103). The gate-level runs passed 22 of 22; the slowest
took 1,199 s of processor time (``test=pointer_events``, final netlist) and
``test=full_store`` up to 533 s, against the 1,800 s that the patience
gives. The eleven bench runs took 214 s.

``make signoff`` exited 2. The own clock report failed on the seven spare
groups quoted above. The buffer breakdown failed on the final database::

  FAIL no cause for packet_east_out_delay_0 sg13g2_buf_2

since the trim now delays the packet tree's east branch as a whole and
names the buffer after that net, which the breakdown's pattern for clock
delays (nets named ``clknet...``) did not take; its bad cases then counted
two failures each, and the clock classes and the power table, which use the
same causes, were not made. Commit 64f2a28 matches clock delays by their
ending. ``make buffer-breakdown buffer-breakdown-bad power-table
power-table-bad`` then passed on the same database in 44 s (48 clock delay
cells, 1,588 clock tree cells, 652,037 um2; clock tree power 20.129 mW of
61.296 mW), and each bad case failed for its own reason. Every other own
check and bad case passed in the run: clock paths, fast clocking, the
routed floorplan check, gate enables (worst +1.755 ns), controller pulses,
scan flush, four-state reset, the controller simulation with routed delays,
the hand-off views (nine corners and modes, largest output difference
1.5 ps) and the unit benches.

The run was not made on a fresh clone, so it does not declare a release.
Not run: a rehearsal of continuous integration, whose checks the clock tree
stage is not part of.
