Khamsin-VTX known weaknesses
============================

Khamsin-VTX's releases, up to release 1.3 at commit f24dea6, are signed
off by the ``signoff`` command in release mode. The weaknesses below are
known and accepted, among them the targets missed. Each figure names the
run that gave it. The open items of release 1.3 are listed at the end.

Verification
------------

Bench run time
~~~~~~~~~~~~~~

The top-level testbench is aimed at 40 s for all its runs and misses it. Its
eight runs took 136 s in the release run of release 1.2, and release 1.1's
seven runs 128 s in the same run, 107 s in release 1.1's own release run and
76 s in release 1.0's. The head's ten runs took 138 s in the sign-off run
of commit e9c73ce. About 60% of it is bring-up, since three equal pointers
must be accepted before a slot is in service, and the kit's clock gate model
slows the simulation of the gated design. The lock held the testbench up to
the head's mends, which added two runs and changed no other check, so the
time stands.

The gate-level runs of the testbench took up to 1,039 s of processor time
each in the record run of commit 0eae8d3, against the command's limit of 20
minutes. In the release run of release 1.2 the slowest run on the final
netlist took 972 s in the ECO's configuration and 904 s in release 1.1's
(``test=pointer_events`` in both), and ``test=realign`` at most 360 s. In a
record run beside two other flows one run went past the limit. The slowest
run came within 5% of the limit in the sign-off run of the build of
43bcb65 (1,143 s), so the configuration sets ``patience = 1.5``; in the
sign-off run of commit e9c73ce the slowest took 983 s of the 1,800 s. No
run is shortened.

Surviving mutants
~~~~~~~~~~~~~~~~~

The mutant draw of release 1.3's RTL (its release run, and the sign-off runs
of the build of 43bcb65 before it) leaves five survivors, 2, 19, 100, 101
and 103. Survivors 100, 101 and 103 are the mutants that release 1.2's draw
numbered 99, 100 and 102; the new RTL moved the numbers. Survivor 19 is
listed with release 1.3's open items.

* Survivor 2 leaves an abandoned register access (``u_regfile.abandoned_q``)
  alone. It is equivalent at every port, because a reg reset clears the
  request level, which cannot rise again for 140 ns, while a started access
  ends within 108 ns. The argument stands in the specification's register
  port section.
* Survivor 100 leaves ``u_rx_a.mapped_valid_q`` without reset. The
  flip-flop loads ``sized_valid_q`` on every edge, which is held at zero in
  reset, and every output that it reaches has a reset of its own, so no port
  can differ. This is an argument, not a proof, and the command left it
  undecided.
* Survivor 101 inverts ``write_trib_q == peer_rd_addr`` in interpreter B, so
  that its write unit sends a write in the cycle when it meets the
  generator's read of the same word and holds every other write for one
  cycle. The kit's macro model returns the old word when the two ports
  meet, which is what the interface requires, and the held writes land in a
  later cycle, which the interface allows. The top-level testbench does not
  look inside the design, so the command still counts it. The interpreter's
  unit bench checks the macro ports and fails on this mutant
  (``make interp-collision-bad``, which ``make signoff`` runs).
* Survivor 103 loads the receiver's V1 alignment flag at column 7 instead
  of column 1. The two cannot be told apart at the ports (argument in the
  specification, first pointer after alignment).

Alignment markers
~~~~~~~~~~~~~~~~~

A missing J1 marker makes the V1 markers of that frame count as J1 markers,
so the STS-1 re-aligns to a wrong position until the next J1 marker. The
specification gives the J1 marker in every frame.

The receiver's V1 alignment flag equals the reference model's per-tributary
rule only while every V1 byte of frame 0 carries its marker, as the
interface requires.

