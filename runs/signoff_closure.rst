Closure run
===========

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
dc4c4b2, with every stage at the eight threads that the Makefile pins and an
empty pending list. It took the design from synthesis to GDS in 106 minutes,
of which detailed routing took 25 and the ECO stage 44, with another whole
run and a continuous-integration rehearsal beside it on the same machine.
The target then ran the whole ``signoff run`` (79 minutes) and beside it the
project's own checks with their bad cases, the netlist simulations, the
controller simulations with routed delays and the hand-off views with their
validation. Every one of them passed, and every bad case failed for its own
reason. The make target ended with status 0.

The command's lines, in the order the checks ended, but for the lock check,
which was not applicable in the clone, since it has no locked files beside
it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  placement    3 of 3 items passed, 96 s
   PASS  antenna      1 of 1 items passed, 141 s
   PASS  grid         7 of 7 items passed, 427 s
   PASS  bench        13 of 13 items passed, 427 s
   PASS  equiv        6 of 6 items passed, 428 s
   PASS  parasitics   3 of 3 items passed, 521 s
   PASS  electrical   28 of 28 items passed, 521 s
   PASS  coverage     3 of 3 items passed, 527 s
   PASS  slack        57 of 57 items passed, 536 s
   PASS  corners      15 of 15 items passed, 539 s
   PASS  routing      6 of 6 items passed, 647 s
   PASS  crossings    9 of 9 items passed, 678 s
   PASS  exceptions   3 of 3 items passed, 857 s
   PASS  clocks       27 of 27 items passed, 858 s
   PASS  constrained  26 of 26 items passed, 858 s
   PASS  sdc          32 of 32 items passed, 860 s
   PASS  lvs          11 of 11 items passed, 1469 s
   PASS  macros       11 of 11 items passed, 1551 s
   PASS  power        6 of 6 items passed, 1853 s
   PASS  ir           2 of 2 items passed, 2158 s
   PASS  gatesim      14 of 14 items passed, 2429 s
   PASS  rtl          6 of 6 items passed, 2614 s
   PASS  mutants      2 of 2 items passed, 3715 s
   PASS  drc          3 of 3 items passed, 4696 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS khamsin_vtx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The mutant draw of this commit left survivors 2, 20 and 98. Survivor 20 is
caught by the restart-and-flush case of test=workload from commit 8c3e0b4
onwards, which this run does not contain.

Worst paths
-----------

.. list-table:: Worst setup and hold paths per mode (sign-off, extracted, 5% derate)
   :header-rows: 1

   * - Mode
     - Check
     - Slack (ns)
     - Path
   * - func
     - setup, slow
     - +0.205
     - ``u_gen/a_rd_addr[4]$_DFF_PN0_/Q to u_stat_a/u_mem/A_DIN[3]``
   * - func
     - hold, fast
     - +0.037
     - ``pkt_in[12] to u_pkt_pipe/stage1_q[12]$_DFF_PN0_/D``
   * - shift
     - setup, slow
     - +6.643
     - ``u_pkt_occ/u_scan_en_sync/q$_DFF_PN0_/Q to u_pkt_occ/scan_en_last_q$_DFF_PN0_/D``
   * - shift
     - hold, slow
     - +0.020
     - ``cpu_wdata[7] to u_cpu_if/hold_wdata[7]$_DFFE_PP_/D``
   * - shift
     - hold, fast
     - +0.024
     - ``cpu_we to u_cpu_if/hold_we$_DFFE_PP_/D``
   * - capture
     - setup, slow
     - +0.205
     - ``u_gen/a_rd_addr[4]$_DFF_PN0_/Q to u_stat_a/u_mem/A_DIN[3]``
   * - capture
     - hold, fast
     - +0.022
     - ``cpu_we to u_cpu_if/hold_we$_DFFE_PP_/D``

The flow's own report of the final database gives pkt_clk setup at
+1.969 ns and reg_clk at +5.756 ns in func mode.

Clock trees and review finding R12
----------------------------------

