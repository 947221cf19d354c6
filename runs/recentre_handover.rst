Slot re-centring, controller handover and the scan_en budget
============================================================

Two faults of the function and one untimed budget were mended in the RTL and
the constraints and brought into the layout by a new run of the flow. This
record gives each fault's run before and after the mend, the placement
failure that the new netlist met and its fix, and the figures of the new
layout. Commits 4583a40 (slot re-centring), 2e12c24 (controller handover and
constraints), 5f39bfe (placement), d68e899 (testbench runs) and 75d6a40
(controller netlist simulation) hold the changes.

Slot re-centring
----------------

A slot restarted only on a change of its connection, size or service. When
its source STS-1 lost alignment, the receiver passed the bytes as unused,
the tributary stayed in NORM, and the slot went on reading its eight store
bytes under a valid pointer. When its add STS-1 was flushed, it read nothing
while the source was written. Both left the read pointer at the store's wrap
point, where every slip moved the V5 and set NDF, every NDF set the spacing
count to 0, and the justification that would re-centre the store never came.

The mend: a slot is served only while its source STS-1 is aligned at its
receiver, a two-bit count of the flushes of each add STS-1 is kept in the
slot state and restarts a slot that shows another count, and a VT SPE
position that finds a fill of 0 restarts its slot.

``test=recentre`` moves the J1 of every port A STS-1 1 to 38 bytes later
with its SPE content (7 on STS-1 0), and then that of every add-side STS-1,
with every slot connected at VT1.5 and all buses at 648 enables per 1,000
cycles. On the RTL of commit d13c588, before the mend::

  error: 3243.814 us cycle 389227: add slot 96 (group 24 vt 0): byte ad in a slot that must carry AIS (V byte 0, offset 40), its source's STS-1 is not aligned
  BENCH FAIL recentre: 72844 errors

With ``VT_GROUPS`` 56, in a copy with the instances edited, it failed with
65,062 errors and the same first line. On the mended RTL::

  recentre: case A: 336 restarts ended with an NDF
  recentre: case B: 336 restarts ended with an NDF
  BENCH PASS

The generator's unit bench gained a directed check of each rule. On the
unmended generator::

  error at cycle 501032: source sts-1 unaligned: 138 of 138 bytes of the main slot were not ais
  error at cycle 541032: source sts-1 aligned again: main slot sent no ais, so it did not restart
  error at cycle 586617: add sts-1 flushed: main slot sent no ais, so it did not restart
  error at cycle 624201: store run empty: main slot sent no ais, so it did not restart

With the fill rule removed alone, the slip of the fault shows again, one V5
move and one NDF in every multiframe (``slot 9: V5 moved to offset 9, then
pointer word 6c09``). The fixed add-side restart case of ``test=workload``
now expects every slot of columns 30 to 40 that was in service to restart,
and 11 of 11 do.

Controller handover
-------------------

Each controller drove its output multiplexer's select from test_mode and
scan_en directly. A rise of scan_en in the high phase of scan_clk gave every
core_clk and pkt_clk register an edge, and a fall cut the shift pulse. The
select now comes from a latch that is open while scan_clk is low.

``test=scan_handover`` moves scan_en at 11 offsets from 0.5 to 15.9 ns after
a scan_clk rise, both edges. Before the mend::

  error: 0.780 us cycle 94: scan_handover: pkt_out moved 0.500 ns after a scan_clk rise in shift, at the rise of scan_en, so a register took an edge that is no scan_clk edge
  BENCH FAIL scan_handover: 22 errors

After it::

  scan_handover: 11 handovers at offsets from 0.5 to 15.9 ns, 11 with both pulse pairs seen
  BENCH PASS

The controller's unit bench now moves scan_en within the budget and fails
any test-mode rise of the output away from scan_clk outside a capture. The
old controller fails it 24 times with five edges in a shift of four. The
netlist simulation with unit delays, with its triggers in the new window,
failed 50 times on the routed build of commit 28d651e (``runt high phase of
0.500 ns``, ``extra pulse at 420.500 ns during shift``) and passes on the
clock-tree build of the latch design.

Placement
---------