Slot restarts and the scan_en handover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The reference model predicts the restarts at a source's or an add STS-1's
  re-alignment, but not one from a store that runs empty or over. Such a
  restart would read as AIS without a cause, an error. None came in any
  run. The model also takes every add-side flush as a restart of the slots,
  and does not model a restart count that comes back to a slot's own value
  after four flushes with no position of the slot between them.
* ``test=recentre`` runs case B on the traffic that case A leaves. On the
  RTL before the mend case A fails first, so case B's failure before the
  mend is not shown on its own. The unit bench of the generator covers the
  add-side flush alone.
* The generator counts a store fill of 8 to 10 from one state bit, and the
  count is exact while the source writes at most three bytes between two
  positions of a slot. That bound is derived from the bus rates and no check
  measures it on the testbench's traffic. A store filled past 10 between two
  positions would read as a fill of 3 or more and go on without a restart.
* ``test=full_store`` starts port B STS-1 0 at offset 0 and phase 0, chosen
  by trial so that its tributaries reach NORM soonest and slot 26's second
  decrement falls inside the run. Before the mend the first restart on a
  full store came at cycle 529,332 and traffic ends at cycle 555,000, so a
  change that moves the slots' read timing could move such a restart past
  the end of the run. Each source justifies twice in the run, so the highest
  rate is held over one four-multiframe interval per source, and the add
  bytes of every slot are checked for 170,000 cycles. The run's errors name
  the AIS bytes; that they came from restarts on full stores was shown by a
  probe in a scratch copy, which is not kept.
* No run looks for a plan in which a source justifies twice in one direction
  while the generator's spacing count still holds its own justification
  back after an NDF. Such a plan could fill a store past 8, a real overrun,
  which restarts the slot.
* The testbench has no way to select ``VT_GROUPS``. ``test=recentre`` was run
  with 56 groups only in a copy with the instances edited, before the mend.
* ``test=scan_handover`` checks the exact pulse pairs only where shift runs
  the function, on the RTL. On a scan netlist it checks that the ports change
  only at allowed edges, since chains that hold equal bits show no edge.
* The capture check of ``test=registers`` waits for ``add_data`` three shift
  edges after ``add_pl``, but the RTL moves it after two, so that check never
  judges the core domain and says so in its log. The core domain's pulse
  pair is judged by ``test=scan_handover``.

Register read bound
~~~~~~~~~~~~~~~~~~~

The specified bound of one register read in 16 cycles cannot be reached
through the register port, whose handshake gives one read in 35 core cycles
at 50 MHz reg_clk. ``test=bursts`` reads STAT_A and STAT_B back to back at
that rate during 648-cycle add bursts and checks every add byte and the
underrun flag. The lowest queue level, 6 of 8, was read with a probe in a
copy of the testbench, since the testbench does not look inside the design.

Test mode coverage
~~~~~~~~~~~~~~~~~~

The command's crossing check does not search shift mode, which only shifts
the chains. The scan flush of all eight chains on the final netlist covers
shift.

Layout and sign-off
-------------------

Routing repeatability
~~~~~~~~~~~~~~~~~~~~~

Detailed routing does not always repeat at the pinned eight threads. The two
clones of release 1.0's release run routed differently from the first pass
on (881 and 878 violations at 30%) and ended at +0.550 and +0.540 ns of
setup, and the run of commit 0ee3e88 at +0.460 ns. Six clean-checkout runs
of one global route on the machine of the earlier runs ended in four
different routes (run record *Release runs of commit e6cb51b*). Release
1.1's route has since come out the same in four runs, the last in the
release run of release 1.2 (final DEF, netlist and parasitics equal line
for line). Release 1.3's release run repeated the final database and
netlist of the earlier build of its flow (commit 43bcb65) byte for byte.
Why was not examined, and the spread of the gated design over
detailed routes is not measured. Release 1.1's record (+0.530 ns, 0.167 ns
allowed either way) would hold release 1.0's spread of +0.46 to +0.55 ns
0.10 to 0.19 ns from its lower bound, if the gated design spreads as much.
The ECO stage's setup rounds on the extraction have run only in a trial.

