Clock gating: tree builds and the first record run
==================================================

The clock-gated RTL (commit 2ae7c81 and the strobe in the same commit) adds
99 functional gates to the 22 of release 1.0. The synthesized netlist has
24,292 cells, of which 123 are ``sg13g2_slgcp_1`` (two of them the
controllers' own), against 25,357 cells in release 1.0. The placement is
the flow of release 1.0 unchanged: 32,061 placed cells, of which 4,873 are
buffers, at 53.3% utilization.

Clock gate enables at placement
-------------------------------

``make gate-enables`` on the placement of commit 680929c, slow corner, 5%
derate and setup uncertainty, ideal clocks:

.. code-block:: text

   functional gates: 121, timed 121
   worst enable slack: 2.914 ns at u_interp_a/u_held_status_gate/u_cell (limit 0.300 ns)
   u_interp_a/u_held_status_gate/u_cell      core_clk  2.914  6  u_regfile/sweep_active$_DFF_PN0_
   u_interp_a/u_held_store_gate/u_cell       core_clk  2.914  6  u_regfile/sweep_active$_DFF_PN0_
   u_add_timing/g_entry[3].u_gate/u_cell     core_clk  3.042  9  u_add_timing/sts_q[3]$_DFF_PN0_
   u_add_timing/g_entry[2].u_gate/u_cell     core_clk  3.060  9  u_add_timing/sts_q[3]$_DFF_PN0_
   u_add_timing/g_entry[1].u_gate/u_cell     core_clk  3.068  9  u_add_timing/sts_q[3]$_DFF_PN0_
   u_add_timing/g_entry[0].u_gate/u_cell     core_clk  3.085  9  u_add_timing/sts_q[3]$_DFF_PN0_
   u_add_timing/g_entry[10].u_gate/u_cell    core_clk  3.204  9  u_add_timing/sts_q[3]$_DFF_PN0_
   u_add_timing/g_entry[9].u_gate/u_cell     core_clk  3.283  9  u_add_timing/sts_q[3]$_DFF_PN0_
   u_add_timing/g_entry[11].u_gate/u_cell    core_clk  3.335  9  u_add_timing/sts_q[3]$_DFF_PN0_
   u_add_timing/g_entry[8].u_gate/u_cell     core_clk  3.362  9  u_add_timing/sts_q[3]$_DFF_PN0_

On commit adfa0b6, whose gates also open in reset, the CI rehearsal's
placement (31,476 cells, 53.1%) gave 2.429 ns, the worst at
``u_regfile/g_size_bank[2].g_size_word[1]``, whose enable decodes the access
address as in release 1.0, and core_clk setup of -0.011 ns at two endpoints
with ideal clocks.

Capture mode gives the same list, and shift the same gates on scan_clk. With
the tree of commit d6375a0 and placement estimates (``GATE_STAGE=4_2_repair``)
the worst is 1.144 ns at ``u_add_timing/g_entry[3].u_gate``, because the
gates hang higher in the tree than the flip-flops that launch their enables.

Tree builds
-----------

Each row is ``flow/clock_tree.tcl`` on the same placement, with arrivals at
the slow corner estimated from placement, over every core_clk sink. Release
1.0's tree on its own placement, estimated the same way, reached 2.444 to
2.916 ns with 716 delayed leaves.

.. list-table::
   :header-rows: 1

   * - Build
     - core_clk sinks
     - Delayed leaves
     - Result
   * - release 1.0 script: gates moved over the whole tree to the net that
       best meets the mean of all ungated flops
     - 2.573 to 3.497 ns
     - about 2,400
     - gates hung 1.4 mm away on other taps and on the trunks, which slowed
       the outer taps by up to 0.3 ns; 0.2 to 0.9 ns late after two passes
   * - south tap fed from the first trunk buffer
     - 1.844 to 3.632 ns
     - 3,253
     - the south part 0.8 ns early; rejected
   * - gates moved up their own branch, goal per tap, taps balanced at their
       trunks, twins of full nets beside their drivers (commit d6375a0)
     - 2.478 to 2.901 ns
     - 205
     - every SRAM pin 0.000 to 0.088 ns ahead of its capture flops; global
       routing overflowed in the record run (below)
   * - a tree of its own for each part's gates, from the trunk's end
     - 2.753 to 3.626 ns
     - 4,914
     - the builder made each gate tree four levels deep, and the gates then
       saw the edge about 0.35 ns late
   * - as commit d6375a0, with each twin placed at the gates it drives and
       no gate more than 250 um from its driver
     - 2.699 to 3.134 ns
     - 1,689
     - the twins' input wires made the gates 0.2 to 0.3 ns later

A gate with its own tree takes 0.6 to 0.9 ns from its clock pin to its
flip-flops, where an ungated flip-flop is 0.9 to 1.0 ns below its tap. A gate
must therefore see the edge near its tap's root, and the build of commit
d6375a0 reached that by hanging most gates on twins of the tap roots.

First record run, commit 937e273
--------------------------------

``make signoff SIGNOFF_ARGS=--record`` on a fresh clone at the pinned eight
threads reproduced the placement and tree of the builds above exactly, and
stopped in global routing after 52 minutes:

.. code-block:: text

   global route:
   worst slack max -3.429
   tns max -825.145
   worst slack min -0.326
   repaired on global route, round 0:
   worst slack max -5.348
   tns max -20.705
   worst slack min -0.401
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first global route needed extra iterations and ended with 27.29% of the
resources in use and 4,184,899 um of wire, against 24.77% and 3,859,106 um in
release 1.0 (Metal4 12.42% against 9.92%, Metal5 18.96% against 16.40%). Its
two overflows lay at x = 1,520 um, y = 765 and 925 um, beside the spine tap,
among clock nets of the gates. The twins of the tap roots explain it: each
of the eleven twins of ``core_south_2``, ``core_north_2`` and the spine tap's
root buffer drives up to eight gates spread over its part, with 1.1 to 8.2 mm
of wire from one point, about 60 mm in all. The worst path at global route
started at ``u_interp_b/write_trib_q[7]``, whose net had a slew of 2.1 ns.
The incremental route of the second repair round then failed.

The same tree on commit adfa0b6
-------------------------------

The tree of commit d6375a0 on the placement of commit adfa0b6, taken from
its CI rehearsal, reached the core sinks in 2.499 to 2.983 ns on placement
estimates, with 306 delayed leaves, and pkt_clk's in 1.892 to 2.096 ns. Its
global route had no overflow after the first pass, with 27.64% of the
resources in use and 4,199,896 um of wire, but read -7.587 ns of setup
(TNS -861.932 ns) on the routed estimates. The first repair round routed
incrementally this time and left -2.133 ns (TNS -21.297 ns, hold
-0.307 ns). The second round was still running when this record was
written, and the cause of the large setup misses on global-route estimates
was not read.

Workload on the netlist
-----------------------

A power check alone (``signoff run ... --only power -D stage=4_2_repair``) on
the repaired tree of that run failed before it measured anything:

.. code-block:: text

   ERROR power        0 of 1 items passed, 651 s
     error run: the workload test=workload fails on the final netlist: BENCH FAIL workload: 3409 errors,
     after: error: 1871.112 us cycle 224516: add slot 200 (group 50 vt 0): byte a2 at offset 89,
     expected a0 (A trib 0, byte 371): a byte corrupted

The netlist run starts every register at a random value. The RTL under
Verilator with random initial values (``--x-initial unique``) failed the
same way: seed 1 passed, while seeds 4 and 5 failed from 1,614 us on, with
``byte 98 in a slot that must carry AIS`` in slots of groups 64 to 67. The
RTL of release 1.0 passes both seeds. With the receiver of release 1.0 in
place of the gated one both seeds passed, with every data stage of the gated
receiver clocked on every cycle they still failed, and with the position
entries of release 1.0 the failure at 1,614 us went away.

The cause is the asynchronous reset of the gated flip-flops in a zero-delay
simulation. The bench holds the reset pins low from time zero, and the
synchronized core reset then falls only when its flip-flops happen to start
at one. Without that edge, an ``always_ff`` block with an asynchronous reset
runs only on a clock edge, which a gated register does not see while its
gate is shut, so the position entries kept their random initial values. The
ungated table of release 1.0 was cleared on the first clock edge of the
reset. Commit adfa0b6 opens every gate of the five units while their reset
is asserted (test enable ``scan_en`` or the inverted reset). The workload
then passes with seeds 4, 5 and 7, and size_change, registers and
connections with seeds 4 and 7. With every register starting at one, an
interpreter assertion fires at 4 ns, before the reset has acted, on this RTL
and on that of release 1.0 alike; the netlists carry no assertions.

What is open
------------

- The tree must bring each gate near its tap's root without long clock wires
  from one point, within the 3.0 ns insertion target.
- The gate-level and power checks of the command have not run on a netlist
  of commit adfa0b6.
- No routed layout, power figure or sign-off run of the gated design exists
  yet, and the setup misses at global route (-3.4 to -7.6 ns before repair)
  are not understood.
