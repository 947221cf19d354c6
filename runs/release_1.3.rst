Release 1.3: release run of commit f24dea6
==========================================

``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` ran on a
fresh clone of commit f24dea6 in a cache folder with the locked copy beside
it, with an empty build folder inside the clone, an empty HOME, a bare
environment (PATH, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` only) and
every stage at the pinned eight threads. The clone had no change against
the commit. No other flow, sign-off run or CI run shared the machine during
the run.

- ``make signoff`` started at 08:45 UTC and ended at 10:54 UTC (129 min):
  synthesis to GDS, then the whole ``signoff run`` with the own checks,
  netlist simulations and hand-off views beside it. It exited 2, on the own
  clock report alone (below).
- ``make handoff`` exited 0 in 3 s; ``make signoff`` had built the views.

Sign-off
--------

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  clocks       27 of 27 items passed, 355 s
  PASS  lvs          11 of 11 items passed, 563 s
  PASS  drc          3 of 3 items passed, 1794 s
  PASS  gatesim      20 of 20 items passed, 3989 s
  PASS  mutants      2 of 2 items passed, 4027 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       1 of 1 items passed, 137 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS khamsin_vtx: 31 passed; not applicable: frozen, rebuilt, levels

The report gives release true and nothing pending or not run. Figures:

- setup +0.441 ns in func and capture, +0.227 ns in shift (scan_en to the
  core select latch, against the edge that opens it); hold +0.017 ns
  (capture, fast corner);
- power 60.249 mW on the workload (goal 75.0 mW), cell area 646,378 um2
  (goal 655,000 um2), 32,055 cells placed, 24,351 synthesized;
- IR drop 0.25% (3.03 mV), DRC 0 markers, LVS clean;
- coverage 98.30% and 98.13%, mutants 28 of 30 and 17 of 20 (survivors 2,
  19, 100, 101 and 103);
- the ten bench runs took 141 s; the slowest gate-level run took 1,001 s of
  processor time (``test=pointer_events`` on the final netlist, seed 3),
  under the 1,800 s that ``patience = 1.5`` gives.

Own checks
----------

Every own check passed with its bad cases except the clock report: clock
paths, fast clocking, the routed floorplan check, gate enables (worst
+1.019 ns in func and capture), buffer breakdown, controller pulses, scan
flush through all eight chains, four-state reset, the controller simulation
with routed delays, the hand-off views (nine corners and modes, largest
output difference 1.5 ps), the power table and the ten unit benches.

The clock report gives core_clk 2.827 ns latest with 0.581 ns skew, pkt_clk
1.978 ns with 0.174 ns, and every SRAM clock pin 0.117 to 0.167 ns ahead of
its earliest capture flop. It fails for seven spare groups
(``spare_easta_7``, ``spare_eastb_6`` and ``_7``, ``spare_north_11`` and
``_12``, ``spare_south_11`` and ``_12``), which have no core_clk leaf net or
net one level above within 200 um. Six of them lie 222 to 410 um from the
nearest cell of the function and ``spare_easta_7`` 112.7 um from it. The
known weaknesses give the cause and the fixes weighed.

Repeatability
-------------

The final database and netlist of this run are byte-identical to those of
the build of the flow of commit 43bcb65 in another clone, whose sign-off
run of commit e9c73ce gave the same verdict and figures (run record *Slot
re-centring, controller handover and the scan_en budget*). The slow-corner
parasitics differ only in their date line. The GDS files differ in 1,956
bytes, which were not examined further. The layout picture of that build,
``release_1.3.png``, is therefore this release's.
