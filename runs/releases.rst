Khamsin-VTX releases
====================

Each release of Khamsin-VTX is one commit, signed off by a release run from
a clean checkout with the lock in place (``make signoff
SIGNOFF_ARGS=--release``, then ``make handoff``). A release is rebuilt from
its own commit with ``git checkout <commit>`` and ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Content
     - Run record
   * - 1.0
     - 3f386fb
     - the block as planned, signed off in every mode
     - `Release 1.0: release run of commit 3f386fb <release_1.0.rst>`_
   * - 1.1
     - 0d7b597
     - clock gating throughout, with a power goal of at most 75.0 mW on the
       workload
     - `Release 1.1: release run of commit 0d7b597 <release_1.1.rst>`_
   * - 1.2
     - 0a34cfe
     - the re-alignment fix (specification, first pointer after alignment)
       as an ECO on release 1.1's routed layout, in a sign-off
       configuration of its own
     - `Release 1.2: release run of commit 0a34cfe <release_1.2.rst>`_, and
       `Release 1.2: the re-alignment ECO <release_1.2_eco.rst>`_ for how
       the ECO is built
   * - 1.3
     - f24dea6
     - release 1.2's function built anew with shared tie cells, placement
       repair fixed at its causes and a field of spare cells; the slot
       re-centring after a re-alignment and the controllers' handover at
       the scan_en budget
     - `Release 1.3: area recovery and spare cells, first build
       <release_1.3_build.rst>`_ and `Slot re-centring, controller
       handover and the scan_en budget <recentre_handover.rst>`_, and
       `Release 1.3: release run of commit f24dea6 <release_1.3.rst>`_

``make signoff`` at commit 0a34cfe builds release 1.1 from synthesis to GDS
and signs it off, then builds the ECO on release 1.1's final database and
signs that off. ``make handoff`` there builds release 1.2's views from the
ECO, and ``make handoff HANDOFF_RESULTS=build/flow/results`` release 1.1's.

Targets and results
-------------------

