Khamsin-VTX integration
=======================

Khamsin-VTX is delivered as one flat hard block, ``khamsin_vtx``, with a die
of 2371.20 x 1591.38 um in IHP SG13G2. It has ten two-port SRAMs, three
functional clocks (core_clk, pkt_clk, reg_clk), the test clock scan_clk and
the modes func, shift and capture. Its signals are routed on Metal1 to
Metal5, and its supply grid ends in straps on TopMetal1, which carry the
supply pins. TopMetal2 is left to the chip.

Release 1.3 (commit f24dea6) is the block's latest signed-off release,
after release 1.2 (commit 0a34cfe), with the same ports, pins and function
as release 1.2. Figures in this manual come from the release runs of
releases 1.1 (commit 0d7b597), 1.2 and 1.3, each named where it is given. Release 1.2 kept release 1.1's pins, outline, placement and clock
tree, so release 1.1's pin table and insertion delays hold for it. The pin
table and the insertion delays are printed from the final database by
``make pin-table``. The open items are listed at the end.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2371.20 x 1591.38 um
   * - core
     - 2351.04 x 1568.70 um, 10.08 um inside the die on the west and east
       and 11.34 um on the north and south
   * - signal layers inside the block
     - Metal1 to Metal5
   * - signal pins
     - Metal2 on the north and south edges, Metal3 on the west and east
       edges
   * - supply pins
     - VDD on 39 straps and VSS on 39 straps of TopMetal1
   * - free for the chip
     - TopMetal2 over the whole block

The final stage's LEF abstract obstructs Metal1 to TopMetal1 over the whole die, so the
chip must not route any layer below TopMetal2 across the block. TopMetal2
may cross the block anywhere, and it is the layer on which the chip's grid
reaches the block's supply straps. No block signal uses TopMetal1 or
TopMetal2.

Releases
--------

Release 1.3 changes no port and no pin, and its function is release 1.2's.
It is a new implementation of release 1.2 in the same floorplan and
outline, which recovers the area of the tie cells and of the placement
repair buffers and places a field of spare cells for metal-only changes
(see metal-only changes below). Its placement, clock trees and routes are
new, so its insertion delays, timing models and parasitics differ from
release 1.2's. A chip that has taken release 1.2's views takes every view of
release 1.3 again and balances its clock tree against release 1.3's
insertion delays (below).

Release 1.2 changed the function and nothing of the interface. A V2 is
decoded only when its STS-1 has been aligned without a break since the
first V1 byte of the frame 0 before it (specification, first pointer after
alignment). The fix was brought into release 1.1's routed database as an
ECO. Release 1.1 had no spare cells, so the ECO was not a metal-only
change. Its new cells took free sites of the base layers, and its rerouted
nets used every routing layer.

Pins
----

Every signal pin lies on the die edge. The table gives each port's span
along its edge, counted from the west end of the north and south edges and
from the south end of the west and east edges. Where the placer was free to
order the bits of a bus, the order is given as mixed, and the LEF abstract
holds the exact position of every pin. The table is generated from the final
database by ``scripts/pin_table.tcl`` (``make pin-table``).

