Record run of commit 55bc347
============================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit
55bc347, whose ECO stage repairs setup toward a target of 0.40 ns and, on the
extraction, up to a floor of 0.30 ns. Every stage ran at the pinned eight
threads. The flow took 98 minutes to GDS (ECO stage 43 minutes) and the
``signoff run`` 76 minutes, with trials of the ECO stage and a rehearsal of
continuous integration beside them. The verdict was SIGNOFF PASS with
nothing pending. Every own script passed, every bad case failed for its own
reason, ``make handoff`` built and checked every view within the same make,
and make exited 0. The command recorded its figures in ``signoff.csv``.

The detailed route had the same wire length and via count as the runs of
commits 0a63cd4 and ae1ce8a (3,140,168 um, 248,520 vias), with +0.051 ns of
setup as routed. In the ECO stage, setup repair found nothing under the
target on the placement estimates, which gave +0.435 ns after repair and
legalization; the routed and extracted result was +0.426 ns after the repair
pass and +0.410 ns after the electrical round, above the floor, so the
stage's setup rounds on the extraction did not run. Those rounds have run
only in a trial on a copy of an earlier stage result, with the floor raised
to 0.45 ns and the target to 0.55 ns: two cells were sized up and one hold
buffer added, and the extraction afterwards gave +0.587 ns, as the estimate
had.

The layout picture of this run is ``record_run.png``.

The command's lines, in the order the checks ended, but for the lock check,
which was not applicable in the clone, since it has no locked files beside
it:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  grid         7 of 7 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 179 s
   PASS  antenna      1 of 1 items passed, 227 s
   PASS  placement    3 of 3 items passed, 262 s
   PASS  bench        13 of 13 items passed, 412 s
   PASS  electrical   28 of 28 items passed, 415 s
   PASS  parasitics   3 of 3 items passed, 416 s
   PASS  slack        57 of 57 items passed, 494 s
   PASS  crossings    9 of 9 items passed, 495 s
   PASS  corners      15 of 15 items passed, 495 s
   PASS  macros       11 of 11 items passed, 818 s
   PASS  clocks       27 of 27 items passed, 1023 s
   PASS  constrained  26 of 26 items passed, 1023 s
   PASS  exceptions   3 of 3 items passed, 1023 s
   PASS  sdc          32 of 32 items passed, 1024 s
   PASS  coverage     3 of 3 items passed, 1318 s
   PASS  lvs          11 of 11 items passed, 1328 s
   PASS  routing      6 of 6 items passed, 1496 s
   PASS  power        6 of 6 items passed, 1760 s
   PASS  ir           2 of 2 items passed, 2380 s
   PASS  gatesim      14 of 14 items passed, 2494 s
   PASS  rtl          6 of 6 items passed, 2864 s
   PASS  mutants      2 of 2 items passed, 3504 s
   PASS  drc          3 of 3 items passed, 4512 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS khamsin_vtx: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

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
     - +0.410
     - ``u_interp_b/write_trib_q[6]$_DFF_P_/Q to u_es_lo_b/u_mem/A_MEN``
   * - func
     - hold, fast
     - +0.039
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
     - +0.024
     - ``cpu_we to u_cpu_if/hold_we$_DFFE_PP_/D``
   * - shift
     - hold, slow
     - +0.021
     - ``cpu_wdata[7] to u_cpu_if/hold_wdata[7]$_DFFE_PP_/D``
   * - capture
     - setup, slow
     - +0.410
     - ``u_interp_b/write_trib_q[6]$_DFF_P_/Q to u_es_lo_b/u_mem/A_MEN``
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
     - 2.960
     - 0.462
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
     - 3.095
     - 0.462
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
     - 2.960
     - 0.462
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
     - 2.623
     - 2.742
     - 2.859
     - -0.119
   * - ``u_es_hi_b``
     - 2.612
     - 2.727
     - 2.818
     - -0.114
   * - ``u_es_lo_a``
     - 2.650
     - 2.653
     - 2.812
     - -0.002
   * - ``u_es_lo_b``
     - 2.748
     - 2.758
     - 2.893
     - -0.010
   * - ``u_gen_cfg``
     - 2.697
     - 2.706
     - 2.870
     - -0.009
   * - ``u_gen_state``
     - 2.683
     - 2.689
     - 2.833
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
   PASS slow func: 514 figures, worst setup 2.104 ns (pkt_out[52]), worst hold 0.448 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup)
   PASS slow shift: 546 figures, worst setup 22.094 ns (scan_out[6]), worst hold 0.317 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup)
   PASS slow capture: 514 figures, worst setup 2.104 ns (pkt_out[52]), worst hold 0.448 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup)
   PASS typ func: 514 figures, worst setup 2.797 ns (pkt_out[52]), worst hold 0.255 ns (cpu_we), largest difference -0.0191 ns (cpu_rdata[15] setup)
   PASS typ shift: 546 figures, worst setup 22.762 ns (scan_out[0]), worst hold 0.220 ns (cpu_we), largest difference -0.0192 ns (cpu_rdata[15] setup)
   PASS typ capture: 514 figures, worst setup 2.797 ns (pkt_out[52]), worst hold 0.255 ns (cpu_we), largest difference -0.0191 ns (cpu_rdata[15] setup)
   PASS fast func: 514 figures, worst setup 3.224 ns (pkt_out[52]), worst hold 0.127 ns (pkt_in[12]), largest difference -0.0099 ns (cpu_rdata[15] setup)
   PASS fast shift: 546 figures, worst setup 23.127 ns (scan_in[2]), worst hold 0.116 ns (pkt_out[26]), largest difference -0.0099 ns (cpu_rdata[15] setup)
   PASS fast capture: 514 figures, worst setup 3.224 ns (pkt_out[52]), worst hold 0.127 ns (pkt_in[12]), largest difference -0.0098 ns (cpu_rdata[15] setup)

Against the previous record
---------------------------

.. list-table:: This run against the figures recorded before it (run of commit dc4c4b2)
   :header-rows: 1

   * - Figure
     - Before
     - This run
   * - setup slack
     - +0.2046 ns
     - +0.4103 ns
   * - hold slack
     - +0.0204 ns
     - +0.0210 ns
   * - power
     - 83.018 mW
     - 83.025 mW
   * - cell area
     - 680,982 um2
     - 681,070 um2
   * - wire length
     - 3,144,177 um
     - 3,143,443 um
   * - synthesized cells
     - 25,357
     - 25,357

Other figures of this run: core_clk insertion 2.960 ns and skew 0.462 ns,
pkt_clk 2.007 ns and 0.150 ns (clock report, slow corner), pkt_clk setup
+1.969 ns (flow report), IR drop 0.170% (2.04 mV), coverage 98.0% of lines
and 97.7% of branches, mutants 29 of 30 and 19 of 20 (survivors 2 and 98),
DRC 0 markers in 4,512 s, 36,554 placed cells, bench runs 108 s.
