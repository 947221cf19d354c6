Release 1.2: the re-alignment ECO
=================================

Release 1.2 changes the decode of a V2 after a re-alignment (specification,
first pointer after alignment) as an ECO on release 1.1's routed database.
The figures below come from one build of commit 7091427 on this machine:
``make route gds`` for release 1.1, then ``make VARIANT=realign route gds``
for the ECO, eight threads. The section on sign-off below says which
sign-off runs were made on the same build. This is not the release run,
which is in ``runs/release_1.2.rst``.

Release 1.1 rebuilt
-------------------

The rebuild of release 1.1 repeated the route of its record run and its
release run a third time. Its routed picture is byte-identical to
``runs/release_1.1.png``, and the flow's own report gives the same core_clk
setup (+0.530 ns, func, slow corner) and fast-corner hold (+0.034 ns). The
record's bounds for setup are +0.363 to +0.697 ns, so the route sits in the
middle of them. Why the route repeats was not examined, and no second route
of release 1.1 has been seen since the gating change.

The change
----------

The patch (``eco/realign.patch``) adds the flag ``v1_frame_aligned_q`` (12
flip-flops per receiver), carries it as ``out_v1_aligned`` through the
receiver's mapped and output stages and as ``in_v1_aligned`` through the
interpreter's fetch, wait and decode stages, and joins it to the no-V1
condition of the decode, so the new term comes from the flip-flop
``decode_v1_aligned_q``. The registers that it changes are the indication
registers of the update stage, whose slack on release 1.1's routed database
the ECO script reads first (extracted parasitics, flow constraints):

::

   start: u_interp_b/update_indication_q[1] at u_interp_b\/update_indication_q\[1\]$_DFF_P_, setup slack 3.140 ns
   start: u_interp_a/update_indication_q[3] at u_interp_a\/update_indication_q\[3\]$_DFF_P_, setup slack 5.091 ns

The sixteen bits lie between 3.140 and 5.091 ns. This slack was read on the
rebuilt database after the patch had been drafted, not before; the margin
made a change of the patch unnecessary.

The synthesized difference
--------------------------

``scripts/eco_diff.py`` simulates release 1.1's and the ECO's synthesized
netlists on the same random words at their registers, macros, clock gates
and ports, matches registers by name and the eight that synthesis left
without one by the values of their inputs, and so finds the new and changed
registers. Each input of those registers is then taken from release 1.1
where release 1.1 drives a net with the same structure of cells down to the
boundaries, and otherwise comes with its driving cell:

::

   registers without a name: 8 matched, 0 not
   nets taken on values and checked again: 224, 0 differ
   eco plan: 34 new registers, 16 changed registers, 417 cells brought in, 110 cells of the start freed

The frozen goals were set from these numbers before the ECO that is judged
here ran (the derivation stands beside them in
``signoff/khamsin_vtx_realign.toml``). Two earlier plans took nets of release
1.1 on equal values alone, and both failed:

- The first (4,096 even random words) missed bits 5 and 6 of each indication
  register, whose inputs were 0 on every word, and its ECO failed the
  equivalence check with 29 registers: those four bits and the eight
  registers without a name, which the check paired with other cells of the
  same number. Since then an input that is almost constant on random words
  counts as changed when its cone reaches a new register, and the ECO gives
  the eight registers the names of the ECO netlist.
- The second (65,536 words in four runs, even and leaning, checked again on
  other words) took nets that differ from the wanted ones only when the
  position is the column-1 V1 byte of frame 0, which a few words in 65,536
  meet. Its netlist failed the workload at gate level in the power check
  (``186 connected slots not in service after 480000 cycles``) and the
  equivalence check with 15 of the 24 flag registers. Equal values are
  therefore no longer enough, and only equal structure is taken.

The ECO steps
-------------

``eco/realign.tcl`` opens release 1.1's final database and saves
``eco_1_netlist``, ``eco_2_place``, ``eco_3_repair`` and ``5_2_route`` of the
variant:

