Design review
=============

The table keeps the faults found by working concrete cases through the plan
of the block against the requirements, each with the fix that the design now
carries and the test or run that must show it. Findings R1 to R12 come from
the review of the plan before design work, and C1 to C5 from a second
reading of the same plan. D1 was found while the RTL was checked against the
specification. G1 to G5 come from the review of the clock gating of release
1.1, which worked cases through the gating plan against the RTL and the clock
tree of release 1.0. E1 to E3 come from the review of the plan of release
1.2, the re-alignment fix made as an ECO on the routed database of release
1.1. A1 to A5 come from the review of the plan of release 1.3, which
recovers the area of the tie cells and the placement repair buffers and
places spare cells. Their rows give the release run of release 1.3
(commit f24dea6).

Tests named ``test=...`` are runs of the top-level testbench, and ``runs/``
records the layout runs. "Passing" means that the run passed on the design
as committed with this table.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One set of counters per port assumed that all STS-1s share one J1
       position and multiframe phase. STS-1s at different phases had their
       V3/V4 read as V1/V2 and re-aligned each other in turn.
     - high
     - Each receiver and the add-side timing keep a position entry per
       STS-1, set by that STS-1's markers and advanced on its SPE bytes.
     - test=workload, after its measurement (every tributary stays in NORM
       while single STS-1s justify at STS level), passing
   * - R2
     - Register reads of the status memories had no collision handling.
       Polling all status words under traffic met a write about once per
       pass and returned undefined data.
     - medium
     - The interpreter does not write the word being read in that cycle and
       holds the write instead, so a reader gets the word from before
       the write.
     - test=workload (every status word polled twice in full traffic, with
       the SRAM wrappers' collision assertion), passing
   * - R3
     - After a new connection or the sweep, the first V5 left at an offset
       that no pointer had announced.
     - low
     - A slot whose source changes restarts. It sends AIS until the first V5
       is read and then the new pointer with NDF.
     - test=connections, passing
   * - R4
     - Reset synchronizers on the scan chains had no test bypass, so a 0
       shifted through one reset its domain during shift and capture.
     - high
     - In both test modes ``vtx_reset_sync`` passes the reset pin, which the
       tester holds inactive.
     - scan flush (scripts/scan_flush.py) through all eight chains of the
       final netlist with a 0011 pattern, passing, and signoff crossings,
       passing (runs/signoff_first_pass.rst; in runs/release_1.0.rst the
       command notes that it does not search shift mode, which only shifts
       the chains, so there the flush alone covers shift)
   * - R5
     - A group size change left connections on tributaries that no longer
       existed or had changed size, and stale bytes went out under a valid
       pointer.
     - high
     - The status word carries size and present bits, the generator sends
       AIS for an absent, mis-sized, AIS or LOP source, and a size change
       re-initializes the group to LOP.
     - test=size_change, passing
   * - R6
     - A register access across a reset depended on clock phase. A core reset
       could return zero data, and a reg reset could make the core write
       reset-value data.
     - medium
     - An access in flight is abandoned without an acknowledge, the holding
       registers are not reset, and each handshake half handles the other
       domain's reset as in C3.
     - test=connections, after the connection changes, passing, and the unit
       bench of the register port (360 single-reset cases), passing
   * - R7
     - One V5 position per tributary lost one of two close V5s (pointer 103
       then NDF to 0, or 139 to 0 on VT2).
     - medium
     - The status word holds an eight-bit V5 map, one bit per store address,
       written with each byte.
     - test=pointer_events (NDF from the maximum to 0 on VT1.5 and VT2,
       both ports), passing
   * - R8
     - ``cpu_int`` came from a core_clk flip-flop but was timed as a reg_clk
       output, an unlisted crossing.
     - low
     - The interrupt level is synchronized into reg_clk and ``cpu_int``
       leaves a reg_clk flip-flop. The crossing is listed.
     - test=pointer_events and test=registers for the rise and clear of
       ``cpu_int``, and signoff crossings and sdc on the routed design,
       passing
   * - R9
     - Two rotated end macros had horizontal Metal4 supply bars, parallel to
       the Metal5 straps, which then missed them.
     - high
     - No macro is rotated. The connection and state memories sit in the
       store rows.
     - macro orientation in the floorplan check and signoff grid, passing;
       signoff ir on the final layout (runs/release_1.0.rst: 0.172%),
       passing
   * - R10
     - The rotated macros put 76 used and 146 tied pins into 40 um slots with
       no room for capture flip-flops or store writes, and 40 um channels
       have failed global route with ten SRAMs on this kit.
     - medium
     - Each store row has two channels of about 100 um, and no macro is
       rotated.
     - trial global route with zero overflow and all 288 capture
       flip-flops within 50 um (runs/placement.rst, runs/capture_flops.rst),
       passing
   * - R11
     - The spine's macro row of 2.37 to 2.49 mm did not fit a 3:2 core at 52%
       utilization, which is 2.36 mm wide.
     - medium
     - The status memories sit beside the context memories, and a store row
       is about 2.26 mm.
     - outline and utilization in the floorplan check (runs/placement.rst:
       2340.0 x 1561.1 um, 52.8%), passing at placement
   * - R12
     - SRAM read capture keeps about 0.54 ns after OCV on unshared clock
       paths, so an SRAM clock pin 0.7 ns after its capture flip-flops met
       the skew target and failed setup.
     - low
     - Both clock pins of each SRAM hang on the leaf net of one of its
       capture flip-flops, next to the leaf driver. At the tree every
       capture flip-flop on another leaf is held 0.04 ns after the pins, and
       one on the same leaf no earlier than them.
     - clock report of each SRAM clock pin against its capture flip-flops
       in every mode, run by ``make signoff`` on the final layout, passing
       (runs/release_1.0.rst: every pin at or before its earliest
       capture flip-flop in every mode, worst -0.000 ns)
   * - C1
     - An add-side STS justification shows only on ``add_pl`` in its cycle.
       A common queue filled ahead from predicted positions put an overhead
       filler into the SPE or dropped a payload byte, and a flush would have
       hit all twelve STS-1s.
     - high
     - The generator builds SPE bytes only, into an eight-byte queue per
       STS-1 that is emptied by that STS-1's SPE bytes, and overhead is
       inserted at the output.
     - test=workload (add-side STS justifications, ``add_pl`` low after H3
       and high on H3), passing
   * - C2
     - A slot whose source came back from AIS or LOP kept its old read and
       outgoing pointers, so V5 left at an offset that the far end did not
       expect. A size changed and changed back, or a slot emptied and
       reconnected, failed the same way.
     - high
     - A slot restarts on any return to service, and a V5 read at an offset
       other than the outgoing pointer sends that offset with NDF.
     - test=connections, test=pointer_events and test=size_change, passing
   * - C3
     - Either reset cleared both handshake halves asynchronously. A reg reset
       during a connection write could move the core's write controls inside
       a setup window, and a core reset dropped ``cpu_ack`` at any point of
       the reg_clk cycle.
     - medium
     - Each half takes the other domain's reset, synchronized into its own
       clock, as a synchronous clear, and a write started in the core
       finishes.
     - test=connections (reg reset in the middle of a connection write) and
       signoff crossings on the routed design, passing
   * - C4
     - With ``add_en`` high for 648 cycles and port A writes meeting the
       generator's reads in a 1, 1, 0 pattern, each repeated read cost a
       byte, and the 16-byte queue ran empty after about 15 cycles.
     - high
     - Reads never wait, because the interpreter holds a colliding write, so
       collisions cost the generator no cycle. Register reads take at most
       one cycle in 16, and the queues cover the remaining shortfall of a
       648-cycle run.
     - test=bursts (648-cycle ``add_en`` bursts against 1, 1, 0 and 1, 0
       port patterns with identity connections, for a multiframe without
       register reads and one with status reads of both ports back to back,
       one in about 35 cycles), passing
   * - C5
     - A byte in the interpreter pipeline during a size change wrote its old
       NORM context back over the re-initialization. An unused index then
       stayed in NORM, and a slot connected to it repeated stale bytes.
     - medium
     - Re-initialization operations pass through the interpreter pipeline
       between the bytes mapped with the old and the new size, and a byte
       that finds its re-initialization still in flight takes the initial
       context.
     - test=size_change (on both ports also a V1 byte between the third and
       the fourth re-initialization operation, which is mapped with the old
       size), passing
   * - D1
     - An STS-1 aligned by the J1 marker of frame 1, as after a core reset
       when its first J1 opens frame 0, passed its first V2 with no V1 since
       alignment. The context read as a normal V1 with value bits 00, so the
       V2 counted as the first of three new pointers and the tributary left
       LOP a multiframe early. In NORM, a V2 after a missed V1 with NDF
       enabled could be taken as an increment or a decrement.
     - medium
     - V2, V4, the sweep and a re-initialization leave the context's saved
       field in the all-ones class with value bits other than 11, which no V1
       gives. A V2 that finds this is not decoded and changes no state or
       count.
     - test=first_pointer (swept contexts aligned at the J1 of frame 1, and
       an STS-1 in NORM whose J1 comes one byte late, each with NDF enabled
       in the missed V1), passing
   * - G1
     - The SRAM read capture registers were to be gated by the cycle after a
       read, but each macro's clock pins hang on the leaf of its capture
       flip-flops (R12). The macros would see no edge during the sweep, and a
       write in a cycle that follows no read would be lost.
     - high
     - The read capture registers stay ungated, so the macro clock pins keep
       their leaves.
     - every run of the top-level testbench; the SRAM pin table of the clock
       report; the fast-domain clocking report, which fails on an SRAM clock
       pin behind a functional gate (bad case ``make fast-clocking-sram-bad``);
       in the release run of release 1.1 (``runs/release_1.1.rst``) every
       SRAM clock pin arrives 0.088 to 0.201 ns ahead of its earliest
       capture flip-flop, and the bad case failed
   * - G2
     - Pipeline gates opened by a valid byte alone miss the generator's
       register-read tokens (a connection read returns the previous slot's
       word), the interpreter's re-initialization items (a size change leaves
       the contexts out of LOP) and the valid bits themselves.
     - high
     - The generator's data stages open on valid or token, the interpreter's
       on byte or re-initialization item, the held write on
       ``write_unit_q`` or ``held_valid_q``. Valid, token and read bits stay
       ungated.
     - test=size_change and test=registers; the generator unit bench's
       register read in a traffic gap and the interpreter unit bench's
       re-initialization item in a gap, each failing on a copy gated by the
       valid byte alone (``make gating-bad``); passing in the release run
       of release 1.1
   * - G3
     - ``table_col`` was classed as a configuration copy, though it loads on
       every issue, and ``entry_position_q`` and ``sized_next_q`` as position
       entries, though they load on every byte.
     - high
     - ``table_col`` is a position entry opened by a start or ``issued_q``;
       ``entry_position_q`` and ``sized_next_q`` are pipeline stages opened by
       the previous stage's valid or re-initialization item.
     - test=workload; the per-class table of gated flip-flops and enable duty
       in the run record (release run of release 1.1: 48 position-entry
       gates on 720 flip-flops at a duty of 0.051, 45 pipeline-stage gates
       on 1,639 at 0.558)
   * - G4
     - The size copies have a second source, their unit's own update after a
       group's re-initialization. Gated by the size write alone, a write that
       changes two groups of one STS-1 re-selects the first group and flips
       its size back, and the second group never changes.
     - high
     - The register file gives a registered size-write strobe per bank, and
       each size copy opens on it or on the unit's registered size update.
     - the receiver and generator unit benches' write that changes two groups
       of one STS-1, each failing on a copy gated by the write alone
       (``make gating-bad``); passing in the release run of release 1.1
   * - G5
     - ``effective_size_q`` and ``size_used_q`` load one group at a time.
       Behind one gate without their multiplexers, one group's update loads
       all 84 bits.
     - medium
     - One shared gate per half with a registered enable, with each bit's
       hold multiplexer kept behind it.
     - the receiver and generator unit benches' one-group change, which
       checks every other group, each failing on a copy without the
       multiplexers (``make gating-bad``); the per-class power table
       (release run of release 1.1: 12 configuration-copy gates on 528
       flip-flops, duty 0.000 on the workload, 0.027 mW)
   * - E1
     - A per-STS-1 flag set at the J1 byte of frame 0 stays clear for an
       STS-1 whose J1 moves later within frame 3, since its alignment is
       complete only at the V1 marker of SPE column 1, after the J1 byte. The
       V2 with a VT new data flag of the next multiframe is then dropped,
       which release 1.1 and the reference model both take. A loss and
       regain inside one frame 0 cannot occur.
     - high
     - The flag takes the alignment of the column-1 V1 byte of frame 0, the
       completing V1 marker included, so it equals the model's per-tributary
       rule.
     - test=realign, the eighth run of the testbench since release 1.3 and
       of the patched testbench in release 1.2: an STS-1 re-aligned in frame
       0 after its V1 bytes, failing on release 1.1's RTL (the fault that
       ties the field high), and an STS-1 whose J1 moves in frame 3 with new
       data flags after it, passing on both; ``vtx_rx_realign_tb`` on the
       flag at a slip, a re-alignment, alignment completed at column 1 and a
       J1 move in frame 3, failing on a copy that sets the flag at the J1
       byte (``make rx-flag-bad``, ``make realign-flag-bad`` in release 1.2)
   * - E2
     - The ECO configuration included the block's limits and kept the
       block's design file, so the lock failed, and bench, rtl, coverage and
       mutants judged release 1.1's RTL and seven runs.
     - medium
     - ``signoff/khamsin_vtx_realign.toml`` includes the locked limits of its
       own name, and make writes a design file for the patched copy, with the
       patched RTL and ``test=realign`` as the eighth run.
     - the ECO configuration's lock, design, bench, rtl, coverage, mutants
       and faults checks in its sign-off run (release run of release 1.2,
       commit 0a34cfe: all passed)
   * - E3
     - A new core_clk flop spliced into the nearest chain could land in chain
       6 (pkt_clk) or 7 (reg_clk), which mixes clock domains in shift.
     - low
     - Each new flop goes between two flops of the nearest core_clk chain,
       0 to 5, and never after a synchronizer's first stage, so both chain
       ends keep their rules.
     - the scan flush through all eight chains of the ECO netlist, with the
       chain lengths before and after in the run record
   * - A1
     - The plan gave a spare group 110 um2, but two scan flip-flops, a clock
       gate, a buffer, an XOR2 and a MUX2 already exceed it. With the small
       gates and the ties a group took about 306 um2, and 55 groups about
       16,900 um2, so a goal of 650,000 um2 needed 59% of the placement
       repair buffers' area back.
     - high
     - One spare flip-flop per group and a clock gate in every second group.
       The goal is 655,000 um2 of standard cells with the spare cells
       counted. The field has 70 groups, since the bands and the spine take
       whole rows of groups at a 200 um pitch, and 15,431 um2. The leaf
       buffers of the clock tree are sized to their loads.
     - the sign-off goal on ``cell_area_um2``: 646,378 um2 in the release
       run of release 1.3 (650,314 um2 on the first build, commit 4e567cd),
       652,037 um2 on the head's build of commit 2ac7a5a, after 659,525
       um2 on that of 1e41044, whose clock tree delayed early leaves one by
       one, and 654,421 um2 on the build of the flow of commit 1635311,
       with 2,956 um2 of antenna diodes;
       the spare section of the buffer breakdown (groups by region, cells by
       function, area) on each final layout
   * - A2
     - Duplicating registers to cut buffer trees saves no area. A net of 64
       loads needs eight leaf buffers however it is split, each copy adds a
       scan flip-flop of 63.5 um2, and synthesis merges copies with the same
       inputs.
     - medium
     - No register is duplicated. Release 1.2's placement repair buffers are
       classified by the net that each serves, and each class is fixed at its
       cause: global placement keeps none of its repair's buffers, and the
       electrical repair of detailed placement buffers the placed netlist.
     - the classified placement repair buffers with the cause and fix of
       each class in the run record "Release 1.3: area recovery and spare
       cells, first build", and the buffer breakdown's repair classes on
       each final layout
   * - A3
     - A metal-only change that hangs a spare clock gate or buffer on a leaf
       adds a stage below every other sink. Release 1.2's tree had 0.146 ns
       of insertion delay left under 3.0 ns, so such a change could break
       insertion or skew with no way to rebalance.
     - medium
     - A spare gate or buffer hangs on a net one level above the leaves and
       arrives level with them. The clock report counts, for each spare
       group, the core_clk leaf nets and the nets one level above within
       200 um that have room under the fanout limit.
     - the clock report's count per group on the routed layout, and its bad
       case ``make spare-room-bad`` (every core clock net near one group
       filled to the limit). On the build of commit 4e567cd every group had
       room one level above. In the release run of release 1.3 the report
       FAILS for seven groups at the east ends of the bands, which have no
       core_clk net within 200 um, since placement without routability
       inflation leaves those ends without logic (open, in the known
       weaknesses). On the head's build of commit 2ac7a5a the same seven
       fail; ``spare_north_1`` and ``spare_north_7``, which had no net one
       level above within 200 um on the build of 1e41044, have one with room
       by the tree stage's leaf split. On the build of the flow of commit
       1635311 the report passes for all 70 groups in every mode: the tree
       stage hangs a tap with an open output on the nearest net one level
       above the leaves for ``spare_easta_7``, ``spare_eastb_7``,
       ``spare_north_12`` and ``spare_south_12``, and the other three of the
       seven lie within 160 um of a tap
   * - A4
     - The expected tie count rested on the synthesized netlist's 2,913
       constant pins, while the scan-inserted database has about 5,000 tied
       loads, about 2,200 of them SRAM pins on the macros' pin edges,
       outside the clusters that the rule named.
     - low
     - The tied loads were counted by kind on release 1.2's final database
       (4,987) and the expected count set from it. An SRAM's ties stand in
       the rows facing its pin edge.
     - the tie rows of the buffer breakdown against release 1.2, with the
       loads per tie: in the release run of release 1.3, 713 ties share the
       function's 4,957 loads (6.95 a tie; 782 ties on the first build,
       commit 4e567cd), against one tie per load in release 1.2; the bad case
       ``tie_overload`` of ``make buffer-breakdown-bad``, a tie with nine
       loads, which must fail in the same run
   * - A5
     - The ECO configuration leaves the head, but its limits stayed locked,
       so the lock check would fail on the first landing without it.
     - low
     - The locked limits of ``khamsin_vtx_realign`` leave the lock in the
       same step as the locked testbench becomes release 1.2's patched
       testbench.
     - the lock check in continuous integration and in the release run of
       release 1.3 (3 of 3 passed)
