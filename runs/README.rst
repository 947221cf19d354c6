Runs
====

Each row is one run of the flow on the full RTL, with the record that explains
it. Slack is at the slow corner in functional mode and hold at the fast corner,
both with ideal clocks and parasitics estimated from placement. Overflow comes
from a trial global route of the placement, and DRC needs a routed design, so a
dash means the run did not reach that step.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - core_clk WNS
     - pkt_clk WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - `Metal5 strap width <pdn_metal5_straps.rst>`_
     - power grid, stopped (PDN-0179)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `Reset pins as synchronizer data <reset_endpoints.rst>`_
     - placement, constraint check failed
     - +0.03 ns
     - +2.26 ns
     - 0
     - -0.29 ns
     - \-
     - \-
     - \-
   * - `Read data capture flops <capture_flops.rst>`_ (before)
     - placement, floorplan check failed
     - +0.05 ns
     - +2.23 ns
     - 0
     - -0.29 ns
     - \-
     - \-
     - 52.9%
   * - `Read data capture flops <capture_flops.rst>`_ (after)
     - placement
     - +0.02 ns
     - +2.29 ns
     - 0
     - -0.25 ns
     - \-
     - \-
     - 52.9%
   * - `Placement of the full RTL <placement.rst>`_
     - placement
     - +0.250 ns
     - +2.279 ns
     - 0
     - -0.285 ns
     - 0
     - \-
     - 547,461 um2, 52.8%
   * - Clean checkout through placement (continuous integration, commit 870937b)
     - placement with chains
     - +0.006 ns
     - +1.528 ns
     - 0
     - -0.252 ns
     - \-
     - \-
     - 578,050 um2, 53.1%
   * - `First whole sign-off run <signoff_first_pass.rst>`_
     - GDS, whole sign-off
     - -0.088 ns
     - no miss
     - -0.095 ns
     - -0.021 ns (shift)
     - \-
     - 0
     - 663,882 um2, 55.4%
   * - `Whole sign-off run from a clean checkout <signoff_clean_checkout.rst>`_ (commit c0038c4)
     - GDS, whole sign-off
     - +0.435 ns
     - +1.802 ns
     - 0
     - +0.009 ns
     - 0
     - 0
     - 671,528 um2, 55.5%
   * - `ECO stage and final sign-off run <signoff_eco.rst>`_ (commit e5e139b)
     - GDS after the ECO stage, whole sign-off
     - +0.171 ns
     - +2.005 ns
     - 0
     - +0.011 ns
     - 0
     - 0
     - 673,193 um2, 55.5%
   * - `Release candidate from a clean checkout <signoff_release.rst>`_ (commit 673cb5a)
     - GDS after the ECO stage, whole sign-off with ``--record``
     - +0.441 ns
     - +1.904 ns
     - 0
     - +0.022 ns (capture)
     - 0
     - 0
     - 680,861 um2, 55.7%
   * - `Closure run from a clean checkout <signoff_closure.rst>`_ (commit dc4c4b2)
     - GDS after the ECO stage, whole sign-off with ``--record``, SIGNOFF PASS
     - +0.205 ns
     - +1.969 ns
     - 0
     - +0.022 ns (capture)
     - 0
     - 0
     - 680,982 um2, 55.7%
   * - `Release-mode run <release_rehearsal.rst>`_ (commit 0a63cd4)
     - GDS after the ECO stage, whole sign-off with ``--release``, failed on the record only
     - +0.200 ns
     - \-
     - 0
     - +0.022 ns (capture)
     - 0
     - 0
     - 681,040 um2, 55.7%
   * - `Release run <release_run.rst>`_ (commit ae1ce8a)
     - GDS after the ECO stage, whole sign-off with ``--release``, failed on the record only (a bench figure not recorded)
     - +0.200 ns
     - +1.971 ns
     - 0
     - +0.022 ns (capture)
     - 0
     - 0
     - 681,040 um2, 55.7%
   * - `Second release run <release_run_e6cb51b.rst>`_ (commit e6cb51b; a first one beside it was stopped in the ECO stage at +0.441 ns)
     - GDS after the ECO stage, whole sign-off with ``--release``, failed on the record only (setup)
     - +0.385 ns
     - +1.904 ns
     - 0
     - +0.018 ns (capture)
     - 0
     - 0
     - 680,966 um2, 55.7%
   * - `Record run with the ECO setup target <signoff_record.rst>`_ (commit 55bc347)
     - GDS after the ECO stage, whole sign-off with ``--record``, SIGNOFF PASS
     - +0.410 ns
     - +1.969 ns
     - 0
     - +0.022 ns (capture)
     - 0
     - 0
     - 681,070 um2, 55.7%
   * - `Release 1.0 <release_1.0.rst>`_ (commit 3f386fb; a second clone beside it also passed, at +0.540 ns)
     - GDS after the ECO stage, whole sign-off with ``--release``, SIGNOFF PASS, and ``make handoff``
     - +0.550 ns
     - +1.929 ns
     - 0
     - +0.022 ns (capture)
     - 0
     - 0
     - 680,699 um2, 55.7%
   * - `Run after release 1.0 <signoff_0ee3e88.rst>`_ (commit 0ee3e88, interpreter unit bench check added)
     - GDS after the ECO stage, whole sign-off, SIGNOFF PASS, and ``make handoff``
     - +0.460 ns
     - \-
     - 0
     - +0.021 ns (capture)
     - 0
     - 0
     - 680,932 um2, 55.7%
   * - `First record run of the gated design <gating_first_runs.rst>`_ (commit 937e273)
     - global route, stopped (GRT-0232) after the first repair round
     - -3.429 ns at global route
     - \-
     - -825.145 ns at global route
     - -0.326 ns at global route
     - 2 before the extra iterations, then too high to route
     - \-
     - 32,061 placed cells, 53.3%

   * - `Gates split by part, west channels open <gating_closure.rst>`_ (variant build of commit f297199)
     - GDS after the ECO stage; the command's power check alone
     - +0.099 ns at global route after repair
     - \-
     - 0
     - -0.007 ns after the ECO stage
     - 0
     - 0
     - \-
   * - `SRAM clock buffers <gating_closure.rst>`_ (variant build, the tree of commit 57ddd71)
     - GDS after the ECO stage; own clock report failed (3.004 ns)
     - +0.402 ns after the ECO stage (flow estimate)
     - \-
     - 0
     - +0.043 ns after the ECO stage
     - 0
     - 0
     - \-
   * - `Record run of commit 57ddd71 <gating_closure.rst>`_
     - sign-off, stopped after electrical (fanout 9) and gatesim (time-out) had failed
     - \-
     - \-
     - \-
     - \-
     - 0
     - 0
     - \-
   * - `Record run of commit 0eae8d3 <gating_closure.rst>`_
     - GDS after the ECO stage, whole sign-off, SIGNOFF PASS; hand-off model comparison failed at the slow corner
     - +0.530 ns
     - \-
     - 0
     - +0.024 ns (shift)
     - 0
     - 0
     - 675,940 um2 of cells, die 3,773,480 um2
   * - `Release 1.1 <release_1.1.rst>`_ (commit 0d7b597)
     - GDS after the ECO stage, whole sign-off with ``--release``, SIGNOFF PASS, and ``make handoff``
     - +0.530 ns
     - +1.880 ns
     - 0
     - +0.024 ns (shift)
     - 0
     - 0
     - 675,940 um2 of cells, die 3,773,480 um2
   * - `Release 1.2 re-alignment ECO <release_1.2_eco.rst>`_ (commit 7091427)
     - GDS of the ECO on release 1.1's layout; sign-off by groups (``--only``), every group passed once the fault named its bench item
     - +0.530 ns (flow report)
     - +1.957 ns (flow report)
     - 0
     - +0.024 ns (capture, flow report)
     - \-
     - 0 (router)
     - 681,752 um2 of cells, die 3,773,480 um2
   * - `Release 1.2 <release_1.2.rst>`_ (commit 0a34cfe)
     - release 1.1 and the ECO from a clean checkout, whole sign-off of both configurations with ``--release``, SIGNOFF PASS in both, and ``make handoff``
     - +0.530 ns
     - +1.957 ns
     - 0
     - +0.024 ns (capture)
     - \-
     - 0
     - 681,752 um2 of cells, die 3,773,480 um2

   * - `Release 1.3 first build <release_1.3_build.rst>`_ (commit 4e567cd)
     - GDS, whole sign-off without ``--release``: 30 checks passed, record failed (rows of release 1.1); controller pulses with routed delays failed
     - +0.370 ns
     - +1.898 ns (flow report)
     - 0
     - +0.026 ns (capture)
     - \-
     - 0
     - 650,314 um2 of cells, die 3,773,480 um2
   * - `Slot re-centring, routability-driven placement <recentre_handover.rst>`_ (commit 2e12c24, five settings)
     - global placement, stopped (GPL-0307)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `Slot re-centring, timing-driven placement <recentre_handover.rst>`_ (commit 5f39bfe)
     - global route, stopped (GRT-0116) after the first repair round
     - -0.188 ns
     - +2.126 ns
     - -1.160 ns
     - -0.269 ns
     - 0 (trial), 196,569 on Metal4 after the incremental route
     - \-
     - 559,982 um2 of cells placed
   * - `Slot re-centring, build of 43bcb65 <recentre_handover.rst>`_
     - GDS, whole sign-off with ``--record`` (build of the flow of commit 43bcb65): 29 checks passed, clocks failed on the select latches' port skew (listed in cf2fba5, then ``--only clocks`` 27 of 27), record rows written
     - +0.441 ns (+0.227 ns in shift, scan_en to a select latch)
     - +2.028 ns (flow report)
     - 0
     - +0.017 ns (capture)
     - 0 (trial)
     - 0
     - 646,286 um2 of cells, die 3,773,480 um2
   * - `Slot re-centring, sign-off of commit e9c73ce <recentre_handover.rst>`_
     - GDS, whole sign-off on the same build (flow inputs equal): SIGNOFF PASS, 31 checks; own clock report failed on seven spare groups
     - +0.441 ns (+0.227 ns in shift, scan_en to a select latch)
     - +2.028 ns (flow report)
     - 0
     - +0.017 ns (capture)
     - 0 (trial)
     - 0
     - 646,378 um2 of cells, die 3,773,480 um2
   * - `Release 1.3: release run of commit f24dea6 <release_1.3.rst>`_
     - GDS from a fresh clone, sign-off in release mode: SIGNOFF PASS, 31 checks, nothing pending; own clock report failed on seven spare groups; final database equal to the build of 43bcb65
     - +0.441 ns (+0.227 ns in shift, scan_en to a select latch)
     - +2.028 ns (flow report)
     - 0
     - +0.017 ns (capture)
     - 0 (trial)
     - 0
     - 646,378 um2 of cells, die 3,773,480 um2
   * - `Full store, first build of the RTL of 5de8b6b <full_store.rst>`_
     - GDS; ``--only clocks,timing``: clocks failed (clock slew 800.9 ps at one leaf of a gated branch, scan_clk port skew 1.331 ns), slack 57 of 57
     - +0.000 ns (sign-off's worst over the modes)
     - \-
     - 0
     - +0.001 ns
     - \-
     - \-
     - \-
   * - `Full store, build of 1e41044 (clones by span) <full_store.rst>`_
     - GDS, whole sign-off with ``--record``: 29 checks passed, goals failed on cell area (now pending); own clock report failed on nine spare groups
     - +0.430 ns (+0.143 ns in shift, scan_en to a select latch)
     - +1.883 ns (flow report)
     - 0
     - +0.030 ns (capture)
     - 0 (global route)
     - 0
     - 659,525 um2 of cells, die 3,773,480 um2
   * - `Cell area and spare clock room, build of 2ac7a5a <clock_area_room.rst>`_
     - GDS from the clock tree stage; ``--only`` subset with ``--record``: every check run passed but goals (no bench figure in the subset), cell area item passed; own clock report failed on release 1.3's seven spare groups
     - +0.418 ns (0 ns in shift, scan_en to a select latch, with time borrowed)
     - +1.911 ns (flow report)
     - 0
     - +0.030 ns (capture)
     - 0 (global route)
     - 0 (router)
     - 652,037 um2 of cells, die 3,773,480 um2
   * - `Cell area and spare clock room, release-mode run <clock_area_room.rst>`_
     - the same build, whole sign-off with ``--release``: SIGNOFF PASS, 31 checks, nothing pending; own clock report failed on release 1.3's seven spare groups, buffer breakdown on one delay name (mended after)
     - +0.418 ns (0 ns in shift, scan_en to a select latch, with time borrowed)
     - +1.911 ns (flow report)
     - 0
     - +0.030 ns (capture)
     - 0 (global route)
     - 0
     - 652,037 um2 of cells, die 3,773,480 um2
   * - `SRAM antenna diodes and spare clock taps, build of the flow of 1635311 <sram_antennas.rst>`_
     - GDS from synthesis; whole sign-off with ``--record``: SIGNOFF PASS, 30 checks, record renewed; ``make signoff`` exited 0 (own clock report and strict antenna check passed)
     - +0.436 ns (flow report; +0.294 ns in shift, sign-off)
     - +1.995 ns (flow report)
     - 0
     - +0.029 ns (capture)
     - 0 (global route)
     - 0
     - 654,421 um2 of cells, die 3,773,480 um2

The placement run differs from the one before it only in the RTL, where the
receivers, interpreters and generator had been updated. The picture of its
placement is ``placed.png``. The clock tree builds are in ``clock_tree.rst``.
Slack in the sign-off rows is sign-off's own, with extracted parasitics and
propagated clocks, and the TNS of the first is the sum of its three missing
endpoints. pkt_clk slack in the sign-off rows is the flow's own report of the
same database, since sign-off gives one worst slack over all clocks; in the
release 1.0 and 1.1 rows it is the worst pkt_clk path of sign-off's own
setup report at the slow corner, and in the release 1.2 rows the flow's
report of the ECO's final layout.

The releases, with their commits and their targets against results, are
listed in `Khamsin-VTX releases <releases.rst>`_.
