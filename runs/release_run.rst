Release run of commit ae1ce8a
=============================

``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` ran on a
fresh clone of commit ae1ce8a, which holds the figures recorded by the
closure run of commit dc4c4b2, with every stage at the pinned eight threads
and nothing else running beside it. The flow took 97 minutes to GDS and the
``signoff run`` 39 minutes. Every own script passed and every bad case
failed for its own reason; make ended with the command's failure only.

The verdict was SIGNOFF FAIL on the record alone. Every other check passed,
and the figures that the record compares lay within its bounds (setup
+0.200 ns against +0.205 ns recorded). The record failed because the bench
of this commit prints a figure that the record does not hold:
``bench_workload_end_ns``, the end of the power window, which test=workload
prints from commit 8c3e0b4 on, after the closure run had recorded its
figures. No release is declared. The figure is now recorded from a
``signoff run --only bench --record`` of the following commit, so a release
run of a commit that holds it compares every figure.

The layout picture of this run is ``release_run.png``.

The command's lines, in the order the checks ended, but for the lock check,
which was not applicable in the clone, since it has no locked files beside
it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  grid         7 of 7 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  placement    3 of 3 items passed, 127 s
   PASS  crossings    9 of 9 items passed, 204 s
   PASS  antenna      1 of 1 items passed, 230 s
   PASS  bench        13 of 13 items passed, 279 s
   PASS  parasitics   3 of 3 items passed, 475 s
   PASS  electrical   28 of 28 items passed, 477 s
   PASS  slack        57 of 57 items passed, 481 s
   PASS  corners      15 of 15 items passed, 482 s
   PASS  coverage     3 of 3 items passed, 621 s
   PASS  routing      6 of 6 items passed, 630 s
   PASS  lvs          11 of 11 items passed, 1250 s
   PASS  power        6 of 6 items passed, 1289 s
   PASS  constrained  26 of 26 items passed, 1304 s
   PASS  clocks       27 of 27 items passed, 1304 s
   PASS  exceptions   3 of 3 items passed, 1304 s
   PASS  sdc          32 of 32 items passed, 1305 s
   PASS  macros       11 of 11 items passed, 1446 s
   PASS  drc          3 of 3 items passed, 1495 s
   PASS  ir           2 of 2 items passed, 1544 s
   PASS  gatesim      14 of 14 items passed, 1915 s
   PASS  rtl          6 of 6 items passed, 1927 s
   PASS  mutants      2 of 2 items passed, 2346 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       15 of 16 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_workload_end_ns
   SIGNOFF FAIL khamsin_vtx (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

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
     - +0.200
     - ``u_gen/a_rd_addr[4]$_DFF_PN0_/Q to u_stat_a/u_mem/A_DIN[3]``
   * - func
     - hold, fast
     - +0.037
     - ``pkt_in[12] to u_pkt_pipe/stage1_q[12]$_DFF_PN0_/D``
   * - func
     - hold, slow
     - +0.161
     - ``u_interp_b/held_store_q[5]$_DFFE_PP_/Q to u_es_lo_b/u_mem/A_DIN[5]``
   * - shift
     - setup, slow
     - +6.639
     - ``u_pkt_occ/u_scan_en_sync/q$_DFF_PN0_/Q to u_pkt_occ/scan_en_last_q$_DFF_PN0_/D``
   * - shift
     - hold, fast
     - +0.026
     - ``cpu_we to u_cpu_if/hold_we$_DFFE_PP_/D``
   * - shift
     - hold, slow
     - +0.026
     - ``cpu_wdata[7] to u_cpu_if/hold_wdata[7]$_DFFE_PP_/D``
   * - capture
     - setup, slow
     - +0.200
     - ``u_gen/a_rd_addr[4]$_DFF_PN0_/Q to u_stat_a/u_mem/A_DIN[3]``
   * - capture
     - hold, fast
     - +0.022
     - ``cpu_we to u_cpu_if/hold_we$_DFFE_PP_/D``
   * - capture
     - hold, slow
     - +0.146
     - ``cpu_wdata[7] to u_cpu_if/hold_wdata[7]$_DFFE_PP_/D``

Clock trees
-----------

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
     - 2.978
     - 0.479
   * - func
     - packet (pkt_clk)
     - 146
     - 1.857
     - 2.007
     - 0.150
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
     - 3.113
     - 0.479
   * - shift
     - packet (scan_clk)
     - 146
     - 2.644
     - 2.794
     - 0.150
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
     - 2.978
     - 0.479
   * - capture
     - packet (pkt_clk)
     - 146
     - 1.857
     - 2.007
     - 0.150
   * - capture
     - register (scan_clk)
     - 91
     - 2.916
     - 2.941
     - 0.026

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
     - 2.654
     - 2.727
     - -0.115
   * - ``u_es_hi_a``
     - 2.640
     - 2.759
     - 2.877
     - -0.119
   * - ``u_es_hi_b``
     - 2.626
     - 2.741
     - 2.835
     - -0.114
   * - ``u_es_lo_a``
     - 2.662
     - 2.664
     - 2.823
     - -0.002
   * - ``u_es_lo_b``
     - 2.759
     - 2.770
     - 2.905
     - -0.010
   * - ``u_gen_cfg``
     - 2.709
     - 2.718
     - 2.884
     - -0.009
   * - ``u_gen_state``
     - 2.701
     - 2.706
     - 2.845
     - -0.005
   * - ``u_stat_a``
     - 2.659
     - 2.663
     - 2.762
     - -0.004
   * - ``u_stat_b``
     - 2.551
     - 2.556
     - 2.720
     - -0.006

The latest SRAM pin against its earliest capture flip-flop over all modes
is -0.000 ns (``u_ctx_a``, func).

Hand-off views
--------------

.. code-block:: text

   PASS abstract build/handoff/khamsin_vtx.lef: size 2376.48 x 1595.16 um, 282 signal pins, supply pins VDD with 40 TopMetal1 shapes, VSS with 39 TopMetal1 shapes, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   PASS slow func: 514 figures, worst setup 2.151 ns (pkt_out[61]), worst hold 0.448 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup)
   PASS slow shift: 546 figures, worst setup 22.100 ns (scan_out[6]), worst hold 0.323 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup)
   PASS slow capture: 514 figures, worst setup 2.151 ns (pkt_out[61]), worst hold 0.448 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup)
   PASS typ func: 514 figures, worst setup 2.825 ns (pkt_out[61]), worst hold 0.255 ns (cpu_we), largest difference -0.0191 ns (cpu_rdata[15] setup)
   PASS typ shift: 546 figures, worst setup 22.758 ns (scan_out[0]), worst hold 0.223 ns (cpu_we), largest difference -0.0192 ns (cpu_rdata[15] setup)
   PASS typ capture: 514 figures, worst setup 2.825 ns (pkt_out[61]), worst hold 0.255 ns (cpu_we), largest difference -0.0191 ns (cpu_rdata[15] setup)
   PASS fast func: 514 figures, worst setup 3.239 ns (pkt_out[61]), worst hold 0.125 ns (pkt_in[12]), largest difference -0.0099 ns (cpu_rdata[15] setup)
   PASS fast shift: 546 figures, worst setup 23.125 ns (scan_in[2]), worst hold 0.115 ns (pkt_out[26]), largest difference -0.0099 ns (cpu_rdata[15] setup)
   PASS fast capture: 514 figures, worst setup 3.239 ns (pkt_out[61]), worst hold 0.125 ns (pkt_in[12]), largest difference -0.0098 ns (cpu_rdata[15] setup)

Against the record
------------------

.. list-table:: Release run against the figures recorded by the run of commit dc4c4b2
   :header-rows: 1

   * - Figure
     - Recorded
     - This run
   * - setup slack
     - +0.2046 ns
     - +0.2003 ns
   * - hold slack
     - +0.0204 ns
     - +0.0217 ns
   * - power
     - 83.018 mW
     - 83.017 mW
   * - cell area
     - 680,982 um2
     - 681,040 um2
   * - wire length
     - 3,144,177 um
     - 3,143,376 um
   * - synthesized cells
     - 25,357
     - 25,357
   * - bench_workload_end_ns
     - not recorded
     - 4,837,490 ns

Other figures of this run: core_clk insertion 2.978 ns and skew 0.479 ns,
pkt_clk 2.007 ns and 0.150 ns, IR drop 0.170%, coverage 98.0% of lines and
97.7% of branches, mutants 29 of 30 and 19 of 20 (survivors 2 and 98), DRC 0
markers in 1,495 s, 36,552 placed cells.
