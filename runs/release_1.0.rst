Release 1.0: release run of commit 3f386fb
==========================================

``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` ran on a
fresh clone of commit 3f386fb, which holds the figures recorded by the run
of commit 55bc347 (``signoff.csv``) and differs from that commit only in
documents and those figures. Every stage ran at the pinned eight threads.
A second fresh clone of the same commit ran the same commands beside it (see the end of this
record), so that the machine's 15 cores carried two eight-thread runs. The
flow took 40 minutes from synthesis to GDS (its ECO stage 16 minutes) and
the ``signoff run`` 37 minutes; ``make signoff`` took 78 minutes in all and
exited 0, and ``make handoff`` afterwards found every view built and its
checks passed, and exited 0.

The verdict was SIGNOFF PASS in release mode with nothing pending and no
check left out: 29 checks passed, and the record check compared all 17
recorded figures within their tolerance. Every own script passed on the
final layout, and every bad case failed for its own reason within the same
make.

The detailed route as the router ended it had 3,138,386 um of wire and
248,268 vias, with +0.115 ns of setup (flow mode, extracted). The ECO
stage's setup repair found nothing under its 0.40 ns target on the
placement estimates, which gave +0.557 ns after its electrical and hold
repairs (63 buffers, 7 resized cells and 7 hold buffers, 92 cells added in
all); the routed and extracted result was +0.550 ns, above the 0.30 ns floor, so the stage's
setup rounds on the extraction did not run. Sign-off read +0.550 ns,
0.140 ns above the recorded +0.410 ns, with 0.167 ns allowed. The first
pass of detailed routing already counted different violations in the two
clones (881 and 878 at 30%), as on the machine of the earlier runs.

The layout picture of this run is ``release_1.0.png``.

The command's lines, in the order the checks ended, with its notes, but for
the lock check, which was not applicable in the clone, since it has no locked
files beside it:

.. code-block:: text

   signoff 1.6d: khamsin_vtx (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
           note: the design has 23052 of the 60000 cells planned
   PASS  structure    6 of 6 items passed, 27 s
   PASS  placement    3 of 3 items passed, 79 s
   PASS  antenna      1 of 1 items passed, 87 s
   PASS  equiv        6 of 6 items passed, 118 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  grid         7 of 7 items passed, 283 s
   PASS  crossings    9 of 9 items passed, 380 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/*, other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  bench        13 of 13 items passed, 402 s
           note: the runs took 76 s in all; over 40 s makes gatesim and mutants slow
   PASS  parasitics   3 of 3 items passed, 407 s
   PASS  electrical   28 of 28 items passed, 411 s
   PASS  corners      15 of 15 items passed, 412 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        57 of 57 items passed, 413 s
   PASS  routing      6 of 6 items passed, 422 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  coverage     3 of 3 items passed, 436 s
           note: 6 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       11 of 11 items passed, 510 s
   PASS  lvs          11 of 11 items passed, 763 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 803 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  clocks       27 of 27 items passed, 944 s
   PASS  constrained  26 of 26 items passed, 944 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, pkt_rst_n, reg_rst_n
   PASS  exceptions   3 of 3 items passed, 944 s
   PASS  sdc          32 of 32 items passed, 946 s
           note: the design's flow.sdc names constraints/khamsin_vtx.sdc, which the main [[mode]] does not list
   PASS  power        6 of 6 items passed, 1302 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 0 to 4.83749e+06 ns of the run's 5.31079e+06
   PASS  ir           2 of 2 items passed, 1437 s
           note: static, with ideal supplies: VDD over its 40 pin shapes on TopMetal1; VSS over its 39 pin shapes on TopMetal1
   PASS  rtl          6 of 6 items passed, 1846 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  gatesim      14 of 14 items passed, 2006 s
   PASS  mutants      2 of 2 items passed, 2220 s
           note: all: set aside by rule, without proof, and redrawn: 3, 13, 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 2 (all): rtl/vtx_regfile.sv:208: u_regfile.abandoned_q stuck at 0 in 'abandoned_q || abandon', in the logic of u_regfile.ack_level_q
           note: survivor 98 (control): rtl/vtx_ptr_interp.sv:567: 'write_trib_q == peer_rd_addr' inverted, in the logic of u_interp_b.new_meets_read
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_add_bytes_per_kcycle=648 bench_workload_end_ns=4.8375e+06 synth_cells=25357 die_area_um2=3.7909e+06 core_area_um2=3.7053e+06 cell_area_um2=6.807e+05 wire_length_um=3.1411e+06 power_mw=82.996 period_ns=8.333 setup_slack_ns=0.54987 hold_slack_ns=0.022444 timed_endpoints=44200 exceptions=24 excepted_endpoints=11742 max_delays_ns=56.333
   SIGNOFF PASS khamsin_vtx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Worst paths
-----------

.. list-table:: Worst paths per mode (sign-off, extracted, 5% derate); setup counts the clock groups, recovery and max delay the asynchronous and path-delay groups
   :header-rows: 1

   * - Mode
     - Check
     - Slack (ns)
     - Path
   * - func
     - setup, slow
     - +0.550
     - ``u_interp_b/write_trib_q[6]$_DFF_P_ to u_es_lo_b/u_mem/A_MEN``
   * - func
     - hold, fast
     - +0.032
     - ``pkt_in[12] to u_pkt_pipe/stage1_q[12]$_DFF_PN0_/D``
   * - func
     - hold, slow
     - +0.148
     - ``u_interp_b/held_store_q[5]$_DFFE_PP_ to u_es_lo_b/u_mem/A_DIN[5]``
   * - func
     - recovery or max delay, slow
     - +3.071
     - ``u_core_reset_sync/stage2_q$_DFF_PN0_ to u_regfile/g_size_bank[2].g_size_word[2].g_flops.size_q[16]$_DFF_PN0_/RESET_B``
   * - shift
     - setup, slow
     - +6.643
     - ``u_pkt_occ/u_scan_en_sync/q$_DFF_PN0_ to u_pkt_occ/scan_en_last_q$_DFF_PN0_/D``
   * - shift
     - hold, fast
     - +0.029
     - ``cpu_we to u_cpu_if/hold_we$_DFFE_PP_/D``
   * - shift
     - hold, slow
     - +0.034
     - ``cpu_wdata[7] to u_cpu_if/hold_wdata[7]$_DFFE_PP_/D``
   * - shift
     - recovery or max delay, slow
     - +3.101
     - ``core_rst_n to u_regfile/g_size_bank[2].g_size_word[0].g_flops.size_q[16]$_DFF_PN0_/RESET_B``
   * - capture
     - setup, slow
     - +0.550
     - ``u_interp_b/write_trib_q[6]$_DFF_P_ to u_es_lo_b/u_mem/A_MEN``
   * - capture
     - hold, fast
     - +0.022
     - ``cpu_we to u_cpu_if/hold_we$_DFFE_PP_/D``
   * - capture
     - hold, slow
     - +0.148
     - ``u_interp_b/held_store_q[5]$_DFFE_PP_ to u_es_lo_b/u_mem/A_DIN[5]``
   * - capture
     - recovery or max delay, slow
     - +3.101
     - ``core_rst_n to u_regfile/g_size_bank[2].g_size_word[0].g_flops.size_q[16]$_DFF_PN0_/RESET_B``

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
     - 2.501
     - 2.971
     - 0.470
   * - func
     - packet (pkt_clk)
     - 146
     - 1.852
     - 1.990
     - 0.138
   * - func
     - register (reg_clk)
     - 91
     - 0.820
     - 0.847
     - 0.027
   * - shift
     - core (scan_clk)
     - 5347
     - 2.637
     - 3.107
     - 0.470
   * - shift
     - packet (scan_clk)
     - 146
     - 2.639
     - 2.777
     - 0.138
   * - shift
     - register (scan_clk)
     - 91
     - 2.915
     - 2.942
     - 0.027
   * - capture
     - core (core_clk)
     - 5347
     - 2.501
     - 2.971
     - 0.470
   * - capture
     - packet (pkt_clk)
     - 146
     - 1.852
     - 1.990
     - 0.138
   * - capture
     - register (scan_clk)
     - 91
     - 2.915
     - 2.942
     - 0.027

.. list-table:: SRAM clock pins against their capture flip-flops, func mode, slow corner (clock report, port A pin)
   :header-rows: 1

   * - Macro
     - Pin arrives (ns)
     - Earliest flop (ns)
     - Latest flop (ns)
     - Pin minus earliest (ns)
   * - ``u_ctx_a``
     - 2.643
     - 2.643
     - 2.750
     - -0.000
   * - ``u_ctx_b``
     - 2.538
     - 2.544
     - 2.731
     - -0.006
   * - ``u_es_hi_a``
     - 2.640
     - 2.759
     - 2.879
     - -0.119
   * - ``u_es_hi_b``
     - 2.634
     - 2.748
     - 2.836
     - -0.114
   * - ``u_es_lo_a``
     - 2.662
     - 2.664
     - 2.824
     - -0.003
   * - ``u_es_lo_b``
     - 2.760
     - 2.770
     - 2.911
     - -0.010
   * - ``u_gen_cfg``
     - 2.706
     - 2.714
     - 2.886
     - -0.008
   * - ``u_gen_state``
     - 2.697
     - 2.703
     - 2.843
     - -0.005
   * - ``u_stat_a``
     - 2.661
     - 2.665
     - 2.763
     - -0.004
   * - ``u_stat_b``
     - 2.556
     - 2.562
     - 2.727
     - -0.006

The latest SRAM pin against its earliest capture flip-flop over all modes
is -0.000 ns (``u_ctx_a``, shift).

Own checks on the final layout
------------------------------

The fast-domain clocking report (``make fast-clocking``), func mode, then
capture mode:

.. code-block:: text

   domain    controller output               flops  gated  SRAM pins  exceptions
   core_clk  u_core_occ/u_out_mux/u_cell X    5327   1026         20           7
   pkt_clk   u_pkt_occ/u_out_mux/u_cell X      146      0          0           7
             other: reg_clk                     91
   fast clocking check passed

   domain    controller output               flops  gated  SRAM pins  exceptions
   core_clk  u_core_occ/u_out_mux/u_cell X    5327   1026         20           7
   pkt_clk   u_pkt_occ/u_out_mux/u_cell X      146      0          0           7
             other: scan_clk                    91
   fast clocking check passed

The seven flip-flops of each controller, its reset and scan_en
synchronizers, fall detection and pulse-pair counter, are listed in the
report by name with their reason as clocked by the raw fast clock. The bad
case, a pkt_out flip-flop moved to the raw pkt_clk, failed in both modes.

The clock controllers with routed delays (``make controller-sdf``), the
figures per probe and corner; the table in the specification's clocking
section comes from these lines:

.. code-block:: text

   corner slow, max delays of build/verif/controller_sdf/khamsin_vtx_slow.sdf
   u_core_occ, core_clk 8.333 ns: cut of 49 cells with 72 interconnect and 47 cell entries of the full SDF, deep leaf u_gen/table_col[4]$_DFFE_PN0P_ at depth 15
     u_core_occ/u_out_mux/u_cell X: insertion 0.531 ns (scan_clk 0.661 ns), pairs at edges 5-6 x17, edges 6-7 x1, 58 shift pulses
       high 4.163 ns, low between 4.170 ns, spacing 8.333 ns, narrowest at shift to capture 4.163 ns, at capture to shift 4.163 ns
       bounds: phases within 0.0622 ns of 4.1665 ns, spacing within 0.001 ns of 8.333 ns, minimum pulse width 0.6157 ns high and 0.5298 ns low
     u_gen/table_col[4]$_DFFE_PN0P_ CLK: insertion 2.780 ns (scan_clk 2.911 ns), pairs at edges 5-6 x17, edges 6-7 x1, 57 shift pulses
       high 4.190 ns, low between 4.143 ns, spacing 8.333 ns, narrowest at shift to capture 4.190 ns, at capture to shift 4.190 ns
       bounds: phases within 0.1102 ns of 4.1665 ns, spacing within 0.001 ns of 8.333 ns, minimum pulse width 0.1498 ns high and 0.2350 ns low
   u_pkt_occ, pkt_clk 8.0 ns: cut of 51 cells with 74 interconnect and 49 cell entries of the full SDF, deep leaf u_pkt_pipe/stage1_q[15]$_DFF_PN0_ at depth 7
     u_pkt_occ/u_out_mux/u_cell X: insertion 0.477 ns (scan_clk 1.227 ns), pairs at edges 5-6 x14, edges 6-7 x4, 57 shift pulses
       high 3.993 ns, low between 4.007 ns, spacing 8.000 ns, narrowest at shift to capture 3.993 ns, at capture to shift 3.993 ns
       bounds: phases within 0.0587 ns of 4.0000 ns, spacing within 0.001 ns of 8.0 ns, minimum pulse width 0.2023 ns high and 0.2864 ns low
     u_pkt_pipe/stage1_q[15]$_DFF_PN0_ CLK: insertion 1.895 ns (scan_clk 2.645 ns), pairs at edges 5-6 x14, edges 6-7 x4, 57 shift pulses
       high 3.982 ns, low between 4.018 ns, spacing 8.000 ns, narrowest at shift to capture 3.982 ns, at capture to shift 3.982 ns
       bounds: phases within 0.0840 ns of 4.0000 ns, spacing within 0.001 ns of 8.0 ns, minimum pulse width 0.1541 ns high and 0.2397 ns low
   corner fast, min delays of build/verif/controller_sdf/khamsin_vtx_fast.sdf
   u_core_occ, core_clk 8.333 ns: cut of 50 cells with 73 interconnect and 48 cell entries of the full SDF, deep leaf u_es_lo_b/rd_data[31]$_DFF_P_ at depth 16
     u_core_occ/u_out_mux/u_cell X: insertion 0.220 ns (scan_clk 0.277 ns), pairs at edges 5-6 x18, 58 shift pulses
       high 4.164 ns, low between 4.168 ns, spacing 8.333 ns, narrowest at shift to capture 4.164 ns, at capture to shift 4.164 ns
       bounds: phases within 0.0312 ns of 4.1665 ns, spacing within 0.001 ns of 8.333 ns, minimum pulse width 0.3622 ns high and 0.3094 ns low
     u_es_lo_b/rd_data[31]$_DFF_P_ CLK: insertion 1.196 ns (scan_clk 1.253 ns), pairs at edges 5-6 x18, 57 shift pulses
       high 4.191 ns, low between 4.142 ns, spacing 8.333 ns, narrowest at shift to capture 4.191 ns, at capture to shift 4.191 ns
       bounds: phases within 0.0642 ns of 4.1665 ns, spacing within 0.001 ns of 8.333 ns, minimum pulse width 0.0490 ns high and 0.0833 ns low
   u_pkt_occ, pkt_clk 8.0 ns: cut of 51 cells with 74 interconnect and 49 cell entries of the full SDF, deep leaf u_pkt_pipe/stage1_q[29]$_DFF_PN0_ at depth 7
     u_pkt_occ/u_out_mux/u_cell X: insertion 0.196 ns (scan_clk 0.494 ns), pairs at edges 5-6 x17, edges 6-7 x1, 58 shift pulses
       high 3.998 ns, low between 4.002 ns, spacing 8.000 ns, narrowest at shift to capture 3.998 ns, at capture to shift 3.998 ns
       bounds: phases within 0.0310 ns of 4.0000 ns, spacing within 0.001 ns of 8.0 ns, minimum pulse width 0.0835 ns high and 0.1166 ns low
     u_pkt_pipe/stage1_q[29]$_DFF_PN0_ CLK: insertion 0.808 ns (scan_clk 1.106 ns), pairs at edges 5-6 x17, edges 6-7 x1, 57 shift pulses
       high 4.004 ns, low between 3.996 ns, spacing 8.000 ns, narrowest at shift to capture 4.004 ns, at capture to shift 4.004 ns
       bounds: phases within 0.0450 ns of 4.0000 ns, spacing within 0.001 ns of 8.0 ns, minimum pulse width 0.0574 ns high and 0.0902 ns low
   controller_sdf: PASS

Its two bad cases failed: the controller whose counter lets a third pulse
through (``trigger 0 at 326.687 ns gives 3 fast pulses`` at the core
controller, slow corner) and the one whose output select left the
closed-gate window (``high phase of 0.3709 ns`` at the pkt controller, slow
corner). The case of scan_en 0.7 ns before a scan_clk rise, outside the
interface's window, passed a 0.728 ns piece of scan_clk and failed as it
must.

Hand-off views
--------------

.. code-block:: text

   PASS abstract build/handoff/khamsin_vtx.lef: size 2376.48 x 1595.16 um, 282 signal pins, supply pins VDD with 40 TopMetal1 shapes, VSS with 39 TopMetal1 shapes, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   PASS slow func: 514 figures, worst setup 2.030 ns (pkt_out[40]), worst hold 0.451 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup), 19 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.205 ns from an input's slack
   PASS slow shift: 546 figures, worst setup 22.081 ns (scan_out[0]), worst hold 0.330 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup), 3 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.305 ns from an input's slack
   PASS slow capture: 514 figures, worst setup 2.030 ns (pkt_out[40]), worst hold 0.452 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup), 19 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.305 ns from an input's slack
   PASS typ func: 514 figures, worst setup 2.756 ns (pkt_out[40]), worst hold 0.254 ns (pkt_in[12]), largest difference -0.0191 ns (cpu_rdata[15] setup), 19 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.127 ns from an input's slack
   PASS typ shift: 546 figures, worst setup 22.746 ns (scan_out[0]), worst hold 0.228 ns (cpu_we), largest difference -0.0192 ns (cpu_rdata[15] setup), 3 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.189 ns from an input's slack
   PASS typ capture: 514 figures, worst setup 2.756 ns (pkt_out[40]), worst hold 0.254 ns (pkt_in[12]), largest difference -0.0192 ns (cpu_rdata[15] setup), 19 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.188 ns from an input's slack
   PASS fast func: 514 figures, worst setup 3.207 ns (pkt_out[40]), worst hold 0.121 ns (pkt_in[12]), largest difference -0.0099 ns (cpu_rdata[15] setup), 19 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.078 ns from an input's slack
   PASS fast shift: 546 figures, worst setup 23.134 ns (scan_in[2]), worst hold 0.124 ns (pkt_out[26]), largest difference -0.0098 ns (cpu_rdata[15] setup), 3 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.120 ns from an input's slack
   PASS fast capture: 514 figures, worst setup 3.207 ns (pkt_out[40]), worst hold 0.121 ns (pkt_in[12]), largest difference -0.0099 ns (cpu_rdata[15] setup), 19 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.120 ns from an input's slack

The bad case of the timing model, a model written from the database as
routed before the ECO stage and read against the final design's figures,
failed with 300 ports outside the tolerance (largest difference
-0.883 ns, ``pkt_out[59]`` setup), and the abstract with its VDD pin
removed failed with ``FAIL supply pin VDD is missing``.

Against the record
------------------

.. list-table:: This run against the figures recorded by the run of commit 55bc347
   :header-rows: 1

   * - Figure
     - Recorded
     - This run
   * - setup slack
     - +0.4103 ns
     - +0.5499 ns (0.167 ns allowed)
   * - hold slack
     - +0.0210 ns
     - +0.0224 ns
   * - power
     - 83.025 mW
     - 82.996 mW
   * - cell area
     - 681,070 um2
     - 680,699 um2
   * - wire length
     - 3,143,443 um
     - 3,141,089 um
   * - synthesized cells
     - 25,357
     - 25,357
   * - bench_workload_end_ns
     - 4,837,490 ns
     - 4,837,490 ns

Other figures of this run: core_clk insertion 2.971 ns and skew 0.470 ns,
pkt_clk 1.990 ns and 0.138 ns (clock report, slow corner, func and
capture), pkt_clk setup +1.929 ns (sign-off timing report, pkt_clk group,
func and capture), IR drop 0.172% (2.06 mV), power on the clock nets
31.10 mW and in the SRAMs 15.83 mW, coverage 98.0% of lines and 97.7% of
branches, mutants 29 of 30 and 19 of 20 (survivors 2 and 98, as before),
0 DRC markers, 36,522 placed cells, 248,547 vias, bench runs 76 s.

The second clone
----------------

The second fresh clone of commit 3f386fb, started a minute earlier, ran the
same two commands at the same thread count beside this run and also gave
SIGNOFF PASS in release mode with 29 checks passed and nothing pending;
both of its makes exited 0. Its detailed route differed: 3,138,338 um of
wire and 248,251 vias as routed, +0.105 ns of setup as routed, +0.553 ns on
the estimates after the ECO stage's repairs and +0.540 ns extracted, which
sign-off read as +0.540 ns. Its hold (+0.0224 ns), IR drop, coverage and
mutants were those of this run; power 83.004 mW, cell area 680,737 um2,
wire length 3,141,606 um, 248,568 vias. Its flow took 52 minutes to GDS
and ``make signoff`` 91 minutes, since its ECO stage's detailed route ran
longer. This record and the README name the run above as the release run,
because it ended first; the second clone is the same release and its
figures lie within 0.010 ns of setup and 0.01 mW of power of it.

