Khamsin-VTX specification
=========================

Khamsin-VTX is the add-direction VT/TU cross-connect of the STS-12/STM-4
grooming chip. Two STS-12 telecom buses enter the block, port A from the line
receive framer and port B from the PDH mapper. Each is delineated into VT1.5
(TU-11) and VT2 (TU-12) tributaries, whose V1/V2 pointers are interpreted and
whose VT SPE bytes are written into an eight-byte elastic store per tributary.
A memory switch reads any source tributary into any output slot of the same
size, and a pointer generator regenerates V1/V2 for the outgoing STS-12 add
bus to the line transmit framer. A 72-bit packet bus of the neighbouring
blocks passes through on its own clock. The block is one flat level,
``khamsin_vtx``, in IHP SG13G2, with ten two-port SRAMs.

Frame structures and pointer rules follow *Synchronization of Digital
Telecommunications Networks* (Bregni), sections 2.5.3 to 2.5.8 for the frame,
the multiplexing elements and the pointer justification mechanism, and
section 3.4 for the pointer processor. In SONET terms a VT group is a TUG-2,
a VT1.5 a TU-11 and a VT2 a TU-12.

The sizing parameter ``VT_GROUPS`` (56 to 84, default 84) sets the number of
VT groups handled per port and per output. Groups at and above it are not
interpreted on the input side and are sent as unequipped on the add bus.

Telecom bus and positions
-------------------------

Each bus moves one byte per cycle in which ``*_en`` is high. An STS-12 at the
core clock of 120 MHz enables 648 of every 1,000 cycles, and the gaps can
fall in any pattern, provided that no window of 1,000 consecutive cycles
holds more than 648 enabled cycles. ``*_pl`` is high on SPE bytes, including
an H3 byte that carries data in a negative STS justification, and low on
transport overhead bytes, including the byte after H3 in a positive STS
justification. ``*_c1j1v1`` is a marker with three meanings:

* with ``*_pl`` low it marks the first transport overhead byte of the frame
  (the A1 byte of STS-1 number 0);
* with ``*_pl`` high it marks the J1 byte of an STS-1, in every frame;
* with ``*_pl`` high it marks each V1 byte of an STS-1 in the first frame of
  the VT multiframe.

The frame is byte interleaved, so enabled byte *n* after the frame marker
belongs to STS-1 number *n* mod 12. Each STS-1 carries its own J1 position,
its own STS-level justifications and its own multiframe phase. Every
receiver, and the add-side timing, therefore keeps a position table of 12
entries, one per STS-1. An entry holds the SPE row (0 to 8), the SPE column
(0 to 86) and the multiframe phase *m* (0 to 3) of the next SPE byte of its
STS-1. It advances on that STS-1's own SPE bytes: the column counts to 86,
then the row advances, and after row 8 the entry returns to row 0, column 0
with *m* incremented modulo 4. An entry recurs every 12 enabled bytes, so
its update needs no bypass.

Markers align the table:

* A frame marker on a byte that is not STS-1 number 0 by the byte count
  re-aligns the count. This frame-marker slip raises the alignment alarm of
  all twelve STS-1s of the port. The count starts at 0 at reset, so the
  first frame marker after a core reset is normally a slip.
* Each entry also holds a J1 flag, which a J1 marker sets and which any SPE
  byte of the STS-1 clears that the entry places outside row 0, or at row 0,
  column 0 without a marker. The flag therefore says that the J1 of the
  current frame has been seen.
* A marker on an SPE byte that the entry places at row 0 in group columns 0
  to 3 (SPE columns 1 to 28, see below) is a V1 marker if the J1 flag is set,
  whatever the group's size, so a size setting that disagrees with the
  traffic never turns a V1 marker into a J1 marker. It sets *m* to 0, and it
  disagrees with the entry if *m* was not 0.
* Any other marker on an SPE byte is a J1 marker. It sets the entry to row
  0, column 0, and it disagrees with the entry if the entry was elsewhere. A
  J1 that moves 1 to 28 bytes later than the entry expects therefore arrives
  with the J1 flag clear and is taken as a J1 marker.

An STS-1 is aligned once a J1 marker and a V1 marker have each agreed with
its entry. Until then its bytes are not interpreted (receivers) or not
served (add side). An alignment alarm is a one-cycle event into ``ALIGN_A``,
``ALIGN_B`` or ``ALIGN_ADD`` and concerns one STS-1, except at a slip. The
receivers and the add-side timing acquire and keep alignment by different
rules.

.. list-table:: Alignment rules
   :header-rows: 1

   * - Case
     - Receivers
     - Add-side timing
   * - Before the first frame marker after a core reset
     - Bytes are counted from reset and mapped as usual.
     - SPE bytes and markers are ignored.
   * - Frame-marker slip
     - All twelve entries lose their placement, both agreements and their
       J1 flags.
     - All twelve STS-1s lose both agreements and so their alignment, and
       their J1 flags are cleared.
   * - Entry not placed by a J1 marker since reset or the last slip
     - A J1 marker places the entry and counts as a re-alignment. A V1
       marker with *m* = 0 does not count as agreeing.
     - Entries need no placement. A marker is compared with the entry as it
       stands. After a core reset each entry is at row 0, column 0, phase 0,
       with its J1 flag and both agreements clear.
   * - Disagreeing J1 marker
     - Re-alignment. The entry is corrected, both agreements of the STS-1
       are cleared and its alarm is raised.
     - The entry is corrected, both agreements of the STS-1 are cleared and
       its alarm is raised. An aligned STS-1 is no longer aligned, and its
       queue is flushed.
   * - Disagreeing V1 marker
     - As for a J1 marker.
     - *m* is set to 0 and the alarm is raised. Before alignment the V1
       agreement is cleared. An aligned STS-1 stays aligned and restarts at
       once.
   * - Agreeing marker
     - Sets its agreement.
     - Sets its agreement. The byte that completes alignment restarts the
       STS-1.

The first J1 marker after a core reset or a slip therefore raises an alarm
in the receivers, and the add side raises alarms for the markers that
disagree while it acquires alignment. The restart of an add-side STS-1 is
described under the add-side timing.

SPE columns and tributaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In each STS-1 SPE, column 0 holds the path overhead, and columns 29 and 58
hold fixed stuff. The other 84 columns are numbered *k* = 0 to 83 in order,
and column *k* belongs to VT group *g* = *k* mod 7 of the STS-1, as group
column *j* = *k* div 7 (0 to 11). A VT group holds four VT1.5, which take
group columns *j* with *vt* = *j* mod 4 and VT column *j* div 4 (0 to 2), or
three VT2, which take *vt* = *j* mod 3 and VT column *j* div 3 (0 to 3).

The block-wide group number is 7 times the STS-1 number plus *g* (0 to 83),
and the tributary index is ``{group[6:0], vt[1:0]}``, nine bits. A VT2 group
leaves its fourth index unused. Output slots use the same index.

Within each frame a tributary has *ncols* x 9 bytes (*ncols* = 3 for VT1.5, 4
for VT2). Its byte number *b* in the frame is ``row * ncols + VT column``.
Byte *b* = 0 is the V byte: V1, V2, V3 or V4 in frames *m* = 0, 1, 2 and 3.
Bytes 1 and up are VT SPE byte positions. A VT1.5 has N = 26 of them per
frame and a VT2 N = 35.

VT pointer offsets count the VT SPE byte positions from the byte after V2.
The offset of position *b* >= 1 in frame *m* is
``((m + 3) mod 4) * N + b - 1``, so offsets run from 0 to 103 (VT1.5) or
139 (VT2), and a valid pointer lies in that range. V3 (frame 2, *b* = 0) is
the negative justification opportunity and offset N (frame 2, *b* = 1) the
positive one.

Pointer word
~~~~~~~~~~~~

V1 and V2 form the 16-bit pointer word, V1 the upper byte. Bits 15 to 12 of
the word are the new data flag (normal ``0110``, enabled ``1001``), bits 11
and 10 the size bits SS (``11`` for VT1.5, ``10`` for VT2), and bits 9 to 0
the pointer value. The I bits are value bits 9, 7, 5, 3 and 1, the D bits
value bits 8, 6, 4, 2 and 0. An increment is signalled by inverting the I
bits, a decrement by inverting the D bits. A word of all ones is the AIS
indication. V3 carries data only in a negative justification, and V4 is
unused.

Receiver
--------

``vtx_rx`` (``u_rx_a``, ``u_rx_b``) registers the port inputs, counts bytes
within the frame, keeps the position table and maps each enabled byte to the
fields below, which it passes to the interpreter of its port. Its pipeline is
fixed and one byte wide, and a byte on the pins in cycle *p* leaves the
receiver in cycle *p* + 6. The 84-to-1 selection of the group size and the
divide of the group column by three or four are spread over two stages.

.. list-table:: Receiver output per byte
   :header-rows: 1

   * - Field
     - Meaning
   * - ``kind``
     - transport overhead, path overhead, fixed stuff, V byte, VT SPE position,
       or unused
   * - ``reinit``
     - the item is a re-initialization operation, not a byte
   * - ``trib``
     - tributary index ``{group, vt}``
   * - ``phase``, ``index``
     - multiframe phase *m* and byte number *b* of the tributary
   * - ``size``, ``present``
     - the group's size as mapped, and whether the tributary exists
   * - ``data``
     - the byte
   * - ``v1_aligned``
     - the STS-1 has been aligned without a break since the first V1 byte of
       its last frame 0 (release 1.2, see the first pointer after alignment)

Outside the sweep a transport overhead byte always has the kind transport
overhead, whether its STS-1 is aligned or not. The kind is unused for every
SPE byte of an STS-1 that is not aligned (path overhead and fixed stuff
included), and for the VT columns of groups at or above ``VT_GROUPS``.

A change of a group's size, written into ``SIZE_A`` or ``SIZE_B``, is applied
at the stage that reads the position table, where each byte takes its
group's size. Before it takes effect, the receiver passes four
re-initialization operations for tributaries ``{group, 0}`` to
``{group, 3}`` into the interpreter pipeline, one in each cycle that carries
no byte at that stage. Each operation carries the new size and a present bit,
which is 0 only for VT 3 of a group that is now VT2. The group takes the new
size in the cycle of the fourth operation, so every byte mapped with the new
size enters the interpreter after all four. A byte of the group that comes
between two operations is still mapped with the old size. A V1 byte in that
gap is therefore judged against the old size bits, and with new size bits
in the traffic it makes the next V2 invalid.

