Whole sign-off run from a clean checkout
========================================

``make signoff THREADS=8`` ran on a fresh clone of commit c0038c4, which holds
the J1 flag of the alignment rule in the RTL, chain ends on flip-flops with a
reset, twin root buffers on the small trees, corner-scaled wire estimates and
wider repair margins. It took the design from synthesis to GDS in 45 minutes
(detailed routing 20 of them) and then ran the whole ``signoff run`` and the
project's own scripts. The DRC deck took 79 minutes, on a machine shared with
other runs.

The bench of that commit still followed the old alignment rule, so every check
that runs the bench failed there (bench, coverage, goals and the mutant draw
on the RTL, gatesim, power and IR on the netlists). The race-free bench with
the new rule (commit 0fe0f74) was then run on the same database with
``--only`` runs, whose lines are given below the whole run's.

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  bench        0 of 8 items passed
   PASS  crossings    9 of 9 items passed
   OPEN  electrical   25 of 28 items passed
   PASS  macros       11 of 11 items passed
   FAIL  slack        57 of 59 items passed
           fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
           fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row ...: remove the row
   PASS  clocks       27 of 27 items passed
   PASS  constrained  26 of 26 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          32 of 32 items passed
   PASS  routing      6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 4757 s

   (commit 0fe0f74, same database)
   PASS  bench        14 of 14 items passed      note: the runs took 95 s in all
   PASS  coverage     3 of 3 items passed
   FAIL  mutants      2 of 3 items passed        fail pending/*: nothing fails under the pending row
   FAIL  gatesim      16 of 17 items passed      fail pending/*: nothing fails under the pending row
   FAIL  power        6 of 7 items passed        fail pending/run: nothing fails under the pending row
   FAIL  ir           2 of 3 items passed        fail pending/run: nothing fails under the pending row

The FAIL lines of the later runs are the pending rows that no longer cover a
miss. They were removed after these runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole run
     - This run
   * - Die
     - 2372.64 x 1591.38 um
     - 2374.56 x 1595.16 um (3.788 mm2)
   * - Core
     - 2352.48 x 1568.70 um
     - 2354.40 x 1572.48 um (3.702 mm2)
   * - Placed cells, cell area, utilization
     - 35,489, 663,882 um2, 55.4%
     - 35,967 (7,210 buffers), 671,528 um2, 55.5%
   * - Setup slack, slow corner
     - -0.088 ns
     - +0.435 ns (func and capture), +3.076 ns (shift)
   * - Hold slack, fast corner
     - -0.021 ns (shift)
     - +0.009 ns (every mode)
   * - Port skew
     - 0.220 ns
     - 0.158 ns
   * - Slew, capacitance, fanout misses
     - 16, 21, 2
     - 3 pins on one net, 0, 0
   * - Power (workload, typical corner), IR drop
     - not run
     - 81.98 mW (clock 30.80 mW, SRAMs 15.42 mW), 0.109% (1.31 mV on VSS)
   * - Lines and branches covered, mutants caught
     - 97.5%, 97.5%, 27 of 30 and 17 of 20
     - 97.6%, 97.3%, 27 of 30 and 17 of 20

Between the two runs the flow gained corner-scaled wire estimates, repair
margins of 40% on slew and 35% on capacitance, and scan_clk trees balanced with
buffers in place of delay cells. Setup now passes by 0.435 ns and hold in shift
by 0.009 ns. Which of these changes closed the generator path (-0.088 ns
before) and the held register-port words in shift (-0.021 ns before) was not
isolated.

The three slew misses are the D pin of ``u_interp_b/write_lanes_q[0]`` and the
antenna diode ``ANTENNA_1`` on the same net, at 2.521 ns against 2.507 ns at
the slow corner. The diode came from antenna repair at global route, after the
last repair of slews.

The project's own scripts ran on the final layout and netlist of this run:

.. code-block:: text

   controller_pulses: PASS
   four_state_reset: PASS
   scan_flush: PASS   8 chains, 887/888/887/888/887/888 core, 146 pkt, 91 reg flip-flops, 0 mismatches
   clock path check passed
   FAIL u_stat_a/u_mem/A_CLK: core_clk arrives 0.023 ns after its earliest capture flop
   FAIL u_stat_a/u_mem/B_CLK: core_clk arrives 0.023 ns after its earliest capture flop

The clock report gives core_clk 2.440 to 2.953 ns (skew 0.514 ns) and pkt_clk
1.826 to 1.937 ns (skew 0.112 ns) at the slow corner in func mode. One SRAM,
``u_stat_a``, is clocked 0.023 ns after the earliest of its 16 capture flops,
so review finding R12 is still not met. The bad cases of every own check
failed for their own reasons.

Not done in this run: the recorded figures file, because the whole run did not
pass.
