Khamsin-VTX interface
=====================

Khamsin-VTX has four neighbours on core_clk and reg_clk. The line receive
framer drives port A, the PDH mapper drives port B, the line transmit framer
gives the add-side timing and takes the add bus, and the control processor
uses the register port. The 72-bit packet bus of the neighbouring MAC and GFP
mapper passes through the block on pkt_clk. Frame structure, pointer rules
and the content of the add bus are given in the specification.

Ports
-----

A budget is the external delay after the clock edge, counted from the mean
clock arrival at the block's registers. The minimum external delay is 0 ns
for all inputs and outputs. Inputs are driven by ``sg13g2_buf_4`` and
outputs drive 20 fF. In shift and capture a port keeps its budget against
the clock that its registers receive in that mode.

.. list-table:: Telecom ports
   :header-rows: 1
   :widths: 16 6 6 10 14 12 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``pa_en``
     - in
     - 1
     - core_clk
     - north, west half
     - in 3.3 ns
     - a port A byte moves in this cycle
   * - ``pa_data``
     - in
     - 8
     - core_clk
     - north, west half
     - in 3.3 ns
     - the port A byte
   * - ``pa_pl``
     - in
     - 1
     - core_clk
     - north, west half
     - in 3.3 ns
     - the byte is an SPE byte
   * - ``pa_c1j1v1``
     - in
     - 1
     - core_clk
     - north, west half
     - in 3.3 ns
     - frame, J1 or V1 marker
   * - ``pb_en``
     - in
     - 1
     - core_clk
     - south
     - in 4.2 ns
     - a port B byte moves in this cycle
   * - ``pb_data``
     - in
     - 8
     - core_clk
     - south
     - in 4.2 ns
     - the port B byte
   * - ``pb_pl``
     - in
     - 1
     - core_clk
     - south
     - in 4.2 ns
     - the byte is an SPE byte
   * - ``pb_c1j1v1``
     - in
     - 1
     - core_clk
     - south
     - in 4.2 ns
     - frame, J1 or V1 marker
   * - ``add_en``
     - in
     - 1
     - core_clk
     - north, east half
     - in 3.3 ns
     - an add bus byte moves in this cycle
   * - ``add_pl``
     - in
     - 1
     - core_clk
     - north, east half
     - in 3.3 ns
     - the add bus byte is an SPE byte
   * - ``add_c1j1v1``
     - in
     - 1
     - core_clk
     - north, east half
     - in 3.3 ns
     - frame, J1 or V1 marker of the add bus
   * - ``add_data``
     - out
     - 8
     - core_clk
     - north, east half
     - out 3.3 ns
     - the byte for the ``add_en`` cycle four cycles earlier

.. list-table:: Register port
   :header-rows: 1
   :widths: 16 6 6 10 14 12 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``cpu_req``
     - in
     - 1
     - reg_clk
     - south
     - in 10 ns
     - access request
   * - ``cpu_we``
     - in
     - 1
     - reg_clk
     - south
     - in 10 ns
     - 1 for a write, 0 for a read
   * - ``cpu_addr``
     - in
     - 12
     - reg_clk
     - south
     - in 10 ns
     - word address
   * - ``cpu_wdata``
     - in
     - 32
     - reg_clk
     - south
     - in 10 ns
     - write data
   * - ``cpu_ack``
     - out
     - 1
     - reg_clk
     - south
     - out 11 ns
     - access done
   * - ``cpu_rdata``
     - out
     - 32
     - reg_clk
     - south
     - out 11 ns
     - read data, valid while ``cpu_ack`` is high after a read
   * - ``cpu_int``
     - out
     - 1
     - reg_clk
     - south
     - out 11 ns
     - interrupt level