.. list-table:: Signal pins
   :header-rows: 1

   * - Edge
     - Port
     - Pins
     - Layer
     - From (um)
     - To (um)
     - Order
   * - north
     - ``pa_c1j1v1``
     - 1
     - Metal2
     - 1165.92
     - 1165.92
     -
   * - north
     - ``pa_data``
     - 8
     - Metal2
     - 1166.88
     - 1175.52
     - mixed
   * - north
     - ``pa_pl``
     - 1
     - Metal2
     - 1167.84
     - 1167.84
     -
   * - north
     - ``pa_en``
     - 1
     - Metal2
     - 1171.68
     - 1171.68
     -
   * - north
     - ``add_data``
     - 8
     - Metal2
     - 1195.68
     - 1202.40
     - bit 0 west
   * - north
     - ``add_en``
     - 1
     - Metal2
     - 1203.36
     - 1203.36
     -
   * - north
     - ``add_pl``
     - 1
     - Metal2
     - 1204.32
     - 1204.32
     -
   * - north
     - ``add_c1j1v1``
     - 1
     - Metal2
     - 1205.28
     - 1205.28
     -
   * - east
     - ``pkt_out``
     - 72
     - Metal3
     - 702.66
     - 762.30
     - bit 0 north
   * - south
     - ``pb_data``
     - 8
     - Metal2
     - 1210.08
     - 1218.72
     - mixed
   * - south
     - ``pb_en``
     - 1
     - Metal2
     - 1213.92
     - 1213.92
     -
   * - south
     - ``pb_pl``
     - 1
     - Metal2
     - 1217.76
     - 1217.76
     -
   * - south
     - ``pb_c1j1v1``
     - 1
     - Metal2
     - 1219.68
     - 1219.68
     -
   * - south
     - ``scan_out``
     - 8
     - Metal2
     - 1458.72
     - 1465.44
     - mixed
   * - south
     - ``scan_in``
     - 8
     - Metal2
     - 1466.40
     - 1473.12
     - bit 0 west
   * - south
     - ``scan_clk``
     - 1
     - Metal2
     - 1563.36
     - 1563.36
     -
   * - south
     - ``scan_en``
     - 1
     - Metal2
     - 1564.32
     - 1564.32
     -
   * - south
     - ``core_rst_n``
     - 1
     - Metal2
     - 1565.28
     - 1565.28
     -
   * - south
     - ``test_mode``
     - 1
     - Metal2
     - 1566.24
     - 1566.24
     -
   * - south
     - ``core_clk``
     - 1
     - Metal2
     - 1567.20
     - 1567.20
     -
   * - south
     - ``cpu_rdata``
     - 32
     - Metal2
     - 1598.88
     - 1674.72
     - mixed
   * - south
     - ``cpu_wdata``
     - 32
     - Metal2
     - 1599.84
     - 1673.76
     - mixed
   * - south
     - ``reg_clk``
     - 1
     - Metal2
     - 1600.80
     - 1600.80
     -
   * - south
     - ``cpu_addr``
     - 12
     - Metal2
     - 1608.48
     - 1663.20
     - mixed
   * - south
     - ``cpu_we``
     - 1
     - Metal2
     - 1636.32
     - 1636.32
     -
   * - south
     - ``cpu_int``
     - 1
     - Metal2
     - 1664.16
     - 1664.16
     -
   * - south
     - ``reg_rst_n``
     - 1
     - Metal2
     - 1670.88
     - 1670.88
     -
   * - south
     - ``cpu_req``
     - 1
     - Metal2
     - 1675.68
     - 1675.68
     -
   * - south
     - ``cpu_ack``
     - 1
     - Metal2
     - 1676.64
     - 1676.64
     -
   * - west
     - ``pkt_clk``
     - 1
     - Metal3
     - 795.06
     - 795.06
     -
   * - west
     - ``pkt_rst_n``
     - 1
     - Metal3
     - 795.90
     - 795.90
     -
   * - west
     - ``pkt_in``
     - 72
     - Metal3
     - 826.14
     - 885.78
     - bit 0 north

Supply VDD: 40 shapes on TopMetal1
Supply VSS: 39 shapes on TopMetal1

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Sinks, release 1.2
     - Skew, every mode, slow corner, release 1.2
   * - core_clk
     - ``core_clk``, south
     - 8.333 ns
     - 5,389 clock pins behind ``u_core_occ``: 5,369 flip-flops and the 20
       SRAM clock pins
     - 0.479 ns, against the specification's 0.7 ns
   * - pkt_clk
     - ``pkt_clk``, west
     - 8.0 ns
     - 146 flip-flops behind ``u_pkt_occ``
     - 0.111 ns, against the specification's 0.5 ns
   * - reg_clk
     - ``reg_clk``, south
     - 20 ns
     - 91 flip-flops of the register port, reg side
     - 0.017 ns
   * - scan_clk
     - ``scan_clk``, south
     - 40 ns
     - every scan flip-flop in shift, the reg side in capture
     -

