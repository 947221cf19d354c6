Release runs of commit e6cb51b
==============================

Two runs of ``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff``
were started side by side on fresh clones of commit e6cb51b, which holds
every figure that its bench prints, each at the pinned eight threads. Their
detailed routes differed from the first pass on, as the table below shows,
although synthesis, placement, the clock tree and the global route were the
same in both.

- The first run routed to the same wire length and via count as the
  release-mode run of commit 673cb5a. Its ECO stage ended its first pass at
  +0.441 ns of setup, as that run's did, which lies outside the record's
  window (+0.205 ns recorded, 0.167 ns allowed). It was stopped there, during
  the stage, and made no ``signoff run``.
- The second run went through. The verdict was SIGNOFF FAIL on the record
  alone: setup +0.385 ns against +0.205 ns recorded, with 0.167 ns allowed.
  Every other check of the command passed, every own script passed and
  every bad case failed for its own reason, and ``make handoff`` passed.
  Mutants were 29 of 30 and 19 of 20.

No release is declared. The ECO stage now repairs setup toward a target and,
on the extraction, up to a floor (commit 55bc347), so that the figure after
it depends less on the route; the record must be renewed from a run of that
stage before the next release run.

The command's lines of the second run, in the order the checks ended, but
for the lock check, which was not applicable in the clone, since it has no
locked files beside it:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  placement    3 of 3 items passed, 92 s
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  grid         7 of 7 items passed, 211 s
   PASS  crossings    9 of 9 items passed, 263 s
   PASS  routing      6 of 6 items passed, 622 s
   PASS  equiv        6 of 6 items passed, 1143 s
   PASS  parasitics   3 of 3 items passed, 1197 s
   PASS  electrical   28 of 28 items passed, 1198 s
   PASS  slack        57 of 57 items passed, 1199 s
   PASS  corners      15 of 15 items passed, 1199 s
   PASS  drc          3 of 3 items passed, 1421 s
   PASS  bench        13 of 13 items passed, 1477 s
   PASS  lvs          11 of 11 items passed, 1517 s
   PASS  coverage     3 of 3 items passed, 1665 s
   PASS  exceptions   3 of 3 items passed, 1789 s
   PASS  clocks       27 of 27 items passed, 1790 s
   PASS  constrained  26 of 26 items passed, 1790 s
   PASS  sdc          32 of 32 items passed, 1790 s
   PASS  macros       11 of 11 items passed, 1895 s
   PASS  gatesim      14 of 14 items passed, 2025 s
   PASS  rtl          6 of 6 items passed, 2136 s
   PASS  power        6 of 6 items passed, 2154 s
   PASS  ir           2 of 2 items passed, 2448 s
   PASS  mutants      2 of 2 items passed, 2742 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: 0.38497, recorded as 0.20458 (within 0.167)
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
     - +0.385
     - ``u_gen/sts_s9[0]$_DFF_PN0_/Q to u_gen/state_wr_addr[1]$_DFF_PN0_/D``
   * - func
     - hold, fast
     - +0.044
     - ``pkt_in[12] to u_pkt_pipe/stage1_q[12]$_DFF_PN0_/D``
   * - func
     - hold, slow
     - +0.162
     - ``u_interp_b/held_store_q[5]$_DFFE_PP_/Q to u_es_lo_b/u_mem/A_DIN[5]``
   * - shift
     - setup, slow
     - +6.643
     - ``u_pkt_occ/u_scan_en_sync/q$_DFF_PN0_/Q to u_pkt_occ/scan_en_last_q$_DFF_PN0_/D``
   * - shift
     - hold, fast
     - +0.020
     - ``cpu_wdata[25] to u_cpu_if/hold_wdata[25]$_DFFE_PP_/D``
   * - shift
     - hold, slow
     - +0.026
     - ``cpu_wdata[7] to u_cpu_if/hold_wdata[7]$_DFFE_PP_/D``
   * - capture
     - setup, slow
     - +0.385
     - ``u_gen/sts_s9[0]$_DFF_PN0_/Q to u_gen/state_wr_addr[1]$_DFF_PN0_/D``
   * - capture
     - hold, fast
     - +0.018
     - ``cpu_wdata[25] to u_cpu_if/hold_wdata[25]$_DFFE_PP_/D``
   * - capture
     - hold, slow
     - +0.147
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
     - 2.495
     - 2.976
     - 0.481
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
     - 0.854
     - 0.032
   * - shift
     - core (scan_clk)
     - 5347
     - 2.633
     - 3.114
     - 0.481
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
     - 2.948
     - 0.032
   * - capture
     - core (core_clk)
     - 5347
     - 2.495
     - 2.976
     - 0.481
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
     - 2.948
     - 0.032

.. list-table:: SRAM clock pins against their capture flip-flops, func mode, slow corner (clock report, port A pin)
   :header-rows: 1

   * - Macro
     - Pins arrive (ns)
     - Earliest flop (ns)
     - Latest flop (ns)
     - Pin minus earliest (ns)
   * - ``u_ctx_a``
     - 2.638
     - 2.639
     - 2.745
     - -0.000
   * - ``u_ctx_b``
     - 2.530
     - 2.645
     - 2.718
     - -0.115
   * - ``u_es_hi_a``
     - 2.638
     - 2.758
     - 2.871
     - -0.119
   * - ``u_es_hi_b``
     - 2.628
     - 2.743
     - 2.826
     - -0.115
   * - ``u_es_lo_a``
     - 2.664
     - 2.667
     - 2.826
     - -0.003
   * - ``u_es_lo_b``
     - 2.762
     - 2.773
     - 2.909
     - -0.010
   * - ``u_gen_cfg``
     - 2.693
     - 2.702
     - 2.885
     - -0.009
   * - ``u_gen_state``
     - 2.689
     - 2.694
     - 2.802
     - -0.005
   * - ``u_stat_a``
     - 2.656
     - 2.660
     - 2.759
     - -0.004
   * - ``u_stat_b``
     - 2.541
     - 2.546
     - 2.710
     - -0.006