::

   eco netlist: 417 cells and 34 flops added, 10 ties, 86 cells removed
   renamed: register _35389_, output _00491_            (eight lines)
   clock: 0 new leaf buffers
   placement: 6 inputs moved to a nearer buffered copy
   [INFO RSZ-0038] Inserted 67 buffers in 46 nets.
   repair: 0 cells of the start resized
   eco route: 825 nets touched
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Every new flip-flop went onto an existing leaf of its own stage clock with
room under 8 pins, beside a flip-flop of that leaf, and the ten flip-flops
without a reset got a tie cell each. The 67 buffers are fanout repair on
touched nets, where the timer counts antenna diodes as loads. Release 1.1's
ECO stage then ran on the result:

::

   flow mode, 5_2_route as routed:
   worst slack max 0.530
   worst slack min 0.035
   [INFO RSZ-0038] Inserted 8 buffers in 25 nets.
   flow mode, 5_3_eco after repair:
   worst slack max 0.530
   worst slack min 0.040
   shift mode: nothing misses, the database is saved unchanged

Scan chains
-----------

Each new flip-flop went between two flip-flops of the nearest core_clk
chain. The scan flush of the ECO's netlist passed on all eight chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.1
     - ECO
   * - 0
     - core_clk
     - 889
     - 906
   * - 1
     - core_clk
     - 889
     - 893
   * - 2
     - core_clk
     - 889
     - 902
   * - 3, 4
     - core_clk
     - 889
     - 889
   * - 5
     - core_clk
     - 890
     - 890
   * - 6
     - pkt_clk
     - 146
     - 146
   * - 7
     - reg_clk
     - 91
     - 91

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO
     - Goal
   * - cells_added
     - 544
     - at most 677
   * - cells_removed
     - 94
     - at most 110
   * - cells_resized
     - 1
     - at most 10
   * - cells_moved
     - 1
     - at most 10
   * - nets_rerouted
     - 1,129
     - at most 1,700

The 94 removed cells are the 86 dead cells and the eight renamed registers,
which also count among the added cells. The resized and moved cell is a
buffer that release 1.1's ECO stage took from sg13g2_buf_2 to sg13g2_buf_4
after the new cells loaded its net. Ports, pins, pin order and
outline did not change. The ``[frozen]`` table names each exception.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (this build)
     - ECO (this build)
   * - placed cells, fill left out (flow report)
     - 35,132
     - 35,580
   * - core_clk setup, func, slow corner (flow report)
     - +0.530 ns
     - +0.530 ns
   * - hold, fast corner, func / shift / capture (flow report)
     - +0.034 / +0.034 / +0.024 ns
     - +0.040 / +0.040 / +0.024 ns
   * - core_clk insertion latest, skew (func, clock report)
     - 2.855 ns, 0.479 ns (release run)
     - 2.867 ns, 0.491 ns
   * - pkt_clk insertion latest, skew
     - 2.165 ns, 0.114 ns (release run)
     - 2.154 ns, 0.109 ns

Worst paths through the ECO's cells
-----------------------------------

``scripts/realign_paths.tcl`` (``make realign-paths``; func, extracted
parasitics of the ECO's layout):

::

   eco_realign_flop_33/D (sg13g2_sdfrbpq_1)   10.296    8.737    1.559 (MET)
   u_rx_b/j1_frame_q[3]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1)    1.054    1.165    0.111 (MET)

The worst setup path through the new cells ends at a flag of receiver B,
from ``u_rx_b/sized_sts_q[0]`` through the STS-1 select, with 1.559 ns to
spare. The worst hold path is the scan link into a spliced chain neighbour.

Layout
------

``runs/release_1.2_eco.png`` marks the 461 cells that the ECO brought in
(417 cells, 34 flip-flops and 10 ties; the repair buffers are not marked). They lie
beside receiver A and interpreter A in the north band, beside receiver B and
interpreter B in the south band, and a few on the west channel between them.

The testbench
-------------