core_clk, pkt_clk and reg_clk are asynchronous to each other. core_clk and
pkt_clk each pass a clock controller at the root of their tree, and reg_clk
passes a clock multiplexer that selects scan_clk in the test modes. Every
core_clk and pkt_clk register outside the controllers is clocked through its
controller in func and capture, which ``make fast-clocking`` reports.

The chip's clock tree must balance the block's insertion delay against that
of its neighbours. Every port budget counts from the mean clock arrival at
the block's registers, which is therefore the figure to balance against.
The table gives it per corner in functional mode, with the earliest and
latest register of each tree. The earliest and latest carry the 5% on-chip
variation derate, and they leave out the seven flip-flops of each
controller, which take the clock pin directly. The specification's
insertion limit, controller included, is 3.0 ns on core_clk and 2.7 ns on
pkt_clk at the slow corner. The table is printed by
``scripts/pin_table.tcl`` after the pin table.

.. list-table:: Clock insertion delay, func mode, release 1.1
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
   * - core_clk
     - slow
     - 2.149
     - 2.466
     - 2.855
   * - core_clk
     - fast
     - 0.941
     - 1.083
     - 1.273
   * - pkt_clk
     - slow
     - 1.852
     - 1.904
     - 2.165
   * - pkt_clk
     - fast
     - 0.731
     - 0.771
     - 0.897
   * - reg_clk
     - slow
     - 0.737
     - 0.784
     - 0.833
   * - reg_clk
     - fast
     - 0.318
     - 0.344
     - 0.371

Release 1.2 kept this tree, and its latest arrivals at the slow corner are
2.854 ns on core_clk and 2.158 ns on pkt_clk. Release 1.1's core_clk mean was
0.071 ns earlier and its pkt_clk mean 0.163 ns later than release 1.0's at
the slow corner, so a chip top balanced to release 1.0 was balanced again.
Release 1.3's trees are built anew, and a chip top is balanced again to the
figures of its release run. In release 1.3's release run (commit f24dea6)
the latest arrivals at the slow corner are 2.827 ns on core_clk and 1.978 ns
on pkt_clk, the means 2.522 ns and 1.912 ns, with skews of 0.581 ns and
0.174 ns.

In capture the core and pkt trees carry the same paths as in functional
mode. In shift scan_clk leaves each controller into its tree, so it arrives
through the same buffers. Only functional mode was tabulated.

Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and
released through a two-flop synchronizer, so a domain leaves reset two to
three cycles of its own clock after its pin rises. Each pin must stay low
for at least 60 ns (three reg_clk cycles), because the other half of the
register port samples it through a synchronizer. The SDC bounds the path
from each reset pin to 8 ns and gives it no hold check. The timing of the register port
around each reset is given in the Khamsin-VTX interface, section Resets.

.. list-table::
   :header-rows: 1

   * - Pin
     - Clock domain
     - Effect of this reset alone
   * - ``core_rst_n``
     - core_clk
     - The datapath is cleared and ``add_data`` is 0xFF. After release a
       sweep of 512 core_clk cycles initializes the memories, during which
       the telecom inputs are ignored and register accesses wait. All slots
       are then empty with unequipped fill. The connections and group sizes
       are cleared, and an access in flight on the register port is
       abandoned.
   * - ``pkt_rst_n``
     - pkt_clk
     - Both packet stages are cleared, so ``pkt_out`` is 0 and ``pkt_in`` is
       ignored. After release ``pkt_out`` follows ``pkt_in`` two pkt_clk
       cycles later. No other port sees this reset.
   * - ``reg_rst_n``
     - reg_clk
     - ``cpu_ack`` and ``cpu_int`` are 0 and the register port inputs are
       ignored. An access in flight is abandoned without acknowledge, and a
       request still held high after release is served again. Connections,
       settings and traffic are not disturbed.