The latest SRAM pin against its earliest capture flip-flop over all modes
is -0.000 ns (``u_ctx_a``, func).

Hand-off views
--------------

.. code-block:: text

   PASS abstract build/handoff/khamsin_vtx.lef: size 2376.48 x 1595.16 um, 282 signal pins, supply pins VDD with 40 TopMetal1 shapes, VSS with 39 TopMetal1 shapes, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   PASS slow func: 514 figures, worst setup 2.142 ns (pkt_out[53]), worst hold 0.448 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup)
   PASS slow shift: 546 figures, worst setup 22.126 ns (scan_out[6]), worst hold 0.322 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup)
   PASS slow capture: 514 figures, worst setup 2.142 ns (pkt_out[53]), worst hold 0.449 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup)
   PASS typ func: 514 figures, worst setup 2.818 ns (pkt_out[53]), worst hold 0.254 ns (cpu_wdata[25]), largest difference -0.0192 ns (cpu_rdata[15] setup)
   PASS typ shift: 546 figures, worst setup 22.768 ns (scan_out[0]), worst hold 0.221 ns (cpu_wdata[25]), largest difference -0.0192 ns (cpu_rdata[15] setup)
   PASS typ capture: 514 figures, worst setup 2.818 ns (pkt_out[53]), worst hold 0.254 ns (cpu_wdata[25]), largest difference -0.0192 ns (cpu_rdata[15] setup)
   PASS fast func: 514 figures, worst setup 3.233 ns (pkt_out[53]), worst hold 0.132 ns (pkt_in[12]), largest difference -0.0098 ns (cpu_rdata[15] setup)
   PASS fast shift: 546 figures, worst setup 23.128 ns (scan_in[2]), worst hold 0.109 ns (pkt_out[26]), largest difference -0.0099 ns (cpu_rdata[15] setup)
   PASS fast capture: 514 figures, worst setup 3.233 ns (pkt_out[53]), worst hold 0.132 ns (pkt_in[12]), largest difference -0.0099 ns (cpu_rdata[15] setup)

Against the record
------------------

.. list-table:: Second release run against the figures recorded by the run of commit dc4c4b2 (with bench_workload_end_ns from commit 7385a9f)
   :header-rows: 1

   * - Figure
     - Recorded
     - This run
   * - setup slack
     - +0.2046 ns
     - +0.3850 ns (outside the 0.167 ns allowed)
   * - hold slack
     - +0.0204 ns
     - +0.0178 ns
   * - power
     - 83.018 mW
     - 82.980 mW
   * - cell area
     - 680,982 um2
     - 680,966 um2
   * - wire length
     - 3,144,177 um
     - 3,145,129 um
   * - synthesized cells
     - 25,357
     - 25,357
   * - bench_workload_end_ns
     - 4,837,490 ns
     - 4,837,490 ns

Other figures of this run: IR drop 0.170%, coverage 98.0% of lines and
97.7% of branches, mutants 29 of 30 and 19 of 20 (survivors 2 and 98),
36,554 placed cells.

Routes that differ between runs
-------------------------------

Every run below began from a fresh clone, and each reached the same global
route, with the same figures in its log. Detailed routing at eight threads
then ended in four different ways. The setup figures are the worst core_clk
slack at the slow corner: as routed and after the ECO stage from the flow's
own log, and from the ``signoff run``.

.. list-table:: Detailed routes and setup of six runs of one flow
   :header-rows: 1

   * - Run
     - Wire length (um)
     - Vias
     - Setup as routed (ns)
     - After the ECO stage (ns)
     - signoff run (ns)
   * - release-mode run, commit 673cb5a
     - 3,139,953
     - 248,596
     - +0.159
     - +0.441
     - +0.441
   * - closure run, commit dc4c4b2 (the record)
     - 3,140,248
     - 248,530
     - +0.051
     - +0.205
     - +0.205
   * - release-mode run, commit 0a63cd4
     - 3,140,168
     - 248,520
     - +0.051
     - +0.200
     - +0.200
   * - release run, commit ae1ce8a
     - 3,140,168
     - 248,520
     - +0.051
     - +0.200
     - +0.200
   * - first release run, commit e6cb51b
     - 3,139,953
     - 248,596
     - +0.159
     - +0.441 (first pass; stopped)
     - not run
   * - second release run, commit e6cb51b
     - 3,139,942
     - 248,561
     - +0.160
     - +0.385
     - +0.385

The first pass of detailed routing already reported different violation
counts in the two runs of commit e6cb51b (8,000 and 7,991). The ECO stage's
own routing varies too. Two trials of the stage with the setup target of
commit 55bc347 ran on the routed database of the run of commit ae1ce8a. In
its repair pass, setup repair found nothing under the target on the
estimates and hold repair inserted nothing, so each trial added the same 96
cells as that run's own stage. They ended the pass at +0.180 and +0.426 ns,
where that run's own stage had ended at +0.200 ns. In every run of the table
the stage's setup repair found nothing to do, since its margin was 0.05 ns,
so the figure after it was whatever the routes of its electrical and hold
repairs gave.
