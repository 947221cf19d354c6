Release-mode run of commit 0a63cd4
==================================

``make signoff SIGNOFF_ARGS=--release`` and then ``make handoff`` ran on a
fresh clone of commit 0a63cd4, beside the closure run of commit dc4c4b2 and
at a lower scheduling priority. The flow inputs of the two commits are the
same, and the global routes of the two runs were the same. The committed
record still held the figures of the run of commit 673cb5a.

Every check passed but the record, on setup slack alone. The lock check, which is left out below, was not applicable in the clone, which has no locked files beside it.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 10 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    6 of 6 items passed, 68 s
   PASS  placement    3 of 3 items passed, 170 s
   PASS  antenna      1 of 1 items passed, 278 s
   PASS  grid         7 of 7 items passed, 331 s
   PASS  electrical   28 of 28 items passed, 479 s
   PASS  parasitics   3 of 3 items passed, 481 s
   PASS  slack        57 of 57 items passed, 485 s
   PASS  bench        13 of 13 items passed, 578 s
   PASS  equiv        6 of 6 items passed, 618 s
   PASS  corners      15 of 15 items passed, 620 s
   PASS  crossings    9 of 9 items passed, 964 s
   PASS  routing      6 of 6 items passed, 1120 s
   PASS  exceptions   3 of 3 items passed, 1556 s
   PASS  constrained  26 of 26 items passed, 1556 s
   PASS  clocks       27 of 27 items passed, 1556 s
   PASS  sdc          32 of 32 items passed, 1558 s
   PASS  power        6 of 6 items passed, 1987 s
   PASS  coverage     3 of 3 items passed, 2108 s
   PASS  macros       11 of 11 items passed, 2192 s
   PASS  drc          3 of 3 items passed, 2505 s
   PASS  lvs          11 of 11 items passed, 2524 s
   PASS  ir           2 of 2 items passed, 2573 s
   PASS  gatesim      14 of 14 items passed, 2671 s
   PASS  rtl          6 of 6 items passed, 2750 s
   PASS  mutants      2 of 2 items passed, 3150 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       15 of 16 items passed, 0 s
           fail setup_slack_ns: 0.20031, recorded as 0.44102 (within 0.167)
   SIGNOFF FAIL khamsin_vtx (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The routed database of commit 673cb5a had ended the ECO stage at +0.441 ns,
and this one at +0.200 ns, from detailed routes that differ although their
global route is the same (3,139,953 and 3,140,168 um of wire). The closure
run of commit dc4c4b2 ended at +0.205 ns and its figures are now the record.
Hold in this run was +0.022 ns (capture, fast) and +0.026 ns (shift, slow),
power 83.02 mW, DRC 0 markers in 2,505 s, and mutants 28 of 30 and 19 of 20.
The make target ended with status 2, the command's verdict, and every own
script and the hand-off views passed.