The patched testbench's run ``test=realign`` re-aligns port A's STS-1s 8
and 11 in frame 0 after their V1 bytes, with new pointers and the new data
flag in the new frame 0, and moves port B's STS-1 6 later within frame 3,
with new data flags in the next multiframe. On release 1.1's RTL it fails
(first line ``status A trib 228 read 2001 ... 2006``, 743 errors); on the
patched RTL it passes in about 15 s. The third case, on STS-1 11, answers a
mutant that survived the first version of the run (bit 11 of the flag's
load stuck at 1), which the run now fails with 376 errors. A second
survivor, the flag loaded at column 7 instead of column 1, changes nothing
at the ports while every V1 byte carries its marker (argument in the
specification). The receiver's unit bench ``vtx_rx_realign_tb`` fails on a
copy that loads the flag at the J1 byte (``make realign-flag-bad``), first
in its case of alignment completed at column 1 and again at the J1 move in
frame 3.

Sign-off
--------

The ECO built in this record is the one that the release run of commit
0a34cfe rebuilt from a clean checkout: that run's final DEF, netlist and
parasitics of the ECO equal this build's line for line. Its sign-off,
in release mode, and the project's own checks on it are in
``runs/release_1.2.rst``. On this build, the parts of the sign-off were
run one group at a time while the ECO was brought up:

- ``make VARIANT=realign signoff SIGNOFF_ARGS=--record`` passed lock,
  design, size, structure, antenna, placement, frozen, bench, grid,
  crossings, routing, equiv, parasitics, electrical (28 of 28), slack (57 of
  57) and corners before the session that ran it ended.
- ``signoff run ... --only`` with the other groups passed power (64.297 mW),
  IR drop, DRC, LVS, clocks, sdc, constrained, exceptions, coverage,
  mutants (29 of 30 and 17 of 20) and gatesim (16 of 16). In that run the
  faults check failed: the fault named the bench item ``test=realign``,
  which the bench check calls ``run/test=realign``, so no item was seen to
  go from pass to fail although the fault's run failed with 743 errors.
  With the item's name the fault passes (``--only bench,faults``), and the
  configuration names it so since commit 0a34cfe. goals read no figures
  there, since frozen, bench and placement were not in that run.
- The record rows of ``khamsin_vtx_realign`` in ``runs/signoff.csv`` come
  from two ``--only ... --record`` runs on this build.
- The buffer breakdown first stopped on this build (``cannot read
  build/flow-realign/results/3_2_placed.odb``), since it took the stages of
  the ECO's own flow folder. It now reads release 1.1's stages, then
  release 1.1's final database and each ECO step as columns of their own:

::

   cause                3_2_placed   3_3_chains      4_1_cts   4_2_repair      5_1_grt    5_2_route      5_3_eco      6_final  eco_netlist    eco_place   eco_repair    eco_route      eco_eco    eco_final        total
   clock tree                    0            0         1599            0            0            0            0            0            0            0            0            0            0            0         1599
   clock delay                   0            0          161            0            0            0            0            0            0            0            0            0            0            0          161
   hold repair                   0            0            0          730           47            0            9            0            0            0            0            0            0            0          786
   placement repair           3747            0            0            0            0            0            0            0            0            0            0            0            0            0         3747
   electrical repair            43           19            0          132          135            0           89            0            0            0           67            0            8            0          493
   setup repair                  1            0            0            0            5            0            0            0            0            0            0            0            0            0            6
   port buffers                260           16            0            0            0            0            0            0            0            0            0            0            0            0          276
   scan enable tree              0          799            0            0            0            0            0            0            0            0            0            0            0            0          799
   ties                       4977            0            0            0            0            0            0            0           10            0            0            0            0            0         4987
   antenna diodes                0            0            0            0          199           32           15            0            0            0            0            4            4            0          254
   other                         0            0            0            0            0            0            0            0            0            0            0            0            0            0            0
   hold to SRAM                  0            0            0          147            2            0            2            0            0            0            0            0            0            0          151

The ECO added the 10 ties at its netlist step, 67 buffers at its repair
step, 8 buffers for electrical limits in release 1.1's ECO stage, and 8
antenna diodes; it brought in no buffer of the synthesized logic, and it
added no clock buffer or hold buffer. The stray buffer still fails the
breakdown with status 1.

Open
----

- The ECO was run on one route of release 1.1, which every rebuild so far
  has repeated. It finds every object by query, but the ``[frozen]``
  exceptions name the removed cells and the one resized buffer of this
  route, so another route may need other names.