.. list-table:: Packet bus
   :header-rows: 1
   :widths: 16 6 6 10 14 12 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``pkt_in``
     - in
     - 72
     - pkt_clk
     - west
     - in 4.0 ns
     - packet bus from the MAC side
   * - ``pkt_out``
     - out
     - 72
     - pkt_clk
     - east
     - out 4.0 ns
     - ``pkt_in`` two pkt_clk cycles later

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 16 6 6 10 14 12 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - south
     -
     - 120 MHz (8.333 ns), datapath, telecom buses and the core side of the
       register port
   * - ``pkt_clk``
     - in
     - 1
     -
     - west
     -
     - 125 MHz (8.0 ns), packet stages, asynchronous to core_clk
   * - ``reg_clk``
     - in
     - 1
     -
     - south
     -
     - 50 MHz (20 ns), processor side of the register port, asynchronous
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     -
     - 25 MHz (40 ns), shift clock and slow clock of the clock controllers
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
     - core domain reset, active low
   * - ``pkt_rst_n``
     - in
     - 1
     - asynchronous
     - west
     -
     - pkt domain reset, active low
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - south
     -
     - reg domain reset, active low

.. list-table:: Test ports
   :header-rows: 1
   :widths: 16 6 6 10 14 12 36

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
     - Meaning
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     -
     - 0 in functional mode, 1 in shift and capture
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - south
     - in 16 ns
     - 1 in shift, 0 in capture and functional mode
   * - ``scan_in``
     - in
     - 8
     - scan_clk
     - south
     - in 16 ns
     - input of scan chains 0 to 7
   * - ``scan_out``
     - out
     - 8
     - scan_clk
     - south
     - out 16 ns
     - output of scan chains 0 to 7

Telecom buses
-------------

Ports A and B and the add-side timing follow the byte-wide telecom bus
convention. Inputs are sampled at the rising edge of core_clk. A byte moves
in each cycle in which ``*_en`` is high, and ``*_data``, ``*_pl`` and
``*_c1j1v1`` are ignored in other cycles. An STS-12 enables 648 of every
1,000 cycles. The gaps may fall in any pattern, including a run of 648
enabled cycles, provided that no 1,000 consecutive cycles hold more than 648
enabled cycles.

``*_pl`` is high on SPE bytes. That includes an H3 byte that carries data in
a negative STS justification, and excludes the byte after H3 in a positive
STS justification. ``*_c1j1v1`` marks:

* with ``*_pl`` low, the first transport overhead byte of the frame (A1 of
  STS-1 number 0);
* with ``*_pl`` high, the J1 byte of each STS-1 in every frame;
* with ``*_pl`` high, each V1 byte of each STS-1 in the first frame of the
  VT multiframe.

Enabled byte *n* after the frame marker belongs to STS-1 number *n* mod 12.
Each STS-1 may have its own J1 position, STS-level justifications and
multiframe phase. A marker that disagrees with the position the block holds
for its STS-1 re-aligns that STS-1 alone and sets its alignment alarm. A
frame marker on a byte that the count does not give to STS-1 number 0 sets
the alarms of all twelve STS-1s of its bus. An STS-1 is aligned once it has
seen a J1 marker and a V1 marker that agree with its position. Until then
its bytes are not interpreted on port A or B, and not served on the add bus.
The specification gives the alignment rules in full. On ports A and B the
first J1 marker after a core reset or a frame-marker slip always sets the
alarm, and on the add bus every disagreeing marker sets it while the STS-1
acquires alignment. The ``ALIGN_*`` bits are therefore set after start-up.
Alarms raised before an STS-1 has first aligned after a core reset carry no
information, and software clears them after bring-up.

Add bus
~~~~~~~

``add_en``, ``add_pl`` and ``add_c1j1v1`` give the timing of the outgoing
STS-12 by the same convention. The byte for an ``add_en`` cycle leaves on
``add_data`` a fixed four cycles later: a byte whose ``add_en`` is high in
cycle *n* is on ``add_data`` in cycle *n* + 4. The requirement is at most 7.
``add_data`` holds its value in cycles that carry no byte.

Transport overhead bytes are sent as 0x00, and the transmit framer inserts
the overhead. An SPE byte of an aligned STS-1 is the byte that the
generator built for that position. The block sends 0xFF on:

* every SPE byte until the first frame marker after a core reset
* the SPE bytes of an STS-1 that is not aligned
* the byte that completes an STS-1's alignment, or that re-aligns an aligned
  STS-1, and the next eight SPE bytes of that STS-1