In shift and capture the synchronizers pass the reset pins straight through,
so the tester must hold all three pins high.

Scan and test
-------------

The block has eight scan chains. Every flip-flop outside the two clock
controllers is a scan flip-flop, and each chain holds flip-flops of one
clock domain only, so no chain needs a lockup latch. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain
     - Flip-flops
   * - 0
     - core_clk
     - 906
   * - 1
     - core_clk
     - 893
   * - 2
     - core_clk
     - 902
   * - 3, 4
     - core_clk
     - 889 each
   * - 5
     - core_clk
     - 890
   * - 6
     - pkt_clk
     - 146
   * - 7
     - reg_clk
     - 91

The chain lengths are release 1.2's, with the 34 flip-flops of its ECO in
chains 0 to 5. Release 1.1 had 889 flip-flops in each of chains 0 to 4 and
890 in chain 5. Release 1.3's chain stage balances the chains again (894
flip-flops in chain 0 and 895 in chains 1 to 5 in its first build), and its
spare flip-flops are in no chain.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks at the registers
   * - func
     - 0
     - 0
     - core_clk, pkt_clk, reg_clk
   * - shift
     - 1
     - 1
     - scan_clk, except in the controllers' own flip-flops
   * - capture
     - 1
     - 0
     - a launch and capture pulse pair of core_clk and of pkt_clk, and the
       tester's scan_clk pulses on the reg side

``test_mode`` is static within a mode. ``scan_in`` and ``scan_out`` are
timed against scan_clk with 16 ns of external delay in and out. ``scan_en``
changes within 16 ns after a scan_clk rise, like the other scan pins, and
shift mode times it against that budget to the scan enables of the
flip-flops, the test enables of the clock gates and the controllers' select
latches. Func and capture hold it constant. Each controller changes its
output over only while scan_clk is low, through a latch that is open in the
low phase, so a change of ``scan_en`` anywhere in its budget leaves every
shift pulse whole and gives no other edge.

The fall of ``scan_en`` triggers the capture. Each controller synchronizes
the fall into its fast clock and then opens its clock gate for exactly two
cycles, so its tree receives a launch pulse and a capture pulse at the full
rate and no other pulse. The pulses are the fifth and sixth rising edges of
the fast clock after the fall, or the sixth and seventh if the synchronizer
resolves late. core_clk and pkt_clk must therefore run throughout capture,
and ``scan_en`` must stay low for at least eight cycles of each fast clock
(66.7 ns on core_clk), which two scan_clk periods cover. Two netlist
simulations of each controller check the two pulses and the absence of a
runt pulse at both handovers: ``make controller-pulses`` with unit delays,
and ``make controller-sdf`` with the routed delays of the slow and the fast
corner, at 18 phases of ``scan_en`` against the fast clock. The
specification's clocking section gives the pulse widths that the second
one measured.

Power
-----

The supply pins are the block's TopMetal1 straps, 39 for VDD and 39 for
VSS. They run north to south over the whole core, 2.2 um wide, with one VDD
and one VSS strap in every 60 um, and join the Metal5 straps and the Metal1
rails below. The chip's grid must connect to every strap from TopMetal2.
The SRAM array supply ``VDDARRAY!`` is joined to VDD inside the block, so
the block needs one supply pair only.

The specification holds the static IR drop of each rail to 3%. This is the
block's share only. It is measured from the TopMetal1 pins with the supply
taken as ideal there, and the drop in the chip's grid above adds to it. The
release run of release 1.2 gives 0.13% (1.58 mV) at the workload's power of
64.297 mW at the typical corner, and that of release 1.1 0.13% on VDD and
0.14% on VSS (1.63 mV) at 64.011 mW. The chip's own drop down to the
TopMetal1 straps must be budgeted on top.

