Release 1.3: area recovery and spare cells, first build
========================================================

Release 1.3 builds release 1.2's function anew in release 1.1's outline. The
re-alignment fix is part of ``rtl/``, the ties are shared, the placement
keeps no buffers of its own, the clock tree's leaves are sized to their
loads, and a field of spare cells stands on a grid over every standard-cell
region. This record covers the builds of commits ba5d0bf and 4e567cd on this
machine at eight threads, and the sign-off run of the last of them
(``make VARIANT=room signoff``, without ``--record``). The release run has
not been made.

Tied loads of release 1.2
-------------------------

Counted on release 1.2's final database by the buffer breakdown. Every tied
pin had a tie cell of its own, from ``repair_tie_fanout`` at the floorplan.

.. list-table::
   :header-rows: 1

   * - Load
     - Pins
   * - ``RESET_B`` of ``sg13g2_sdfrbpq_1`` and ``_2`` (registers without a reset)
     - 2,765
   * - other flip-flop pins (``D``)
     - 6
   * - SRAM pins: BIST inputs
     - 1,432
   * - SRAM pins: read port's write data and mask, enables, ``A_DLY`` and ``B_DLY``
     - 782
   * - clock gate ``SCE``
     - 2
   * - total, on 4,987 ties
     - 4,987

From this count the plan expected about 650 ties. Sharing at most eight
loads a tie within a 50 um box gives 782 (261 low, 521 high), 6.38 loads a
tie on average and 565 ties with eight. The SRAM pins take 8 a tie along the
pin edge. The cell loads of sparse registers leave 104 ties with a single
load, which is why the count lies above the estimate. The spare groups add
five ties each (350).

Placement-repair buffers
------------------------

Release 1.2's 3,747 buffers named ``place<n>`` came from timing-driven
global placement, which kept the buffers of its virtual repair. The log of
release 1.1's placement shows where::

  [INFO GPL-0101]    Iter: 1, overflow: 0.532, keep resizer changes at: 1, HPWL: 921587474
  [INFO RSZ-0038] Inserted 2406 buffers in 946 nets.
  [INFO GPL-0101]    Iter: 4396, overflow: 0.192, keep resizer changes at: 1, HPWL: 2674172488
  [INFO RSZ-0038] Inserted 272 buffers in 262 nets.

Each buffer was traced up to the net it serves. The tree below that net
gives the sinks, the buffers, the fanout minimum of ceil((n - 8) / 7) and
the span of the sinks.

.. list-table:: Release 1.2's placement-repair buffers by class
   :header-rows: 1

   * - Class
     - Trees
     - Buffers
     - Fanout minimum
     - Median sinks
     - Median span
     - Cause
     - Fix
   * - wire (8 sinks or fewer)
     - 1,342
     - 1,532
     - 0
     - 2
     - 7 um
     - buffered at an overflow of 0.53, when the cells were still far apart
     - the placer keeps no buffers (``-keep_resize_below_overflow 0``)
   * - fanout
     - 555
     - 1,694
     - 1,482
     - 14
     - 259 um
     - the kit's fanout limit of 8
     - none needed; electrical repair builds the same trees on the placed netlist
   * - fanout and wire
     - 67
     - 521
     - 294
     - 24
     - 1,397 um
     - loads spread over 1.4 to 3.0 mm (resets, configuration fan-out)
     - kept; the wire needs its repeaters

The synthesized netlist's own 1,826 ``sg13g2_buf_1`` were never placed: the
scan stage removes them (``remove_buffers``) before repair builds its trees,
as it has since release 1.0, so that class had nothing left to fix. No
register was duplicated.

Electrical repair at detailed placement now buffers the placed netlist:
2,785 buffers in 1,016 nets, against 3,747 kept placement buffers and 37
electrical repair buffers in release 1.1's placement. At the final layout
the repair buffers of every stage take 37,883 um2 against 43,404 um2 in
release 1.2.

Clock tree
----------