.. list-table:: Clock trees at the slow corner (clock report)
   :header-rows: 1

   * - Mode
     - Tree
     - Sinks
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - func
     - core (core_clk)
     - 5347
     - 2.499
     - 2.960
     - 0.461
   * - func
     - packet (pkt_clk)
     - 146
     - 1.857
     - 2.007
     - 0.149
   * - func
     - register (reg_clk)
     - 91
     - 0.821
     - 0.847
     - 0.026
   * - shift
     - core (scan_clk)
     - 5347
     - 2.634
     - 3.095
     - 0.461
   * - shift
     - packet (scan_clk)
     - 146
     - 2.645
     - 2.794
     - 0.149
   * - shift
     - register (scan_clk)
     - 91
     - 2.916
     - 2.941
     - 0.026
   * - capture
     - core (core_clk)
     - 5347
     - 2.499
     - 2.960
     - 0.461
   * - capture
     - packet (pkt_clk)
     - 146
     - 1.857
     - 2.007
     - 0.149
   * - capture
     - register (scan_clk)
     - 91
     - 2.916
     - 2.941
     - 0.026

Every SRAM clock pin arrives at or before its earliest capture flip-flop in
every mode. Before the ECO stage, extraction showed two capture flip-flops
of ``u_stat_a`` ahead of their pins (-0.019 and -0.018 ns) and eleven of
``u_gen_state`` within the 0.02 ns margin (+0.017 to +0.019 ns). The stage
gave each a clock buffer of its own (13 delay cells).

.. list-table:: SRAM clock pins against their capture flip-flops, func mode, slow corner (clock report, port A pin)
   :header-rows: 1

   * - Macro
     - Pins arrive (ns)
     - Earliest flop (ns)
     - Latest flop (ns)
     - Pin minus earliest (ns)
   * - ``u_ctx_a``
     - 2.641
     - 2.642
     - 2.748
     - -0.000
   * - ``u_ctx_b``
     - 2.539
     - 2.653
     - 2.727
     - -0.115
   * - ``u_es_hi_a``
     - 2.622
     - 2.742
     - 2.859
     - -0.119
   * - ``u_es_hi_b``
     - 2.609
     - 2.724
     - 2.817
     - -0.114
   * - ``u_es_lo_a``
     - 2.649
     - 2.652
     - 2.811
     - -0.003
   * - ``u_es_lo_b``
     - 2.747
     - 2.758
     - 2.893
     - -0.010
   * - ``u_gen_cfg``
     - 2.696
     - 2.705
     - 2.869
     - -0.009
   * - ``u_gen_state``
     - 2.683
     - 2.688
     - 2.832
     - -0.005
   * - ``u_stat_a``
     - 2.659
     - 2.663
     - 2.762
     - -0.004
   * - ``u_stat_b``
     - 2.551
     - 2.556
     - 2.719
     - -0.006

ECO stage
---------

The routed database had three slew misses, one capacitance miss and seven
fanout misses on the flow's estimate. The first repair left
``u_stat_a/rd_data[4]`` at 341 fF on the extraction. The second electrical
pass on the extraction (commit 76a13e2) repaired it in one round, with 18
nets changed, and the round after found nothing.

.. list-table:: ECO stage of this run (flow constraints, func, extracted)
   :header-rows: 1

   * - Figure
     - As routed
     - After repair
     - After the electrical round
   * - setup, slow
     - +0.051 ns
     - +0.187 ns
     - +0.205 ns
   * - hold
     - +0.015 ns
     - +0.029 ns
     - +0.029 ns
   * - slew, capacitance, fanout misses
     - 3, 1, 7
     - 0, 1, 0
     - 0, 0, 0
   * - capture flip-flops early or within margin of their SRAM
     - 13
     - 0
     - 0

Detailed routing does not repeat exactly at eight threads. Three clones
with the same global route (this run, the run of commit 673cb5a and a
release rehearsal of commit 0a63cd4) gave 3,140,248, 3,139,953 and
3,140,168 um of wire, and setup as routed of +0.051, +0.159 and +0.051 ns.
The ECO stage took them to +0.205, +0.441 and +0.200 ns.

