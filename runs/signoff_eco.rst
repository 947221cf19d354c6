ECO stage and final sign-off run
================================

The routed database of the clean-checkout run (commit c0038c4,
``signoff_clean_checkout.rst``) still had three slew pins over the limit on one
net, and the flow's own report showed hold at -0.006 ns on three endpoints at
the fast corner, where sign-off read +0.009 ns. Stage 5_3_eco (``flow/eco.tcl``,
commit e5e139b) takes the routed database, extracts it per corner in a session
of its own, and repairs what misses, after which the changed nets are routed
again. A second pass repeats hold repair under the shift constraints, which time
the ports against scan_clk where the flow constraints use the functional clocks.

The stage ran at four threads on the routed database and took 38 minutes. A
second run of the same script with changed comments gave a byte-identical
database. That database was placed in the clean checkout's build, brought to
commit e5e139b, and ``make signoff SIGNOFF_ARGS=--record`` made the final stage,
the GDS, the whole ``signoff run`` and the project's own scripts from it.

.. code-block:: text

   flow mode, 5_2_route as routed:
   worst slack max 0.435
   worst slack min -0.006
   hold violations 3
   slew violations 3
   fanout violations 9
   89 cells added, 35960 locked
   188 nets changed
   [INFO ANT-0002] Found 11 net violations.
   [INFO ANT-0002] Found 2 net violations.
   [INFO ANT-0002] Found 0 net violations.
   flow mode, 5_3_eco after repair:
   worst slack max 0.171
   worst slack min 0.016
   slew violations 0
   fanout violations 1
   shift mode: nothing misses, the database is saved unchanged

The fanout count here is the timer's, which counts antenna diodes as loads. The
one net left (``fanout15635/X``, 12 loads, 8 of them diodes) is within the limit
as sign-off counts it.

The ECO cost setup. Its worst path now runs through ``fanout15632``, a
``sg13g2_buf_1`` that electrical repair added to split the fanout of
``u_interp_b/write_trib_q[5]``. Routed, it drives 580 um of wire with 0.248 pF,
less than half of which the placement estimate in the ECO session had seen, so
the slack fell from +0.435 to +0.171 ns.

.. code-block:: text

   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 48 s
   PASS  placement    3 of 3 items passed, 124 s
   PASS  grid         7 of 7 items passed, 156 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  antenna      1 of 1 items passed, 170 s
   PASS  crossings    9 of 9 items passed, 190 s
   PASS  parasitics   3 of 3 items passed, 202 s
   FAIL  electrical   28 of 29 items passed, 207 s
           fail pending/*: nothing fails under the pending row khamsin_vtx:electrical:*: remove the row
   PASS  bench        14 of 14 items passed, 207 s
           note: the runs took 101 s in all; over 40 s makes gatesim and mutants slow
   PASS  macros       11 of 11 items passed, 208 s
   PASS  slack        57 of 57 items passed, 215 s
   PASS  corners      15 of 15 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 229 s
   PASS  clocks       27 of 27 items passed, 573 s
   PASS  constrained  26 of 26 items passed, 574 s
   PASS  exceptions   3 of 3 items passed, 574 s
   PASS  sdc          32 of 32 items passed, 664 s
   PASS  routing      6 of 6 items passed, 864 s
   PASS  power        6 of 6 items passed, 1194 s
   PASS  gatesim      16 of 16 items passed, 1291 s
   PASS  ir           2 of 2 items passed, 1357 s
   PASS  lvs          11 of 11 items passed, 1577 s
   PASS  rtl          6 of 6 items passed, 1593 s
   PASS  mutants      2 of 2 items passed, 1677 s
   PASS  drc          3 of 3 items passed, 4348 s
   PASS  goals        1 of 1 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row khamsin_vtx:record:run: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL khamsin_vtx (not signed off): 27 passed; failed: electrical, record; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean checkout run
     - After the ECO stage
   * - Setup slack, slow corner
     - +0.435 ns
     - +0.171 ns (func and capture)
   * - Hold slack, fast corner
     - +0.009 ns
     - +0.011 ns (shift), +0.022 ns (capture), +0.028 ns (func)
   * - Slew, capacitance, fanout misses
     - 3, 0, 0
     - 0, 0, 0
   * - Placed cells, utilization
     - 35,967, 55.5%
     - 36,078, 55.5%
   * - Power, IR drop
     - 81.98 mW, 0.109%
     - 81.96 mW, 0.094%

Both failing checks failed only on a pending row. The ECO stage had emptied
the electrical row, and the record row was filled by this run, which wrote
``runs/signoff.csv``. Both rows were removed after the run. The verdict is
therefore not SIGNOFF PASS, and no whole run has been made with the rows as
they now stand.

The project's own scripts ran on the final layout and netlist:

.. code-block:: text

   floorplan check passed          core 2354.4 x 1572.5 um, utilization 55.5%, aspect 1.497, die 2374.6 x 1595.2 um
   clock path check passed
   controller_pulses: PASS
   four_state_reset: PASS          scan_out: known in every sample
   scan_flush: PASS                887/888/887/888/887/888 core, 146 pkt, 91 reg flip-flops, 0 mismatches
   FAIL u_stat_a/u_mem/A_CLK: core_clk arrives 0.023 ns after its earliest capture flop
   FAIL u_stat_a/u_mem/B_CLK: core_clk arrives 0.023 ns after its earliest capture flop

The clock report at the slow corner gives core_clk 2.440 to 2.906 ns (skew
0.466 ns) and pkt_clk 1.818 to 1.926 ns (skew 0.108 ns), with the same skews
under scan_clk in shift. The SRAM ``u_stat_a`` is still clocked 0.023 ns after
the earliest of its 16 capture flops, as before the ECO stage, which does not
touch the clock tree. Review finding R12 stays open. The bad case of each own
check failed for its own reason.

Five mutants survive (2, 20 and 23 of the full draw, 98 and 102 of the control
draw). The README gives the reason read from the design for each.