The tree builder takes ``sg13g2_buf_16`` for nearly every stage, the leaves
too. A leaf drives six flip-flops within 100 um and at most two SRAM clock
pins later. The flow now gives the 760 leaf buffers that drive flip-flops
only an ``sg13g2_buf_8``. On release 1.2's repaired tree the swap moved the
latest core sink by 5 ps on placement estimates, and ``sg13g2_buf_4`` moved
it by 72 ps, so the eight-drive buffer was taken. The tree's area fell from
72,975 to 58,406 um2.

The first build's clock report found spare group ``spare_north_12``
without a net one level above the leaves with room within 200 um: every
such net nearby was a full bank-clock net of the add queue. The tree now
splits the nearest full net there by a twin of its driver, which takes the
four loads nearest the group::

  spare_north_12: clkbuf_0_u_add_queue\/g_bank\[0\].bank_clk_twin_8_out split, 4 loads to north_12_room_twin_0_out
  room for spare clock cells: 1 nets split

Spare groups
------------

70 groups, the fewest that keep a pitch of at most 200 um and a reach of
150 um in each row region: twelve in each band, 24 in the spine, seven in
each east area and eight in the channels. The plan estimated about 55; the
bands (151 um high) and the spine (302 um) each take whole rows of groups at
that pitch. Every standard cell of the placed design lies within 142.5 um of
a group. The field takes 15,431 um2 (four ties low and one high in each
group, since 29 tied-low inputs at eight a tie need four). Every group has
at least one net above the leaves with room within 200 um on the routed
layout (``spare_eastb_7`` has one, ``spare_north_12`` two).

.. image:: release_1.3.png

The picture is the routed layout of the build, each spare group marked at
its flip-flop (``make spares-picture``).

Builds
------

.. list-table::
   :header-rows: 1

   * - Build
     - Cell area
     - func setup
     - Hold (fast)
     - Core insertion, skew
     - Note
   * - ties, spares, no kept placement buffers
     - 666,141 um2
     - +0.399 ns
     - \-
     - 2.910 ns, 0.485 ns
     - over the area goal; ``spare_north_12`` without room
   * - and leaf buffers sized
     - 650,593 um2
     - +0.415 ns
     - +0.029 ns
     - \-
     - ``spare_north_12`` without room
   * - and room split near ``spare_north_12`` (commit 4e567cd)
     - 650,314 um2
     - +0.370 ns
     - +0.032 ns
     - 2.869 ns, 0.487 ns
     - setup under +0.40 ns; runt in the controller simulation
   * - and the scan select placed with the core controller (commit 28d651e)
     - 654,864 um2
     - +0.379 ns
     - +0.050 ns
     - 2.863 ns, 0.506 ns
     - setup under +0.40 ns; area 136 um2 under the goal

The setup figures come from the flow's final report with extracted
parasitics at the slow corner. The last build misses the +0.40 ns that
func and capture must keep. Its worst path starts at
``u_interp_b/write_trib_q[5]`` with a hold delay cell of 0.71 ns on its
first net and ends at ``u_es_hi_b/u_mem/A_MEN``; the ECO stage's two rounds
of sizing on extracted wires reached +0.390 ns before the shift pass. This
stays open.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (release run of 0a34cfe)
     - Release 1.3 build of 4e567cd
   * - ties
     - 4,987 cells, 36,194 um2
     - 782 cells and 350 in spare groups, 5,675 um2 for the function
   * - repair buffers (placement, electrical, setup)
     - 4,246 cells, 43,404 um2
     - 3,445 cells, 37,883 um2
   * - clock tree buffers and delay cells
     - 72,975 um2
     - 58,406 um2
   * - hold delay cells
     - 786, 12,835 um2
     - 978, 15,999 um2
   * - spare cells
     - none
     - 1,225 cells in 70 groups, 15,431 um2
   * - other logic
     - 516,344 um2
     - 516,919 um2
   * - standard-cell area (goal at most 655,000 um2)
     - 681,752 um2
     - 650,314 um2
   * - setup, slow corner, func and capture
     - +0.530 ns
     - +0.370 ns (flow report)
   * - hold, fast corner
     - +0.024 ns
     - +0.032 ns (scan_clk, capture, flow report)
   * - core_clk insertion, skew
     - 2.854 ns, 0.479 ns
     - 2.869 ns, 0.487 ns
   * - pkt_clk insertion, skew
     - 2.158 ns, 0.111 ns
     - 2.160 ns, 0.163 ns
   * - SRAM clock pins ahead of their capture flops
     - 0.077 to 0.201 ns
     - 0.116 to 0.253 ns

