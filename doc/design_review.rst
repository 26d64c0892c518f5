=============
Design review
=============

The plan was reviewed twice against the requirements, and each fault found is
listed below with its fix and the test or run that covers it (none had run
when this table was written, and "later" marks those not yet written). A
later change to the plan, which shares one engine sequencer between four
beams, got a review of its own, whose findings are in the second table. A
proposed change that shares one transmit control between the eight framers
(the document Shared framer control) was reviewed before any of it was built,
and its findings are in the third table. The engine group's sequencer copy
rebuilt to a LUT budget (the document Engine group sequencer datapath) does not
change the architecture, but was reviewed the same way, with the findings in
the fourth table.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-01
     - The link write of c1 (next = c2) for queue q waits behind other SRAM
       commands. Its terminal moves, the target engine reads c1's link
       before the write lands, and follows the stale link of c1's earlier
       use, losing P2 onward or walking another queue's chain.
     - serious
     - The source exports only after the buffer has acknowledged every link
       write it sent for the terminal's queues. The write side hands a
       packet to the dispatcher only after its last cell write has entered
       the controller's ordered stream. The tag now also makes a stale link
       fail its check.
     - Murphi message model with per-engine command queues and the arbiter.
       Testbench case with the source engine's command path held for 100
       cycles during a move while the target dequeues at once, checked packet
       for packet (later). Run: the Murphi message model passes and fails with
       the fix removed (a stale link read in 11 steps).
   * - DR-02
     - P7 for T reaches the source engine one cycle before T's move starts
       and lands on a slot T no longer owns. P12 finishes one cycle after the
       map switch and reaches the target ahead of the held P8 to P11.
     - serious
     - The move is a fence in the dispatcher's ordered enqueue channel. Held
       enqueues are released to the target ahead of any later enqueue for
       the terminal.
     - Both collisions in the Murphi message model. Testbench cases with the
       move requested in the cycle of a hand-off for T, and with a T packet
       finishing the cycle after the switch (later). Run: both collisions fail
       in the Murphi message model with their fix removed and pass with it.
   * - DR-03
     - T's packets 100 to 102 wait in beam 1's full framer FIFO (4 KB,
       164 µs) when T moves to idle beam 4, which sends 103 within 2 µs.
       Order holds at the dequeue but not at the pins.
     - serious
     - The export names T's last outstanding packet (beam and sequence
       number), and the target keeps T awaiting until that beam's completed
       count passes it.
     - Handover with the source credit-stalled for 500 µs and one with no
       stall, per-queue order checked at the beam pins (later). Run: the
       Murphi message model reaches the reorder at the pins with the fix
       removed and passes with it.
   * - DR-04
     - Beam 3's modulator withholds credits for 3 ms. Its FIFO fills in
       164 µs, and the shared in-order read stream either drops beam 3's
       data, stops every beam and overflows the ingress in 46 µs, or keeps
       dequeues in flight and blocks a move out of beam 3 past 2 ms.
     - serious
     - An engine decides a dequeue only after reserving FIFO room for the
       whole packet, so the read stream never waits for a beam.
     - Beam 3 credits withheld for 3 ms during a 64-terminal move out of
       beam 3. No loss, other beams within 1%, move within the
       specification's bound (later).
   * - DR-05
     - A scrub read and its write-back are separate commands about 170 ns
       apart. A link write to the same word in between is undone, 5 to 11
       times a second at full load. The statistics RAM has the same race.
     - serious
     - Every scrub is one atomic read, correct and write-back slot in the
       owner's sequencer. The SRAM is not scrubbed, for the reasons the
       specification gives under Scrubbing.
     - Directed testbench case with a functional write to the word under
       scrub. Full-length run with a 1 ms scrub pass (later). Run: the engine
       unit testbench corrects single-bit upsets in the queue and node RAMs
       through the scrub slot. The functional write during a scrub is not run.
   * - DR-06
     - Head, tail, head length, packet count and byte count need 81 data
       bits plus the class deficit, against 64 in one 72-bit SECDED word.
       A 64-bit record caps a queue near 0.3 ms of a beam.
     - serious
     - A wider queue record (107 data bits in the engine, 7 EBRs per engine).
     - EBR count in the CI synthesis report. Testbench case that fills one
       queue with the whole store and drains it, counts compared with the
       model (later). Run: the buffer unit testbench fills and drains the
       whole store through the free lists.
   * - DR-07
     - With 64 data bits for six counters per terminal, an 11-bit byte
       counter wraps every 10 µs at 1.6 Gb/s to one terminal, against a
       7.9 ms SPI sweep.
     - serious
     - Counter widths follow from the host's poll interval, with three
       72-bit words per terminal holding 24-bit packet and 40-bit byte
       counts.
     - Full-length run with one terminal at line rate, counters compared
       with the model (later, the statistics unit is not yet built).
   * - DR-08
     - An upset in SRAM 1's WE# register drops the old tail's link write. The
       stale link has valid check bits for its address, so the chain breaks
       unseen. A flipped address bit also damages an unrelated word.
     - serious
     - Check bits cover the word address and the cell's allocation tag.
       Links are stored in copies (three, see DR-18), and a failed link read
       is retried once. Each scrub pass audits the cells. A lost data-word
       write drops its packet and is listed as an exposure.
     - Second upset campaign flipping each SRAM address, control and data I/O
       register during link writes, data writes and reads, with the outputs
       and the cell audit checked (later). Run: the buffer unit testbench
       drops one SRAM's half of a link write and recovers the link from the
       other copies.
   * - DR-09
     - One upset in the free-cell cache turns cell 0x1A2B into 0x1A3B, which
       belongs to a queued packet. The cell is handed out twice and 0x1A2B
       leaks, while every SRAM word still checks clean.
     - serious
     - Every on-chip word holding a cell pointer (free-cell cache,
       descriptor FIFOs, hold queue) carries SECDED over data and address,
       and the cache is scrubbed through its owner.
     - Single-upset campaign over these RAMs with the buffer near full,
       checking the cell audit and the outputs (later).
   * - DR-10
     - The reset table sent a PLL lock loss both to power-on reset and to a
       tx reset, and PLL_SRAM had no row. During a 102 µs relock the
       modulator returns 40 credits that a tx_clk synchronizer cannot count,
       so credits leak until the beam stalls.
     - serious
     - One outcome for either PLL: alarm, every domain held until lock
       returns, then a core reset. Credit toggles are counted on ref_clk and
       cleared only at power-on. A tx reset counts the aborted frame as
       sent.
     - PLL_SYS lock dropped for 50 µs and for 500 µs in mid-traffic with
       credits outstanding, credit count checked against the modulator model,
       beam rates within 1% after relock (later). Run: the reset controller
       unit testbench drops PLL_SRAM lock for 50 µs and checks that every
       domain but credit counting is held.
   * - DR-11
     - SRAM read data was captured on a phase-shifted clock in an I/O cell
       whose output and tristate registers run on sram_clk. An ECP5 I/O cell
       has one clock, so the design cannot be packed.
     - serious
     - Every SRAM I/O register runs on sram_clk. The clock sent to each SRAM
       is a shifted PLL_SRAM output through ODDRX1F, with DELAYF trim on the
       data inputs, and address and control timing share the same budget.
     - CI pack with nextpnr. Routed SRAM I/O paths against the budget and its
       assumed SRAM figures (later). Run: the SRAM pack check places 118 pin
       registers in their I/O cells and routes at 133.33 MHz. The budget is in
       the SRAM interface timing.
   * - DR-12
     - An upset in the receiver's word-alignment offset makes every frame
       fail CRC while the clock is present, dropping 3.125 M packets/s until
       a host reset. One flipped DSCP table bit reclasses a code point for
       good.
     - serious
     - The receiver's alignment, deskew and framing control is triplicated
       on rx_clk, the DSCP table is in the triplicated register file, and 8
       bad frames in a row start a retrain.
     - Single-upset campaign over the receiver's flip-flops under traffic.
       Testbench case for a retrain after forced CRC failures (later). Run:
       the ingress unit testbench flips every link-control flip-flop under
       traffic and during a relock with no packet lost, and retrains after 8
       bad frames.
   * - DR-13
     - A 65-byte packet at 1.6 Gb/s gets 81.25 bytes of link time and fills
       33 words, so 16 bytes of framing carry only 1.585 Gb/s.
     - minor
     - Framing and gap take at most 14 bytes (96% of the link at 65 bytes).
     - Line-rate testbench run at 65 bytes (later). Run: the top-level
       line-rate case at 65 bytes fails (see the known issues).
   * - DR-14
     - The 15 ms rule of the plan (last cell 80% full) misclassifies sizes,
       giving 300 bytes 17.5 ms and 200 bytes 14.6 ms.
     - minor
     - The specification lists the exact ranges below 15 ms from the fill
       L/(64n), now with 47,662 cells.
     - Full-length runs at 65, 129 and 200 bytes with every reserve set to
       0, showing the backlog at which drops start (later).
   * - DR-15
     - Requirement (4) puts LVDS inputs on the left, but the credit-return
       pairs are LVDS inputs on the right.
     - minor
     - None. They stay on the right because they arrive on the modulator
       connector, which the requirement places there. The pin and bank plan
       gives the reason.
     - Pin check against the device database and nextpnr, in CI.
   * - DR-16
     - Commands crossing to the SRAM domain one per core cycle would take
       82% of core cycles at 65 bytes, and a serial free-list refill takes
       127 ns against one cell per 162.5 ns during a fill.
     - minor
     - Commands cross as cell bursts. The free-cell cache spills and refills
       in batches ahead of need, with hysteresis.
     - Line-rate run at 65 bytes from an empty and from a full buffer, with
       the SRAM load reported (later).
   * - DR-17
     - One beam's modulator stops returning credits. Its queues grow until
       they hold all 47,662 cells, and every other beam's packets are
       refused at admission.
     - serious
     - A cell charge per beam with a reserve (2,048 cells by default), a
       maximum and a shared limit, checked at admission as the
       specification gives.
     - One beam credit-stalled until its charge stops growing, while the other
       beams keep their rates within 1% and have no packet refused (later).
       Run: the buffer unit testbench refuses packets by the maximum and by
       the shared limit, and a model test keeps the other beams' reserves
       while one beam fills the shared part.
   * - DR-18
     - An upset in one SRAM's WE# register during a link write leaves one
       new and one stale half. The mixed word can decode as a single-error
       correction, so a two-copy link read accepts a wrong link.
     - serious
     - Three link copies in an 11-word slot. Copies 1 and 2 are used when
       they agree, otherwise copy 3 decides, with one retry. The store falls
       to 47,662 cells and the worst SRAM load rises to 64.6%.
     - Second upset campaign flipping each SRAM's WE# register during link
       writes (later). Run: the buffer unit testbench outvotes a stale half
       that decodes as a correction.
   * - DR-19
     - A 64-terminal move waits for each terminal's source FIFO to drain in
       turn, 64 × 164 µs = 10.5 ms against the 2 ms limit.
     - serious
     - Drains overlap. The next terminal starts when the previous one is
       imported, and each target keeps its terminal awaiting its own
       packet.
     - 64-terminal handover at full load matched packet for packet with the
       reference model, move time reported (later).
   * - DR-20
     - The source beam is credit-stalled during a move. Held enqueues for
       the terminal are kept until its awaited packet is sent, and at up to
       3.125 M packets/s the hold queue overflows.
     - serious
     - Held enqueues are released to the target at import. Only the
       terminal's active bits are gated.
     - Source credit-stalled for 3 ms during a move with the whole ingress
       sent to the moving terminal, hold queue depth and loss checked
       (later).
   * - DR-21
     - The framer charges ceil(L/64) credits a packet while the modulator
       returns one per 64 bytes freed. At 65 bytes the framer is charged two
       credits a packet and repaid 65/64, so the 64 initial credits are gone
       after 65 packets and the beam stops for good. Counting framing bytes
       on one side only drifts the same way.
     - serious
     - A byte balance of 64 × (initial credits + toggles) minus packet bytes
       sent, charged with the exact length. Framing is not counted.
     - Runs at 65 bytes and at mixed lengths with the modulator model checking
       the balance, beam rate within 1% (later). Run: the framer unit
       testbench sends 64-byte, 65-byte and mixed packets against a modulator
       model that returns one toggle per 64 cumulative bytes.
   * - DR-22
     - The packet a moved terminal awaits fails its data check, or a tx
       reset aborts it. It is never sent, so the completed count never
       passes it and the terminal is never served again.
     - serious
     - The completed count advances for every dequeued packet, whether
       sent, dropped or aborted.
     - Murphi message model. Testbench cases with a data-word double error in
       the awaited packet, and with a tx reset during it (later). Run: the
       Murphi message model deadlocks with the fix removed and passes with it.
       The framer unit testbench counts dropped and aborted packets as
       completed.


