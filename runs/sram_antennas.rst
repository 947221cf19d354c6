SRAM antenna diodes and spare clock taps
========================================

The layout of the build of commit 2ac7a5a had two faults that its sign-off
run did not show, and ``make signoff`` exited 2 on it:

- On its GDS, a stricter copy of the kit's antenna deck (the kit's deck with
  three edits, now ``make antenna-strict``) found three read-address nets
  of ``u_es_lo_b``'s SRAM over the kit's limit of 200: ``B_ADDR[6]`` at 249,
  ``B_ADDR[8]`` at 240 and ``B_ADDR[5]`` at 231, each on Metal4. That build
  was no longer on the machine, so this measurement was not repeated here.
- The own clock report failed for seven spare groups at the east ends of
  the bands (``spare_easta_7``, ``spare_eastb_6`` and ``_7``,
  ``spare_north_11`` and ``_12``, ``spare_south_11`` and ``_12``), which
  had no core_clk net within 200 um.

This record covers the build of the flow of commit 1635311 (later commits
change no flow file), made in the working checkout from an empty build
folder, from synthesis, at eight threads: synthesis to placement in one
``make``, the clock tree and repair stages in a second, global routing to
GDS in a third, and the ECO stage to GDS again in a fourth after commit
1635311 changed that stage. The placement is that of the build of 2ac7a5a
(the same netlist; no placement input changed).

Causes
------

Antennas. The router's checker, which sign-off's antenna check runs, counts
a driver or diode on a net whatever metal joins it, and the kit's deck
passes a gate once any diode is on its net. A gate is protected while a
layer is etched only by a diode or driver that this layer or a lower one
joins to it. A read-address net whose route climbs to Metal5 between its
driver and the SRAM leaves the SRAM's gate alone with the net's Metal4
while Metal4 is etched. The SRAM's own wire adds to it: its view gives the
address pins a cumulative ratio of 9.4 to 82.4 inside the macro
(ANTENNAMAXAREACAR), the other inputs 4.4 to 23.6.

Clock room. The placement leaves the east ends of the bands without logic,
so no leaf net or net one level above the leaves has a pin within 200 um of
those groups, and the tree's room step, which splits an existing net, had
nothing near to split.

Changes
-------

- Commit 90eded7, ``flow/clock_tree.tcl``: where neither a net one level
  above the leaves nor a leaf net comes within 200 um of a group, the
  nearest net one level above the leaves with room for two more loads gets
  a tap, an ``sg13g2_buf_8`` with its output open, 160 um from the group on
  the way to that net. Another group counts a tap only within 160 um. A tap
  is neither a net nor a sink of the tree.