The figures of each release come from its release run. The continuous
integration figures are those of the last runs whose time is on record.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Required
     - Release 1.3 (release run of f24dea6)
     - Release 1.2 (release run of 0a34cfe, ECO configuration)
     - Release 1.1 (release run of 0d7b597)
     - Release 1.0 (release run of 3f386fb)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS in release mode, 31 checks passed (lock, clocks, goals 5 of 5
       and record 17 of 17 among them), nothing pending; cell area
       646,378 um2 against the goal of 655,000 um2; the own clock report
       fails on seven spare groups (see release 1.3 below)
     - SIGNOFF PASS in release mode, 32 checks passed (lock, frozen, faults,
       goals and record among them), nothing pending; release 1.1's
       configuration in the same run: SIGNOFF PASS, 29 checks passed, its
       lock check N/A (see release 1.2 below)
     - SIGNOFF PASS in release mode, 30 checks passed (lock and record among
       them), nothing pending
     - SIGNOFF PASS in release mode, 29 checks passed, nothing pending
   * - Power on the workload, typical corner
     - at most 75.0 mW (goal of release 1.1)
     - 60.249 mW (clock tree 19.31 mW, SRAMs 15.54 mW)
     - 64.297 mW (clock tree 22.75 mW, SRAMs 15.54 mW)
     - 64.011 mW (clock tree 22.72 mW, SRAMs 15.54 mW)
     - 83.00 mW (clock 31.10 mW, SRAMs 15.83 mW), no goal then
   * - core_clk setup, slow corner, OCV 5%, uncertainty 250 ps
     - 8.333 ns, slack >= 0
     - +0.441 ns in func and capture; shift +0.227 ns, scan_en to the core
       select latch against the edge that opens it
     - +0.530 ns in func and capture; shift +6.98 ns on the clock paths,
       +1.20 ns on the reset pins' maximum delay
     - +0.530 ns in func and capture; shift +6.64 ns on the clock paths,
       +1.39 ns on the reset pins' maximum delay
     - +0.550 ns; shift +6.64 ns and +3.10 ns
   * - pkt_clk setup, slow corner, uncertainty 240 ps
     - 8.0 ns, slack >= 0
     - +2.028 ns (flow report)
     - +1.957 ns
     - +1.880 ns
     - +1.929 ns
   * - Hold, uncertainty 50 ps
     - slack >= 0
     - fast corner +0.046 ns (func), +0.046 ns (shift), +0.017 ns (capture);
       slow corner +0.117 ns
     - fast corner +0.040 ns (func), +0.040 ns (shift), +0.024 ns (capture);
       slow corner +0.112 ns
     - fast corner +0.040 ns (func), +0.024 ns (shift), +0.025 ns (capture);
       slow corner +0.111 ns
     - fast +0.032, +0.029, +0.022 ns; slow +0.034 ns
   * - Clock gate enables, slow corner
     - slack >= 0 (0.3 ns at placement)
     - +1.019 ns on the routed layout, func and capture (141 gates timed);
       shift +32.686 ns
     - +1.854 ns on the routed layout, func and capture (127 gates timed);
       shift +33.521 ns
     - +2.283 ns on the routed layout, every mode (127 gates timed)
     - no target then (22 gates)
   * - Port budgets (A and add 3.3 ns, B 4.2 ns, packet 4.0 ns, register
       10/11 ns, scan 16 ns)
     - met
     - constrained and sdc checks pass; scan_en timed in shift to every scan
       enable, test enable and select latch
     - constrained and sdc checks pass
     - constrained and sdc checks pass
     - pass
   * - Insertion delay, controller included
     - core 3.0 ns, pkt 2.7 ns
     - core 2.827 ns latest, pkt 1.978 ns latest (clock report, slow corner,
       func and capture)
     - core 2.854 ns latest, pkt 2.158 ns latest (clock report, slow corner,
       func and capture)
     - core 2.855 ns latest, pkt 2.165 ns latest (clock report, slow corner,
       func and capture)
     - core 2.971 ns, pkt 1.990 ns
   * - Clock skew, every mode
     - core 0.7 ns, pkt 0.5 ns
     - core 0.581 ns, pkt 0.174 ns
     - core 0.479 ns, pkt 0.111 ns
     - core 0.479 ns, pkt 0.114 ns
     - core 0.470 ns, pkt 0.138 ns
   * - SRAM clock pins no later than their capture flops (review finding R12)
     - none after
     - every pin 0.117 to 0.167 ns ahead of its earliest capture flop, every
       mode
     - every pin 0.077 to 0.201 ns ahead of its earliest capture flop, every
       mode
     - every pin 0.088 to 0.201 ns ahead of its earliest capture flop, every
       mode
     - worst -0.000 ns
   * - Add byte after its add_en
     - within 7 cycles
     - 4 cycles (bench assertion, every run)
     - 4 cycles (bench assertion, every run of the patched bench)
     - exactly 4 cycles (bench assertion, every run)
     - 4 cycles
   * - Sustained add-bus throughput
     - >= 648 bytes per 1,000 cycles
     - 648
     - 648
     - 648
     - 648
   * - Outline: die area within 2% of the frozen floorplan
     - 3,712,000 to 3,864,000 um2
     - die unchanged (2371.20 x 1591.38 um, 3,773,480 um2), utilization 55.0%
     - die unchanged (2371.20 x 1591.38 um, 3,773,480 um2); ports, pins, pin
       order, outline, placement and clock tree frozen against release 1.1
       (frozen check)
     - die 2371.20 x 1591.38 um (3,773,480 um2), core utilization 55.8%
       routed
     - die 2376.48 x 1595.16 um (3,790,866 um2), 55.7%
   * - Pin edges, macro orientation, layers
     - as specified
     - floorplan check passes on the routed layout
     - floorplan check passes on the routed layout
     - floorplan check passes on the placed and the routed design
     - passes
   * - DRC, LVS, antennas
     - clean
     - 0 DRC markers (density rules and the kit's extra rules not run), LVS
       clean, antenna check passes
     - 0 DRC markers (density rules and the kit's extra rules not run), LVS
       clean, antenna check passes
     - 0 DRC markers (density rules and the kit's extra rules not run), LVS
       clean, antenna check passes
     - the same
   * - Slew, capacitance and fanout limits
     - met
     - electrical 28 of 28
     - electrical 28 of 28
     - electrical 28 of 28
     - 28 of 28
   * - Static IR drop
     - 3% per rail
     - 0.25% (3.03 mV), static, supplies ideal at the TopMetal1 pins
     - 0.13% (1.58 mV), static, supplies ideal at the TopMetal1 pins
     - 0.13% VDD, 0.14% VSS (1.63 mV), static, supplies ideal at the
       TopMetal1 pins
     - 0.172% (2.06 mV)
   * - Coverage of the RTL
     - 90% lines and branches
     - 98.30% and 98.13%
     - 98.27% and 98.09% (patched RTL, patched bench)
     - 98.25% and 98.08%
     - 98.0% and 97.7%
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 17 of 20; survivors 2, 19, 100, 101 and 103
     - 29 of 30, 17 of 20 on the patched RTL; survivors 2, 99, 100 and 102
     - 29 of 30, 18 of 20; survivors 1, 99 and 100
     - 29 of 30, 19 of 20; survivors 2 and 98
   * - Size
     - about 30,000 cells as placed
     - 24,351 synthesized (22,273 logic), 32,055 placed and routed, 70 spare
       groups among them
     - 23,964 synthesized from the patched copy (21,898 logic), 35,580 placed
       and routed (flow report); ECO: 417 cells and 34 flip-flops brought in,
       86 removed
     - 23,775 synthesized (21,745 logic), 35,132 placed and routed (power
       report, fill cells left out)
     - 25,357 synthesized (23,052 logic), 36,522 placed
   * - Clock controllers with routed delays
     - two pulses per trigger, no runt
     - passes at the slow and fast corners, with its three bad cases failing
     - passes at the slow and fast corners, with its bad cases failing
     - passes at the slow and fast corners, with its three bad cases failing
     - passes
   * - Hand-off views
     - built and checked
     - every view built; abstract check and timing model comparison pass in
       nine corners and modes, largest output difference 1.5 ps
     - every view built from the ECO's database; abstract check and timing
       model comparison pass in nine corners and modes, largest output
       difference 4.3 ps
     - every view built; abstract check and timing model comparison pass in
       nine corners and modes, largest output difference 4.3 ps
     - pass (35 ps allowed then)
   * - Continuous integration
     - 20 minutes
     - 956 s, 10 of 10 passed (``.ci/run`` on a clone of e9c73ce, whose tests
       equal those of f24dea6)
     - 1,174 s, 11 of 11 passed (``.ci/run`` on a fresh clone of 0a34cfe,
       beside the end of the release run)
     - 974 s, 9 of 9 passed (``.ci/run`` on a fresh clone of 0eae8d3, whose
       tests equal those of 0d7b597)
     - 787 s (CI of e6cb51b)
   * - Bench runs
     - 40 s
     - 141 s for the ten runs (missed)
     - 136 s for the eight runs of the patched bench (missed; the bench is
       locked)
     - 107 s for the seven runs (missed; the bench is locked)
     - 76 s (missed)

Release 1.3
-----------

Release 1.3's release run from a fresh clone with the lock in place gave
SIGNOFF PASS in release mode with nothing pending: 31 checks passed, and
frozen, rebuilt and levels do not apply. ``make signoff`` exited 2, on the
own clock report alone, whose seven spare groups at the east ends of the
bands have no core_clk net within 200 um; every other own check passed with
its bad cases. The run record is `Release 1.3: release run of commit
f24dea6 <release_1.3.rst>`_.

What release 1.3 changed:

- Release 1.2's function built anew in the same outline: tie cells shared
  by up to eight nearby loads, placement repair fixed at its causes, and a
  field of 70 spare groups (run record *Release 1.3: area recovery and
  spare cells, first build*).
- A slot is served only while its source STS-1 is aligned at its
  receiver, every flush of its add STS-1 restarts it, and a store that runs
  empty or over restarts it, so that it is re-centred once and never slips
  in every multiframe.
- Each clock controller takes its select from a latch open while scan_clk
  is low, so scan_en may change anywhere in its 16 ns budget, and shift
  mode times that budget.

Release 1.2
-----------

Release 1.2's release run from a clean checkout with the lock in place gave
SIGNOFF PASS in release mode with nothing pending in both configurations.
``khamsin_vtx_realign``, the ECO, passed 32 checks, among them the lock, the
frozen check (544 cells added, 94 removed, 1 resized and moved and 1,129
nets rerouted, within the goals), the fault that ties the receiver's field
high, which fails ``test=realign``, the goals and the record.
``khamsin_vtx``, release 1.1 rebuilt as the ECO's start, passed 29 checks
with its record on all 17 figures. Its lock check read N/A, because the
command found no locked copy beside the clone. The ECO configuration's lock
check, which compares the same six locked files, passed once the copy was
put beside the clone, and release 1.1's configuration passed its lock check
in a run of its own on the same clone. Every own script passed on both
layouts with its bad cases failing for their own reasons, and ``make
handoff`` built release 1.2's views from the ECO's database.

The first ``make signoff`` of that run was given ``--release --record``,
which the command refuses. ``make signoff SIGNOFF_ARGS=--release`` was
called again in the same clone, where every flow stage was up to date, and
exited 0 after 146 minutes. Release 1.1's route repeated a fourth time, and
the ECO repeated the build on which it was made, line for line in the final
DEF, netlist and parasitics.

What release 1.2 changed:

- The function, and nothing of the interface. A V2 is decoded only when its
  STS-1 has been aligned without a break since the first V1 byte of the
  frame 0 before it. Release 1.1 decoded the V2 of an STS-1 that loses
  alignment in frame 0 after its V1 bytes and aligns again at the J1 of
  frame 1 with the V1 from before the loss. The patched testbench's run
  ``test=realign`` fails on release 1.1's RTL (743 errors) and passes on
  release 1.2's.
- The RTL change was a patch on a copy of the sources, so release 1.1's
  sources and sign-off configuration stayed as they were. It adds the
  per-STS-1 flag ``v1_frame_aligned_q`` in each receiver and carries it to
  the interpreter's decode.
- The ECO brought 417 cells and 34 flip-flops into release 1.1's final
  database, removed 86 dead cells, spliced the flip-flops into core_clk
  chains 0 to 5 on existing leaves of their own stage clocks, and repaired
  and rerouted only the 825 nets that it made or touched. No spare cells
  were placed in release 1.1, so it was not a metal-only change.
- Before and after, on the same layout: setup +0.530 ns in both, hold
  +0.024 ns in both, power 64.297 mW against 64.011 mW, 35,580 placed cells
  against 35,132. The worst path through the new cells has 1.559 ns of
  setup slack.

Release 1.1
-----------

Release 1.1's release run from a clean checkout with the lock in place gave
SIGNOFF PASS in release mode with nothing pending, the power goal met
(64.011 mW against 75.0 mW, 83.00 mW in release 1.0) and the record check
within tolerance on all 17 figures. Every own script passed with its bad
cases. ``make signoff`` took 98 min 48 s. The run repeated the route of the
record run of commit 0eae8d3 exactly.

What release 1.1 changed:

- The RTL gates the configuration copies, the per-STS-1 position entries,
  the queue banks, the register words and the pipeline stages of the
  receivers, interpreters, generator, add-side timing and register file:
  127 functional gates on 3,913 of the 5,335 core_clk flip-flops (22 gates
  on 1,026 in release 1.0). The specification's clock gating section gives
  each group, its gate and its enable, and the design review gives the
  findings G1 to G5.
- Power by class: clock tree buffers 21.7 mW (28.3 mW before), delay cells
  0.5 mW (2.7), flip-flops on ungated leaves 10.5 mW (27.1) and 8.1 mW
  behind the gates, SRAMs 15.5 mW.
- A gate whose flip-flops lie in more than one part of the core is cloned
  per part, each SRAM's clock pins hang on a buffer of their own, and the
  taps are balanced on their latest ungated flip-flop.
- The outline stays within 2% of the frozen one, with each status memory
  in line with the middle store macro, so that the west channel of each
  store row runs through the context row.
- The hand-off comparison writes the routed block's port figures in an
  OpenROAD session of its own, and the output tolerance is 15 ps.

Release 1.0
-----------

Release 1.0 is the block as planned. Its RTL changed once after its freeze
(commit 420f19e). Two clones ran its release run side by side and both
gave SIGNOFF PASS, at +0.550 and +0.540 ns of setup.