Changes of several groups are applied one group at a time, lowest group
first. The search for the lowest differing group takes two cycles to see a
new size, so after a group's fourth operation the receiver waits two cycles
before it starts the next group. The target size is latched when a group is
started. If the register bit is set back while the operations run, the group
is re-initialized a second time to the size in the register, eight
operations in all. Groups at and above ``VT_GROUPS`` take the register's
size at once and get no operations, since none of their bytes is
interpreted.

Pointer interpreter
-------------------

``vtx_ptr_interp`` (``u_interp_a``, ``u_interp_b``) follows V1/V2 for up to
336 tributaries of its port. For each byte it reads the tributary's context
word, updates it and writes it back, and it writes the elastic store and the
status word. The pipeline is fixed and advances every cycle. For an item (a
byte or a re-initialization operation) that reaches the interpreter in cycle
*c*, the context read is presented in cycle *c* + 1 and the context write in
cycle *c* + 5. The status and store writes are presented in cycle *c* + 5 as
well, or later if the write unit holds them (see below).

A tributary recurs at least 12 bytes later, so a context word is always
written back before it is read again and no bypass is needed for bytes. A
re-initialization operation, however, can be followed closely by a byte of
the same tributary. A byte that finds a re-initialization of its tributary
still in the pipeline takes the initial context instead of the memory word.

States and counters
~~~~~~~~~~~~~~~~~~~

The interpreter states are NORM, AIS and LOP. After the sweep and after a
re-initialization every tributary is in LOP. At V1 the interpreter classifies
the new data flag and size bits and keeps the result in the context. At V2 it
decodes the word into one indication:

.. list-table:: Pointer indications
   :header-rows: 1

   * - Indication
     - Condition
   * - AIS
     - V1 and V2 are both all ones
   * - NDF enabled
     - flag matches ``1001`` in at least three bits, SS matches the size, value
       valid
   * - increment
     - state NORM, flag normal, SS matches, at least three I bits and at most
       two D bits differ from the active pointer
   * - decrement
     - state NORM, flag normal, SS matches, at least three D bits and at most
       two I bits differ from the active pointer
   * - normal pointer
     - flag matches ``0110`` in at least three bits, SS matches, value valid,
       and equal to the active pointer (NORM only)
   * - new pointer
     - as normal pointer, but different from the active pointer and not an
       increment or decrement (any value in LOP and AIS)
   * - invalid
     - anything else

.. list-table:: State transitions at V2
   :header-rows: 1

   * - State
     - Indication
     - Action
   * - NORM
     - normal pointer
     - no change; counters cleared
   * - NORM
     - increment or decrement
     - justification pending for this multiframe; counters cleared
   * - NORM
     - NDF enabled
     - The active pointer takes the new value at once. The eighth
       consecutive NDF enabled goes to LOP.
   * - NORM
     - new pointer
     - the third consecutive equal new pointer becomes active
   * - NORM
     - invalid
     - the eighth consecutive invalid goes to LOP
   * - NORM, LOP
     - AIS
     - the third consecutive AIS goes to AIS
   * - LOP
     - new pointer
     - the third consecutive equal new pointer goes to NORM with it active
   * - LOP
     - NDF enabled or invalid
     - no change apart from the event counter
   * - AIS
     - NDF enabled
     - Goes to NORM at once with the new value active. The event counter
       goes on counting NDF enabled.
   * - AIS
     - new pointer
     - the third consecutive equal new pointer goes to NORM with it active
   * - AIS
     - invalid
     - the eighth consecutive invalid goes to LOP
   * - AIS
     - AIS
     - stays, and the counters are cleared

One event counter of three bits counts consecutive indications of one
kind (invalid, NDF enabled or AIS). An indication of another of these kinds
restarts it at 1, and any other indication clears it. It saturates at 7, so
the eighth consecutive event acts, and so does every later one. A separate
two-bit count with the candidate pointer counts consecutive equal new
pointers. Any other indication clears it, and it returns to 0 when a new
pointer is accepted.

Every entry into LOP from NORM or AIS gives a one-cycle LOP event for the
interrupt status, in the cycle in which the context write of the V2 is
presented (*c* + 5 for a V2 that reaches the interpreter in cycle *c*). The
sweep and re-initialization put tributaries into LOP without an event.

First pointer after alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

V1 and V2 carry one pointer word, and a pointer value, a new data flag or a
justification is taken only from a whole word (*Synchronization of Digital
Telecommunications Networks*, section 2.5.8, the rules for pointer
interpretation at the receiver). A V2 is therefore not decoded when the
interpreter has received no V1 of the tributary since its STS-1 became
aligned, since the sweep or since a re-initialization. Such a V2 counts for
nothing. The state, the active and candidate pointers and both counts keep
their values, and no LOP event is given. The bytes that follow are written
into the elastic store as usual.

Every tributary of an STS-1 that becomes aligned after its V1 bytes meets
this rule, for example when a J1 marker in frame 1 completes alignment.
After a core reset this happens when the first J1 marker of an STS-1 opens
frame 0 while its entry's phase is 0, because its V1 markers then agree in
that frame and its J1 marker agrees only in the next. From LOP, the third
equal new pointer then arrives in the fourth multiframe in which the STS-1
is aligned.

The interpreter knows that no V1 has been received from the saved field of
the context (see the context word), which V2, V4, the sweep and a
re-initialization leave without a V1. That field alone misses one case. An
STS-1 whose J1 moves later within frame 0, past the V1 columns, re-aligns
there, after the V1 bytes of every tributary. The V1 bytes of its new frame 0
never reach the interpreter, and when the J1 of frame 1 agrees the STS-1 is
aligned again. Release 1.1 then decodes the V2 of frame 1 with the V1 saved
before the loss, a word spliced from two frames 0, which can be taken as an
increment, a decrement, a new data flag or a new pointer. A protection switch
upstream, which moves the J1 and brings new VT pointers with the new data
flag, is a realistic source.

From release 1.2 a V2 is decoded only when its STS-1 has been aligned without
a break since the first V1 byte of the frame 0 before it (row 0, SPE column
1). Otherwise it counts for nothing, as a V2 without a saved V1 does. Every V1
byte carries a marker, and after any loss an STS-1 is aligned again no
earlier than the V1 marker at column 1 of a frame 0, so alignment is constant
over the V1 columns and the rule is the same as one kept per tributary: a V2
is decoded exactly when the V1 of its tributary was received while aligned,
with no loss since.

The receiver keeps one flag per STS-1 for this (``v1_frame_aligned_q``). At
the column-1 V1 byte of frame 0 the flag takes the alignment of that byte,
the V1 marker that completes alignment included, and a re-alignment or a
frame marker slip clears it. Each byte leaves the receiver with the flag of
its STS-1 in the field ``v1_aligned``, as it stood before the byte, and the
interpreter carries the field (input ``in_v1_aligned``) through its stages to
the decode, where a V2 with the field low is not decoded. Since every return
to alignment passes a column-1 V1 byte, which loads the flag, the clearing at
a re-alignment or a slip never shows on a V2. An STS-1 whose J1 moves later
within frame 3 re-aligns, its next J1 agrees at the origin and alignment is
complete at the column-1 V1 marker, so the V2 of that multiframe is decoded,
with a new data flag if it carries one.

The flag is read only by a V2, so loading it at any V1 byte from column 1
to column 7 gives the same result. Alignment becomes true only at an
agreeing marker, no origin lies between those columns, and every V1 byte
carries a marker, so a V1 agreement in that frame completes at column 1 or
not at all. A loss between them is a re-alignment or a slip, which clears
the flag either way, and a J1 re-alignment restarts the entry at column 1.
The equality with the per-tributary rule holds only while every V1 byte
carries its marker: a V1 byte of frame 0 without one, which the interface
does not allow, completes alignment after column 1, and the receiver then
drops V2 bytes that a per-tributary rule would decode.

The reference model of the testbench has always applied the rule per
tributary. The testbench's eighth run, ``realign``, drives both cases.
Release 1.1's RTL lacks the flag and fails that run.

Justification and the V5 map
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every VT SPE byte position is written into the elastic store at the write
pointer, which then advances modulo 8, in every state. A pending positive
justification skips the write at offset N and advances the active pointer by
one, modulo the pointer range, at that position. A pending negative
justification writes V3 as data and decrements the active pointer at V3,
where V3 counts as offset N - 1 under the new pointer. The pending
justification is kept from V2 until V4, which clears it.

A written byte is V5 when the tributary is in NORM and its offset equals the
active pointer at that moment. Each store write sets or clears the V5 map
bit of its store address in the same masked status write, so two V5s close
together (a pointer of 103 followed by an NDF to 0) are both kept.

Each write touches one byte lane of ``u_es_lo_*`` (store addresses 0 to 3) or
``u_es_hi_*`` (4 to 7) through the bit mask, at the tributary's address. The
status word is written at every byte of the tributary, with its write
pointer, AIS, LOP, present and size. A byte that writes the store also
writes the map bit of its store address and masks the other seven, and a
byte that writes no store masks all eight. A re-initialization writes the
whole word, the map included.

Reads that meet writes
~~~~~~~~~~~~~~~~~~~~~~

The macros have no collision handling, and a read of an address that the
other port writes in the same cycle returns undefined data. The generator,
and the register port through it, read the status and store memories of a
port at any time. Each interpreter therefore sees the address that is read
from its status and store memories at the coming clock edge, and never
writes that address in that cycle. It holds such a write in a single write
unit (store lanes and status word together) and writes it in a later cycle.
A new write to the held address is merged into the held unit bit by bit,
newest last. In each cycle the interpreter writes the held unit if it no
longer meets the read, and the new write otherwise, and holds whatever is
left. At most one unit is ever held, and a read never waits, so a reader
sees the status and store words from before the write, never a mix. The
store and status reads of one position happen at the same clock edge, so
they always agree. The sweep writes the context and status memories
directly and bypasses the write unit, which stays frozen while the sweep
runs. Nothing reads these memories during the sweep.