* a byte whose STS-1 queue is empty

An empty queue also sets the underrun bit in ``INT_STATUS``. The late byte
is discarded when it arrives, so the following bytes of that STS-1 stay at
their own positions. An STS-level justification on the add side loses no
byte and does not disturb the other STS-1s.

Register port
-------------

The register port uses a four-phase handshake on reg_clk:

#. The processor drives ``cpu_we``, ``cpu_addr`` and, for a write,
   ``cpu_wdata``, and raises ``cpu_req``. These inputs must stay stable from
   that cycle until ``cpu_ack`` is seen high.
#. The block performs the access and raises ``cpu_ack``. After a read,
   ``cpu_rdata`` holds the read word for as long as ``cpu_ack`` is high.
#. The processor lowers ``cpu_req``.
#. The block lowers ``cpu_ack``. The next request may be raised once
   ``cpu_ack`` is low.

``cpu_req`` must not fall before ``cpu_ack`` has risen, except when the
processor is itself reset. Once both domains are out of reset and the sweep
has ended, ``cpu_ack`` rises within 16 reg_clk cycles of the first cycle in
which ``cpu_req`` is sampled high, and falls within 8 reg_clk cycles of the
first cycle in which ``cpu_req`` is sampled low. The request and acknowledge
each cross through a two-flop synchronizer, so one access takes at least 16
core_clk cycles. ``cpu_rdata`` is not reset. It changes only at the reg_clk
edge at which ``cpu_ack`` rises for a read, and holds the last word read at
all other times, after a write too. A reg reset that falls within the cycle
after that edge clears ``cpu_ack`` again before the processor samples it, and
``cpu_rdata`` then keeps the new word.

An access to an unlisted address, a write to a read-only register and a write
to unused bits complete the handshake as usual. Unlisted addresses and unused
bits read 0, and such writes change nothing.

Interrupt
~~~~~~~~~

The interrupt level is the OR of the bitwise AND of ``INT_STATUS`` and
``INT_ENABLE``, registered in the core domain. ``cpu_int`` is that level
after a two-flop synchronizer and one more flip-flop in reg_clk. It rises
three to four reg_clk cycles after the event that sets an enabled bit, or
after the write that enables a set bit, and falls three to four reg_clk
cycles after the write that clears the last enabled set bit or disables
it.

Register map
------------

Addresses are 32-bit word addresses on ``cpu_addr``. RO registers are
read-only and RW registers are read and written. W1C bits are read, cleared
by writing 1 and left as they are by writing 0. A core reset sets the
registers to their reset values and starts the sweep, which empties the
connections and sets all status words to LOP. A reg reset or a pkt reset
changes no register.

.. list-table:: Registers
   :header-rows: 1
   :widths: 14 14 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x4B565458
     - block identifier
   * - 0x001
     - ``STATUS``
     - RO
     - 0, 1 after the sweep
     - bit 0, sweep done
   * - 0x002
     - ``INT_STATUS``
     - W1C
     - 0
     - bits 5:0, interrupt events (below)
   * - 0x003
     - ``INT_ENABLE``
     - RW
     - 0
     - bits 5:0, enable of the ``INT_STATUS`` bit of the same number
   * - 0x004
     - ``ALIGN_A``
     - W1C
     - 0
     - bit *s* (11:0), alignment alarm of port A STS-1 *s*
   * - 0x005
     - ``ALIGN_B``
     - W1C
     - 0
     - bit *s* (11:0), alignment alarm of port B STS-1 *s*
   * - 0x006
     - ``ALIGN_ADD``
     - W1C
     - 0
     - bit *s* (11:0), alignment alarm of add-side STS-1 *s*
   * - 0x008 to 0x00A
     - ``SIZE_A``
     - RW
     - 0
     - port A VT group sizes (below)
   * - 0x00C to 0x00E
     - ``SIZE_B``
     - RW
     - 0
     - port B VT group sizes
   * - 0x010 to 0x012
     - ``SIZE_ADD``
     - RW
     - 0
     - add bus VT group sizes
   * - 0x200 to 0x3FF
     - ``CONN``
     - RW
     - 0
     - connection entry of output slot ``cpu_addr[8:0]`` (below)
   * - 0x400 to 0x5FF
     - ``STAT_A``
     - RO
     - LOP after the sweep
     - status word of port A tributary ``cpu_addr[8:0]`` (below)
   * - 0x600 to 0x7FF
     - ``STAT_B``
     - RO
     - LOP after the sweep
     - status word of port B tributary ``cpu_addr[8:0]``