Buffers
-------

``make buffer-breakdown`` on the final database (the column is the stage in
whose database a cell first appears):

.. code-block:: text

   cause              3_2_placed 3_3_chains    4_1_cts 4_2_repair    5_1_grt  5_2_route    5_3_eco    6_final      total
   clock tree                  0          0       1405          0          0          0          0          0       1405
   clock delay                 0          0        709          0          0          0         13          0        722
   hold repair                 0          0          0        688         35          0         14          0        737
   placement repair         3930          0          0          0          0          0          0          0       3930
   electrical repair          19         26          0        158        149          0         73          0        425
   setup repair                0          0          0          2          6          0          0          0          8
   port buffers              260         16          0          0          0          0          0          0        276
   scan enable tree            0        797          0          0          0          0          0          0        797
   ties                     4977          0          0          0          0          0          0          0       4977
   antenna diodes              0          0          0          0        114         32          7          0        153
   other                       0          0          0          0          0          0          0          0          0
   hold to SRAM                0          0          0        203         10          0          1          0        214
   hold to SRAM by pin: A_ADDR 18 A_BM 13 A_DIN 135 B_ADDR 46 B_MEN 2
   unplaced, not counted: 0

Before and after
----------------

.. list-table:: Against the run of commit 673cb5a
   :header-rows: 1

   * - Figure
     - 673cb5a
     - dc4c4b2
   * - verdict
     - FAIL (electrical)
     - PASS
   * - setup, func and capture, slow
     - +0.441 ns
     - +0.205 ns
   * - hold (shift, capture, func), fast
     - +0.025, +0.022, +0.046 ns
     - +0.024, +0.022, +0.037 ns
   * - hold, slow, worst mode
     - not tabled
     - +0.020 ns (shift)
   * - core_clk insertion, latest, and skew
     - 2.977 ns, 0.480 ns
     - 2.960 ns, 0.461 ns
   * - pkt_clk insertion, latest, and skew
     - 2.007 ns, 0.150 ns
     - 2.007 ns, 0.149 ns
   * - worst SRAM pin against its earliest capture flop
     - -0.000 ns
     - -0.000 ns
   * - electrical misses
     - 1 capacitance pin
     - 0
   * - placed cells
     - 36,545
     - 36,545
   * - power, typical
     - 82.98 mW
     - 83.02 mW
   * - IR drop
     - 0.169%
     - 0.170%
   * - coverage, lines and branches
     - 98.0%, 97.7%
     - 98.0%, 97.7%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - DRC markers
     - 0 (4,768 s)
     - 0 (4,696 s)
   * - bench runs
     - 104 s
     - 118 s

Hand-off views
--------------

``make handoff`` built every view, and its checks passed:

.. code-block:: text

   PASS abstract build/handoff/khamsin_vtx.lef: size 2376.48 x 1595.16 um, 282 signal pins, supply pins VDD with 40 TopMetal1 shapes, VSS with 39 TopMetal1 shapes, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   PASS slow func: 514 figures, worst setup 2.081 ns (pkt_out[57]), worst hold 0.448 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup)
   PASS slow shift: 546 figures, worst setup 22.080 ns (scan_out[6]), worst hold 0.316 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup)
   PASS typ func: 514 figures, worst setup 2.789 ns (pkt_out[57]), worst hold 0.255 ns (cpu_we), largest difference -0.0191 ns (cpu_rdata[15] setup)
   PASS fast func: 514 figures, worst setup 3.224 ns (pkt_out[57]), worst hold 0.126 ns (pkt_in[12]), largest difference -0.0099 ns (cpu_rdata[15] setup)
   PASS fast shift: 546 figures, worst setup 23.126 ns (scan_in[2]), worst hold 0.108 ns (pkt_out[26]), largest difference -0.0099 ns (cpu_rdata[15] setup)

Not run or not met
------------------

- The lock check was not applicable in the clone, which has no locked
  files beside it to compare with.
- The bench took 118 s for its seven runs, over the 40 s aimed at.
- DRC ran without the density rules.