Hand-off views
--------------

``make handoff`` builds the hand-off views into ``build/handoff-flow/`` from
the final database. They are the GDS, the scan-inserted netlist with and
without supply pins, the LEF abstract, a Liberty model for each corner
(slow, typical, fast) and mode, the SPEF of each corner and an SDC for each
corner and mode. The GDS holds the filler cells of the rows and no metal or
active fill, which the chip's own fill step adds.

.. list-table::
   :header-rows: 1

   * - View
     - Use
   * - LEF abstract
     - placement and routing of the chip, with the pins and the
       obstruction of Metal1 to TopMetal1
   * - Liberty, per corner and mode
     - timing of the block as a cell in the chip's timing of that corner and
       mode
   * - SPEF, per corner
     - timing of the flat netlist in the chip's sign-off at that corner
   * - SDC, per corner and mode
     - the block's clocks on its ports, the port budgets, the case analysis
       of the mode and the timing exceptions with their reasons

The chip must time the block in each of its three modes with the matching
views, and set ``test_mode`` and ``scan_en`` as the mode table above gives.
In func the chip drives core_clk, pkt_clk and reg_clk. In shift it drives
scan_clk. In capture it drives core_clk,
pkt_clk and scan_clk. The SDC of each mode gives the external delays
against the clock that the block's port registers receive in that mode, and
each of its timing exceptions carries its reason. The Liberty models and
the SPEF at the fast corner serve the hold checks.

The project's SDC counts each port budget from the mean clock arrival at
the block's registers. The hand-off SDC states the same budgets as plain
numbers on the block's clock ports, with that corner's mean arrival added to
an input budget and taken from an output budget, so there is one SDC per
corner and mode. It sets no driving cell, because the timing model would
otherwise count the clock port's driver into every arc.

``make handoff`` checks each Liberty model against the routed design. A
timing session with the block as a macro (its LEF and Liberty) and the same
SDC gives the setup and hold slack of every port, and these must agree with
the routed design's own figures within 2 ps on inputs and 15 ps on outputs.
An output keeps one delay table per edge, built from the late path, so the
model's output hold reads the late path too. The model and the routed
design's figures are written in OpenROAD sessions of their own: the timer
reduces each net's parasitics once, for the port loads set at that moment,
and the model writer sets the port loads aside, so figures taken after it in
the same session lost the wiring of the output port nets (up to 0.060 ns on
``cpu_rdata`` at the slow corner). In the release run of release 1.1 the
largest difference was 4.3 ps at the slow corner, 2.0 ps at the typical and
1.3 ps at the fast one, in every mode, and in that of release 1.2 the
largest was 4.3 ps as well. The model holds nominal delays, since its writer sets the timing
derates aside. Each model is written in an OpenROAD session of its own, with
only its corner's Liberty and SPEF loaded, so that the fast model carries
the fast corner's clock-to-output delays and no slow ones. The chip's own derate covers the clock-to-output arcs but not
the input setup and hold arcs, where the 5% derate takes up to 0.18 ns in
func and 0.28 ns in shift and capture at the slow corner (0.11 and 0.17 ns
typical, 0.07 and 0.11 ns fast, release 1.1) from a port's slack, and the chip must
allow for it. The reset pins, and the scan ports in func and
capture, are bounded by maximum delays that the model turns into checks
against the clock pin, so they are not compared.

Metal-only changes
------------------

From release 1.3 the block carries spare cells, so that a change after
tape-out can be made in the metal layers alone. The specification's spare
cells section gives the field in full. A change uses the spares as follows.

Spare groups
~~~~~~~~~~~~