``ID`` reads as the ASCII characters ``KVTX``. Register accesses wait
for the sweep to end, so ``STATUS`` bit 0 always reads 1.

.. list-table:: INT_STATUS and INT_ENABLE bits
   :header-rows: 1
   :widths: 8 92

   * - Bit
     - Event
   * - 0
     - port A alignment alarm of any STS-1
   * - 1
     - port B alignment alarm of any STS-1
   * - 2
     - add-side alignment alarm of any STS-1
   * - 3
     - a port A tributary entered LOP
   * - 4
     - a port B tributary entered LOP
   * - 5
     - add queue underrun

An alignment event sets its ``INT_STATUS`` bit and the STS-1's bit in
``ALIGN_A``, ``ALIGN_B`` or ``ALIGN_ADD``. The two are sticky and cleared
separately, so clearing ``INT_STATUS`` bit 0 leaves ``ALIGN_A`` as it is. A
LOP event is an entry into LOP by the pointer state machine. The sweep and
the re-initialization after a size change put tributaries into LOP without a
LOP event.

Group sizes
~~~~~~~~~~~

Each size register is three words. Bit *i* of word *w* (0 to 2) is VT group
*g* = 32 *w* + *i*, so the words hold groups 0 to 31, 32 to 63 and 64 to 83.
The block-wide group number is 7 times the STS-1 number plus the group within
the STS-1. A 1 means that the group carries three VT2 (TU-12), and a 0 four
VT1.5 (TU-11). Bits of groups at or above ``VT_GROUPS`` read 0 and ignore
writes. ``SIZE_A`` and ``SIZE_B`` set the mapping of ports A and B, and
``SIZE_ADD`` that of the add bus. A write that leaves a group's bit as it was
has no effect on that group.

Connection entries
~~~~~~~~~~~~~~~~~~

Word ``0x200 + slot`` holds the connection of output slot ``{group, vt}``
(seven bits of group, two of VT within the group). All 512 entries can be
written and read back. A write stores bits 11:0 and sets bits 31:12 to 0.
Entries of slots that do not exist (VT 3 of a VT2 group, and groups at or
above ``VT_GROUPS``) have no effect.

.. list-table:: CONN word
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 0
     - valid
   * - 1
     - source port (0 = A, 1 = B)
   * - 10:2
     - source tributary ``{group, vt}``
   * - 11
     - fill of an empty slot (0 = unequipped, 1 = AIS)
   * - 31:12
     - 0

A valid connection carries the source tributary into the slot when the source
is present, of the slot's size and in service, and its STS-1 is aligned.
Otherwise the slot sends AIS. When it is carried again after a break, and
after every re-alignment or restart of the slot's add STS-1, the slot
restarts: it sends AIS until the first V5 is read, then the pointer with
NDF, from a store filled half way. A store that has run empty, or over so
that an unread byte was overwritten, restarts the slot in the same way. A
full store is read on and justified at the next V1.
A slot without a valid connection sends its fill. After a core reset all
slots are empty with unequipped fill.

Tributary status
~~~~~~~~~~~~~~~~

Word ``0x400 + trib`` (port A) or ``0x600 + trib`` (port B) holds the
published status of tributary ``{group, vt}``. The write pointer and V5 map
change as bytes arrive.

.. list-table:: STAT word
   :header-rows: 1
   :widths: 12 88

   * - Bits
     - Field
   * - 2:0
     - store write pointer, the next store address to be written
   * - 10:3
     - V5 map, bit 3 + *i* set when store address *i* holds a V5
   * - 11
     - AIS
   * - 12
     - LOP
   * - 13
     - present
   * - 14
     - size (1 = VT2)
   * - 31:15
     - 0