Shared engine sequencers
------------------------

The first full-width RTL packed to 307% of the device, mostly in the
triplicated next-state logic of the eight engines (runs/area). The plan was
changed so that one triplicated sequencer serves four beams (two engine
groups), each copy votes only its feedback state while registers loaded at
each operation are held per copy and outvoted at the ports, and the buffer's
read contexts move to a SECDED distributed RAM. Per beam the decisions stay
those of the specification. The change was reviewed against the requirements
and the plan with these findings.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-23
     - Copy A's captured bitmap word is upset, so its find-first-set picks
       terminal 0 instead of 4. If A's address reaches the single terminal
       RAM, all three copies read the wrong row, agree, and write it back
       through the voter. A scrub address upset between read and write-back
       copies one record over another.
     - serious
     - Every address and enable of a single RAM, and every command to a
       single resource, is driven through a voter of the three copies.
     - Upset campaign flipping each capture and address register in the
       cycle before the read that depends on it (later). The engine group,
       buffer, dispatcher and framers drive every single-RAM address and
       enable through voters, which no test checks yet.
   * - DR-24
     - A fence for terminal T on beam 1 reaches the group while T's queue
       waits for a link return. If the export waits inside the shared
       sequencer for that return, which is an operation of the same
       sequencer, all four beams stop. If the target's gate waits there
       for a credit-stalled source, the other three beams get no decision
       for the whole stall.
     - serious
     - Export completion and the target gate are pending per-beam records
       in voted state, tested at operation boundaries. No operation waits
       for an event that another operation delivers.
     - Sequencer Murphi model with one sequencer serving two beams, and a
       move inside one group with the source stalled for 3 ms, the other
       beams' rates checked (later). Run: the shared sequencer runs pass,
       and with the export or the gate made a wait inside the sequencer
       they deadlock in 25 and 26 steps (runs/murphi).
   * - DR-25
     - The load budget of 190 of 196 cycles leaves out scrub (1.1 cycles in
       230), remap steps (4.1 during a 64-terminal move) and the peak-rate
       refresh, which gives 197 cycles.
     - minor
     - The budget counts them, and the sequencer aims at 18 cycles a
       decision and 6 an enqueue (about 170 of 230).
     - Group occupancy reported at 64 and 65 bytes with the whole ingress
       sent to one group (later). Run: step counts of the built group give
       168 of 196 cycles at 230 (specification, Budgets), but the 183-cycle
       link bound is missed by 1.1 cycles and remap steps with the peak-rate
       refresh give 202.5, so the fix is not yet met.
   * - DR-26
     - Host accesses come last. With four beams eligible together the host
       waits 133 cycles, and during a move thousands, against a fixed SPI
       read latency.
     - minor
     - A host slot within a bounded number of cycles at top priority.
     - Back-to-back host reads during full load (later). Run: the engine
       group's unit testbench reads during the spread load case, answered
       within 5 cycles for beam registers and 13 for RAM fields, inside the
       40-cycle host limit.
   * - DR-27
     - Counts updated from ports in any cycle (link-write acknowledgements,
       link returns) and the per-beam active summary cannot live in a
       single-port context RAM, and a lost decrement blocks an export for
       ever.
     - minor
     - Such counts and flags stay in triplicated voted flip-flops.
     - Unit testbench with acknowledgements in the cycles of the
       sequencer's own accesses (later). Not met yet: the built group keeps
       the active-group summary in its LUT-RAM context.
   * - DR-28
     - The free-list chase state in the read-context RAM survives between
       refill batches, which can be minutes apart, so upsets build up there
       unscrubbed.
     - minor
     - State that survives between uses is scrubbed or kept in triplicated
       flip-flops, and every other context load writes a whole word.
     - Upset campaign flip in the free-list context between batches
       (later). The built buffer keeps the free-list chase state in voted
       flip-flops and rewrites a context row at every step.
   * - DR-29
     - A tx reset clears the framer's consumed-word count, which the core
       sees as a multi-bit jump on a Gray-coded crossing, so the FIFO room
       reads 700 of 512 and the beam never becomes eligible again.
     - minor
     - The consumed and completed counts are cleared only by a core reset
       and advance over an aborted frame exactly once. The beam takes no
       decision while its tx reset is asserted.
     - tx reset in mid-traffic with 400 words outstanding and an access in
       the first cycle after it (later). Run: the framer unit testbench cuts
       a frame with a core reset and checks the cleared counts and the
       balance after it, and the top-level reset_tx case passes.

