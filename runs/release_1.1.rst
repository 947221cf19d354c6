Release 1.1: release run of commit 0d7b597
==========================================

``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` ran on a
fresh clone of commit 0d7b597, with the locked limits and the locked
top-level bench in place (the lock check passed), the build folder a link
to a new cache folder, an empty HOME, and every stage at the pinned eight
threads, with no other flow on the machine. Commit 0d7b597 holds the record
renewed by the record run of commit 0eae8d3 (``signoff.csv``) and differs
from that commit in the hand-off scripts (commit 0f95071) and documents
only; the RTL, constraints, flow and bench are those of 0eae8d3.

``make signoff`` exited 0 after 5,928 s (98 min 48 s): the flow took
47 minutes from the end of synthesis to GDS (clock tree stage 14 minutes,
detailed route 8, ECO stage 14), and the ``signoff run`` with the own
checks beside it the rest. ``make signoff`` also built the hand-off views,
so ``make handoff`` afterwards found every view built and its checks passed,
and exited 0 after 3 s.

The verdict was SIGNOFF PASS in release mode with nothing pending: 30
checks passed, the lock and the record among them, and the record check
compared all 17 recorded figures within their tolerance. Every own script
passed on the final layout, and every bad case failed for its own reason
within the same make. The power goal of release 1.1 (``power_mw`` at most
75.0) is one of the four goals that passed: 64.011 mW.

This run repeated the record run of commit 0eae8d3 exactly: the same setup
(+0.53021 ns), hold (+0.023637 ns), power (64.011 mW), cell area and wire
length (3,304,088 um) in the command's figures, the same clock report and
gate enable figures, and a layout picture that is byte for byte the same
file (``release_1.1.png``). Release 1.0's two clones and the run of commit
0ee3e88 had routed differently from one another; why this pair of runs
repeated was not examined, and one repeat does not show that the router
repeats.

The detailed route ended at +0.337 ns of setup (flow mode, extracted). The
ECO stage's repair (89 buffers inserted for electrical limits and 6 hold
buffers in its first round) and two resized fanout buffers gave +0.477 ns on the estimates; the routed and
extracted result was +0.530 ns, above the 0.30 ns floor, so the stage's
setup rounds on the extraction did not run. Sign-off read +0.530 ns, equal
to the recorded +0.530 ns, with 0.167 ns allowed either way (+0.363 to
+0.697 ns). Release 1.0's spread over detailed routes, +0.46 to +0.55 ns,
would lie 0.10 to 0.19 ns above the lower bound of this record and 0.15 to
0.24 ns below its upper bound; it is a figure of release 1.0's design, and
the spread of release 1.1 over detailed routes is not measured.

The command's lines, in the order the checks ended, with its notes:

.. code-block:: text

   signoff 1.6d: khamsin_vtx (block, ihp-sg13g2)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
           note: the design has 21745 of the 60000 cells planned
   PASS  structure    6 of 6 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 62 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  antenna      1 of 1 items passed, 68 s
   PASS  placement    3 of 3 items passed, 117 s
   PASS  parasitics   3 of 3 items passed, 182 s
   PASS  electrical   28 of 28 items passed, 183 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  corners      15 of 15 items passed, 183 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        57 of 57 items passed, 211 s
   PASS  bench        13 of 13 items passed, 254 s
           note: the runs took 107 s in all; over 40 s makes gatesim and mutants slow
   PASS  clocks       27 of 27 items passed, 371 s
   PASS  constrained  26 of 26 items passed, 371 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, pkt_rst_n, reg_rst_n
   PASS  exceptions   3 of 3 items passed, 372 s
   PASS  sdc          32 of 32 items passed, 372 s
           note: the design's flow.sdc names constraints/khamsin_vtx.sdc, which the main [[mode]] does not list
   PASS  routing      6 of 6 items passed, 437 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  coverage     3 of 3 items passed, 500 s
           note: 7 points in constant functions, or in code that constants switch off, are not counted
   PASS  drc          3 of 3 items passed, 508 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  crossings    9 of 9 items passed, 532 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/*, other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 534 s
   PASS  lvs          11 of 11 items passed, 605 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  macros       11 of 11 items passed, 1588 s
   PASS  power        6 of 6 items passed, 1841 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 0 to 4.83749e+06 ns of the run's 5.31079e+06
   PASS  ir           2 of 2 items passed, 2520 s
           note: static, with ideal supplies: VDD over its 39 pin shapes on TopMetal1; VSS over its 39 pin shapes on TopMetal1
   PASS  rtl          6 of 6 items passed, 2632 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  gatesim      14 of 14 items passed, 3059 s
   PASS  mutants      2 of 2 items passed, 3067 s
           note: all: set aside by rule, without proof, and redrawn: 13, 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 1 (all): rtl/vtx_regfile.sv:215: u_regfile.abandoned_q stuck at 0 in 'abandoned_q || abandon', in the logic of u_regfile.ack_level_q
           note: survivor 99 (control): rtl/vtx_rx.sv:632: u_rx_a.mapped_valid_q is never reset
           note: survivor 100 (control): rtl/vtx_ptr_interp.sv:650: 'write_trib_q == peer_rd_addr' inverted, in the logic of u_interp_b.new_meets_read
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_add_bytes_per_kcycle=648 bench_workload_end_ns=4.8375e+06 synth_cells=23775 die_area_um2=3.7735e+06 core_area_um2=3.6881e+06 cell_area_um2=6.7594e+05 wire_length_um=3.3041e+06 power_mw=64.011 period_ns=8.333 setup_slack_ns=0.53021 hold_slack_ns=0.023637 timed_endpoints=44842 exceptions=24 excepted_endpoints=12054 max_delays_ns=56.333
   SIGNOFF PASS khamsin_vtx: 30 passed; not applicable: frozen, rebuilt, levels, faults

Worst paths
-----------

Read from the sign-off timing reports of this run (extracted, 5% derate).
Setup counts the clock groups; recovery and max delay are the asynchronous
and path-delay groups.

.. list-table:: Worst paths per mode
   :header-rows: 1

   * - Mode
     - Check
     - Slack (ns)
     - Path
   * - func
     - setup, slow
     - +0.530
     - ``u_add_timing/sts_q[0]$_DFF_PN0_ to u_add_queue/data_q[2]$_DFF_PN1_``
   * - func
     - pkt_clk setup, slow
     - +1.880
     - ``pkt_in[17] to u_pkt_pipe/stage1_q[17]$_DFF_PN0_``
   * - func
     - hold, fast
     - +0.040
     - ``add_pl to u_add_timing/pl_q$_DFF_PN0_``
   * - func
     - hold, slow
     - +0.111
     - ``u_interp_b/write_context_q[2]$_SDFF_PP0_ to u_ctx_b/u_mem``
   * - func
     - recovery or max delay, slow
     - +1.239
     - ``u_core_reset_sync/stage2_q$_DFF_PN0_ to u_gen/sts_s7[1]$_DFF_PN0_``
   * - shift
     - setup, slow
     - +6.642
     - ``u_pkt_occ/u_scan_en_sync/q$_DFF_PN0_ to u_pkt_occ/scan_en_last_q$_DFF_PN0_``
   * - shift
     - hold, fast
     - +0.024
     - ``add_pl to u_add_timing/pl_q$_DFF_PN0_``
   * - shift
     - hold, slow
     - +0.111
     - ``u_interp_b/write_context_q[2]$_SDFF_PP0_ to u_ctx_b/u_mem``
   * - shift
     - max delay, slow
     - +1.390
     - ``core_rst_n to u_gen/opportunity_s4$_DFF_PN0_``
   * - capture
     - setup, slow
     - +0.530
     - ``u_add_timing/sts_q[0]$_DFF_PN0_ to u_add_queue/data_q[2]$_DFF_PN1_``
   * - capture
     - hold, fast
     - +0.025
     - ``cpu_wdata[29] to u_cpu_if/hold_wdata[29]$_DFFE_PP_``
   * - capture
     - hold, slow
     - +0.111
     - ``u_interp_b/write_context_q[2]$_SDFF_PP0_ to u_ctx_b/u_mem``
   * - capture
     - max delay, slow
     - +1.390
     - ``core_rst_n to u_gen/opportunity_s4$_DFF_PN0_``

Clock trees
-----------

The own clock report of the final layout (slow corner, late arrivals with
the 5% derate), every mode passed:

.. code-block:: text

   Clock insertion and skew, func mode, slow corner, late arrivals with the 5% derate, parasitics from 6_final_slow.spef
   
   tree                 clock      sinks  earliest      mean    latest      skew insertion_limit skew_limit
   core                 core_clk    5355     2.376     2.592     2.855     0.479       3.0       0.7
   packet               pkt_clk      146     2.051     2.090     2.165     0.114       2.7       0.5
   register             reg_clk       91     0.815     0.823     0.833     0.018         -         -
   u_core_occ flops     core_clk       7     0.145     0.145     0.145     0.000         -         -
   u_pkt_occ flops      pkt_clk        7     0.143     0.143     0.143     0.001         -         -
   
   SRAM clock pins against their capture flops (ns; positive means the pin arrives after the earliest flop)
   pin                    clock       flops  pin_time  earliest    latest     after
   u_ctx_a/u_mem/A_CLK    core_clk       32     2.444     2.620     2.639    -0.176
   u_ctx_a/u_mem/B_CLK    core_clk       32     2.444     2.620     2.639    -0.176
   u_ctx_b/u_mem/A_CLK    core_clk       32     2.516     2.661     2.695    -0.144
   u_ctx_b/u_mem/B_CLK    core_clk       32     2.517     2.661     2.695    -0.144
   u_es_hi_a/u_mem/A_CLK  core_clk       32     2.477     2.653     2.681    -0.176
   u_es_hi_a/u_mem/B_CLK  core_clk       32     2.477     2.653     2.681    -0.176
   u_es_hi_b/u_mem/A_CLK  core_clk       32     2.490     2.678     2.693    -0.187
   u_es_hi_b/u_mem/B_CLK  core_clk       32     2.490     2.678     2.693    -0.188
   u_es_lo_a/u_mem/A_CLK  core_clk       32     2.613     2.776     2.822    -0.162
   u_es_lo_a/u_mem/B_CLK  core_clk       32     2.613     2.776     2.822    -0.162
   u_es_lo_b/u_mem/A_CLK  core_clk       32     2.430     2.631     2.831    -0.201
   u_es_lo_b/u_mem/B_CLK  core_clk       32     2.431     2.631     2.831    -0.201
   u_gen_cfg/u_mem/A_CLK  core_clk       32     2.503     2.663     2.785    -0.160
   u_gen_cfg/u_mem/B_CLK  core_clk       32     2.504     2.663     2.785    -0.160
   u_gen_state/u_mem/A_CLK core_clk       32     2.534     2.670     2.832    -0.136
   u_gen_state/u_mem/B_CLK core_clk       32     2.534     2.670     2.832    -0.136
   u_stat_a/u_mem/A_CLK   core_clk       16     2.445     2.532     2.625    -0.088
   u_stat_a/u_mem/B_CLK   core_clk       16     2.444     2.532     2.625    -0.088
   u_stat_b/u_mem/A_CLK   core_clk       16     2.515     2.661     2.694    -0.146
   u_stat_b/u_mem/B_CLK   core_clk       16     2.515     2.661     2.694    -0.146
   
   clock report passed

Shift and capture give the same skews (core 0.479 ns, packet 0.114 ns);
in shift the core tree reads 2.708 to 3.187 ns from scan_clk, which has no
insertion limit. Every SRAM clock pin arrives 0.088 ns (``u_stat_a``) to
0.201 ns (``u_es_lo_b``) ahead of its earliest capture flip-flop in every
mode (review finding R12).

Clock source of every register pin (``scripts/clock_paths.tcl``) and the
fast-domain clocking report, func mode (capture gives the same counts with
scan_clk for reg_clk):

.. code-block:: text

   Clock source of every register pin
   
        7 core_clk inside u_core_occ, ungated flops
     3913 core_clk through u_core_occ, gated flops
       20 core_clk through u_core_occ, ungated SRAM clock pins
     1422 core_clk through u_core_occ, ungated flops
        7 pkt_clk inside u_pkt_occ, ungated flops
      146 pkt_clk through u_pkt_occ, ungated flops
       91 reg_clk through u_reg_clock_mux, ungated flops
   
   clock path check passed

   Fast clock sources, func mode, 6_final.odb with constraints/func.sdc
   
   domain    controller output               flops  gated  gates  SRAM pins  exceptions
   core_clk  u_core_occ/u_out_mux/u_cell X    5335   3913    127         20           7
   pkt_clk   u_pkt_occ/u_out_mux/u_cell X      146      0      0          0           7
             other: reg_clk                     91
   

Its two bad cases failed as they must: an SRAM clock pin moved behind a
functional gate (``FAIL u_gen_cfg/u_mem/B_CLK (core_clk, func): behind
functional clock gate u_regfile/u_int_enable_gate/u_cell``, and in capture)
and a pkt_out flip-flop moved to the raw pkt_clk.

Buffers and delay cells by cause and stage (``make buffer-breakdown``):

.. code-block:: text

   cause              3_2_placed 3_3_chains    4_1_cts 4_2_repair    5_1_grt  5_2_route    5_3_eco    6_final      total
   clock tree                  0          0       1599          0          0          0          0          0       1599
   clock delay                 0          0        161          0          0          0          0          0        161
   hold repair                 0          0          0        730         47          0          9          0        786
   placement repair         3747          0          0          0          0          0          0          0       3747
   electrical repair          43         19          0        132        135          0         89          0        418
   setup repair                1          0          0          0          5          0          0          0          6
   port buffers              260         16          0          0          0          0          0          0        276
   scan enable tree            0        799          0          0          0          0          0          0        799
   ties                     4977          0          0          0          0          0          0          0       4977
   antenna diodes              0          0          0          0        199         32         15          0        246
   other                       0          0          0          0          0          0          0          0          0
   hold to SRAM                0          0          0        147          2          0          2          0        151
   hold to SRAM by pin: A_ADDR 18 A_BM 10 A_DIN 87 A_MEN 1 B_ADDR 33 B_MEN 2
   unplaced, not counted: 0

Clock gate enables
------------------

``make gate-enables GATE_STAGE=6_final`` on the final layout, slow corner
with the 5% derate and setup uncertainty, func mode (capture gives the same
list; shift's worst is 33.950 ns):

.. code-block:: text

   functional gates: 127, timed 127
   worst enable slack: 2.283 ns at u_rx_b/g_position[0].u_position_gate/u_cell (limit 0.000 ns)
   cells: cells on the enable path between the startpoint and GATE
   
   Worst ten functional gate enables
   gate                                                               clock         slack  cells  startpoint
   u_rx_b/g_position[0].u_position_gate/u_cell                        core_clk      2.283      6  u_rx_b/sized_sts_q[0]$_DFF_P_
   u_interp_a/u_held_status_gate/u_cell                               core_clk      2.385      5  u_regfile/sweep_active$_DFF_PN0_
   u_add_timing/g_entry[0].u_gate/u_cell                              core_clk      2.448     10  u_add_timing/sts_q[2]$_DFF_PN0_
   u_interp_a/u_held_store_gate/u_cell                                core_clk      2.481      4  u_regfile/sweep_active$_DFF_PN0_
   u_rx_b/g_position[10].u_position_gate/u_cell                       core_clk      2.587      5  u_rx_b/sized_sts_q[0]$_DFF_P_
   u_add_queue/g_bank[7].u_gate/u_cell                                core_clk      2.723      4  u_add_timing/flush_valid$_DFF_PN0_
   u_add_queue/g_bank[10].u_gate/u_cell                               core_clk      2.745      5  u_add_timing/flush_valid$_DFF_PN0_
   u_rx_a/g_position[8].u_position_gate/u_cell                        core_clk      2.814      6  u_rx_a/sized_sts_q[1]$_DFF_P_
   u_add_queue/g_bank[3].u_gate/u_cell                                core_clk      2.815      5  u_add_timing/flush_valid$_DFF_PN0_
   u_add_timing/g_entry[1].u_gate/u_cell                              core_clk      2.828     10  u_add_timing/sts_q[2]$_DFF_PN0_
   
   Controller gates, not judged here
   u_core_occ/u_fast_gate/u_cell: no timed enable path in func
   u_pkt_occ/u_fast_gate/u_cell: no timed enable path in func
   

Power
-----

``make power-table`` on the power check's per-instance report and activity
of this run:

.. code-block:: text

   Power by class, 64.011 mW in all
   class                                    cells        mW   share
   clock tree buffers                        1955    21.685   33.9%
   clock delay cells                          161     0.521    0.8%
   flip-flops behind functional gates        3913     8.118   12.7%
   flip-flops on ungated leaves              1659    10.478   16.4%
   functional clock gates                     127     0.516    0.8%
   controllers and reg clock mux               23     0.119    0.2%
   SRAMs                                       10    15.536   24.3%
   other logic                              27284     7.038   11.0%
   fill cells                              123265     0.000    0.0%
   total                                   158397    64.011  100.0%
   Clock network
   cells                                    count        mW
   functional clock gates                     127     0.516
   controller clock gates                       2     0.010
   clock tree buffers                        1955    21.685
   clock delay cells                          161     0.521
     buffers and delay cells below gates     1420     8.061
   hold buffers                               786     0.334
   clock tree power (gates, buffers, delay)    2243    22.722
   Gate classes
   class                     gates  flops    duty  lowest highest  gates mW  flops mW
   configuration copies         12    528   0.000   0.000   0.000     0.021     0.006
   position entries             48    720   0.051   0.046   0.052     0.118     0.900
   pipeline stages              45   1639   0.558   0.004   0.640     0.328     6.946
   queue banks                  12    768   0.048   0.046   0.050     0.031     0.266
   register words               10    258   0.000   0.000   0.000     0.018     0.000
   duty: the fraction of clock cycles in which the gate opens, weighted by flops over a class
   gate                                                                 class                   flops    duty  enable  flops mW

Before and after, from the same class script (release 1.0: own run of
commit c3024ba, 83.020 mW; the release run of 3f386fb gave 82.996 mW):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Release 1.1 (this run)
   * - clock tree buffers
     - 1,468, 28.342 mW
     - 1,955, 21.685 mW
   * - delay cells
     - 722, 2.698 mW
     - 161, 0.521 mW
   * - flip-flops on ungated leaves
     - 4,538, 27.135 mW
     - 1,659, 10.478 mW
   * - flip-flops behind gates
     - 1,026, 0.413 mW
     - 3,913, 8.118 mW
   * - functional gates
     - 22, 0.049 mW
     - 127, 0.516 mW
   * - hold buffers
     - 738, 0.463 mW
     - 786, 0.334 mW
   * - SRAMs
     - 15.827 mW
     - 15.536 mW
   * - other logic
     - 8.437 mW
     - 7.038 mW
   * - total
     - 83.020 mW
     - 64.011 mW (goal 75.0 mW)

Static IR drop: 0.13% on VDD and 0.14% on VSS (1.63 mV), supplies ideal
at the 39 VDD and 39 VSS pin shapes on TopMetal1.

Own checks on the final netlist
-------------------------------

.. code-block:: text

   controller_pulses: PASS
   resets released at core_rst_n 200.35 ns, pkt_rst_n 203.9 ns, reg_rst_n 207.6 ns, checked from 160 ns later over 1248 core_clk cycles
   four_state_reset: PASS
   chain 0: core_clk, 889 flip-flops, latency 889 cycles, 0 mismatches
   chain 1: core_clk, 889 flip-flops, latency 889 cycles, 0 mismatches
   chain 2: core_clk, 889 flip-flops, latency 889 cycles, 0 mismatches
   chain 3: core_clk, 889 flip-flops, latency 889 cycles, 0 mismatches
   chain 4: core_clk, 889 flip-flops, latency 889 cycles, 0 mismatches
   chain 5: core_clk, 890 flip-flops, latency 890 cycles, 0 mismatches
   chain 6: pkt_clk, 146 flip-flops, latency 146 cycles, 0 mismatches
   chain 7: reg_clk, 91 flip-flops, latency 91 cycles, 0 mismatches
   no reset pin fell during the shift
   scan_flush: PASS
   controller_sdf: PASS

The controller bad cases failed: a select on the synchronized scan_en
(``runt high phase of 3.429 ns``), a third pulse (``trigger 0 at
326.687 ns gives 3 fast pulses``, slow corner, routed delays), a select
outside the closed-gate window (``high phase of 0.3955 ns``) and scan_en
0.7 ns before a scan_clk rise (``lets a scan_clk pulse of 0.425 ns
through``). The output without reset and the broken scan chain failed the
four-state reset and the scan flush.

Hand-off views
--------------

.. code-block:: text

   PASS abstract build/handoff/khamsin_vtx.lef: size 2371.2 x 1591.38 um, 282 signal pins, supply pins VDD with 39 TopMetal1 shapes, VSS with 39 TopMetal1 shapes, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   PASS slow func: 514 figures, worst setup 2.171 ns (pkt_in[17]), worst hold 0.457 ns (cpu_wdata[29]), largest difference +0.0043 ns (pkt_out[33] hold), 19 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.179 ns from an input's slack
   PASS slow shift: 546 figures, worst setup 21.750 ns (scan_out[1]), worst hold 0.473 ns (cpu_int), largest difference +0.0043 ns (pkt_out[2] hold), 3 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.277 ns from an input's slack
   PASS slow capture: 514 figures, worst setup 2.171 ns (pkt_in[17]), worst hold 0.457 ns (cpu_wdata[29]), largest difference +0.0043 ns (pkt_out[33] hold), 19 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.277 ns from an input's slack
   PASS typ func: 514 figures, worst setup 2.842 ns (pkt_out[35]), worst hold 0.256 ns (cpu_wdata[29]), largest difference +0.0020 ns (pkt_out[24] hold), 19 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.111 ns from an input's slack
   PASS typ shift: 546 figures, worst setup 22.538 ns (scan_out[1]), worst hold 0.223 ns (cpu_int), largest difference +0.0020 ns (pkt_out[33] hold), 3 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.172 ns from an input's slack
   PASS typ capture: 514 figures, worst setup 2.842 ns (pkt_out[35]), worst hold 0.257 ns (cpu_wdata[29]), largest difference +0.0020 ns (pkt_out[24] hold), 19 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.172 ns from an input's slack
   PASS fast func: 514 figures, worst setup 3.250 ns (pkt_out[35]), worst hold 0.150 ns (cpu_wdata[29]), largest difference +0.0012 ns (cpu_rdata[8] setup), 19 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.072 ns from an input's slack
   PASS fast shift: 546 figures, worst setup 23.024 ns (scan_out[1]), worst hold 0.110 ns (pkt_out[36]), largest difference +0.0013 ns (cpu_rdata[8] setup), 3 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.111 ns from an input's slack
   PASS fast capture: 514 figures, worst setup 3.250 ns (pkt_out[35]), worst hold 0.149 ns (cpu_wdata[29]), largest difference +0.0012 ns (cpu_rdata[16] setup), 19 ports under set_max_delay -ignore_clock_latency not compared; the derates, which the model leaves out, take up to 0.111 ns from an input's slack

The bad case of the timing model, a model written from the database as
routed before the ECO stage and read against the final design's figures,
failed with 288 port figures outside the tolerance (largest difference
-0.942 ns, ``pkt_out[36]`` setup), and the abstract with its VDD pin
removed failed with ``FAIL supply pin VDD is missing``.

Against the record
------------------

Every figure of this run equals the record renewed from the record run of
commit 0eae8d3: setup +0.53021 ns, hold +0.023637 ns, power 64.011 mW, cell
area 675,940 um2, wire length 3,304,100 um (the command's rounding),
23,775 synthesized cells, die 3,773,480 um2, bench_workload_end_ns
4,837,500 ns. The bench runs took 107 s in all against 40 s aimed at (the
bench is locked for this release).