A held unit is written in the next cycle that does not meet its read, and a
new write in that cycle is held in its place, so after a collision the
writes of a run of bytes land one cycle late until a cycle brings no new
write. A reader can therefore see a word a cycle later than the pipeline
timing alone gives. The behavioural model of the macros returns the old word
when a read and a write meet, so a write that is not held when it should be
shows in simulation only through the wrappers' collision assertion, which
every testbench run keeps enabled.

Memory switch and pointer generator
-----------------------------------

``vtx_ptr_gen`` (``u_gen``) builds the add bus content ahead of the add bus.
It keeps its own position entry for each STS-1 of the add side, the next SPE
position to build, and issues one position per cycle, choosing in rotation
among the STS-1s whose queue (see the add-side queue) has room for the
positions already in flight. Each STS-1's eligibility is registered a cycle
ahead of the choice, so one STS-1 alone can be issued at most every third
cycle. That is enough,
because the bytes of one STS-1 are at least 12 cycles apart on the add bus.
SPE positions only are built and queued. Transport overhead positions and
STS justifications are handled at the add bus output, so a justification of
one STS-1 loses nothing and does not disturb the others.

Each position passes through a fixed pipeline, with cycles counted from its
issue.

.. list-table:: Generator pipeline
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - issue, which reserves a place in the STS-1's queue
   * - 1 and 2
     - decode of the SPE column into slot ``{group, vt}``, V byte, VT SPE
       position, path overhead or fixed stuff, using the generator's own
       copy of the group sizes
   * - 2
     - read of the slot's connection entry (``u_gen_cfg``) and generator
       state (``u_gen_state``) presented
   * - 4
     - connection entry and state available from the capture at the macros
   * - 5
     - read of the source port's status word and both store words presented
       at one clock edge, at the source tributary's address
   * - 7
     - source words available from the capture at the macros
   * - 8
     - source words available to the generator after one more register
   * - 9
     - byte assembly
   * - 10
     - byte pushed into the queue and state write presented

The source read address leaves a register loaded from the connection entry.
Only positions in the VT columns of groups below ``VT_GROUPS`` read the
connection and state memories and write the state back, and only a valid
connection reads the source memories. A slot recurs at least 21 SPE
positions of its STS-1 later, at least 63 cycles, so the 8 cycles from the
state read to its write-back need no bypass. Across a change of its group's
size a slot can recur 7 positions later (21 cycles), which is still enough.

The generator decodes with its own copy of the add-side group sizes, which
follows ``SIZE_ADD`` one group at a time, lowest group first. For a changed
group below ``VT_GROUPS`` it first writes 0 (not in service) into the state
words of the slots ``{group, 0}`` to ``{group, 3}`` and then switches its
copy, so the first position of each slot decoded with the new size finds
the slot out of service (see slot service). A clear takes a cycle in which no position writes its state
back and no position of the same group presents its state read. Positions
decoded with the old size can still write their state back up to 8 cycles
after the switch. Such a write is harmless, because its size differs from
the slot's new size. It can, however, leave VT 3 of a group that becomes VT2
in service through the VT2 period, so a group is cleared again no earlier
than 10 cycles after its own switch, and its return to VT1.5 clears that
slot after the write. The wait also covers the two cycles that the search
for the lowest differing group takes to see a switch. If the register bit
is set back while a group is being cleared, the group is switched and then
cleared and switched back. Groups at and above ``VT_GROUPS`` take the
register's size at once.

Register reads of ``u_gen_cfg``, ``u_stat_a`` and ``u_stat_b`` use the same
read ports. The generator accepts a register read when no other read is in
flight, and it chooses no position in that cycle.
The next issue slot is therefore empty and carries the read down the
pipeline. Counted from that slot, the read takes the connection memory in
cycle 2 or the status memory in cycle 5, and the answer returns to the
register file in cycle 9. The register file holds its request until the
answer arrives, and the generator accepts no new read until the request has
been lowered. If the request falls before the answer, no answer
is given. The handshake allows at most one such read in every 16 core
cycles.

Slot service
~~~~~~~~~~~~

.. list-table:: Slot content
   :header-rows: 1

   * - Condition
     - Bytes sent
   * - group at or above ``VT_GROUPS``, or no valid connection and fill
       unequipped
     - unequipped: V1/V2 a normal pointer of 0 with the slot's size bits, all
       other bytes 0x00
   * - no valid connection and fill AIS
     - AIS: every byte of the slot, V1 to V4 included, is 0xFF
   * - source absent, of the other size, or in AIS or LOP, or its STS-1 not
       aligned at its receiver
     - AIS
   * - source in service, pointer not yet found
     - AIS
   * - source in service, pointer found
     - the source's bytes under the outgoing pointer

The generator state records the source it last served, the size it served
it at, whether it was in service, and the restart count of the slot's add
STS-1 at that time (see add-side timing). An empty slot, and a slot whose
source is absent, of the other size, in AIS or LOP, or in an STS-1 that its
receiver does not hold aligned, writes its state back with in-service
cleared. A source STS-1 counts as aligned while its receiver holds both its
J1 and its V1 agreement. Whenever a slot is served while its state shows
another source, another size, service that had stopped (a new connection,
the first pass after the sweep, recovery from AIS or LOP, the return of the
source's STS-1 to alignment, any change of the group's size, a slot emptied
and reconnected), or another restart count of its add STS-1, the slot
restarts. A VT SPE position of a slot in service restarts the slot as well
when its store has run empty (a fill of 0) or over (a fill of 9 or more),
since its read would then repeat a byte or follow a byte that was
overwritten. A full store, with a fill of 8, has lost nothing and is read
on. The read pointer is set to the status write pointer minus four, the pointer is
marked not found, a pending NDF or justification is dropped, the spacing
count is set to 0, and AIS is sent. A restarting VT SPE position then reads
and advances the read pointer as any other, so it leaves a fill of 3.

Every VT SPE position advances the read pointer, except the position
skipped in a positive justification, and V3 advances it in a negative one.
When the byte at the read pointer has its V5 map bit set, its offset
becomes the outgoing pointer and an NDF becomes pending, while the pointer
stays not found. The next V1 carries NDF enabled and marks the pointer
found, and the V2 after it carries the pointer and clears the pending NDF.
AIS is sent until that V1, and the source's bytes from it on, including the
bytes between that V1 and its V2. No V5 therefore leaves at an offset that
no pointer has announced.

In service, a V5 can be read at an offset other than the outgoing pointer,
after a pointer move by NDF at the source or a store slip. Such a V5 sets
the NDF pending. Its effect on the outgoing pointer depends on where it
falls, because every V2 must carry the pointer of its own V1.

.. list-table:: V5 read at a new offset in service
   :header-rows: 1

   * - Position of the V5
     - Outgoing pointer
     - Pointer words that follow
   * - after a V2 (frames 1 to 3)
     - takes the offset at once
     - The next V1/V2 carries it with NDF enabled.
   * - between a V1 with the normal flag and its V2 (frame 0)
     - unchanged
     - That V2 carries the old pointer. The next V1 carries NDF enabled,
       the V5 recurs at the same offset before its V2 and sets the outgoing
       pointer, and that V2 carries the new value.
   * - between a V1 with NDF enabled and its V2 (frame 0)
     - takes the offset at once
     - That V2 carries it under the NDF of its own V1, and the NDF is not
       repeated.

In each case the NDF goes out in the first V1/V2 whose V1 follows the V5.
If the V5 does not recur before the V2 of that NDF, the V2 carries the
outgoing pointer as it stands, and a later V5 at a new offset starts the
sequence again. A slot whose pointer is not yet found takes the offset at
once wherever the V5 falls, as described above.
A V1 or V2 position sent as 0xFF at a restart of the add STS-1 is not
built, and the table then refers to the last V1 and V2 that were built.

Justification
~~~~~~~~~~~~~

The store fill is counted at every position of a slot in service, before
its read, as the status write pointer minus the slot's read pointer modulo 8.
With three-bit pointers a fill of 8 to 10 gives the same difference as a fill
of 0 to 2. The state therefore keeps a bit that is set when the fill at the
slot's last position was 4 or more, and while it is set a difference of 0 to
2 counts as 8 to 10. A position reads at most one byte, so a fill of 4 or
more is still at least 3 at the next position. The count is exact as long as
the source writes at most three bytes between two positions of the slot. A
restarting position counts a fill of 4.

At each V1 position of a slot in service with its pointer found and no NDF
pending, the generator takes the store fill. A fill of 6 or more gives a negative
justification in this multiframe and a fill of 2 or less a positive one,
provided that the spacing count has reached 3. The spacing count saturates
at 3. It advances at each V1 sent with a normal pointer, and a
justification, a restart and each NDF set it to 0. Three multiframes
without justification or NDF therefore pass before the next justification.

The increment or decrement is signalled in V1/V2, the data byte is sent in
V3 (negative) or the byte at offset N is skipped and sent as 0x00
(positive), and the outgoing pointer moves at the opportunity by the same
rule as in the interpreter. The justification is cleared at its
opportunity, V3 for a decrement and offset N for an increment. A V5 read at
a new offset while a justification is pending leaves the justification in
place. The spacing and the band of 3 to 5 without action form the
hysteresis.

Path overhead and fixed stuff
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generator sends the path overhead column of each add-side STS-1 as
constants, except C2 and H4: J1, B3, G1, F2, Z3, Z4 and Z5 are 0x00, C2 is
0x02 (VT-structured SPE), and H4 in an SPE of phase *m* is ``0xFC`` plus
(*m* + 1) mod 4, the phase of the next SPE. B3 is the transmit framer's. The
fixed stuff columns are 0x00, and V4 is 0x00. V3 is 0x00 unless it carries
data.

Add-side timing and queue
-------------------------

``vtx_add_timing`` (``u_add_timing``) registers ``add_en``, ``add_pl`` and
``add_c1j1v1``, and keeps the add-side byte count and position table like a
receiver, by the alignment rules given with the telecom bus. An STS-1
restarts when it becomes aligned and when, already aligned, it meets a
disagreeing V1 marker. The byte that triggers the restart and the next eight
SPE bytes of that STS-1 are sent as 0xFF. The STS-1's queue is emptied,
positions of it still in the generator are dropped, and the generator's
entry for it is set to the position nine SPE bytes after the trigger byte,
the first that the add bus takes from the queue. For a trigger byte whose
``add_en`` is high in cycle *n*, the flush and the generator's new start
take effect at the end of cycle *n* + 3.

