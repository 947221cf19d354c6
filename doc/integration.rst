Khamsin-VTX integration
=======================

Khamsin-VTX is delivered as one flat hard block, ``khamsin_vtx``, with a die
of 2371.20 x 1591.38 um in IHP SG13G2. It has ten two-port SRAMs, three
functional clocks (core_clk, pkt_clk, reg_clk), the test clock scan_clk and
the modes func, shift and capture. Its signals are routed on Metal1 to
Metal5, and its supply grid ends in straps on TopMetal1, which carry the
supply pins. TopMetal2 is left to the chip.

Figures in this manual come from the release run of commit 0d7b597
(release 1.1, clock gating throughout), which took a clean checkout from
synthesis through the ECO stage to GDS with ``make signoff
SIGNOFF_ARGS=--release``, gave SIGNOFF PASS in release mode and built the
hand-off views with ``make handoff`` (``runs/release_1.1.rst``). The pin
table and the insertion delays are those of its final database, printed by
``make pin-table``. Release 1.0 (commit 3f386fb, ``runs/release_1.0.rst``)
had a die of 2376.48 x 1595.16 um and the same pins on the same edges.
The open items are listed at the end.

Release 1.2
-----------

Release 1.2 changes the function of the block and nothing of its interface.
A V2 is decoded only when its STS-1 has been aligned without a break since
the first V1 byte of the frame 0 before it, which closes the case of a J1
that moves later within frame 0, where release 1.1 decoded a pointer word
spliced from two frames 0 (specification, first pointer after alignment).
The pins, their places and edges, the outline, the supply straps and the
clock ports are those of release 1.1, and so are the modes, the scan
chains' ports and the constraints.

The change was made as an ECO on the routed database of release 1.1. make
applies ``eco/realign.patch`` to a copy of the sources and synthesizes it
with release 1.1's settings. ``scripts/eco_diff.py`` compares the two
synthesized netlists and lists the registers that are new or whose next
state changed, with the logic that they need and that release 1.1 does not
hold, and ``eco/realign.tcl`` brings that logic into release 1.1's final
database: it removes the old logic that nothing else reads, places the new
cells in free sites beside the cells that they connect to with every other
cell locked, splices each new flip-flop into the nearest core_clk scan chain
and onto a leaf of its own stage clock, repairs only the nets that it made
or touched, and routes them again. Release 1.1's ECO stage and final stage
then run on the result as they do in the flow. No spare cells were placed in
release 1.1, so this is not a metal-only change: the new cells take free
sites of the base layers, and the rerouted nets may use every routing layer.
A chip that has taken release 1.1's views takes all views of release 1.2
again.


.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2371.20 x 1591.38 um
   * - core
     - 2356.32 x 1572.48 um, about 10 um inside the die on every side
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
     - Sinks
     - Skew, every mode (slow corner, final run)
   * - core_clk
     - ``core_clk``, south
     - 8.333 ns
     - 5,347 clock pins behind ``u_core_occ``: 5,327 flip-flops and the 20
       SRAM clock pins
     - 0.470 ns, against the specification's 0.7 ns
   * - pkt_clk
     - ``pkt_clk``, west
     - 8.0 ns
     - 146 flip-flops behind ``u_pkt_occ``
     - 0.138 ns, against the specification's 0.5 ns
   * - reg_clk
     - ``reg_clk``, south
     - 20 ns
     - 91 flip-flops of the register port, reg side
     - 0.027 ns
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

.. list-table:: Clock insertion delay, func mode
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

Release 1.0 (commit 3f386fb) gave core_clk 2.262, 2.537 and 2.971 ns at
the slow corner and 0.972, 1.108 and 1.322 ns at the fast one; pkt_clk
1.672, 1.741 and 1.990 ns, and 0.663, 0.717 and 0.849 ns (earliest, mean,
latest). A chip top balanced to release 1.0 must be balanced again: the
core_clk mean moved 0.071 ns earlier at the slow corner and pkt_clk 0.163 ns
later.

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
   * - 0, 2, 4
     - core_clk
     - 887 each
   * - 1, 3, 5
     - core_clk
     - 888 each
   * - 6
     - pkt_clk
     - 146
   * - 7
     - reg_clk
     - 91