A tributary in NORM reads with AIS and LOP both 0. A tributary that does not
exist reads with present 0 and LOP 1.

Resets
------

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer, so a domain leaves reset two to three cycles of its own clock
after its pin rises. Each pin must stay low for at least three reg_clk
cycles (60 ns), because the other half of the register port samples it
through a synchronizer and can miss a shorter pulse. No port accepts a
transfer while the logic behind it is in reset. In shift and capture the
synchronizers pass the pins straight through, and the tester holds all three
resets high.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - Pin
     - While asserted
     - After release
   * - ``core_rst_n``
     - ``add_data`` is 0xFF. Telecom inputs are ignored. The registers are at
       their reset values, so ``cpu_int`` falls three to four reg_clk cycles
       later. The reg half of the register port is cleared two to three
       reg_clk cycles after the pin falls, which drops ``cpu_ack`` and
       abandons an access that it has not acknowledged. Until then
       ``cpu_ack`` can still rise, within two reg_clk cycles of the fall, for
       an access that the core finished before the reset, and its read data
       is valid.
     - The sweep starts at the first core_clk edge after the domain leaves
       reset and runs for 512 core_clk cycles. During it the telecom inputs
       are ignored and register accesses wait. Each ``add_en`` cycle from the one in which the core domain
       leaves reset gives a byte four cycles later, 0x00 on transport
       overhead and 0xFF on SPE bytes until its STS-1 has aligned and
       started. All slots are empty with unequipped fill, and all
       tributaries are in LOP until their pointers are accepted.
   * - ``pkt_rst_n``
     - ``pkt_out`` is 0 and ``pkt_in`` is ignored.
     - ``pkt_out`` follows ``pkt_in`` two pkt_clk cycles later, and stays 0
       until the first word has passed both stages. No other port sees the
       pkt reset.
   * - ``reg_rst_n``
     - ``cpu_ack`` and ``cpu_int`` are 0, and ``cpu_req``, ``cpu_we``,
       ``cpu_addr`` and ``cpu_wdata`` are ignored. ``cpu_rdata`` keeps its
       value. The core half of the register port drops its acknowledge two
       to three core_clk cycles after the pin falls. A write or memory read
       that the core half has started runs to its end without acknowledge,
       and nothing else in the core domain changes.
     - A request that is held high is served again, so a write is applied
       again. ``cpu_int`` follows the interrupt level again three reg_clk
       cycles after the domain leaves reset.

Test ports
----------

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 14 58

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
     - scan_clk, except in the flip-flops of the two clock
       controllers
   * - capture
     - 1
     - 0
     - a launch and capture pulse pair of core_clk and of pkt_clk, scan_clk
       on the reg side

``test_mode`` is static within a mode. There are eight scan chains, each
clocked from one domain: chains 0 to 5 hold core_clk flip-flops, chain 6
pkt_clk flip-flops and chain 7 reg_clk flip-flops. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]``. In functional mode ``scan_in`` is ignored
and ``scan_out`` has no meaning.