The spare cells stand in 70 groups on a grid of at most 200 um pitch over
every standard-cell region: the north and south bands, the spine, the east
areas beside the context rows and the store-row channels. In the placement
of the build of commit 4e567cd every standard cell lies within 142.5 um of a group.
Each group holds a scan flip-flop (``sg13g2_sdfrbpq_1``), a
``sg13g2_buf_4``, a ``sg13g2_mux2_1``, a ``sg13g2_xor2_1``, two each of
``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_1``, one
``sg13g2_a21oi_1`` and one ``sg13g2_o21ai_1``, and every second group a
``sg13g2_slgcp_1`` clock gate. The cells are named
``spare_<region>_<index>_<function>`` and found by the prefix of the name,
for example ``get_cells spare_easta_3_*`` for one group and ``get_cells
spare_*_sdff`` for every spare flip-flop. The regions are ``north``,
``south``, ``spine``, ``easta``, ``eastb``, ``channelwa``, ``channelwb``,
``channelea`` and ``channeleb``. Every spare cell is powered and has its
inputs tied and its outputs open.

A cell taken into use is renamed without the ``spare_`` prefix. The
project's checks treat every ``spare_`` cell as unused: the floorplan check
requires a spare flip-flop to be tied off and outside the chains, the buffer
breakdown fails on a spare output that drives a net, and the clock report
leaves spare cells out of its sinks. The logic cells, the buffer and their
ties are don't-touch in the block's database, and the change clears that
flag on the cells and nets that it edits.

Logic cells and buffers
~~~~~~~~~~~~~~~~~~~~~~~

The inputs of a spare logic cell or buffer are tied low through the group's
ties ``tielo_0`` to ``tielo_2``. To give a spare gate its inputs, the change
cuts each input's connection to its tie and routes the new net to the pin.
The other loads of that tie stay tied. The output is routed to its new loads.
The ``sg13g2_buf_4`` can drive a long wire of the change, or serve as a clock
buffer under the rule below.

Flip-flops and clocks
~~~~~~~~~~~~~~~~~~~~~

A spare flip-flop has D, SCD, SCE and CLK tied low through ``tielo_3`` and
RESET_B tied high through ``tiehi``. Its D input takes its new net as a gate
input does. It is unclocked, so it gets its clock from the change. Its clock pin hangs on a core_clk leaf net that has room,
fewer than eight loads, near its group, and it then arrives with that leaf's
other sinks. A register that must be reset takes RESET_B from the reset net
of its domain. Otherwise RESET_B stays on the tie.

A spare clock gate, or the spare buffer used as a clock buffer, adds a stage.
Hung on a leaf it would arrive one stage after every other sink, and the
tree has little insertion delay to give (release 1.2: 0.146 ns under the
3.0 ns limit). Such a cell therefore hangs on a net one level above the
leaves, a net that drives leaf buffers or leaf gates, and its output becomes
a new leaf level with the others. A spare gate's SCE is connected to
``scan_en``, the test enable of the functional gates, so that shift clocks
the flip-flops behind it.

Where no logic lies near a group, the tree carries a room tap instead: an
``sg13g2_buf_8`` named ``<region>_<index>_room_tap_0`` whose input hangs on
a net one level above the leaves and whose output is open, within 160 um of
the group. Its output is a leaf of its own: a spare flip-flop's clock pin
connects to it and arrives level with the other leaves, and a spare clock
gate or buffer hangs on the tap's input net. On the head's build, groups
``spare_easta_7``, ``spare_eastb_7``, ``spare_north_12`` and
``spare_south_12`` have taps, and ``spare_eastb_6``, ``spare_north_11`` and
``spare_south_11`` lie within 160 um of one.

``make clock-report`` counts the room for each group, in the functional
mode report, under "Spare groups against core_clk nets with room". For each
group it gives the leaf nets and the nets one level above the leaves that
have fewer than eight loads and a pin within 200 um of the group's centre,
and it fails when a group has no net one level above with room. A change
takes room from the nets it uses, so the report is read again before the
next change, and the clock report, skew and timing are run again after it.

Scan chains
~~~~~~~~~~~