The new netlist stopped global placement in its routability-driven phase::

  [INFO GPL-0042] Number of overflowed tiles: 22989 (31.62%)
  [INFO GPL-1012] Total routability artificial inflation: 1123455.58 (+207.28%)
  [WARNING GPL-0323] Divergence detected between consecutive iterations
  [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

The same stop came with ``-max_phi_coef 1.04``, with
``-routability_use_grt``, with ``-routability_target_rc_metric 1.2`` and
with ``-disable_revert_if_diverge``. The controller change alone had placed,
at a weighted congestion of 1.24 to 2.13 that never reached the target.
Without the routability-driven phase the placement finishes, and the route
trial on it shows no overflow::

  Total          1719968        292481           17.01%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2649585 um

.. list-table:: After placement, ideal clocks (ns)
   :header-rows: 1

   * - Placement
     - core_clk setup
     - TNS
     - cell area (um2)
   * - routability-driven, controller change alone
     - -0.732
     - -8.743
     - 560,916
   * - timing-driven only, both mends
     - -0.188
     - -1.160
     - 559,982

Global route
------------

On that placement the first global route had no overflow, but the
incremental route of the nets that the first repair round changed did::

  [INFO GRT-0009] rerouting 56 nets.
  Metal4          522724        264499           50.60%             0 / 65523 / 196569
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Metal4's demand went from 66,694 to 264,499 for 56 nets. A full route of the
same repaired placement had no overflow at 21.02% use, so each repair round
now routes the design again in full (commit 1c13cd5).

Select latch timing in the layout
---------------------------------

The controller simulation with routed delays on the build of commit 1c13cd5
found the select moving before scan_clk had fallen at the multiplexer::

  FAIL slow u_core_occ/u_out_mux/u_cell S moves 0.210 ns before scan_clk falls at A1
  FAIL slow u_pkt_occ/u_out_mux/u_cell S moves 0.367 ns before scan_clk falls at A1
  FAIL slow u_pkt_occ/u_out_mux/u_cell X: extra pulse at 440.968 ns during shift

The tree had given each latch's NAND an earlier scan_clk branch than the
multiplexer, so at the return to shift a runt left on pkt_clk, and at the
entry to capture the last shift pulse was cut to 19.697 ns. The ECO stage
now connects each NAND to the net of its multiplexer's scan_clk input
(commit 43bcb65). The same run also showed three faults of the simulation's
own schedule, corrected in that commit: scan_en rose early after a late fall
and stayed low 62 ns, under the eight fast cycles that the interface asks
for; the last shift pulse, begun before scan_en fell, was counted as let
through; and a change at the very edge of scan_clk at the pin was judged
both ways.

Layout
------

The build of commit 43bcb65 on this machine at eight threads, against the
build of commit 28d651e that the previous head gave on the same machine.
Slack and hold are the flow's reports of the final database with extracted
parasitics; the sign-off run of the same build follows below.

.. list-table::
   :header-rows: 1

   * - Figure
     - 28d651e
     - 43bcb65
   * - core_clk setup, func and capture, slow corner (ns)
     - +0.379
     - +0.441
   * - pkt_clk setup (ns)
     - +1.685
     - +2.028
   * - hold, fast corner: func, shift, capture (ns)
     - +0.050, +0.050, +0.050
     - +0.050, +0.019, +0.023
   * - cells placed, of which buffers
     - 32,594, 7,098
     - 32,055, 6,278
   * - standard-cell area (um2)
     - 654,864
     - 646,378
   * - detailed-route wire length (um)
     - 3,344,082
     - 2,635,764

The shift hold of +0.019 ns is on a path that shift did not time before,
from ``cpu_wdata`` to ``u_cpu_if/hold_wdata``: with scan_en free the
functional inputs of the scan flip-flops are timed in shift too.

The scan_en budget
------------------

Shift mode leaves scan_en free. On the final database of the same build,
with the shift constraints and the extracted parasitics, scan_en's paths
give:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup, slow corner (ns)
     - Hold, fast corner (ns)
   * - scan enables of 5,694 flip-flops
     - +18.48
     - +0.51
   * - test enables of the clock gates
     - +17.20
     - +0.51 or more
   * - the two select latches, against the edge that opens them
     - +0.35 (core), +0.37 (pkt)
     - +1.17
   * - first stages of the controllers' synchronizers (40 ns bound)
     - +19.28
     - no hold relation

scan_en reaches each select latch before it opens, so no time is borrowed;
the latch closes only at the next scan_clk rise. On the build of 1c13cd5,
before the ECO stage moved the latches' NANDs onto the multiplexers' nets,
the latches opened earlier and scan_en arrived 0.69 ns into their
transparent phase. The flow's ECO stage read that borrowing as a setup slack
of 0.000 ns in the flow mode.

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` on the build of commit 43bcb65, in a
clone with the lock beside it, took 85 min::

  FAIL  clocks       25 of 27 items passed, 2957 s
        fail port_skew/shift/slow_1p08V_125C/scan_clk: 2.0342 ns (at most 1.2), u_core_occ/u_select_latch/u_cell/GATE at 0.7152, mean 2.749; 2 of 5626 port registers over
  PASS  gatesim      20 of 20 items passed, 4680 s
  PASS  mutants      2 of 2 items passed, 4886 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL khamsin_vtx (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, levels, record

With scan_en free in shift, the select latches are port registers, clocked
at their controllers ahead of the tree by design. Commit cf2fba5 lists them
under ``[[timing.offset]]``, and ``signoff run --only clocks`` on the same
build then gives ``PASS clocks 27 of 27``. Slack in the run: setup +0.441 ns
in func and capture, +0.227 ns in shift (scan_en to the core select latch,
against the edge that opens it), hold +0.017 ns (capture, fast corner,
``cpu_wdata[18]`` to ``u_cpu_if/hold_wdata[18]``). Power 60.249 mW, IR drop
0.25%, coverage 98.30% and 98.13%, mutants 28 of 30 and 17 of 20.

Of the own checks, the clock report failed: seven spare groups at the east
ends of the bands have no core_clk net within 200 um. The late-scan_en bad
case passed at 0.7 ns before a rise, since the latches take a change up to
0.544 ns before it, and moved to 0.1 ns (commit 16f890e); the late-select
bad case stopped before its simulation and the hand-off comparison stopped
on the latches' case analysis (commit 3e69da9). Run again on the same build,
all three passed, and the nine hand-off views compare within 1.5 ps. Every
other own check and bad case passed. The slowest gate-level run took
1,143 s (``test=pointer_events``, final netlist), and ``test=recentre`` up to
748 s.

Sign-off run of commit e9c73ce
------------------------------

Commit e9c73ce sets ``patience = 1.5`` in the sign-off configuration, and
its flow inputs equal those of 43bcb65, so the same build was signed off
again. ``make signoff`` in the same clone, with the lock beside it, ran the
whole command on that commit and every own check::

  PASS  clocks       27 of 27 items passed, 490 s
  PASS  lvs          11 of 11 items passed, 1388 s
  PASS  drc          3 of 3 items passed, 2657 s
  PASS  gatesim      20 of 20 items passed, 4160 s
  PASS  mutants      2 of 2 items passed, 4238 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 121 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS khamsin_vtx: 31 passed; not applicable: frozen, rebuilt, levels

The figures equal those of the run above: setup +0.441 ns in func and
capture and +0.227 ns in shift, hold +0.017 ns (capture, fast corner),
power 60.249 mW, IR drop 0.25% (3.03 mV), cell area 646,378 um2, coverage
98.30% and 98.13%, mutants 28 of 30 and 17 of 20 (survivors 2, 19, 100, 101
and 103). The record check compared the build against the rows that the
run above wrote, 17 of 17. The slowest gate-level run took 983 s of
processor time (``test=pointer_events`` on the final netlist, seed
``ones``), under the 1,800 s that the patience gives; ``test=recentre``
took up to 699 s.

``make signoff`` exited with status 2, on the clock report alone: the seven
spare groups at the east ends of the bands have no core_clk net within
200 um. Every other own check passed with its bad cases: clock paths, fast
clocking, the routed floorplan check, gate enables, buffer breakdown, the
controller pulses and scan flush through all eight chains (0 mismatches),
four-state reset, the controller simulation with routed delays (the select
moves 0.335 to 0.346 ns after scan_clk falls at the multiplexer, slow
corner), the hand-off views (nine corners and modes, largest output
difference 1.5 ps), the power table and the ten unit benches. The clock
report's distance column, added after the run (commit 85d1769) and run on
the same build, puts six of the seven groups 222 to 410 um from the nearest
cell of the function and ``spare_easta_7`` 112.7 um from it.

A CI rehearsal, ``.ci/run`` on a clone of e9c73ce with an empty home folder,
passed 10 of 10 in 956 s beside the sign-off run.