Shared framer control
---------------------

The third full-width RTL packed to 106% of the device (runs/area, third round),
and the eight framers hold 14,120 LUTs of it. The proposal in the document
Shared framer control has one triplicated transmit control visit the eight
beams in turn, two tx cycles each, with only the nibble shifter, check
sequence and output register per beam. It was reviewed against the
requirements, the plan and the specification before any of it was built, and
the proposal was revised for each finding. None of it is built, so every test
below is still to be written.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - F4-01
     - Beam 2 is idle with no credit and holds P1 (64 bytes) when P2 (1,500
       bytes) is written. The next visit fetches P2 over P1, so the
       start sends P2's length with P1's words and every later packet is
       off by one.
     - serious
     - A descriptor is fetched only when none is held.
     - Framer group testbench case for this sequence (later).
   * - F4-02
     - A tx reset at header nibble 9 refunds a 64-byte frame, and a flush at
       payload nibble 2 refunds it again, so the balance is 64 bytes
       above what the modulator holds.
     - serious
     - A voted refundable flag, set by the start and cleared by a tx reset, a
       flush and payload nibble 3, gates every refund.
     - Framer group testbench case for this sequence (later).
   * - F4-03
     - A time-out ends with a start at an odd stall count. The compare chosen
       in the start's own visit sets the time-out flag after the start
       cleared it, and STATUS keeps it.
     - serious
     - The compare sets the flag only if the visit's next row still waits.
     - Framer group testbench case for this sequence (later).
   * - F4-04
     - The flush lasts 27 tx cycles, not 54, so a clear walk tied to flush
       cycles 6 to 37 leaves 11 count rows through a core reset.
     - serious
     - The walk runs to its end whatever the flush does, and host and count
       jobs wait for it. The clock and reset plan gave 54 for today's
       framer too and was corrected.
     - Framer group testbench case for this sequence (later).
   * - F4-05
     - An upset in a single registered context address reads beam 3's row for
       beam 2, which decodes as uncorrectable and resets beam 2's credit
       accounting.
     - serious
     - Context addresses come combinationally from each copy's voted slot
       counter.
     - Framer group testbench case for this sequence (later).
   * - F4-06
     - A double error in a context row reloads power-on credits and zero
       counts, so the balance climbs by 64 for each of thousands of
       toggles and the Gray counts jump, which a core reset does not
       recover.
     - serious
     - Three context LUT RAMs, one per copy, voted on read, so no row can fail
       as a whole.
     - Framer group testbench case for this sequence (later).
   * - F4-07
     - An upset in the single shared host request moves a write of
       INITIAL_CREDITS from beam 2 to beam 3, with no sign on beam 2.
     - serious
     - One request set per host copy, voted where the job is chosen.
     - Framer group testbench case for this sequence (later).
   * - F4-08
     - Error log units 0 to 15 are all taken, and a fifth unit bit does not fit
       the log word's check bits.
     - minor
     - The framers report as unit 15 with address bit 19 set.
     - Framer group testbench case for this sequence (later).
   * - F4-09
     - The tx side cannot tell when a held error address has crossed, and a
       correction followed by a double error three cycles later gives a
       half-changed address.
     - minor
     - One mailbox per report kind with a toggle handshake and lost counts.
     - Framer group testbench case for this sequence (later).
   * - F4-10
     - The 143-bit context code needs a 76-input syndrome, 4 LUT levels, not 3,
       so two stages reach 6 levels across copy regions.
     - minor
     - The context code is gone with F4-06, and the counter store's depths are
       given.
     - Framer group testbench case for this sequence (later).
   * - F4-11
     - A three-bit error in a beam and entry address can decode as a correction
       of another row.
     - minor
     - The claim is limited to single-bit address errors, and every address is
       voted.
     - Framer group testbench case for this sequence (later).
   * - F4-12
     - The power-on and flush walks overlap on one counter at power-on, which
       can leave rows unwritten and raise a false double error.
     - minor
     - The power-on walk takes precedence, and the slot counter runs during
       tx_reset_por.
     - Framer group testbench case for this sequence (later).