Sign-off run
------------

``make VARIANT=room signoff`` on the build of commit 4e567cd (the build
folder's name is its only difference from ``make signoff``), without
``--record``. The command's last line::

  SIGNOFF FAIL khamsin_vtx (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Every check passed but the record, which compares with release 1.1's rows
and fails on the four figures that a new implementation moves::

  fail cell_area_um2: 6.5031e+05, recorded as 6.7594e+05 (within 1.35e+04)
  fail excepted_endpoints: 12236, recorded as 12054 (within 0.02)
  fail power_mw: 61.988, recorded as 64.011 (within 1.28)
  fail wire_length_um: 3.4576e+06, recorded as 3.3041e+06 (within 6.61e+04)

The goals passed 5 of 5, among them ``cell_area_um2`` (650,314 um2, at most
655,000) and ``power_mw`` (61.988 mW, at most 75.0). Further figures of the
run: structure 6 of 6 and equivalence 6 of 6 with the spare cells in place,
electrical 28 of 28, DRC 0 markers (density not checked), LVS clean, static
IR drop 0.17% (2.0 mV), coverage 98.27% of lines and 98.09% of branches,
mutants 29 of 30 and 17 of 20 with survivors 2, 99, 100 and 102 as in
release 1.2, the field-high fault caught by ``test=realign``, and 31,991
placed cells. The gate-level runs took at most 813.6 s of processor time
each (``test=pointer_events`` on the final netlist), against 972 s in
release 1.2's release run and the command's limit of 1,200 s.

The own scripts beside it:

- passed: the clock report in every mode, the floorplan check of the routed
  layout, the buffer breakdown, four-state reset, controller pulses with
  unit delays, the power table (clock tree 20.36 mW, spare cells 0.000 mW),
  the unit benches (10 of 10) and the hand-off views in nine corners and
  modes (largest output difference 2.8 ps), and every bad case;
- failed on the spare flops and clock gates, which they did not yet leave
  out: clock paths, fast-domain clocking, gate enables and the scan flush.
  Each was fixed (commits 0247279 and bfdc971) and run again by hand on
  this build's final layout, where each passes (gate enables +1.508 ns,
  the scan flush with 0 mismatches on all eight chains);
- failed: controller pulses with routed delays, at the slow corner::

    FAIL slow u_core_occ/u_out_mux/u_cell X: trigger 17 lets a scan_clk pulse of 0.517 ns through at 3740.866 ns

  scan_en reaches the core controller's select 3.000 ns after its pin,
  against 1.054 ns in release 1.2. Synthesis merged the two controllers'
  scan selects (``test_mode & scan_en``) into one NAND2 and inverter outside
  both, and without the kept placement buffers global placement set that
  gate at (1,540, 766) um in the spine, between the two controllers, where
  release 1.2 had it beside the core controller at (1,534, 68) um. Commit
  28d651e adds the gate to the core controller's placement guide. In a build
  of that flow the gate stands at (1,539, 41) um after detailed placement;
  its routed check has not been made.

Build of commit 28d651e
-----------------------

The flow of commit 28d651e was built from global placement on (its earlier
stages equal those of 4e567cd) and checked by hand, without a sign-off run.
The scan select gate stands at (1,539, 41) um. The controller simulation
with routed delays passes at both corners::

  scan_en reaches the select 1.603 ns (fall) and 1.844 ns (rise) after the pin, ...
  controller_sdf: PASS

The clock report in func mode passes (core_clk 2.863 ns latest, skew 0.506
ns; pkt_clk 2.134 ns, skew 0.213 ns; every spare group with room). The
flow's final report gives core_clk setup +0.379 ns and hold +0.050 ns at
the fast corner. Its standard-cell area is 654,864 um2, 136 um2 under the
goal: the new route added 4,550 um2 of buffers over the build of 4e567cd,
so the margin does not survive a route that differs by that much.

What was not done: the sign-off run of the build of 28d651e, the record run
(``--record``) and the release run.