Release 1.2's frozen exceptions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's ECO configuration has a ``[frozen]`` table that names the
removed cells, the renamed registers and the one resized buffer of the route
of release 1.1 that the ECO ran on, which every rebuild so far has repeated.
A rebuild of release 1.2 from its commit on another route of release 1.1 may
need other names. The ECO's plan found the changed registers by simulating
both synthesized netlists on random words, which is a search, not a proof;
the sign-off equivalence check is the proof, and it passed on the ECO's
netlist. Release 1.3 has no ECO configuration, so this concerns the rebuild
of release 1.2 alone.

Power and physical checks
~~~~~~~~~~~~~~~~~~~~~~~~~

IR drop is static, with the supplies taken as ideal at the TopMetal1 pin
shapes of each rail. The drop in the chip's own grid comes on top.

DRC runs without the kit's density rules and, for a block of this size,
without its extra rules. The hand-off GDS holds filler cells and no metal
fill.

Hand-off timing models
~~~~~~~~~~~~~~~~~~~~~~

The Liberty models carry nominal delays, so a chip top must add the 5%
derate on the input arcs itself (up to 0.28 ns at the slow corner in release
1.1). The models agree with the routed block within 4.3 ps on outputs in the
release runs of releases 1.1 and 1.2. Release 1.0's comparison took its
figures in the model's session, and its output differences of up to 29 ps
were not checked again.

Flow
----

The ECO stage and the clock report each find the capture flip-flops of an
SRAM with their own copy of the same search.

Release 1.3
-----------

Release 1.3 (release run of commit f24dea6, and the build of the flow of
commit 43bcb65 before it; run records *Release 1.3: release run of commit
f24dea6* and *Slot re-centring, controller handover and the scan_en
budget*) leaves these open:

* Seven spare groups at the east ends of the bands (``spare_easta_7``,
  ``spare_eastb_6`` and ``_7``, ``spare_north_11`` and ``_12``,
  ``spare_south_11`` and ``_12``) have no core_clk leaf net or net one
  level above within 200 um, so the clock report fails in func mode. Since
  placement no longer inflates cells for routability, the logic leaves
  those ends of the bands, and the tree has no net there to keep room on.
  The clock report gives the distance to the nearest cell of the function:
  222 to 410 um for six of the groups, so that no cell has one of them as
  its nearest group, and 112.7 um for ``spare_easta_7``. The build of
  4e567cd, with routability-driven placement, had room at every group. No
  fix has been run. Three were weighed and not tried. A lower density
  target spreads cells around where their nets pull them, and no net pulls
  towards the bands' east ends. Routability-driven placement diverged on
  this netlist in five variants. Hanging those groups' spare flip-flops on
  the tree goes against the plan's tied clock pins, and adds sinks up to
  400 um beyond the nearest leaf to a tree with 0.17 ns of insertion left.
  The head gives those groups clock taps at the tree stage (below).
* The flow's ECO stage counts scan_en's paths to the select latches, which
  the timer measures against the edge that opens each latch: 0.000 ns with
  time borrowed on the build of 1c13cd5 and +0.35 ns on that of 43bcb65.
  Both lie under its floor of 0.42 ns, so its two setup rounds run whatever
  the other paths' slack is.
* Survivor 19 of the mutant draw, the epoch match of the generator's state
  write-back stuck at 1, changes no port. A position that the flush voids
  would write the state with the old restart count, and the slot's next
  position restarts it with or without that write. Only a restart count
  that has come back to the slot's own value after four flushes would show
  the difference.
* The field has 70 spare groups, not the plan's about 55, and takes 15,431
  um2, not 11,300, since the bands and the spine take whole rows of groups
  at a 200 um pitch and each group needs five ties.
* 713 shared ties for the function against the plan's about 650: 91 ties
  drive one load, the reset-less registers that stand apart.