A disagreeing J1 marker on an aligned STS-1 flushes its queue in the same
way, but gives the generator no new start. The STS-1 is then not aligned,
and its SPE bytes are sent as 0xFF until a J1 marker and a V1 marker have
agreed again. The V1 agreement is dropped with the J1 agreement because a
J1 move can change which SPE of the multiframe is in progress, so the
multiframe phase is trusted again only after a V1 marker.

``vtx_add_queue`` (``u_add_queue``) holds one queue of eight bytes per STS-1.
The generator reserves a place when it issues a position and fills it at the
end of its pipeline. Each SPE byte of an aligned and started STS-1 on the
add bus takes the head of that STS-1's queue. An empty queue at that moment
sends 0xFF and gives an underrun event, and the position is used up all the
same. Its byte is discarded when it arrives, so the later bytes leave at
their own positions.

Each queue has a one-bit epoch, which a flush toggles. A position carries
the epoch of its issue, and a position whose epoch no longer matches at the
end of the pipeline is neither queued nor written back to the state memory.
One bit is enough as long as issue to push (10 cycles) stays within 12
cycles, the closest spacing of two restarts of one STS-1. A flush wins over
an issue or a push for the same STS-1 in the same cycle, and a position that
the generator chooses for an STS-1 in the cycle of its start is not issued.

The generator keeps a restart count of two bits for each STS-1, which every
flush advances. A restart, the return to alignment and a loss of alignment
at a disagreeing J1 marker each flush the STS-1 once. A frame-marker slip
drops the alignment without a flush, and the flush at the return to
alignment then counts. A position writes its slot's state back with the count of its
STS-1, and a slot whose state shows another count restarts at its next
served position (see slot service). Every slot of a restarted or flushed
STS-1 is therefore re-centred once it is served again, whatever its store did
meanwhile. A position writes the state back in the last stage of the
generator, nine cycles after its issue and a cycle before its push, and only
while its epoch still matches the queue's. A slot takes at least 21 SPE
positions of its STS-1 to recur, and every restart gives nine bytes of 0xFF
before positions are issued again, so a count that comes back to the slot's
own value needs four flushes with no position of the slot between them. Such
a slot goes on from its state, and the fill rule of slot service re-centres
it if its store has run empty or over.

The latency from ``add_en`` to its byte is fixed at four cycles. A byte whose
``add_en`` is high in cycle *n* is on ``add_data`` in cycle *n* + 4. Transport
overhead bytes are sent as 0x00. ``add_data`` holds its value in other
cycles. The required bound is 7 cycles.

Queue depth
~~~~~~~~~~~

In a burst of up to 648 consecutive ``add_en`` cycles the add bus takes at
most 54 bytes of each STS-1, and its SPE bytes are at most 639 in all. The
generator never waits for a read that meets a write, so it loses cycles only
to register reads, at most one in 16 cycles, or 41 in the burst. It builds
at least 607 positions in the burst and starts it with every queue full, so
the eight bytes per STS-1 cover the 32-byte shortfall with 64 to spare for
the positions in flight (at most 12) and the uneven spread over STS-1s.

Memories
--------

All ten macros are ``RM_IHPSG13_2P_*_c2_bm_bist`` with a one-cycle access.
Port A of each macro writes and port B reads. BIST inputs are tied inactive
and ``A_DLY``, ``B_DLY`` are tied to 1. Each wrapper captures the read data in
flip-flops at the macro, so read data is available two clock edges after the
address is presented. The capture has no enable and loads at every clock
edge, because the macro holds its output between reads. The wrapper's read
data therefore shows the last word read and changes one edge after each
read's macro edge.

The hold rests on the macro's datasheet (*RM_IHPSG13_2P_512x32_c2_bm_bist*
and *RM_IHPSG13_2P_512x16_c2_bm_bist*, sections Operation Tables and Timing
Diagrams). A cycle of port B without ``B_MEN`` and ``B_REN`` is a no
operation, and ``B_DOUT`` keeps the word of the last read through it. The
datasheet treats the two ports as independent and says nothing more about a
write on port A to the word last read on port B. The kit's Verilog model
loads ``B_DOUT`` only at a read of port B, and its output holds while port
A writes the same word. The unit test of the wrappers checks this with
the kit's model, and the hold in the silicon macro is taken from the
datasheet alone.

.. list-table:: Memories
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Written by
     - Read by
   * - ``u_ctx_a``, ``u_ctx_b``
     - 512x32
     - interpreter context
     - interpreter
     - interpreter
   * - ``u_stat_a``, ``u_stat_b``
     - 512x16
     - tributary status
     - interpreter
     - generator, register port
   * - ``u_es_lo_a``, ``u_es_hi_a``, ``u_es_lo_b``, ``u_es_hi_b``
     - 512x32
     - elastic store bytes 0 to 3 and 4 to 7 (byte *i* in bits 8i+7 to 8i)
     - interpreter
     - generator
   * - ``u_gen_cfg``
     - 512x32
     - connection entry per output slot
     - register port
     - generator, register port
   * - ``u_gen_state``
     - 512x32
     - generator state per output slot
     - generator
     - generator

.. list-table:: Context word (``u_ctx_*``)
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - state: 0 NORM, 1 AIS, 2 LOP
   * - 9:2
     - active pointer
   * - 17:10
     - candidate pointer
   * - 19:18
     - count of equal new pointers
   * - 22:20
     - event count
   * - 24:23
     - event kind: 0 none, 1 invalid, 2 NDF enabled, 3 AIS
   * - 28:25
     - From V1 to V2, the flag class in bits 28:27 (0 normal, 1 NDF
       enabled, 2 invalid, 3 all ones) and value bits 9:8 in bits 26:25.
       At other times bits 28:27 are 3 and bits 26:25 hold the pending
       justification (0 none, 1 increment, 2 decrement), which is kept from
       V2 to V4. An all-ones V1 leaves value bits 3, so class 3 with other
       value bits means that no V1 has been received.
   * - 31:29
     - store write pointer

.. list-table:: Status word (``u_stat_*``)
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - store write pointer (next address to write)
   * - 10:3
     - V5 map, bit 3 + *i* for store address *i*
   * - 11
     - AIS
   * - 12
     - LOP
   * - 13
     - present
   * - 14
     - size (1 = VT2)
   * - 15
     - 0

.. list-table:: Connection entry (``u_gen_cfg``)
   :header-rows: 1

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

.. list-table:: Generator state (``u_gen_state``)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - in service
   * - 1
     - source port last served
   * - 10:2
     - source tributary last served
   * - 11
     - size served
   * - 14:12
     - read pointer
   * - 22:15
     - outgoing pointer
   * - 23
     - pointer found, set at the V1 that announces the pointer
   * - 25:24
     - justification of this multiframe: 0 none, 1 increment, 2 decrement,
       3 NDF sent in this multiframe's V1
   * - 27:26
     - spacing count, multiframes since the last justification or NDF,
       saturating at 3
   * - 28
     - NDF pending, set by a V5 at a new offset and cleared at the V2 after
       the NDF
   * - 30:29
     - restart count of the add STS-1 when the slot was last served
   * - 31
     - store fill of 4 or more at the slot's last position

After a core reset a sweep writes every word of the context, status, state
and connection memories, one address per cycle. It starts at the first
core clock edge after the core domain leaves reset and runs for exactly 512
cycles. The state memory's sweep writes lag the address by one cycle, so its
last word is written in the cycle after the sweep. Contexts go to LOP with
all other fields 0, status words to LOP with ``present`` and ``size`` from the
reset group sizes (all VT1.5, so present for groups below ``VT_GROUPS``), and
state and connection words to 0. The store memories are not swept. While
the sweep runs:

* the receivers pass every byte as unused, advance neither count nor table,
  and issue no re-initialization
* the interpreters drop whatever arrives
* the add-side timing ignores markers and SPE bytes and holds its count,
  while ``add_data`` still follows ``add_en`` with 0x00 on transport overhead
  and 0xFF on SPE bytes
* the generator neither issues positions nor accepts register reads, and
  register accesses wait

Register port
-------------

The processor side runs on reg_clk with a four-phase request/acknowledge, and
the registers sit on core_clk (``vtx_regfile``). The request, the acknowledge
and the interrupt level cross through two-flop synchronizers, and the
address, write data and read data cross as held words, stable while the
qualifying handshake level is high. The interrupt level is registered in the
core domain, and ``cpu_int`` leaves a reg_clk flip-flop after its
synchronizer. The core half copies the held words when it starts an access.
Reads of ``CONN`` and ``STAT`` go through the generator. ``doc/interface.rst``
gives the register map and the outcome of every access that meets another
request.

Each half of the handshake is reset asynchronously by its own domain's reset
and cleared synchronously by the other domain's reset pin, synchronized into
its clock for assertion and release. A register-port reset alone therefore
never disturbs the core domain at a clock edge. A write that the core half
has started always completes, and a memory read that it has started runs to
its answer, but either is left unacknowledged when either side is reset
during it. Every connection and setting stays as it was. After its own
reset the reg half takes the acknowledge as high until it has seen it low,
so a level left from an abandoned access never completes a new one. The
configuration registers are reset by the core reset only.

The core half keeps an abandon flag until the access ends, although the
abandon condition itself always lasts that long. An access is abandoned
when the synchronized reg reset is seen or the synchronized request falls.
The request may fall early only when the processor is itself reset, and the
reg reset clears the request level, which rises again only after the reg
half has left reset and has seen the acknowledge low. That takes at least
three reg_clk cycles of reset and four more cycles, 140 ns, while an access
started before the abandon ends within 13 core_clk cycles (108 ns). Without
the flag no port would therefore behave differently.

Packet pass-through
-------------------