Engine group sequencer datapath
-------------------------------

The engine groups hold 53% of the third full-width RTL (runs/area, third
round), spread over a dozen functions of each copy's next-state logic. The
design in the document Engine group sequencer datapath rebuilds the copy with one
RAM read per step, one shared datapath and a one-hot step register, for the
same decisions as the reference model. It was reviewed before any of it was
built and revised for each finding. The revised design still misses its
copy target (2,983 LUTs against 2,500) and the group limit (12,486 against
12,000), and its worst-case cycle budget misses the link and framer bounds.
None of it is built, so every test below is still to be written.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 28 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - E3-01
     - Terminals 5 and 7 share a child word. Terminal 5 fails its deficit test
       after its bit was tentatively cleared, terminal 7 is sent, and
       the bitmap write clears both bits, so terminal 5's packets are
       never sent again.
     - serious
     - Bits are cleared only at the update, for the terminal actually sent, and
       searches wrap over the 256 slots with the start slot last.
     - Engine group testbench case for this sequence (later).
   * - E3-02
     - An enqueue's link write leaves before the queue word's error flags, so a
       double error in the tail index sends three link copies into
       another queue's slot.
     - serious
     - The link word is formed only from a clean queue word and its valid
       raised only after the terminal word's flags are clean.
     - Engine group testbench case for this sequence (later).
   * - E3-03
     - The host field multiplexer reads one copy's single working registers, so
       one upset reaches all three responses.
     - serious
     - The beam-register fields are voted over the three copies at the
       multiplexer input.
     - Engine group testbench case for this sequence (later).
   * - E3-04
     - The shared decoder's address bits and the raw-register clears come from
       single registers, so one upset turns a good word into a double
       error or ORs two codewords.
     - serious
     - Both come from votes of the three copies' read pipes.
     - Engine group testbench case for this sequence (later).
   * - E3-05
     - The core-reset clear reads a terminal row a cycle through one record
       register, so each row gets its neighbour's configuration or
       flags.
     - serious
     - One row every 2 cycles, 2,178 cycles in all.
     - Engine group testbench case for this sequence (later).
   * - E3-06
     - A refresh write in beam 0's service cycle is cleared with the posts, so
       beams 0 and 4 lose the committed bit at every on-time burst.
     - serious
     - A post set in the clearing cycle survives, and no decision starts while
       its refresh is pending.
     - Engine group testbench case for this sequence (later).
   * - E3-07
     - A start delayed by one cycle moves a commit or a scrub index update into
       another beam's service cycle.
     - serious
     - The operation waits for its beam's next service cycle.
     - Engine group testbench case for this sequence (later).
   * - E3-08
     - Find-first-set takes 10 LUT levels and the group pick 17, not 5 and 6.
     - minor
     - The context is read a cycle earlier and the pick registered; a search
       trial gives 6 levels.
     - Engine group testbench case for this sequence (later).
   * - E3-09
     - The cycle budget was not taken on the worst sustained mix.
     - minor
     - 181.3 of 196 cycles on that mix, and the link and framer bounds are
       missed by 13.9 and 9.7 cycles with remap imports.
     - Engine group testbench case for this sequence (later).
   * - E3-10
     - The group pick, the address table and the queue head sources are
       budgeted below their measured cost.
     - minor
     - The measured figures are carried: 2,983 LUTs a copy, 12,486 a group,
       above both targets.
     - Engine group testbench case for this sequence (later).
   * - E3-11
     - The error flags take 6 levels, not 3.
     - minor
     - Corrected; they have their own cycle.
     - Engine group testbench case for this sequence (later).
   * - E3-12
     - A host read of a RAM field passes 9 levels in one cycle.
     - minor
     - The decoded word is registered per copy and the field selected from
       their vote, within 9 cycles.
     - Engine group testbench case for this sequence (later).
   * - E3-13
     - Moves have no path to write a terminal's or group's configuration.
     - minor
     - Remap writes configuration through host field writes, at most one
       terminal per 1,150 cycles.
     - Engine group testbench case for this sequence (later).