``scan_en`` changes within 16 ns after a scan_clk rise, as the other scan
pins do. Each controller changes its output over between scan_clk and the
fast clock only while scan_clk is low, so every shift pulse is whole and no
other edge reaches the registers. In capture, core_clk and pkt_clk must run. After ``scan_en`` falls, each clock controller gives two
full-rate pulses of its fast clock, a launch and a capture, and no other
pulse. The pulses are the fifth and sixth rising edges of the fast clock
after the fall of ``scan_en``, or the sixth and seventh if the controller's
synchronizer resolves late. ``scan_en`` must stay low for at least eight
cycles of each fast clock (66.7 ns on core_clk) to let both pulse pairs
finish, which two scan_clk periods (80 ns) cover. The reg_clk domain
captures on the scan_clk pulses that the tester gives in that time.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address or
resource. Where it says the order is free, a testbench must accept either
outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A register access and the sweep
     - The access waits until the sweep has ended and is then served.
       ``cpu_ack`` does not rise before that.
   * - A register access raised in the first reg_clk cycle after a reset pin
       rises
     - After a core reset it is served once the sweep has ended. After a reg
       reset it is served once the reg domain has left reset. A pkt reset
       has no effect on the register port.
   * - Two accesses to one register
     - Accesses are served one at a time, in the order of the handshake. Two
       writes take effect in that order, and a read of an RW register after
       a write returns the written value.
   * - A register read of ``CONN`` or ``STAT`` and the generator's reads
     - The generator takes the register read as soon as the request reaches
       it and leaves its next issue slot empty for it. The handshake allows
       at most one such read in 16 core_clk cycles, and the add bus loses no
       byte to it.
   * - A ``STAT`` read and the interpreter's write of the same word
     - The read returns the word from before the write, never a mix of the
       two. The write lands in a later cycle, and the next read returns it.
   * - A ``CONN`` write and the generator's read of the same entry
     - The write is held for one core_clk cycle when it meets the
       generator's read of that address, and the generator sees the old
       entry or the new one, whole. The slot uses the new entry from the next
       position that reads it on. Bytes built before that leave as built,
       and that is at most one byte of the slot, because a slot recurs at
       least 21 SPE positions later and at most eight positions of an STS-1
       are built ahead. A new source, or a return from empty, restarts the
       slot (AIS until the first V5 is read, then the new pointer with NDF).
   * - A ``SIZE_A`` or ``SIZE_B`` change under a live connection
     - The group's four tributaries are re-initialized to LOP, with present
       and size from the new setting, write pointer 0 and an empty V5 map,
       and no other group is touched. Slots
       connected to them send AIS until the pointer is accepted again, and
       then restart with NDF. Bytes that reached the receiver's table stage
       before the change are mapped with the old size. Pending changes are
       applied lowest group first. Each group takes the next four cycles
       that carry no byte at that stage, and three more cycles to start it
       and find the next. All are applied within 2,000 core_clk cycles after
       ``cpu_ack`` of the write rises, unless another size write for the port
       follows in that time. 84 groups need at most 336 cycles without a
       byte plus 252 cycles of search, and any 2,000 consecutive cycles hold
       at least 704 cycles without a byte.
   * - A ``SIZE_ADD`` change under a live connection
     - The slots of the group restart. Positions built before the change,
       at most eight SPE positions of each STS-1, leave as built. A slot whose
       source now has the other size sends AIS. All are applied within 2,000
       core_clk cycles after ``cpu_ack`` of the write rises, unless another
       ``SIZE_ADD`` write follows in that time.
   * - A group's size bit written and written back before the first change
       has been applied
     - The order is free. The group ends at the size in the register. It is
       either left as it was or re-initialized twice, first to the other
       size and then back (eight operations), and then ends in LOP.
   * - An event and a W1C write that clears the same bit in the same cycle
     - The event wins, and the bit stays set. This holds for ``INT_STATUS``,
       ``ALIGN_A``, ``ALIGN_B`` and ``ALIGN_ADD``.
   * - A reg reset during an access
     - The access is abandoned and ``cpu_ack`` stays low. Nothing else
       changes. A write or memory read that the core half has started runs
       to its end, so an interrupted write is applied in full or not at all.
   * - A core reset during an access
     - An access that the core had not finished is abandoned and ``cpu_ack``
       stays low. For an access that the core had finished, ``cpu_ack`` can
       still rise within two reg_clk cycles of the fall of ``core_rst_n``,
       with valid read data. A high ``cpu_ack`` falls two to three reg_clk
       cycles after ``core_rst_n`` falls. Registers and connections take
       their reset state.
   * - A request held high across a reset
     - It is served again as a new access once both sides are out of reset
       and, after a core reset, the sweep has ended, so a write is applied
       again. A write to an RW register that had finished before the reset
       leaves the same state when served again. A repeated W1C write also
       clears any of its bits that an event set in between.
   * - A pkt reset during an access
     - No effect on the access.