- Commits f10f195 and ead86cf, ``flow/sram_diodes.tcl``: an
  ``sg13g2_antennanp`` in the row beside each SRAM input of the function
  whose estimated ratio exceeds 160 (the pin's own ratio plus twice the
  net's half-perimeter of 0.2 um wire over its gate area) and that has no
  diode within 30 um. The global route stage places them once its repair is
  done and routes again in full; the ECO stage places any missing ones at
  the start of each change.
- Commits 13b4f92 and 3b0f200: the own check ``make antenna-strict`` on the
  final GDS, in ``make signoff``, with its bad case in continuous
  integration.
- Commit 1635311, ``flow/eco.tcl``: the ECO's electrical repair takes the
  diodes off their nets, so that fanout is counted as sign-off counts it,
  and so did not see their capacitance. After each repair, the driver of a
  pin that breaks the slew limit with the diodes back is sized up one step.

A first try placed the diodes before the repair rounds of global routing.
Repair counts a diode as a load, and 25 of the 433 diodes ended up ahead of
buffers that repair put in front of their pins; 232 functional SRAM inputs
then had no diode, six of them on nets of 314 to 439 um half-perimeter
(probe of that run's ``5_1_grt``). That run was stopped in detailed routing
and the placement moved after repair (commit ead86cf). The sign-off run
on the build of ead86cf (release mode, stopped once the electrical check
had failed) gave::

  FAIL  electrical   25 of 28 items passed, 263 s
        fail slew/func/slow_1p08V_125C: 4 pins over; worst u_es_lo_a/u_mem/A_BM[13] 0.6475 ns (at most 0.5952), u_es_lo_a/u_mem/A_BM[14] 0.6475 ns (at most 0.5952)

A byte mask of ``u_es_lo_a`` is driven by one ``sg13g2_inv_1`` into three
SRAM pins, a buffer and two diodes; the fourth pin was
``u_stat_b/u_mem/A_DIN[9]``. The flow's own report had listed the four
since the route stage. With commit 1635311 the ECO stage sized
``_33743_`` to ``sg13g2_inv_2`` and ``_31589_`` to ``sg13g2_nor2_2`` and
reported no slew miss from its first repair on.

Clock tree stage
----------------

From ``build/flow/logs/4_1_cts.log``::

  spare_easta_7: no clock net within 200 um, tap easta_7_room_tap_0 at 2257 1148 um on clknet_5_31_0_core_spine_1_out, whose nearest pin is 373 um away
  spare_eastb_7: no clock net within 200 um, tap eastb_7_room_tap_0 at 2128 231 um on clknet_4_10__leaf_core_south_2_out, whose nearest pin is 455 um away
  spare_north_12: no clock net within 200 um, tap north_12_room_tap_0 at 2113 1444 um on clknet_3_5_0_core_north_2_out, whose nearest pin is 674 um away
  spare_south_12: no clock net within 200 um, tap south_12_room_tap_0 at 2154 203 um on clknet_4_10__leaf_core_south_2_out, whose nearest pin is 198 um away
  room for spare clock cells: 5 nets split, 4 taps
  core_clk: 5849 sinks, 2.205 to 2.591 ns, mean 2.411 ns

``spare_south_12``'s nearest pin is ``eastb_7``'s tap, so its own tap hangs
on the same net. ``spare_eastb_6``, ``spare_north_11`` and ``spare_south_11``
lie within 160 um of a tap and got none. The tap of ``easta_7`` was
legalized to 2257.4, 1186.9 um.

Global route stage
------------------

From ``build/flow/logs/5_1_grt.log`` (slack on global-route estimates, ns;
the worst setup path after the rounds is the scan_en path to the core select
latch, which borrows time)::

  global route:                        worst slack max -5.303  tns -856.598  worst slack min -0.124
  repaired on global route, round 0:   worst slack max -0.846  tns  -25.068  worst slack min -0.157
  repaired on global route, round 1:   worst slack max  0.000  tns    0.000  worst slack min  0.047
  SRAM input diodes: 377 added, 216 functional inputs without one within 160.0 by estimate
  SRAM input diodes placed and routed: worst slack max  0.000  tns    0.000  worst slack min  0.066
  [INFO GRT-0015] Inserted 94 diodes.
  [INFO GRT-0015] Inserted 11 diodes.

A probe that routed the repair stage's database globally with the same
settings (six threads) found its worst paths on the reset fan-out buffers
of placement, ``sg13g2_buf_1`` driving up to 0.45 pF (-2.538 ns, recovery),
which electrical repair takes up in the first round. The ECO stage added
one SRAM diode; the longest net into an SRAM input without a diode has a
half-perimeter of 74 um in the final layout.

Final layout
------------

``build/flow/reports/6_final/size.rpt`` and the flow's timing summaries
(extracted parasitics, slow corner setup, fast corner hold)::

  cells 32413, of which buffers 6179
  cell area 654421 um2, macro area 1382164 um2
  func:    core_clk setup +0.436, hold +0.051; pkt_clk +1.995 / +0.094; reg_clk +6.884 / +0.121
  capture: core_clk +0.436 / +0.051; scan_clk +22.381 / +0.029
  shift:   scan_clk +0.469 / +0.049

Diodes: 543 ``sg13g2_antennanp`` (2,956 um2), of which 378 at SRAM inputs
and 165 from the router's repair. The router's checker finds no violation
after the ECO stage.

Strict antenna check on ``6_final.gds`` (8 min at four threads, in
``make signoff``; the build of ead86cf gave the same eight markers)::

  strict antenna deck: 31 rules, 8 markers
  NOTE Ant.b_Metal4 ratio 200.18 at (1278.08, 371.60) um in _25365_ (sg13g2_a221oi_1): over the kit's 200, within 220, stands
  ...
  0 markers over 220 or without a ratio, 8 from 200 to 220
  strict antenna check passed

The eight markers are the two gate polygons of one input of ``_25365_``, on
Metal4 and the layers above; its Metal4 alone gives 198.27 of the 200.18.
No marker lies at an SRAM.

Own clock report, func mode (``build/flow/reports/clock_func.rpt``)::

  core                 core_clk    5407     2.158     2.486     2.780     0.622       3.0       0.7
  packet               pkt_clk      146     1.911     1.954     2.030     0.119       2.7       0.5
  group                    region         x_um     y_um  leaf_nets  above_nets  nearest_cell_um
  spare_easta_7            easta        2282.2   1307.9          0           1            122.4
  spare_eastb_6            eastb        2124.2    279.7          0           1             77.6
  spare_eastb_7            eastb        2282.2    279.7          0           1             43.5
  spare_north_11           north        2067.1   1504.4          0           1            264.7
  spare_north_12           north        2263.0   1504.4          0           1            315.8
  spare_south_11           south        2067.1     86.9          0           1             94.7
  spare_south_12           south        2263.0     86.9          0           1            119.8
  clock report passed

(from ``make signoff``, with the report as it stands at commit 3b0f200,
which leaves the taps out of nearest_cell_um.)
The SRAM clock pins arrive 0.132 to 0.203 ns ahead of their capture
flip-flops.

.. image:: sram_antennas.png
   :alt: Routed layout of the build of the flow of commit 1635311

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on this build, in the working
checkout with an empty home folder, the lock beside it and eight jobs, took
86 min and exited 0 (``build/flow/logs/signoff.log``)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  antenna      1 of 1 items passed, 39 s
  PASS  electrical   28 of 28 items passed, 137 s
  PASS  slack        57 of 57 items passed, 140 s
  PASS  clocks       27 of 27 items passed, 357 s
  PASS  lvs          11 of 11 items passed, 451 s
  PASS  drc          3 of 3 items passed, 2243 s
  PASS  power        6 of 6 items passed, 2979 s
  PASS  ir           2 of 2 items passed, 3139 s
  PASS  gatesim      22 of 22 items passed, 4514 s
  PASS  mutants      2 of 2 items passed, 4892 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       15 figures were written to runs/signoff.csv, not compared
  figures: ... cell_area_um2=6.5442e+05 wire_length_um=2.7433e+06 power_mw=61.423 period_ns=8.333 setup_slack_ns=0.29433 hold_slack_ns=0.02926 ...
  SIGNOFF PASS khamsin_vtx: 30 passed; not applicable: frozen, rebuilt, levels, record

(The lines of the other checks, all PASS, are left out.)
The worst setup slack over the modes is +0.294 ns, in shift; hold +0.029
ns. IR drop 0.17% (2.03 mV on VSS); coverage 98.30% of lines and 98.14% of
branches; mutants 28 of 30 and 17 of 20, survivors 2, 20, 100, 101 and 103,
as before. The bench runs took 147 s against the aim of 40 s. Beside the
command, the own checks (clock report in every mode, clock paths, the
routed floorplan, fast clocking, buffer breakdown, gate enables, worst
enable slack +1.918 ns, strict antenna check), every bad case, the netlist
simulations, the controller timing with delays, the hand-off views (largest
output difference 1.5 ps) and the ten unit benches passed.

The run was made with ``--record``, which renews ``runs/signoff.csv`` and
compares nothing, because the worst setup slack moved from 0 ns (the scan_en
path to the core select latch, with time borrowed, on the build of 2ac7a5a)
to +0.294 ns, more than the record's tolerance of 0.167 ns. No release-mode
run was made on this build, and none from a fresh clone.