* The gate-level runs of the final netlist come near the command's
  20-minute time-out (1,143 s in the sign-off run of the build of 43bcb65,
  983 s in that of commit e9c73ce, ``test=pointer_events`` in both). The
  configuration sets ``patience = 1.5`` for them, so the margin rests on
  that factor.
* The hand-off comparison leaves scan_en out in shift, since its bound into
  the controllers' synchronizers is a point-to-point delay.
* Hold repair adds 1,046 cells (17,113 um2) on the build of 1c13cd5, against 786 in release 1.2.
  The buffer breakdown counts 266 hold cells on SRAM inputs.

Two weaknesses of release 1.2 are addressed in release 1.3. The ECO stage
judged fanout with the timer, which counts antenna diodes as loads where
sign-off does not, and timing-driven global
placement kept 3,747 buffers of its virtual repair. The specification's
placement repair section gives both fixes.

The head after release 1.3
--------------------------

The build of the flow of commit 1635311 (run record *SRAM antenna diodes
and spare clock taps*, and *Full elastic store and the span of gated
branches* and *Cell area and spare clock room of the full-store layout*
before it) leaves these open, besides those of release 1.3 that it keeps:

* The cell area stands at 654,421 um2 (flow size report), 579 um2 (0.09%)
  under the goal of 655,000 um2. The SRAM and router diodes take 2,956 um2
  of it. A later change that adds diodes or repair buffers has almost no
  room left under the goal.
* The diodes at the SRAM inputs are placed by an estimate, not by the
  route: 216 functional SRAM inputs have none, on nets of up to 74 um
  half-perimeter, and the gates that the SRAM outputs drive have none. A
  diode at every SRAM input and at every gate that an SRAM drives would
  have taken about 5,100 um2, over the cell area goal. On this route the
  strict antenna check finds no marker at an SRAM, but a new route can
  move a fault onto one of those nets; the check runs in every
  ``make signoff``.
* The strict antenna check lets a marker from 200 to 220 stand as a note.
  One gate stands there: an input of ``_25365_`` (``sg13g2_a221oi_1``) at a
  cumulative ratio of 200.18 on Metal4, over the kit's limit of 200. It was
  not given a diode.
* The strict copy of the antenna deck is the only check that counts a
  diode or driver by the metal that joins it. Sign-off's antenna check and
  the router's repair do not, so the router's repair cannot see such a
  fault on a net of the function; only the check after the GDS shows it.
* Four spare groups (``spare_easta_7``, ``spare_eastb_7``,
  ``spare_north_12``, ``spare_south_12``) have their clock room only
  through a tap whose output is open; ``spare_eastb_6``, ``spare_north_11``
  and ``spare_south_11`` use a neighbour's tap. The tap of
  ``spare_north_12`` hangs about 510 um of wire on a net one level above the
  leaves, whose leaves arrive later for it. The taps were judged on this
  one placement.
* The core clock skew is 0.622 ns against the limit of 0.7 ns. The
  earliest sinks are SRAM clock pins, 0.132 to 0.203 ns ahead of their
  capture flip-flops, so the skew follows the margin that the tree leaves
  for those pins.
* The room step's leaf split for ``spare_north_1`` and ``spare_north_7``
  moves half the flip-flops of one leaf each onto a new buffer at their
  centre; it was judged on one placement.
* The clock tree's clones by span were judged on one placement. A span of
  300 um was not compared with another.
* Continuous integration passed in 1,140 s on commit 13b4f92, 60 s within
  the 20-minute aim, in a clone beside the flow at low priority. The clock
  tree and global route stages are not among its checks.
* The build was made in the working checkout in three ``make`` runs, and
  its sign-off run in release mode ran there too, so it is not a release
  run from a fresh clone.
* Survivor 20 of the head's draw is release 1.3's survivor 19, the epoch
  match of the state write-back, argued above.
