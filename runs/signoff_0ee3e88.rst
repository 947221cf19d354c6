Run of commit 0ee3e88 after release 1.0
=======================================

Commit 0ee3e88 adds a check of the macro ports to the interpreter's unit
bench, with its bad case in ``make signoff``, and changes nothing in the RTL,
the constraints, the flow or the top-level bench after release 1.0 (commit
3f386fb). ``make signoff`` and then ``make handoff`` ran on a fresh clone of
it at the pinned eight threads, alone on the machine. The flow took 55
minutes to GDS and ``make signoff`` 105 minutes in all. Both makes exited 0.
The verdict was SIGNOFF PASS with nothing pending, and the record check
passed on all 17 recorded figures.

The detailed route differed again from both clones of the release run:
3,140,282 um of wire and 248,425 vias as routed, +0.150 ns of setup as
routed, +0.459 ns on the estimates after the ECO stage's repairs and
+0.460 ns extracted, which sign-off read as +0.460 ns.

The bad case of the interpreter's new check, a copy whose write unit is
held only when it misses the generator's read, built without the RTL's
assertions, failed as it must:

.. code-block:: text

   unit vtx_ptr_interp_tb: FAIL (see build/unit/interp_write_meets_read/vtx_ptr_interp_tb.log)
   error in multiframe 1: a write meets the generator's read of word 21
   BENCH FAIL (1541 errors)

.. list-table:: This run against the release run of commit 3f386fb
   :header-rows: 1

   * - Figure
     - Release run
     - This run
   * - setup slack (sign-off)
     - +0.550 ns
     - +0.460 ns
   * - hold slack (sign-off)
     - +0.022 ns
     - +0.021 ns
   * - power
     - 82.996 mW
     - 82.987 mW
   * - cell area
     - 680,699 um2
     - 680,932 um2
   * - wire length
     - 3,141,089 um
     - 3,143,577 um
   * - placed cells
     - 36,522
     - 36,544
   * - core_clk insertion and skew (clock report, func, slow)
     - 2.971 and 0.470 ns
     - 2.975 and 0.480 ns
   * - pkt_clk insertion and skew
     - 1.990 and 0.138 ns
     - 2.027 and 0.130 ns
   * - IR drop
     - 0.172%
     - 0.169%

Coverage (98.0% and 97.7%), mutants (29 of 30 and 19 of 20, survivors 2 and
98) and DRC (0 markers) were those of the release run. The bench runs took
82 s.

The command's lines, in the order the checks ended, with its notes, but for
the lock check, which was not applicable in the clone:

.. code-block:: text

   signoff 1.6d: khamsin_vtx (block, ihp-sg13g2)
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 5 s
           note: the design has 23052 of the 60000 cells planned
   PASS  structure    6 of 6 items passed, 23 s
   PASS  placement    3 of 3 items passed, 57 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  equiv        6 of 6 items passed, 90 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  bench        13 of 13 items passed, 251 s
           note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow
   PASS  antenna      1 of 1 items passed, 329 s
   PASS  parasitics   3 of 3 items passed, 366 s
   PASS  electrical   28 of 28 items passed, 369 s
   PASS  corners      15 of 15 items passed, 375 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        57 of 57 items passed, 376 s
   PASS  crossings    9 of 9 items passed, 408 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/*, other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 417 s
           note: 6 points in constant functions, or in code that constants switch off, are not counted
   PASS  routing      6 of 6 items passed, 423 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  macros       11 of 11 items passed, 933 s
   PASS  lvs          11 of 11 items passed, 950 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  clocks       27 of 27 items passed, 1258 s
   PASS  constrained  26 of 26 items passed, 1258 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, pkt_rst_n, reg_rst_n
   PASS  exceptions   3 of 3 items passed, 1258 s
   PASS  sdc          32 of 32 items passed, 1258 s
           note: the design's flow.sdc names constraints/khamsin_vtx.sdc, which the main [[mode]] does not list
   PASS  power        6 of 6 items passed, 1504 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 0 to 4.83749e+06 ns of the run's 5.31079e+06
   PASS  ir           2 of 2 items passed, 1833 s
           note: static, with ideal supplies: VDD over its 40 pin shapes on TopMetal1; VSS over its 39 pin shapes on TopMetal1
   PASS  gatesim      14 of 14 items passed, 2234 s
   PASS  rtl          6 of 6 items passed, 2455 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  mutants      2 of 2 items passed, 2838 s
           note: all: set aside by rule, without proof, and redrawn: 3, 13, 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 2 (all): rtl/vtx_regfile.sv:208: u_regfile.abandoned_q stuck at 0 in 'abandoned_q || abandon', in the logic of u_regfile.ack_level_q
           note: survivor 98 (control): rtl/vtx_ptr_interp.sv:567: 'write_trib_q == peer_rd_addr' inverted, in the logic of u_interp_b.new_meets_read
   PASS  drc          3 of 3 items passed, 2986 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_add_bytes_per_kcycle=648 bench_workload_end_ns=4.8375e+06 synth_cells=25357 die_area_um2=3.7909e+06 core_area_um2=3.7053e+06 cell_area_um2=6.8093e+05 wire_length_um=3.1436e+06 power_mw=82.987 period_ns=8.333 setup_slack_ns=0.45978 hold_slack_ns=0.02141 timed_endpoints=44200 exceptions=24 excepted_endpoints=11742 max_delays_ns=56.333
   SIGNOFF PASS khamsin_vtx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