Spare flip-flops are in no scan chain, so the field adds no scan length. A
flip-flop taken into use stays outside the chains unless the change also
reroutes a chain. Left outside, it is not a scan flip-flop. In shift it
loads its D input at every scan_clk edge, so the tester can neither load nor
read it, the test patterns must treat its output as unknown, and the logic
that only it observes or controls is not tested.

To put it in a chain, the change cuts one scan connection between two
flip-flops of the nearest chain of its own clock domain (chains 0 to 5 for
core_clk, never after a synchronizer's first stage), routes the first
flip-flop's output to the new SCD and the new Q to the second flip-flop's
SCD, and connects SCE to ``scan_en``. That chain then grows by one
flip-flop, and the chain lengths, the scan flush and the tester's patterns
change with it.

Antennas
~~~~~~~~

The SRAM inputs whose nets are long carry an ``sg13g2_antennanp`` named
``sram_diode_<n>`` in the row beside the pin; the specification's antenna
section gives the rule. A change that reroutes such a net keeps the diode on
the pin's side of any buffer it adds, and a change that lengthens a net into
an SRAM input that has none gives it one. Sign-off's antenna check counts a
diode or driver whatever metal joins it, so after a change the strict check
is run on the new GDS (``make antenna-strict``), which sees the gates inside
the SRAMs and counts a diode only from the metal that joins it.

Ties
~~~~

Each tie drives at most eight loads, the kit's fanout limit. The design's
own ties (``tie_shared_<n>``) already carry up to eight, so a change never
adds a load to a tie without counting its loads first. A constant for a
change comes from a tie with room: the group's ``tiehi`` has one load, its
``tielo_3`` four or seven, its ``tielo_2`` six, and any tie loses a load for
every input that a change cuts from it. The buffer breakdown
(``make buffer-breakdown``) gives the loads of every tie and fails on a tie
with more than eight.

Open items
----------

Release 1.2 is signed off by the release run of commit 0a34cfe, as release
1.1 was by that of commit 0d7b597, and release 1.3 by that of commit
f24dea6. The following items are open or known.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - routing repeatability
     - Detailed routing does not repeat exactly at the pinned eight threads,
       so two runs of one commit can give different routes and setup
       figures (+0.540 and +0.550 ns in the two clones of the release run
       of release 1.0). Release 1.1's route has since come out the same in
       four runs, and release 1.3's release run repeated the final database
       of an earlier build of its flow. The views of a release are those
       that its release run built, and ``make handoff`` on a new checkout of the same commit may
       build views of another route within the record's tolerance.
   * - spare clock room
     - Seven spare groups of release 1.3 at the east ends of the bands
       (``spare_easta_7``, ``spare_eastb_6`` and ``_7``, ``spare_north_11``
       and ``_12``, ``spare_south_11`` and ``_12``) have no core_clk net
       within 200 um. A metal-only change that clocks one of their cells
       needs a longer clock wire, judged by timing before it is made. No
       cell of the function lies within 110 um of any of them.
   * - release 1.2 exceptions
     - The ECO's ``[frozen]`` table names the removed cells, the renamed
       registers and the one resized buffer of the route of release 1.1
       that it ran on. A rebuild of release 1.2 on another route of release
       1.1 may need other names.
   * - missing J1 marker
     - A frame without its J1 marker makes its V1 markers count as J1
       markers, so the STS-1 aligns to a wrong position until the next J1
       marker. The specification gives the J1 marker in every frame.
   * - register read bound
     - One read in 16 cycles cannot be reached through the register port,
       whose handshake gives one in 35 core cycles. Reads at that rate run
       during the add bursts without an underrun.
   * - IR drop
     - The drop is static, with ideal supplies at the TopMetal1 pins of each
       rail. The chip's grid drop comes on top.
   * - timing model derates
     - The Liberty models carry nominal delays. The chip top must derate the
       input arcs itself. The models agree with the routed block within
       4.3 ps on outputs in the release runs of releases 1.1 and 1.2.
   * - metal fill
     - The GDS holds no metal or active fill, and DRC ran without the
       density rules.
