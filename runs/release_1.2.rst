Release 1.2: release run of commit 0a34cfe
==========================================

``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` ran on a
fresh clone of commit 0a34cfe, with the locked limits and the locked
top-level bench copied in (the clone then had no change against the
commit), the build folder a link to a new, empty cache folder, an empty
HOME, and every stage at the pinned eight threads. ``make signoff`` builds
release 1.1 from synthesis to GDS and runs its whole sign-off, then builds
release 1.2's ECO on release 1.1's final database and runs the ECO
configuration's sign-off, each with the project's own checks, netlist
simulations and hand-off views beside it. No other flow ran on the machine
during either detailed route. A run of ``.ci/run`` on another clone began
during the last 18 minutes of the ECO's sign-off (the end of gatesim,
mutants, faults), so that part shared the machine.

How the run went, with what differs from one plain invocation:

- The first invocation of ``make signoff`` was given ``--release --record``.
  It built release 1.1 from an empty build folder to GDS in 43 minutes
  (02:30 to 03:13 UTC), and then the command refused the pair of options
  (``SIGNOFF ERROR: CI and releases compare figures with the record; write
  it in a run of your own``). That invocation was stopped while release
  1.1's own checks ran, and ``make signoff SIGNOFF_ARGS=--release`` was
  called again in the same clone at 03:22. Its flow stages were up to date,
  since make judges the stages by the content of their inputs, so the
  second invocation began with the sign-off of release 1.1. Every database
  that it judged was built in this clone from the empty folder; nothing
  came from another build folder.
- The clone stood in a cache folder, beside which there was no locked copy
  for the command to compare, so release 1.1's lock check read N/A (the
  command said that it found no locked copy and compared nothing). The
  locked copy was put
  beside the clone before the ECO's sign-off began, and the ECO
  configuration's lock check, which compares all six locked files, passed
  in the release run. Release 1.1's configuration was then compared alone
  on the same clone (``signoff run signoff/khamsin_vtx.toml --only lock``):
  ``PASS lock 3 of 3 items passed`` (``0 of 6 locked files are missing or
  changed``, ``0 locked limits files of this name are not included``). That
  comparison is a run of its own, not part of the release run.
- The record rows of the ECO configuration come from two runs of
  ``signoff run --only ... --record`` on the ECO built on this machine from
  commit 7091427, whose inputs equal those of 0a34cfe; the release run's
  record check compared against them.

Release 1.1 in this run
-----------------------

Release 1.1's route repeated a fourth time. The routed parasitics
(``5_2_route_slow.spef``), the final parasitics of both corners, the final
netlist and the final DEF of this clone equal, line for line after their
headers, those of the build of commit 7091427 on which the ECO was made
and recorded (the GDS differs only in its time stamp). The detailed route
ended at +0.337 ns (flow mode, extracted), as in release 1.1's release run,
and sign-off read setup +0.53021 ns: the recorded value, in the middle of
the record's bounds of +0.363 to +0.697 ns (0.167 ns from either).

Release 1.1's sign-off, in the order its checks ended:

.. code-block:: text

   signoff 1.6d: khamsin_vtx (block, ihp-sg13g2); logs in /var/cache/khamsin_rel12_build/signoff/khamsin_vtx.flow
   N/A   frozen       the configuration freezes nothing
   N/A   lock         (no locked copy beside the clone: the command compared nothing; line shortened here)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 6 s
           note: the design has 21745 of the 60000 cells planned
   PASS  structure    6 of 6 items passed, 18 s
   PASS  equiv        6 of 6 items passed, 34 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  placement    3 of 3 items passed, 56 s
   PASS  crossings    9 of 9 items passed, 74 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/*, other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  antenna      1 of 1 items passed, 77 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   28 of 28 items passed, 230 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  corners      15 of 15 items passed, 231 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        57 of 57 items passed, 231 s
   PASS  routing      6 of 6 items passed, 327 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  bench        13 of 13 items passed, 349 s
           note: the runs took 128 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 846 s
           note: 7 points in constant functions, or in code that constants switch off, are not counted
   PASS  constrained  26 of 26 items passed, 1060 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, pkt_rst_n, reg_rst_n
   PASS  clocks       27 of 27 items passed, 1060 s
   PASS  sdc          32 of 32 items passed, 1060 s
           note: the design's flow.sdc names constraints/khamsin_vtx.sdc, which the main [[mode]] does not list
   PASS  exceptions   3 of 3 items passed, 1060 s
   PASS  drc          3 of 3 items passed, 1447 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 1601 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  macros       11 of 11 items passed, 1605 s
   PASS  rtl          6 of 6 items passed, 2514 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  power        6 of 6 items passed, 2858 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 0 to 4.83749e+06 ns of the run's 5.31079e+06
   PASS  ir           2 of 2 items passed, 2969 s
           note: static, with ideal supplies: VDD over its 39 pin shapes on TopMetal1; VSS over its 39 pin shapes on TopMetal1
   PASS  gatesim      14 of 14 items passed, 2991 s
   PASS  mutants      2 of 2 items passed, 3224 s
           note: all: set aside by rule, without proof, and redrawn: 13, 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 1 (all): rtl/vtx_regfile.sv:215: u_regfile.abandoned_q stuck at 0 in 'abandoned_q || abandon', in the logic of u_regfile.ack_level_q
           note: survivor 99 (control): rtl/vtx_rx.sv:632: u_rx_a.mapped_valid_q is never reset
           note: survivor 100 (control): rtl/vtx_ptr_interp.sv:650: 'write_trib_q == peer_rd_addr' inverted, in the logic of u_interp_b.new_meets_read
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_add_bytes_per_kcycle=648 bench_workload_end_ns=4.8375e+06 synth_cells=23775 die_area_um2=3.7735e+06 core_area_um2=3.6881e+06 cell_area_um2=6.7594e+05 wire_length_um=3.3041e+06 power_mw=64.011 period_ns=8.333 setup_slack_ns=0.53021 hold_slack_ns=0.023637 timed_endpoints=44842 exceptions=24 excepted_endpoints=12054 max_delays_ns=56.333
   SIGNOFF PASS khamsin_vtx: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Every own script of release 1.1 passed on its final layout, and every bad
case failed for its own reason within the same make: the clock report in
all three modes, clock paths, the routed floorplan check, fast-domain
clocking, the buffer breakdown, gate enables, SRAM read hold, controller
pulses with unit and with routed delays, four-state reset, scan flush, the
power table, and release 1.1's hand-off views with the abstract check and
the timing model comparison in nine corners and modes (largest output
difference 4.3 ps, as in release 1.1's release run).

The ECO in this run
-------------------

``make signoff`` then ran ``make VARIANT=realign signoff``: the patched
copy's synthesis, ``scripts/eco_diff.py``, ``eco/realign.tcl`` on release
1.1's final database and release 1.1's ECO and final stages, 22 minutes
from release 1.1's sign-off to the ECO's GDS. The plan and the ECO steps
gave the lines of the run record (``runs/release_1.2_eco.rst``): 34 new
registers, 16 changed, 417 cells brought in, 110 start cells freed; 86
cells removed, 10 ties, 0 new leaf buffers, 67 repair buffers, 825 nets
rerouted, 0 router violations. The ECO's final DEF, netlist and parasitics
of both corners equal, line for line after their headers, those of the
build of commit 7091427 on which the ECO was made, and its layout picture
(``make realign-picture``) is byte for byte ``release_1.2_eco.png``.

The ECO configuration's sign-off in release mode, in the order its checks
ended (the paths of the patched copy are the build folder's):

.. code-block:: text

   signoff 1.6d: khamsin_vtx_realign (block, ihp-sg13g2); logs in /var/cache/khamsin_rel12_build/signoff/khamsin_vtx_realign.flow-realign
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
           note: the design has 21898 of the 60000 cells planned
   PASS  structure    6 of 6 items passed, 25 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  equiv        6 of 6 items passed, 104 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  crossings    9 of 9 items passed, 110 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/*, other/core_rst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  antenna      1 of 1 items passed, 120 s
   PASS  frozen       7 of 7 items passed, 143 s
           note: placement: frozen.except allows 95 changes
           note: clock_tree: frozen.except allows 50 changes
   PASS  parasitics   3 of 3 items passed, 191 s
   PASS  grid         7 of 7 items passed, 192 s
   PASS  electrical   28 of 28 items passed, 192 s
           note: antenna diodes count as capacitance, and not as fanout
   PASS  corners      15 of 15 items passed, 194 s
           note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
   PASS  slack        57 of 57 items passed, 194 s
   PASS  routing      6 of 6 items passed, 369 s
           note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
   PASS  bench        14 of 14 items passed, 463 s
           note: the runs took 136 s in all; over 40 s makes gatesim and mutants slow
   PASS  constrained  26 of 26 items passed, 696 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, pkt_rst_n, reg_rst_n
   PASS  clocks       27 of 27 items passed, 696 s
   PASS  exceptions   3 of 3 items passed, 696 s
   PASS  sdc          32 of 32 items passed, 697 s
           note: the design's flow.sdc names constraints/khamsin_vtx.sdc, which the main [[mode]] does not list
   PASS  lvs          11 of 11 items passed, 790 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
   PASS  drc          3 of 3 items passed, 989 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  coverage     3 of 3 items passed, 1920 s
           note: 7 points in constant functions, or in code that constants switch off, are not counted
   PASS  macros       11 of 11 items passed, 2357 s
   PASS  power        6 of 6 items passed, 2488 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 0 to 4.83749e+06 ns of the run's 5.31079e+06
   PASS  rtl          6 of 6 items passed, 2680 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
   PASS  ir           2 of 2 items passed, 2680 s
           note: static, with ideal supplies: VDD over its 39 pin shapes on TopMetal1; VSS over its 39 pin shapes on TopMetal1
   PASS  gatesim      16 of 16 items passed, 3226 s
   PASS  mutants      2 of 2 items passed, 3839 s
           note: all: set aside by rule, without proof, and redrawn: 13, 14. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 2 (all): build/realign/src/rtl/vtx_regfile.sv:215: u_regfile.abandoned_q stuck at 0 in 'abandoned_q || abandon', in the logic of u_regfile.ack_level_q
           note: survivor 99 (control): build/realign/src/rtl/vtx_rx.sv:657: u_rx_a.mapped_valid_q is never reset
           note: survivor 100 (control): build/realign/src/rtl/vtx_ptr_interp.sv:659: 'write_trib_q == peer_rd_addr' inverted, in the logic of u_interp_b.new_meets_read
           note: survivor 102 (control): build/realign/src/rtl/vtx_rx.sv:591: bit 0 of a constant inverted in 'sized_next_q.sts_group == 3'd1', in the logic of u_rx_a.first_v1_byte
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       1 of 1 items passed, 221 s
           note: the project is over 3 GB, so its copies lack 122 built files of over 1 MB; a fault's needs = [paths] adds some
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_add_bytes_per_kcycle=648 bench_workload_end_ns=4.8375e+06 synth_cells=23964 die_area_um2=3.7735e+06 core_area_um2=3.6881e+06 cell_area_um2=6.8175e+05 wire_length_um=3.3418e+06 power_mw=64.297 period_ns=8.333 setup_slack_ns=0.53024 hold_slack_ns=0.023837 timed_endpoints=45119 exceptions=24 excepted_endpoints=12152 max_delays_ns=56.333
   SIGNOFF PASS khamsin_vtx_realign: 32 passed; not applicable: rebuilt, levels

The frozen figures lie within their goals: 544 cells added (at most 677),
94 removed (110), 1 resized (10), 1 moved (10), 1,129 nets rerouted
(1,700). The fault that ties the receiver's field high failed
``run/test=realign`` of the patched bench, which passed without it. The
record check compared all 17 figures with the rows recorded from the build
of 7091427, within their tolerance.

Timing of the ECO's final layout (flow report, extracted, 12% more
capacitance at the slow corner and 12% less at the fast):

.. code-block:: text

   func mode:    core_clk setup 0.530, hold fast 0.040, hold slow 0.112; pkt_clk setup 1.957; reg_clk setup 6.322
   shift mode:   core_clk setup 6.981; path delay 1.196; scan_clk hold fast 0.040
   capture mode: core_clk setup 0.530; path delay 1.196; scan_clk hold fast 0.024, hold slow 0.167

Own checks on the ECO
---------------------

All passed within the same make, and each bad case failed for its own
reason:

.. code-block:: text

   tree                 clock      sinks  earliest      mean    latest      skew insertion_limit skew_limit
   core                 core_clk    5389     2.375     2.592     2.854     0.479       3.0       0.7
   packet               pkt_clk      146     2.047     2.084     2.158     0.111       2.7       0.5
   register             reg_clk       91     0.816     0.824     0.833     0.017         -         -

   functional gates: 127, timed 127
   worst enable slack: 1.854 ns at u_rx_b/g_position[0].u_position_gate/u_cell (limit 0.000 ns)

   chain 0: core_clk, 906 flip-flops, latency 906 cycles, 0 mismatches
   chain 1: core_clk, 893 flip-flops, latency 893 cycles, 0 mismatches
   chain 2: core_clk, 902 flip-flops, latency 902 cycles, 0 mismatches
   chain 3: core_clk, 889 flip-flops, latency 889 cycles, 0 mismatches
   chain 4: core_clk, 889 flip-flops, latency 889 cycles, 0 mismatches
   chain 5: core_clk, 890 flip-flops, latency 890 cycles, 0 mismatches
   chain 6: pkt_clk, 146 flip-flops, latency 146 cycles, 0 mismatches
   chain 7: reg_clk, 91 flip-flops, latency 91 cycles, 0 mismatches
   scan_flush: PASS
   controller_pulses: PASS
   four_state_reset: PASS
   controller_sdf: PASS
   unit vtx_rx_realign_tb: pass
   unit benches: 10 passed, 0 failed
   unit vtx_rx_realign_tb: FAIL (the bad copy that sets the flag at the J1 byte)

Shift and capture give the same skews; every SRAM clock pin arrives 0.077
to 0.201 ns ahead of its earliest capture flip-flop in every mode (review
finding R12). The worst gate enable, +1.854 ns in func and capture (+2.283
ns in release 1.1), is the position gate of receiver B, whose enable path
from ``u_rx_b/sized_sts_q[0]`` now also drives the new flag logic; shift
gives +33.521 ns. The buffer breakdown gives the ECO's columns of the run
record. The power table gives 64.297 mW in all, with the clock tree
(gates, buffers and delay cells) at 22.752 mW, the SRAMs at 15.536 mW and
3,923 flip-flops behind functional gates (3,913 in release 1.1).

Hand-off views of the ECO, from its final database:

.. code-block:: text

   PASS abstract build/handoff-flow-realign/khamsin_vtx.lef: size 2371.2 x 1591.38 um, 282 signal pins, supply pins VDD with 39 TopMetal1 shapes, VSS with 39 TopMetal1 shapes
   PASS slow func: 514 figures, worst setup 2.178 ns (pkt_out[69]), worst hold 0.458 ns (cpu_wdata[29]), largest difference +0.0043 ns (pkt_out[2] hold)
   PASS slow shift: 546 figures, worst setup 21.745 ns (scan_out[1]), worst hold 0.474 ns (cpu_int), largest difference +0.0043 ns (pkt_out[7] hold)
   PASS slow capture: 514 figures, worst setup 2.178 ns (pkt_out[69]), worst hold 0.458 ns (cpu_wdata[29]), largest difference +0.0043 ns (pkt_out[2] hold)
   PASS typ func: 514 figures, worst setup 2.840 ns (pkt_out[35]), worst hold 0.257 ns (cpu_wdata[29]), largest difference +0.0021 ns (pkt_out[56] hold)
   PASS typ shift: 546 figures, worst setup 22.536 ns (scan_out[1]), worst hold 0.223 ns (cpu_int), largest difference +0.0020 ns (pkt_out[56] hold)
   PASS typ capture: 514 figures, worst setup 2.840 ns (pkt_out[35]), worst hold 0.257 ns (cpu_wdata[29]), largest difference +0.0021 ns (pkt_out[56] hold)
   PASS fast func: 514 figures, worst setup 3.248 ns (pkt_out[35]), worst hold 0.150 ns (cpu_wdata[29]), largest difference +0.0012 ns (cpu_rdata[8] setup)
   PASS fast shift: 546 figures, worst setup 23.022 ns (scan_out[1]), worst hold 0.109 ns (pkt_out[36]), largest difference +0.0012 ns (cpu_rdata[16] setup)
   PASS fast capture: 514 figures, worst setup 3.248 ns (pkt_out[35]), worst hold 0.150 ns (cpu_wdata[29]), largest difference +0.0013 ns (cpu_rdata[8] setup)

(The lines are cut after the largest difference; each goes on with the
ports not compared and the derates that the model leaves out, as in
release 1.1's record.) The stale model of the ECO, written from its
database as routed before the ECO stage, failed the comparison with 145
port figures outside the tolerance (largest difference -0.8207 ns,
``pkt_in[17]`` setup), and the abstract with its VDD pin removed failed
with ``FAIL supply pin VDD is missing``. ``make handoff`` afterwards found
every view built and exited 0 after 2 s.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this run)
     - Release 1.2, ECO (this run)
   * - sign-off setup, hold (slow, fast; every mode)
     - +0.53021 ns, +0.023637 ns
     - +0.53024 ns, +0.023837 ns
   * - power on the workload (typical corner)
     - 64.011 mW
     - 64.297 mW
   * - cell area, wire length (the command's rounding)
     - 675,940 um2, 3,304,100 um
     - 681,750 um2, 3,341,800 um
   * - synthesized cells, timed endpoints
     - 23,775, 44,842
     - 23,964, 45,119
   * - core_clk latest insertion, skew (func)
     - 2.855 ns, 0.479 ns
     - 2.854 ns, 0.479 ns
   * - pkt_clk latest insertion, skew (func)
     - 2.165 ns, 0.114 ns
     - 2.158 ns, 0.111 ns
   * - worst gate enable (func)
     - +2.283 ns
     - +1.854 ns
   * - scan chains 0 to 7
     - 889 (chains 0 to 4), 890, 146, 91
     - 906, 893, 902, 889, 889, 890, 146, 91
   * - bench runs
     - seven, 128 s
     - eight, 136 s

Gate-level run times
--------------------

The gatesim check runs each bench run on the synthesized and on the final
netlist, four times each (with all registers at one and with three random
starts). The processor time of each run, read from the simulator's last
line in its log, lowest and highest of the four:

.. list-table::
   :header-rows: 1

   * - Run
     - release 1.1, final netlist (s)
     - ECO, final netlist (s)
     - ECO, synthesized netlist (s)
   * - pointer_events
     - 864 to 904
     - 939 to 972
     - 67 to 71
   * - size_change
     - 589 to 641
     - 661 to 670
     - 46 to 51
   * - connections
     - 559 to 583
     - 636 to 645
     - 44 to 53
   * - first_pointer
     - 585 to 601
     - 572 to 598
     - 41 to 47
   * - workload
     - 506 to 522
     - 521 to 552
     - 38 to 44
   * - bursts
     - 352 to 377
     - 394 to 400
     - 28 to 33
   * - realign
     - \-
     - 325 to 360
     - 23 to 27
   * - registers
     - 227 to 235
     - 229 to 239
     - 17 to 19

The slowest run, ``test=pointer_events`` on the ECO's final netlist, took
972 s of processor time against the command's 20-minute limit, 81% of it,
and the gatesim check took 3,226 s in all. The final netlist's runs are
ten to thirteen times slower than the synthesized netlist's, and the
final netlist holds about 11,600 more cells (clock tree, repair and hold
buffers, scan enable tree, ties); how much of the factor each part takes
was not examined. The same runs took up to 1,039 s in the record run of
commit 0eae8d3 of release 1.1. Nothing was
changed for this release: no run was shortened or dropped, and the
configurations set no ``patience``. The remedy chosen for a run that comes
within 10% of the limit is ``patience = 1.5`` in both configurations, whose
reason is the final netlist's simulation time, stated beside it.