``vtx_pkt_pipe`` (``u_pkt_pipe``) passes ``pkt_in`` to ``pkt_out`` through two
72-bit pkt_clk register stages, so ``pkt_out`` follows ``pkt_in`` two cycles
later. A pkt reset alone clears both stages, and ``pkt_out`` is zero while it
is asserted and until new data has passed.

Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Sinks
     - Insertion (slow corner)
     - Skew
   * - core_clk
     - 8.333 ns
     - datapath, all SRAMs, three telecom buses, core side of the register
       port
     - 3.0 ns, controller included
     - 0.7 ns
   * - pkt_clk
     - 8.0 ns
     - the 144 packet flip-flops
     - 2.7 ns, controller included
     - 0.5 ns
   * - reg_clk
     - 20 ns
     - register port, reg side
     -
     -
   * - scan_clk
     - 40 ns
     - shift, and the slow clock of both controllers
     -
     -

Each clock controller (``vtx_occ``, ``u_core_occ`` and ``u_pkt_occ``) passes
its fast clock in functional mode and scan_clk in shift. In capture, the fall
of scan_en is synchronized into the fast domain, and a counter waits one
cycle after it sees the fall and then opens the controller's clock gate for
exactly two fast cycles, a launch and a capture pulse. The pulse timing that
the tester sees is given in ``doc/interface.rst``. The output multiplexer
selects scan_clk while test_mode and scan_en are both high. Its select comes
from a latch (``vtx_select_latch``, a NAND2 and ``sg13g2_dlhq_1``) that is
open while scan_clk is low and always open outside test mode. A change of
scan_en in the high phase of scan_clk therefore waits for its fall, and one
in the low phase passes at once, so the multiplexer changes over only while
its scan_clk input is low. The flow's ECO stage connects each latch's NAND to the
net of the multiplexer's scan_clk input, so that the select moves the NAND
and latch delays after scan_clk has fallen at the multiplexer. Taken from
an earlier branch of the tree, it moved up to 0.37 ns before that fall. The fast clock gate is closed at those moments,
because the pulse pair begins four fast cycles after the fall of scan_en at
the earliest (33.3 ns on core_clk, 32 ns on pkt_clk), after the next fall of
scan_clk, and ends before scan_en may rise again. No runt pulse or extra
edge occurs at either handover for any change of scan_en within its budget. The reg_clk domain takes scan_clk in both
test modes through ``vtx_clock_mux``. Functional clock gates
(``vtx_clock_gate``) take scan_en as test enable, so shift clocks every
flip-flop and capture passes the pulse pair to a gated register under the
enable that the chains have loaded. Every flip-flop outside the two
controllers is a scan flip-flop.

Clock gating
~~~~~~~~~~~~

A register group that loads only now and then sits behind a gate of its own
instead of a hold multiplexer. The enable of each gate is the OR of every
condition under which any flip-flop of the group loads, so the function at
the ports is that of a design with hold multiplexers. A group whose bits load
one at a time keeps its per-bit multiplexer behind a shared gate. A gate
clocks at most 65 flip-flops of one unit, and a group of fewer than 8
flip-flops keeps its multiplexer.

.. list-table:: Gated register groups
   :header-rows: 1

   * - Class
     - Unit and registers
     - Gates
     - Enable
   * - Configuration copies
     - ``vtx_rx``: ``size_difference_q`` with the per-STS-1 difference bits,
       two halves
     - 2 per receiver
     - ``size_written`` or ``size_updated_q``
   * -
     - ``vtx_rx``: ``effective_size_q``, two halves, per-bit multiplexer kept
     - 2 per receiver
     - last re-initialization slot, and the size write for groups at or above
       ``VT_GROUPS``
   * -
     - ``vtx_ptr_gen``: ``size_difference_q``, two halves
     - 2
     - ``size_written`` or ``cleared_q``
   * -
     - ``vtx_ptr_gen``: ``size_used_q``, two halves, per-bit multiplexer kept
     - 2
     - last slot of a group being cleared
   * -
     - ``vtx_regfile``: ``INT_ENABLE`` and the nine size words
     - 10
     - the write of the word
   * - Position entries
     - ``vtx_rx``: ``position_q``, one entry per STS-1
     - 12 per receiver
     - an SPE byte of that STS-1 in the sizing stage
   * -
     - ``vtx_add_timing``: ``row_q``, ``col_q``, ``phase_q``, ``wait_q`` per
       STS-1
     - 12
     - the entry's update, decoded from the registered STS-1 index
   * -
     - ``vtx_ptr_gen``: ``table_row``, ``table_col``, ``table_phase`` per STS-1
     - 12
     - a start of that STS-1 or ``issued_q[s]``
   * - Pipeline stages
     - ``vtx_rx``: counted, entry (with ``entry_position_q``), sized (with
       ``sized_next_q``), mapped and output stages
     - 5 per receiver
     - the previous stage's valid or re-initialization item
   * -
     - ``vtx_ptr_interp``: fetch, wait, decode, update, write and held write
       stages
     - 9 per interpreter
     - byte or re-initialization item of the previous stage; for the held
       write, ``write_unit_q`` or ``held_valid_q`` outside the sweep
   * -
     - ``vtx_ptr_gen``: data of stages 5 to 8
     - 9
     - the previous stage's valid or register-read token
   * -
     - ``vtx_regfile``: access word and read data
     - 2
     - start of an access; execute and memory-read states
   * -
     - ``vtx_add_queue``: one storage bank per STS-1
     - 12
     - a push into that bank

The SRAM read capture registers stay on ungated clocks, because each macro's
clock pins hang on the branch of its capture flip-flops, and a gated branch
would stop the macro during the sweep and in any cycle without a read. The valid,
token, read and re-initialization bits of every pipeline stay ungated too, so
a stage empties in the cycle after its last item. Neither are the packet
stages, the controllers, the synchronizers, the queue pointers and the port
input registers gated.

The register file gives ``size_written``, one bit per size bank, high in the
first cycle in which a new size word is seen. A size copy changes only after
such a write or after its unit's own size update (``size_updated_q`` in the
receivers after the last re-initialization slot of a group, ``cleared_q`` in
the generator after ``clear_last``), so its gate opens in the cycle after
either. Gated by the write alone, a write that changes two groups of one
STS-1 would re-select the first group after its update and flip its size
back.

A gate hangs above its flip-flops in the clock tree, so its clock pin sees
the edge before the registers that launch its enable. Every enable is
therefore a flip-flop output or at most two gate levels of flip-flop outputs
in the RTL (a four-bit STS-1 index decoded to twelve entries counts as one
level), and none comes from an SRAM output or from decision logic of the same
cycle. The ten word gates of the register file, which release 1.0 already
had, decode the access address over about four levels and are left as they
were. The latch setup at each gate is checked at the slow corner with the
OCV derate and the clock's setup uncertainty, with at least 0.3 ns of slack
at placement.

Every gate of the receivers, interpreters, generator, add-side timing and
register file also passes the clock while its unit is in reset (its test
enable is ``scan_en`` or the inverted reset), so that the asynchronous reset
of a gated flip-flop also acts in a zero-delay simulation in which the reset
is held from time zero and never has an edge. The silicon does not need it,
since the reset acts without a clock.

Between items, the gated data registers of the receivers, interpreters and
generator keep their last value, where release 1.0 loaded whatever the
previous stage held. Internal buses and idle memory address and data pins
therefore differ from release 1.0 in cycles without an item. No port and no
valid item differs.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the registers
   * - func
     - 0
     - 0
     - core_clk, pkt_clk, reg_clk
   * - shift
     - 1
     - 1
     - scan_clk everywhere (controller flip-flops stay on their fast clock)
   * - capture
     - 1
     - 0
     - core_clk and pkt_clk pulse pairs, scan_clk on the reg side

Each domain has its own reset, asserted asynchronously and released through
``vtx_reset_sync``. In both test modes the synchronizer passes the raw reset
pin, which the tester holds inactive, so shifting through a synchronizer
never resets its domain. A core reset alone clears the datapath, empties the
connections and group sizes and starts the sweep. A pkt reset alone clears
both packet stages. A reg reset alone abandons a register access in flight.
No port accepts a transfer while the logic behind it is in reset.

The crossings are the register handshake (synchronized request and
acknowledge with held address and data), the interrupt level into reg_clk,
the other domain's reset into each handshake half, the resets, and scan_en
into each controller.

Floorplan and clocking
----------------------

The floorplan follows the data flow. Port A with its receiver and
interpreter is placed in the north, and port B with its receiver, its
interpreter and the register port in the south. The generator lies in an
east-west spine through the middle. Two store rows face the spine from north and south, and
each has a row of context and status memories behind it. Signals use Metal1
to Metal5.

Sizes
~~~~~

.. list-table:: Main sizes
   :header-rows: 1

   * - Item
     - Size
     - Derivation
   * - 512x32 macro
     - 685.49 x 219.77 um, 0.1507 mm2
     - kit abstract
   * - 512x16 macro
     - 402.61 x 219.77 um, 0.0885 mm2
     - kit abstract
   * - ten macros
     - 1.382 mm2
     - eight 512x32 and two 512x16
   * - standard cells, planned
     - 0.55 mm2
     - 30,000 cells at about 18 um2, the estimate that set the outline
   * - standard cells, release 1.2
     - 0.682 mm2
     - 681,752 um2 in 35,580 placed cells, 19.2 um2 on average (release
       run of commit 0a34cfe)
   * - standard cells, release 1.3
     - 0.650 mm2
     - 650,314 um2 with 15,431 um2 of spare cells (routed layout of the
       build of commit 4e567cd; 559,011 um2 when placed and chained)
   * - core area
     - 3.72 mm2
     - (1.382 + 0.55) / 0.52
   * - core outline, planned
     - 2,361 x 1,574 um
     - 3:2
   * - core outline, fixed
     - 2,351.04 x 1,568.70 um
     - release 1.1's core, set in the flow settings from release 1.3 on
   * - store row
     - 2,256.5 um
     - three 685.49 um macros and two 100 um channels
   * - store row to core edge
     - 52 um on each side, 47.5 um in the fixed core
     - (2,361 - 2,256.5) / 2
   * - macro rows, height
     - 879 um
     - four rows of 219.77 um
   * - height left for logic
     - 695 um
     - 1,574 - 879

Release 1.2's figures come from its release run, on release 1.1's routed
layout with the ECO brought in. Synthesis of the patched sources gives
23,964 cells, of which 21,898 are logic, with ``VT_GROUPS`` at 84. Scan
insertion, the clock trees, timing repair and the ECO bring the layout to
35,580 cells, 48% more than synthesis and 19% more than the plan. The routed
utilization is (1.382 + 0.682) / 3.688 = 56.0%, against the 52% planned.
Release 1.1 had 35,132 cells and 675,942 um2 (55.8%).