The chain lengths are those that the flow's chain report gives for the
placed database of the final run.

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
is held constant by case analysis in each mode, so no timing run covers its
edges. It may change only while scan_clk is low, from 1 ns after the fall of
scan_clk to 2 ns before its next rise, because each controller changes its
output over at the edge of ``scan_en`` and relies on both of its clock
inputs being low at that moment. With routed delays at the slow corner,
the pkt controller needed ``scan_en`` to change at least 1.40 ns before a
scan_clk rise in the first run of that simulation and 1.57 ns in the
release run, and a change 0.7 ns before the rise let a piece of scan_clk
through (0.61 ns, and 0.73 ns in the release run).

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
taken as ideal there, and the drop in the chip's grid above adds to it. The release run
of release 1.1 gives 0.13% on VDD and 0.14% on VSS (1.63 mV) at the
workload's power of 64.011 mW at the typical corner (release 1.0: 0.172%,
2.06 mV, at 83.00 mW). The supply pins are 39 VDD and 39 VSS straps in
release 1.1. The chip's own drop down to the TopMetal1 straps must be
budgeted on top.

Hand-off views
--------------

``make handoff`` builds the hand-off views into ``build/handoff/`` from the
final database. They are the GDS, the scan-inserted netlist with and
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
1.3 ps at the fast one, in every mode. The release 1.0 run
compared its models with figures taken in the model's session; its output
differences (up to 29 ps, the largest on ``cpu_rdata``) have the sign that
the lost wiring gives, but its layout was not checked again.
The model holds nominal delays, since its writer sets the timing
derates aside. Each model is written in an OpenROAD session of its own, with
only its corner's Liberty and SPEF loaded, so that the fast model carries
the fast corner's clock-to-output delays and no slow ones. The chip's own derate covers the clock-to-output arcs but not
the input setup and hold arcs, where the 5% derate takes up to 0.18 ns in
func and 0.28 ns in shift and capture at the slow corner (0.11 and 0.17 ns
typical, 0.07 and 0.11 ns fast, release 1.1) from a port's slack, and the chip must
allow for it. The reset pins, and the scan ports in func and
capture, are bounded by maximum delays that the model turns into checks
against the clock pin, so they are not compared.

Open items
----------

The block is signed off by the release run of commit 0d7b597 (release 1.1),
as release 1.0 was by that of commit 3f386fb. The following items are open
or known.

.. list-table::
   :header-rows: 1

   * - Item
     - State
   * - routing repeatability
     - Detailed routing does not repeat exactly at the pinned eight threads,
       so two runs of one commit give different routes and setup figures
       (+0.540 and +0.550 ns in the two clones of the release run of
       release 1.0). The release run of release 1.1 repeated its record
       run's route (the same setup, hold, power and wire length, and a
       byte-identical layout picture), but one repeat is no proof. The
       views of a release are those that its release run built; ``make
       handoff`` on a new checkout of the same commit may build views of
       another route, within the record's tolerance.
   * - surviving mutants
     - In the draw of release 1.1, survivor 1 (the abandoned register
       access, survivor 2 of release 1.0) is equivalent at every port
       (argument in the specification). Survivor 100 (98 of release 1.0) is
       caught by the collision assertion and by the interpreter's unit
       bench, which checks the macro ports, and is open at the block's
       ports. Survivor 99, the lost reset of ``u_rx_a.mapped_valid_q``, is
       argued harmless at every port, not proved.
   * - missing J1 marker
     - A frame without its J1 marker makes its V1 markers count as J1
       markers, so the STS-1 aligns to a wrong position until the next J1
       marker. The specification gives the J1 marker in every frame.
   * - alignment lost between V1 and V2
     - Release 1.1 decodes the V2 of an STS-1 that loses alignment in frame
       0 after its V1 bytes and aligns again at the J1 of frame 1 with the
       V1 from before the loss. Release 1.2 fixes it (see release 1.2
       above).
   * - release 1.2 exceptions
     - The ECO's ``[frozen]`` table names the removed cells, the renamed
       registers and the one resized buffer of the route of release 1.1
       that it ran on, which every rebuild of release 1.1 so far has
       repeated. An ECO on another route may remove or resize other cells,
       which the table would then have to name.
   * - register read bound
     - One read in 16 cycles cannot be reached through the register port,
       whose handshake gives one in 35 core cycles. Reads at that rate run
       during the add bursts without an underrun.
   * - scan_en edges
     - Static timing holds scan_en constant in every mode. The controller
       simulation with routed delays covers its handover window.
   * - IR drop
     - The drop is static, with ideal supplies at the TopMetal1 pins of each
       rail. The chip's grid drop comes on top.
   * - timing model derates
     - The Liberty models carry nominal delays. The chip top must derate the
       input arcs itself. The models agree with the routed block within
       4.3 ps on outputs in the release run of release 1.1 (release 1.0's
       comparison allowed 35 ps and read up to 29 ps).
   * - metal fill
     - The GDS holds no metal or active fill, and DRC ran without the
       density rules.
