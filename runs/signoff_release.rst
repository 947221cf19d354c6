Release run
===========

``make signoff SIGNOFF_ARGS="--release --record"`` ran on a fresh clone of
commit 673cb5a, with every stage at the eight threads that the Makefile pins.
It took the design from synthesis to GDS in 71 minutes, of which detailed
routing took 19 and the ECO stage 30. The target then starts the whole
``signoff run``, here with the release bars and the record, and beside it the
project's own checks with their bad cases, the netlist simulations, the
controller simulations with routed delays and the hand-off views with their
validation.

This commit carries the interpreter's rule for the first pointer after
alignment (RTL change after freeze, for the failing run test=first_pointer),
the bench's new checks, the tree's later check of the SRAM capture flops, and
the ECO stage's buffer choice, sizing pass and clock buffers for capture flops
that extraction shows early.

The command would not take ``--release`` and ``--record`` together:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the command did not run inside ``make signoff``, while the project's part
beside it ran to the end. The whole ``signoff run`` was then made with
``--record`` alone on the same build, and a release run, which compares with
that record, is still to be made. The hand-off views stopped at their first
copy because the hand-off folder did not exist yet. The two copy rules now
make it, and ``make handoff handoff-bad`` on the same build passed.

The whole run with ``--record`` on the same build, in the order the checks
ended (the lock check, not applicable in the clone, left out):

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 38 s
   PASS  antenna      1 of 1 items passed, 195 s
   PASS  equiv        6 of 6 items passed, 294 s
   PASS  crossings    9 of 9 items passed, 297 s
   PASS  grid         7 of 7 items passed, 347 s
   PASS  bench        13 of 13 items passed, 363 s
   PASS  placement    3 of 3 items passed, 382 s
   PASS  routing      6 of 6 items passed, 551 s
   PASS  parasitics   3 of 3 items passed, 582 s
   FAIL  electrical   25 of 28 items passed, 585 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_stat_a/rd_data[4]$_DFF_P_/Q 329.7 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_stat_a/rd_data[4]$_DFF_P_/Q 329.7 fF (at most 300)
           fail capacitance/capture/slow_1p08V_125C: 1 pins over; worst u_stat_a/rd_data[4]$_DFF_P_/Q 329.7 fF (at most 300)
   PASS  slack        57 of 57 items passed, 592 s
   PASS  corners      15 of 15 items passed, 617 s
   PASS  coverage     3 of 3 items passed, 739 s
   PASS  macros       11 of 11 items passed, 1045 s
   PASS  constrained  26 of 26 items passed, 1235 s
   PASS  clocks       27 of 27 items passed, 1235 s
   PASS  exceptions   3 of 3 items passed, 1235 s
   PASS  sdc          32 of 32 items passed, 1236 s
   PASS  power        6 of 6 items passed, 1389 s
   PASS  lvs          11 of 11 items passed, 1516 s
   PASS  ir           2 of 2 items passed, 2310 s
   PASS  gatesim      14 of 14 items passed, 2634 s
   PASS  rtl          6 of 6 items passed, 2925 s
   PASS  mutants      2 of 2 items passed, 3450 s
   PASS  drc          3 of 3 items passed, 4768 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL khamsin_vtx (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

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
     - +0.441
     - ``u_interp_b/write_trib_q[6]$_DFF_P_/Q to u_es_lo_b/u_mem/A_MEN``
   * - func
     - hold, fast
     - +0.046
     - ``pkt_in[12] to u_pkt_pipe/stage1_q[12]$_DFF_PN0_/D``
   * - shift
     - setup, slow
     - +6.639
     - ``u_pkt_occ/u_scan_en_sync/q$_DFF_PN0_/Q to u_pkt_occ/scan_en_last_q$_DFF_PN0_/D``
   * - shift
     - hold, fast
     - +0.025
     - ``cpu_we to u_cpu_if/hold_we$_DFFE_PP_/D``
   * - capture
     - setup, slow
     - +0.441
     - ``u_interp_b/write_trib_q[6]$_DFF_P_/Q to u_es_lo_b/u_mem/A_MEN``
   * - capture
     - hold, fast
     - +0.022
     - ``cpu_we to u_cpu_if/hold_we$_DFFE_PP_/D``

Clock tree and review finding R12
---------------------------------

R12 asks that no SRAM clock pin arrive after its capture flip-flops. The
tree hangs both clock pins of a macro on the leaf of one of its capture
flip-flops, and then holds every capture flip-flop on another leaf 0.04 ns
after the pins on estimated wires. Extraction moves leaves of different
subtrees against each other by more than that. In this run the tree's
estimates put the capture flip-flops of ``u_stat_a`` after its pins, and
the routed database had two of them ahead:

.. code-block:: text

   flow mode, 5_2_route as routed:
   worst slack max 0.159
   worst slack min 0.016
   slew violations 3
   capacitance violations 1
   fanout violations 8
   u_stat_a\/u_mem: capture flop u_stat_a\/rd_data\[10\]$_DFF_P_ at -0.019 ns from the clock pins
   u_stat_a\/u_mem: capture flop u_stat_a\/rd_data\[9\]$_DFF_P_ at -0.018 ns from the clock pins
   capture flops early against their SRAM: 2
   86 cells added, 36438 locked
   207 nets changed
   flow mode, 5_3_eco after repair:
   worst slack max 0.441
   worst slack min 0.034
   capacitance violations 1
   capture flops early against their SRAM after repair: 0
   0 buffers resized
   shift mode: nothing misses, the database is saved unchanged

The ECO stage now reads the capture flip-flops against their pins on the
extraction and gives each early one a clock buffer of its own, which the
stage routes with its other changes. The clock report of the final layout
then has no SRAM clock pin after its earliest capture flip-flop in any
mode.

.. list-table:: Ways tried for R12 (pin minus earliest capture flop, slow corner)
   :header-rows: 1

   * - Run
     - Method
     - Worst pin
     - Other effect
   * - first full pass (signoff_first_pass.rst)
     - pins on the earliest capture leaf
     - +0.012 ns
     -
   * - final run of commit c6858da
     - margin of 0.02 ns and flop moves at the tree
     - +0.023 ns (``u_stat_a``)
     -
   * - trial on that run's placement (commit 54ad6fc, withdrawn)
     - pins on the net one buffer ahead of a capture leaf
     - -0.045 ns
     - hold buffers 679 to 615, but core insertion 3.016 ns against 3.0 ns
   * - trial on that run's placement (commit 33a8af5)
     - check after the scan balance, legalized, margin 0.04 ns
     - -0.002 ns there, +0.019 ns on the new RTL's layout
     -
   * - this run (commit 673cb5a)
     - the above, and clock buffers for early flops in the ECO stage
     - -0.000 ns (``u_ctx_a``)
     - two buffers

.. list-table:: SRAM clock pins against their capture flip-flops, func mode, slow corner (clock report)
   :header-rows: 1

   * - Macro
     - Pins arrive (ns)
     - Earliest flop (ns)
     - Latest flop (ns)
     - Pin minus earliest (ns)
   * - ``u_ctx_a``
     - 2.639
     - 2.639
     - 2.746
     - -0.000
   * - ``u_ctx_b``
     - 2.531
     - 2.646
     - 2.719
     - -0.114
   * - ``u_es_hi_a``
     - 2.640
     - 2.759
     - 2.872
     - -0.119
   * - ``u_es_hi_b``
     - 2.630
     - 2.744
     - 2.827
     - -0.114
   * - ``u_es_lo_a``
     - 2.665
     - 2.667
     - 2.827
     - -0.002
   * - ``u_es_lo_b``
     - 2.766
     - 2.775
     - 2.910
     - -0.009
   * - ``u_gen_cfg``
     - 2.696
     - 2.702
     - 2.885
     - -0.006
   * - ``u_gen_state``
     - 2.691
     - 2.696
     - 2.802
     - -0.005
   * - ``u_stat_a``
     - 2.658
     - 2.661
     - 2.759
     - -0.003
   * - ``u_stat_b``
     - 2.543
     - 2.547
     - 2.711
     - -0.004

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
     - 2.497
     - 2.977
     - 0.480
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
     - 0.848
     - 0.027
   * - shift
     - core (scan_clk)
     - 5347
     - 2.635
     - 3.115
     - 0.480
   * - shift
     - packet (scan_clk)
     - 146
     - 2.644
     - 2.795
     - 0.150
   * - shift
     - register (scan_clk)
     - 91
     - 2.916
     - 2.943
     - 0.027
   * - capture
     - core (core_clk)
     - 5347
     - 2.497
     - 2.977
     - 0.480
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
     - 2.943
     - 0.027

ECO stage
---------

The clean-checkout run of commit c0038c4 lost setup in its ECO stage, from
+0.435 ns as routed to +0.171 ns, because electrical repair put a
``sg13g2_buf_1`` on a net whose placement estimate was less than half of its
routed load. The stage now repairs with buf_4 and buf_8 only and then sizes
its own buffers on the extraction of their routes. On that run's routed
database (four threads, a copy outside the build) the stage ended at
+0.436 ns, and two runs of it gave the same database.

.. list-table:: ECO stage on the routed database of commit c0038c4
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup, flow constraints, extracted
     - +0.171 ns
     - +0.436 ns
   * - hold
     - +0.016 ns
     - +0.016 ns
   * - slew, capacitance, fanout misses
     - 0, 0, 1
     - 0, 0, 0
   * - cells added, nets changed
     - 89, 188
     - 88, 187
   * - stage time
     - 38 min
     - 30 min

In this run one capacitance miss was left after the ECO stage:
``u_stat_a/rd_data[4]`` drives 329.7 fF once routed, against the limit of
300 fF, on a net that repair had split on its estimate. The stage now runs
electrical repair again on the extraction, for at most two rounds. On a
copy of this run's routed database (commit 76a13e2, six threads) the
first round resized one cell and added five buffers in 14 nets, the second
found nothing to do, and ``signoff run --only slack,electrical,clocks`` on
the result passed (electrical 28 of 28, slack 57 of 57, clocks 27 of 27). A whole run of that commit from a clean
checkout has not been made.

Buffers
-------

``make buffer-breakdown`` on the final database (the column is the stage in
whose database a cell first appears):

.. code-block:: text

   cause              3_2_placed 3_3_chains    4_1_cts 4_2_repair    5_1_grt  5_2_route    5_3_eco      total
   clock tree                  0          0       1405          0          0          0          0       1405
   clock delay                 0          0        709          0          0          0          2        711
   hold repair                 0          0          0        688         35          0         16        739
   placement repair         3930          0          0          0          0          0          0       3930
   electrical repair          19         26          0        158        149          0         68        420
   setup repair                0          0          0          2          6          0          0          8
   port buffers              260         16          0          0          0          0          0        276
   scan enable tree            0        797          0          0          0          0          0        797
   ties                     4977          0          0          0          0          0          0       4977
   antenna diodes              0          0          0          0        114         40         13        167
   other                       0          0          0          0          0          0          0          0
   hold to SRAM                0          0          0        203         10          0          1        214
   hold to SRAM by pin: A_ADDR 18 A_BM 13 A_DIN 135 B_ADDR 46 B_MEN 2

The tie cells are one per tied pin: every flip-flop of the kit has a reset
pin, and one without a reset ties it. Electrical repair inside timing-driven
global placement adds the most buffers, on long and high-fanout nets before
legalization, and was left as it is. Hold cells in front of the SRAM inputs
(214, most on write data) come from the SRAM clock pins arriving with their
capture leaves, after the launch flip-flops of the write port. The trial that
hung the pins one buffer earlier cut the hold cells from 679 to 615 and those
at the SRAM inputs from 207 to 172, but raised core insertion over its
target, so the tree was left as it is.

Before and after
----------------

.. list-table:: Against the final run of commit c6858da (ECO stage of commit e5e139b)
   :header-rows: 1

   * - Figure
     - c6858da
     - 673cb5a
   * - setup, func and capture, slow
     - +0.171 ns
     - +0.441 ns
   * - hold, fast (shift, capture, func)
     - +0.011, +0.022, +0.028 ns
     - +0.025, +0.022, +0.046 ns
   * - core_clk insertion, latest, and skew
     - 2.906 ns, 0.466 ns
     - 2.977 ns, 0.480 ns
   * - pkt_clk insertion, latest, and skew
     - 1.926 ns, 0.108 ns
     - 2.007 ns, 0.150 ns
   * - worst SRAM pin against its earliest capture flop
     - +0.023 ns
     - -0.000 ns
   * - electrical misses
     - 0
     - 1 capacitance pin
   * - placed cells
     - 36,078
     - 36,545
   * - synthesized cells
     - 25,062
     - 25,357
   * - power, typical
     - 81.96 mW
     - 82.98 mW
   * - IR drop
     - 0.094%
     - 0.169%
   * - coverage, lines and branches
     - 97.6%, 97.3%
     - 98.0%, 97.7%
   * - mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 19 of 20
   * - DRC markers
     - 0
     - 0 (4,768 s)
   * - bench runs
     - 101 s (eight runs)
     - 104 s (seven runs)

Hand-off views
--------------

``make handoff`` wrote the GDS (filler cells, no metal fill), the netlist
with and without supply pins, the LEF abstract, nine Liberty models (slow,
typical and fast, each in func, shift and capture), the SPEF of each corner
and the SDC of each corner and mode. The abstract check and the comparison
of each model with the routed design's own timing of the same ports passed:

.. code-block:: text

   PASS abstract build/handoff/khamsin_vtx.lef: size 2376.48 x 1595.16 um, 282 signal pins, supply pins VDD with 40 TopMetal1 shapes, VSS with 39 TopMetal1 shapes, obstructions on Metal1, Metal2, Metal3, Metal4, Metal5, TopMetal1
   PASS slow func: 514 figures, worst setup 2.161 ns (pkt_out[61]), worst hold 0.448 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup)
   PASS slow shift: 546 figures, worst setup 22.107 ns (scan_out[0]), worst hold 0.323 ns (cpu_wdata[7]), largest difference -0.0333 ns (cpu_rdata[15] setup)
   PASS typ func: 514 figures, worst setup 2.825 ns (pkt_out[61]), worst hold 0.255 ns (cpu_we), largest difference -0.0192 ns (cpu_rdata[15] setup)
   PASS fast func: 514 figures, worst setup 3.233 ns (pkt_out[61]), worst hold 0.134 ns (pkt_in[12]), largest difference -0.0098 ns (cpu_rdata[15] setup)
   PASS fast shift: 546 figures, worst setup 23.129 ns (scan_in[2]), worst hold 0.109 ns (pkt_out[26]), largest difference -0.0098 ns (cpu_rdata[15] setup)

A model written from the routed database before the ECO stage failed the
same comparison by 3 to 4 ps at the ports, beyond the 2 ps allowed on inputs,
and a LEF without its VDD pin failed the abstract check.

Not run or not met
------------------

- The command did not run inside ``make signoff``, because it refused
  ``--release`` with ``--record``. The whole run above was made with
  ``--record`` alone on the same build, right after it.
- The hand-off views first stopped for want of their folder, and were made
  again on the same build after the fix (commit ea7371c).
- Electrical failed on one capacitance pin. The fix of commit 76a13e2 was run
  only on a copy of this run's routed database, at six threads, outside
  ``make``.
- No release run (``--release``) was made.