Outside the macros the core has 2.31 mm2, of which release 1.2's cells take
about 30%. Local density is therefore low, and the channels and bands
have room for the capture flip-flops and the buffering of long wires. The
outline was fixed from the first synthesis count and joined the limits at
RTL freeze. Release 1.1's core came from its cell area at 52% and 3:2.
From release 1.3 the flow sets that core directly instead of deriving it
from the cell area, so that every release keeps the same die. The store
rows keep their channels of about 100 um. Channels of 40 um have failed
global route with ten SRAMs on this kit.

Macro placement
~~~~~~~~~~~~~~~

.. list-table:: Rows from south to north
   :header-rows: 1

   * - Row
     - Height
     - Contents
     - Macro pins face
   * - south band
     - about 165 um
     - receiver B, interpreter B, register port, core clock controller
     -
   * - context row B
     - 219.77 um
     - ``u_ctx_b``, ``u_stat_b``, logic to the east
     - south
   * - store row B
     - 219.77 um
     - ``u_es_lo_b``, ``u_gen_state``, ``u_es_hi_b``
     - north
   * - spine
     - about 330 um
     - generator, add-side timing and queue, store write stages, packet
       stages
     -
   * - store row A
     - 219.77 um
     - ``u_es_lo_a``, ``u_gen_cfg``, ``u_es_hi_a``
     - south
   * - context row A
     - 219.77 um
     - ``u_ctx_a``, ``u_stat_a``, logic to the east
     - north
   * - north band
     - about 165 um
     - receiver A, interpreter A
     -

The macros of each store row sit at 47.5, 832.8 and 1,618.1 um from the
west core edge, with the two 100 um channels between them. The connection and state
memories take the middle of the store rows, so the generator reads its own
two memories and the four store macros within the spine. Each context row is placed
back to back with its store row, 20 um apart, since neither has pins on the
facing edges. The context and status memories of a port sit side by side in
the context row, the context memory in line with the west store macro and
the status memory in line with the middle one, so that the store row's west
channel runs on, 100 um wide, through the context row to the band. With the
status memory 20 um from the context memory, nets between the south band and
the spine near that channel passed only through the 20 um slot between the
two: global routing took one such net of 480 um round the rows in 2,040 um.
The interpreters reach the store pins through both channels.
The generator's status read address leaves the spine through one register
stage, and the captured status word returns through another.

Each macro has all its signal pins on one long edge, which faces its reader.
No macro is rotated. A macro whose pins face south is placed R0 and one whose
pins face north MX, so the macros' Metal4 supply bars stay vertical and the
horizontal Metal5 straps cross them. Every read data bit is captured by a
flip-flop within 50 um of its pin.

Pins
~~~~

.. list-table:: Pin edges
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Placement
   * - north
     - ``pa_*`` in the west half, ``add_*`` in the east half
     - 22
     - ``add_*`` above the east channel of store row A, so the add path runs
       straight through it to the spine
   * - south
     - ``pb_*``, ``cpu_*``, ``core_clk``, ``reg_clk``, ``scan_clk``,
       ``core_rst_n``, ``reg_rst_n``, ``test_mode``, ``scan_en``,
       ``scan_in``, ``scan_out``
     - 114
     - ``pb_*`` in the west half, ``core_clk`` at the foot of the east
       channel of store row B
   * - west
     - ``pkt_in``, ``pkt_clk``, ``pkt_rst_n``
     - 74
     - within the height of the spine
   * - east
     - ``pkt_out``
     - 72
     - within the height of the spine

The packet pins fit the spine's height at a pitch of about 4.4 um. The
add-side inputs and ``add_data`` travel about 620 um between the north edge
and the spine, well inside the 4.78 ns that their budgets leave. The add
latency of four cycles leaves three to spare against the bound of 7.

Clock trees
~~~~~~~~~~~

.. list-table:: Clock targets at the slow corner
   :header-rows: 1

   * - Clock
     - Insertion, controller included
     - Skew, every mode
     - Sinks
   * - core_clk
     - 3.0 ns
     - 0.7 ns
     - core flip-flops and the 20 SRAM clock pins
   * - pkt_clk
     - 2.7 ns
     - 0.5 ns
     - the 144 packet flip-flops

The core clock controller sits near the ``core_clk`` pin on the south edge.
Its trunk runs north through the east channel of store row B into the
spine. There it branches to three taps, one at the centre of the sinks of
each part of the core: the spine with the store-row channels, and the north
and south bands beyond the store rows, which the east channels reach. The
tree builder works below each tap alone, so no branch crosses a macro row
back and forth. The taps are balanced at their trunks, by buffers ahead of
the earlier taps, so that the latest ungated flip-flops of the three parts
arrive together, each tap staying up to one buffer short of the latest part
rather than passing it.

A gate whose flip-flops lie in more than one part gets a clone in each
further part, on the same enable, test enable and clock, which takes that
part's flip-flops; each gate and clone stands at the centre of its
flip-flops. So no gated branch crosses a macro row. Built without the
clones, 53 clock nets crossed a row, against 8 in release 1.0, and took the
channels from the signal nets. Within a part, a gate whose flip-flops spread
over more than 300 um along either axis gets a clone for each further
stretch of 300 um in the same way, so that its branch has no more levels than
a compact one. Without them, a gate already hung at its tap root left its
64 flip-flops, spread over 586 um, 0.29 ns behind the rest of the tree.

A clock gate and its own small tree take 0.6 to 0.9 ns, so a gate's clock
pin hangs higher in the tree than the ungated flip-flops of its part. Each
gate moves up its own branch towards its tap, and on up the tap's own trunk,
to the net whose arrival, plus the branch's delay, best meets the mean
arrival of the ungated flip-flops below that tap. A net of the builder
without room takes a twin of its driver, placed beside it on the same
input. A trunk net takes no gate itself: the gate hangs on a twin of the
trunk buffer that drives the net, fed from that buffer's input, so the
trunk gains one buffer input and no gate wires. In the build of commit
2ac7a5a five gated banks of 64 flip-flops of the add queue in the north
band hang on a twin of the trunk buffer one above the north tap.

Branches that still arrive early get one buffer ahead of their driver in
each round, as long as no sink below passes the tree's latest arrival less
a buffer's delay. The nets are taken from each tree's root down, and a
delayed net is not descended, so one buffer serves a whole early branch
rather than one for each of its leaves.

Both clock pins of each SRAM hang on a buffer of their own, beside the
driver of its input net, so that the wire to the pins loads that buffer
alone. Its input is the lowest net of the branch of the macro's capture
flip-flops whose arrival, with the buffer, leaves the pins 0.04 ns ahead of
the earliest capture flip-flop; the capture flip-flops are never gated, so
the macro never clocks after them. Capture flip-flops that still arrive
within the margin get a buffer ahead of their leaf, as long as no sink below
that leaf passes the tree's latest arrival, or move to a later leaf nearby.

The packet bus stays in the spine over its whole width, so it crosses no
macro. Its two flop stages sit at about one third and two thirds of the
width (787 and 1,574 um), which splits the bus into three lengths of about
790 um. The pkt controller sits at the west edge beside ``pkt_clk``, and its
tree runs along the spine to both stages. The stages fall at the mouths of
the store-row channels, where the store writes enter the spine, so they are
placed at the spine's mid-height and the store write stages along its edges.
``scan_clk`` reaches the pkt controller through the 52 um strip along the
west core edge, which no macro occupies.

reg_clk and scan_clk have no insertion or skew target. The reg_clk tree is
local to the register port in the south band. In shift, scan_clk leaves each
controller's output multiplexer into the core and pkt trees, so these trees
carry it with the same skew.

The controllers' pulse pairs are also simulated with routed delays. Each
controller is cut out of the final netlist together with the logic behind it
and the clock path to its deep leaf, which is the flip-flop with the latest
clock arrival among those clocked through buffers only. The cut carries the
full design's SDF entries, written by OpenSTA in capture mode from the final
database and the corner's extracted SPEF. Icarus runs it on the kit's cell
models with the late delays at the slow corner and the early delays at the
fast corner. scan_en falls at 16 phases spread over one fast period and
rises two scan_clk periods later, each edge between 0 and 19 ns after a
scan_clk rise at the pin, which covers its 16 ns budget counted from the
tree's mean insertion. Both edges also come at both ends of that window.

Each pulse and the gap within the pair must lie within half the fast period
plus or minus the summed rise and fall asymmetry of the probe's path in the
SDF and 5 ps for rounding (31 to 115 ps in all). The pair must be one fast
period apart to within 1 ps, because both pulses take the same arcs. No other
pulse may occur, and no phase may be shorter than the min_pulse_width of the
kit's Liberty, as the timer evaluates it at the pin's slew. At the controller output the largest value
over every sink of the tree applies.

.. list-table:: Pulse pairs with routed delays (ns)
   :header-rows: 1

   * - Corner
     - Probe
     - High
     - Low in pair
     - Spacing
     - Narrowest, shift to capture
     - Narrowest, capture to shift
     - Minimum pulse width, high and low
   * - slow
     - ``u_core_occ/u_out_mux/u_cell`` X
     - 4.163
     - 4.170
     - 8.333
     - 4.163
     - 4.163
     - 0.616, 0.530
   * - slow
     - ``u_gen/table_col[4]`` CLK
     - 4.190
     - 4.143
     - 8.333
     - 4.190
     - 4.190
     - 0.150, 0.235
   * - slow
     - ``u_pkt_occ/u_out_mux/u_cell`` X
     - 3.993
     - 4.007
     - 8.000
     - 3.993
     - 3.993
     - 0.202, 0.286
   * - slow
     - ``u_pkt_pipe/stage1_q[15]`` CLK
     - 3.982
     - 4.018
     - 8.000
     - 3.982
     - 3.982
     - 0.154, 0.240
   * - fast
     - ``u_core_occ/u_out_mux/u_cell`` X
     - 4.164
     - 4.168
     - 8.333
     - 4.164
     - 4.164
     - 0.362, 0.309
   * - fast
     - ``u_es_lo_b/rd_data[31]`` CLK
     - 4.191
     - 4.142
     - 8.333
     - 4.191
     - 4.191
     - 0.049, 0.083
   * - fast
     - ``u_pkt_occ/u_out_mux/u_cell`` X
     - 3.998
     - 4.002
     - 8.000
     - 3.998
     - 3.998
     - 0.084, 0.117
   * - fast
     - ``u_pkt_pipe/stage1_q[29]`` CLK
     - 4.004
     - 3.996
     - 8.000
     - 4.004
     - 4.004
     - 0.057, 0.090

The table comes from ``make controller-sdf`` in the release run of commit
3f386fb from a clean checkout (runs/release_1.0.rst), 18 triggers per
controller and corner. Every trigger gave exactly two fast pulses, on the
fifth and sixth or the sixth and seventh fast edge after the fall of
scan_en, and no other pulse. The run of commit 673cb5a
(runs/signoff_release.rst) gave the same widths and spacings to within
5 ps, with other deep leaves in two rows.

The same simulation measures the select latches with routed delays. In the
sign-off run of the build of commit 43bcb65, the select moves 0.346 ns
(core) and 0.335 ns (pkt) after scan_clk has fallen at the multiplexer at
the slow corner, and 0.132 and 0.135 ns at the fast corner. scan_en must
reach each latch before it closes, which asks for a change 0.544 ns (core)
and 0.494 ns (pkt) ahead of a scan_clk rise at the pin, where its budget
leaves 24 ns. Every trigger gave exactly two fast pulses and no other pulse.

SRAM read timing
~~~~~~~~~~~~~~~~

.. list-table:: SRAM read at the slow corner
   :header-rows: 1

   * - Item
     - ns
   * - clock period
     - 8.333
   * - setup uncertainty
     - 0.25
   * - clock to output of the macro
     - 6.6
   * - 5% late derate on the clock to output
     - 0.33
   * - left for the wire to the capture flip-flop, its setup time and the
       clock paths
     - 1.15

An SRAM clock pin that arrives after its capture flip-flops loses the
difference from this margin, and the 5% derates act on the part of the two
clock paths that is not shared. With separate clock branches the derates
alone leave about 0.54 ns, and a late SRAM clock within the 0.7 ns skew
target fails setup. The shared leaf nets make both terms small, and the
50 um placement limit keeps the wire short.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers,
because the chip's clock tree balances this block's insertion delay against
that of its neighbours. The registers on port paths are therefore clocked
close to the mean arrival. Inputs are driven by ``sg13g2_buf_4`` and outputs
drive 20 fF. The minimum external delay is 0 ns, so an input must hold
against a pin that changes at the mean arrival, with 50 ps of hold
uncertainty.

.. list-table:: Port budgets
   :header-rows: 1

   * - Ports
     - Clock, period
     - External delay
     - Setup uncertainty
     - Inside the block
   * - ``pa_*``, ``add_en``, ``add_pl``, ``add_c1j1v1``
     - core_clk, 8.333 ns
     - 3.3 ns in
     - 0.25 ns
     - 4.78 ns
   * - ``add_data``
     - core_clk, 8.333 ns
     - 3.3 ns out
     - 0.25 ns
     - 4.78 ns
   * - ``pb_*``
     - core_clk, 8.333 ns
     - 4.2 ns in
     - 0.25 ns
     - 3.88 ns
   * - ``cpu_*`` inputs
     - reg_clk, 20 ns
     - 10 ns in
     - 0.25 ns
     - 9.75 ns
   * - ``cpu_*`` outputs
     - reg_clk, 20 ns
     - 11 ns out
     - 0.25 ns
     - 8.75 ns
   * - ``pkt_in``
     - pkt_clk, 8.0 ns
     - 4.0 ns in
     - 0.24 ns
     - 3.76 ns
   * - ``pkt_out``
     - pkt_clk, 8.0 ns
     - 4.0 ns out
     - 0.24 ns
     - 3.76 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - scan_clk, 40 ns
     - 16 ns in and out
     - 0.25 ns
     - 23.75 ns

The time inside the block covers the wire between pin and register, the
register's setup or clock to output, and the register's clock offset from
the mean arrival. reg_clk and scan_clk take the setup uncertainty of
core_clk, since none is given for them. In the test modes each port keeps
its budget against the clock that its registers then receive.

Power grid
~~~~~~~~~~

The standard-cell rails are on Metal1. Horizontal Metal5 straps cross the
whole core, over the macros too, where they connect to the macros' vertical
Metal4 supply bars. In each macro the VDD bars of the periphery end 47 um
from the pin edge, and the array is fed by VDDARRAY bars from 53.4 um on.
Each macro therefore has VDD and VSS straps across both parts, and
``VDDARRAY!`` is joined to VDD. Vertical TopMetal1 straps join the rails
and the Metal5 straps and carry the block's supply pins. TopMetal2 is left to the
chip.

The static drop limit is 3% per rail at the workload's power, fed from the
TopMetal1 pins. It is this block's share, because the drop in the chip's
grid above adds to it.

Tie cells
~~~~~~~~~

The kit has no flip-flop without a reset, so a register without one is
mapped to a reset flip-flop with RESET_B tied high. The unused SRAM pins are
tied too: the BIST inputs, the read port's write data and mask, the write
port's read enable and both delay pins. In release 1.2 each of these loads
had a tie cell of its own.

.. list-table:: Tied loads on the final database of release 1.2
   :header-rows: 1

   * - Loads
     - Pins
   * - flip-flop RESET_B
     - 2,765 (``sg13g2_sdfrbpq_1`` 2,731, ``sg13g2_sdfrbpq_2`` 34)
   * - other flip-flop pins
     - 6, all D
   * - clock gate SCE
     - 2
   * - SRAM BIST inputs (``A_BIST_*``, ``B_BIST_*``)
     - 1,432 (address 180, mask 576, data 576, clock, enables and write
       enable 100)
   * - SRAM port A
     - 186 (``A_BM`` 144, ``A_DIN`` 22, ``A_REN`` 10, ``A_DLY`` 10)
   * - SRAM port B
     - 596 (``B_BM`` 288, ``B_DIN`` 288, ``B_WEN`` 10, ``B_DLY`` 10)
   * - all
     - 4,987

The floorplan stage gives every tied pin a tie of its own, so that global
placement sets each load where its logic wants it. At the start of detailed
placement the ties are shared out, at most eight loads to a tie, which is
the kit's fanout limit.

* Loads on standard cells are clustered. The load with the fewest neighbours within
  50 um starts a cluster and takes its nearest free neighbours while the
  cluster's bounding box stays within 50 um in x and in y. The tie is
  placed at the centre of its loads.
* The constant pins of an SRAM are taken in pin order along its pin edge,
  eight at a time. Their tie is placed in the first free row facing that
  edge, beyond the halo.
* A tie that drives a port stays as it is.

The legalizer then places the ties with the other cells. A tie is a
constant, so its net joins no timing path, and only the wire and electrical
limits apply to it. In the build of commit 4e567cd the
function's 4,987 loads share 782 ties, 6.4 loads to a tie on average. The
spare groups have ties of their own (see spare cells). The buffer breakdown
gives the ties and the loads per tie against release 1.2, and it fails on a
tie with more than eight loads.

Placement repair
~~~~~~~~~~~~~~~~

Release 1.2's layout holds 3,747 buffers named ``place<n>``. They come from
timing-driven global placement, which kept the buffers of its virtual
repair. Most of them were inserted at its first timing pass, at an overflow
of 0.53, when the cells were still far from their places. The table
classifies them by the net that each buffer tree serves. A net of *n* sinks
needs at least ceil((*n* - 8) / 7) buffers for the fanout limit alone.

.. list-table:: Placement repair buffers of release 1.2
   :header-rows: 1

   * - Class
     - Trees
     - Buffers
     - Nets
   * - wire
     - 1,342
     - 1,532
     - a median of 2 sinks, a median 7 um apart once placed
   * - fanout
     - 555
     - 1,694
     - 1,482 of the buffers are the fanout minimum. Trees driven by gates
       hold 1,441 buffers, and trees driven by flip-flops 253.
   * - fanout and wire
     - 67
     - 521
     - 294 of the buffers are the fanout minimum, and the trees span 1.4 to
       3.0 mm

Global placement now keeps none of the resizer's changes
(``-keep_resize_below_overflow 0``), and the electrical repair of detailed
placement buffers the placed netlist instead. It adds 2,785 buffers in
1,016 nets in the build of commit 4e567cd. The synthesized netlist's own 1,826
``sg13g2_buf_1`` have been removed at the scan stage since release 1.0, so
that class needs no fix. No register is duplicated to save buffers. A net of
64 loads needs eight leaf buffers however it is split, and each copy adds a
scan flip-flop of 63.5 um2, so a copy is made only where a timing report asks
for one.

Global placement is timing-driven and not routability-driven. The
routability phase's congestion estimate read 1.1 to 2.1 where the global
router finds about a fifth of the resources in use and no overflow, and on
the netlist with the slot re-centring its cell inflation made the placer
diverge. After each repair round at global routing the design is routed
again in full, because an incremental route of the repaired nets once
overloaded Metal4 where a full route of the same placement had no overflow.

The ECO stage counts fanout as sign-off does, without the antenna diodes, and
takes the diodes off their nets while its electrical repair runs. The timer
counts a diode as a load, and for that reason release 1.2's ECO added 67
repair buffers on nets that sign-off passes.

Antennas
~~~~~~~~

The router's antenna checker (``check_antennas``) and sign-off's antenna
check, which runs it, count a driver or diode on a net whatever metal joins
it, and they see an SRAM only through its view. The kit's antenna deck also
passes a gate once any diode is on its net. A gate is protected while a
layer is etched only by a diode or driver that this layer or a lower one
joins to it, so a net whose driver joins only through a higher metal can
break the kit's rule (Ant.b: cumulative metal area over gate area at most
200) in the layout while all three pass it. The SRAMs add their own wire:
an SRAM input's cumulative ratio inside the macro is 4 to 82 by its view
(ANTENNAMAXAREACAR), highest on the address pins.

Two measures follow. At the global route stage, once its repair is done,
each SRAM input on a net of the function gets an ``sg13g2_antennanp`` in the
row beside its pin where an estimate of its ratio exceeds 160, four fifths
of the limit, and no diode on the net lies within 30 um of the pin. The
estimate is the pin's own ratio plus the metal of twice the net's
half-perimeter in wire 0.2 um wide over the pin's gate area. The design is
then routed again in full. The ECO stage places the same diodes after each
of its changes, since a buffer that repair puts ahead of a pin leaves the
diode behind it. Its electrical repair takes the diodes off their nets, so
that fanout is counted as sign-off counts it, and so does not see their
capacitance; after each repair, the driver of a pin that breaks the slew
limit with the diodes back is sized up one step. Tied inputs have their tie within one cluster of the pin
and get none, and neither do the gates that the SRAM outputs drive. After
that the router's checker repairs what it finds, with a margin of 20% on the
ratio at global routing.

The own check ``make antenna-strict`` runs a copy of the kit's antenna deck
on the final GDS, with the gates and metal inside the SRAMs. The copy is
made at run time with three edits, so that a layer's metal counts against a
gate only where no diode or driver is joined by that layer or a lower one.
A marker with a ratio above 220, or without one, fails the check, and one
from 200 to 220 is listed as a note and stands. Each is named by the
instance that holds it. Its bad case, an inverter with 300 um of Metal1
on its input, fails with a ratio of 410 on Metal1.

Spare cells
~~~~~~~~~~~

The layout carries a field of spare cells for the metal-only changes that
follow a tape-out. Groups of spare cells stand on a grid over every
standard-cell region. Each region is taken from the rows, since rows of equal
extent stacked one above the other make a rectangle. A region gets the fewest
groups that keep the pitch at most 200 um and put every point of the region
within 150 um of a group. A region only one group high has no upright pitch.

.. list-table:: Spare groups
   :header-rows: 1

   * - Region
     - Name
     - Size
     - Groups
   * - north band
     - ``north``
     - 2,351 x 151 um
     - 12
   * - spine
     - ``spine``
     - 2,351 x 302 um
     - 12 x 2
   * - south band
     - ``south``
     - 2,351 x 151 um
     - 12
   * - east areas beside the context rows, A and B
     - ``easta``, ``eastb``
     - 1,105 x 242 um, 1,105 x 238 um
     - 7 each
   * - west channels, A and B
     - ``channelwa``, ``channelwb``
     - 80 x 484 um, 80 x 480 um
     - 3 each
   * - east channels, A and B
     - ``channelea``, ``channeleb``
     - 80 x 242 um
     - 1 each
   * - all
     -
     -
     - 70

The plan estimated about 55 groups from the area of the rows. The bands and
the spine are narrower than two pitches, but each takes whole rows of groups
at a pitch of 200 um along 2,351 um, so the field has 70. Each group is placed
in the free two-row place nearest its grid point. Groups keep off the rows
at the macros' pin edges (25 um beyond the halo), the core edge (15 um, and
30 um on the west, where the scan clock strip runs), the core clock trunk in
the east channel of store row B (7 um either side of its centre line), the
strips of the packet stages, the packet trunk along the middle of the spine
(12 um either side) and the two clock controllers. The groups are placed
fixed (FIRM) before legalization, so the legalizer places the other cells
around them. In the build of commit 4e567cd every standard cell
lies within 142.5 um of a group.

A group is two rows high and 31.2 um wide. It holds the functions that a
metal-only change needs most, taken from the netlist's own mix.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - Row
     - Cell
     - Function in the name
   * - lower
     - ``sg13g2_sdfrbpq_1``, the flip-flop that scan insertion uses
     - ``sdff``
   * - lower
     - ``sg13g2_buf_4``, for a long wire or a new clock buffer
     - ``buf4``
   * - lower
     - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - ``mux2``, ``xor2``
   * - lower
     - ``sg13g2_tiehi``
     - ``tiehi``
   * - upper
     - ``sg13g2_slgcp_1`` clock gate, in every second group (35 of 70)
     - ``icg``
   * - upper
     - two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and
       ``sg13g2_inv_1``
     - ``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``, ``inv_0``,
       ``inv_1``
   * - upper
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - ``aoi21``, ``oai21``
   * - upper
     - four ``sg13g2_tielo``
     - ``tielo_0`` to ``tielo_3``

Each cell is named ``spare_<region>_<index>_<function>``, for example
``spare_spine_1_sdff``. The index counts from 1 within each region, from west
to east, and from south to north where groups share a column. A change finds
a group's cells by the prefix of its names.

Every input of a spare cell is tied through the group's own ties, eight loads
at most to each, and every output is left open.

.. list-table:: Ties of a spare group
   :header-rows: 1

   * - Tie
     - Loads
   * - ``tiehi``
     - RESET_B of the flip-flop
   * - ``tielo_3``
     - D, SCD, SCE and CLK of the flip-flop, and GATE, SCE and CLK of the
       clock gate where the group has one
   * - ``tielo_0`` to ``tielo_2``
     - the 22 inputs of the logic cells and the buffer, eight, eight and six

A spare flip-flop is in no scan chain and its clock pin is tied low. It adds
no length to a chain and no load to a clock tree, and it takes no clock
power. A change that uses one brings it its clock, and a chain position if
it needs one, by metal. The integration notes give the rules for both.

The logic cells, the buffer and their ties are don't-touch, so repair leaves
them alone. The flip-flop, the clock gate and their ties are not, because a
don't-touch flip-flop stops the tree builder. The chain and clock tree
stages leave them out by their names instead. The spare cells get their supply connections
before don't-touch is set, since ``global_connect`` skips don't-touch cells.

The field takes 15,431 um2, about
205 um2 a group and 236 um2 with the clock gate. The plan estimated 11,300
um2 for 55 groups with about three ties each. A group needs five at eight
loads a tie: three for the 22 inputs of its logic cells, one for the inputs
of its flip-flop and clock gate, and the tie-high cell for RESET_B. The field
holds 70 spare flip-flops, against the 34 that release 1.2's fix needed.

A spare flip-flop hung on a leaf of the core clock tree arrives with that
leaf's other sinks. A spare clock gate or buffer hung on a leaf would add a
stage below every other sink, and release 1.2's tree had only 0.146 ns of
insertion delay left under 3.0 ns. Such a cell therefore hangs one level
above the leaves and arrives level with them. For each group the clock
report counts the core_clk leaf nets, and the nets one level above the
leaves, that have a pin within 200 um of the group's centre and fewer than
eight loads. It fails when a group has no such net one level above. The
tree keeps such room: where a group has none after the builder and the gate
moves, the nearest full net one level above the leaves within 200 um is
split by a twin of its driver, which takes the half of its loads nearest the
group, and the trimming of early branches balances the result. The twin
stands beside the driver, on the driver's input, or on a twin of the input's
driver where that input is full. Where no net one level above the leaves
comes within 200 um at all, because the leaves near the group are driven
from further away, the nearest leaf net within 200 um is split in the same
way, and its twin stands at the centre of the loads that it takes, so that
the net above gains a load near the group and keeps room. Where no leaf net
comes within 200 um either, because no logic of the function lies near the
group (the east ends of the bands, where the placement leaves rows empty),
the nearest net one level above the leaves with room for two more loads
gets a tap: an sg13g2_buf_8 whose input is on that net and whose output is
left open, placed 160 um from the group's centre on the way to the net. A
later change wires the spare flip-flop or clock gate to the tap's output,
which then arrives level with the other leaves. Another group counts a tap
only within those 160 um, so that legalization keeps it within 200 um of
every group it serves. A tap is neither a net nor a sink of the tree: the
trimming of early branches and the arrival figures leave it out.

Cell area
~~~~~~~~~

Release 1.3 recovers the area of the tie cells and of the placement repair
buffers, and gives part of it to the spare cells. The goal is at most
655,000 um2 of standard cells with the spare cells counted (figure
``cell_area_um2``, a goal of the sign-off limits). Release 1.2 had 681,752
um2 and release 1.1 675,942 um2. The plan starts from about 677,500 um2 for
release 1.2's function built as release 1.1 was.

.. list-table:: Standard-cell area (um2)
   :header-rows: 1

   * - Class
     - Plan, change on the final layout
     - Release 1.3 at placement
     - Release 1.1 at placement
     - Change at placement
   * - tie cells
     - about -31,000
     - 5,675
     - 36,121
     - -30,446
   * - buffers
     - about -2,800
     - 36,364
     - 45,380
     - -9,016
   * - spare cells
     - about +11,300
     - 15,431
     - 0
     - +15,431
   * - other cells
     -
     - 501,541
     - 497,342
     - +4,199
   * - all
     - about 655,000 in all
     - 559,011
     - 578,843
     - -19,832

The placement columns compare the placed and chained design of the first
build of release 1.3 with release 1.1's at the same stage. The clock trees,
hold repair and the ECO stage add the rest. From placement to its final
layout release 1.1 grew by 97,099 um2, and the first build grew as much, to
666,141 um2, over the goal. Most of that growth is the clock tree, whose
builder takes ``sg13g2_buf_16`` for nearly every stage. A leaf drives six
flip-flops within 100 um and at most two SRAM clock pins, so the leaf
buffers that drive flip-flops only are given ``sg13g2_buf_8`` right after
the builder runs, ahead of the tree's own balancing. On placement estimates
the swap moved the latest core sink of release 1.2's tree by 5 ps, and
``sg13g2_buf_4`` by 72 ps.

.. list-table:: Standard-cell area on the routed layout (um2)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3, build of 4e567cd
     - Change
   * - tie cells
     - 36,194
     - 5,675
     - -30,518
   * - repair buffers
     - 43,404
     - 37,883
     - -5,521
   * - clock tree buffers and delay cells
     - 72,975
     - 58,406
     - -14,570
   * - hold delay cells
     - 12,835
     - 15,999
     - +3,164
   * - spare cells
     - 0
     - 15,431
     - +15,431
   * - other logic
     - 516,344
     - 516,919
     - +575
   * - all
     - 681,752
     - 650,314
     - -31,438

The figures come from the buffer breakdown of release 1.2's final database
and of the routed layout of the build of commit 4e567cd. In release 1.3's
release run (commit f24dea6) the cell area is 646,378 um2.
