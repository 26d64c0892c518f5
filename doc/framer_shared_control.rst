Shared framer control
=====================

The eight beam framers all run on tx_clk (75 MHz), and a 64-bit FIFO word lasts 16 nibbles on the beam link. One
triplicated transmit control can therefore serve the eight beams in turn, two tx cycles each, and still see
every beam once per word. The module ``framer_group`` holds this control and the eight beams, in place of
today's eight transmit control groups. It is step F4 of the area and timing analysis of the full-width RTL
(Reduction plan) and changes the architecture. Nothing in it has been built or simulated, and its LUT, flip-flop
and timing figures are estimates.

Each control copy keeps the context rows of the eight beams in its own LUT RAM and votes every read over the
three RAMs, and what changes from one tx cycle to the next stays per beam. The engine groups and the buffer
manager see the same per-beam signals as today, the host block sees one host response and one error report input
(see `Ports`_), and the framer register map is unchanged.


Design
------

.. csv-table::
   :header: "Part", "Count", "Clock", "Role"
   :widths: 22, 10, 8, 60

   "``framer_control_copy``", "3", "tx", "visits the beams, computes next rows, link programs, fetches and
   counter-store jobs, holds the slot counter, walk, per-beam flags, error mailboxes and synchronizers"
   "Context RAM", "3, one a copy", "tx", "16 × 148-bit LUT RAM (rows 0 to 7), written by its copy, read by all
   three copies' voters"
   "Counter store", "1", "tx", "block RAM, 40 rows of 24 data and 7 check bits, SECDED over data, beam and
   entry"
   "``framer_lane``", "8", "tx", "nibble shifter, check sequence, output register, frame-error check, single"
   "``framer_write_copy``", "3 a beam", "core", "FIFO write count, descriptor count, packet length, as today"
   "``beam_credit_copy``", "3 a beam", "ref", "credit toggle count, unchanged"
   "``framer_host_copy``", "3", "core", "host request registers and handshake, core side of the error mailboxes"
   "Data FIFO, descriptor store", "1 each a beam", "core, tx", "dual-clock block RAMs, unchanged (2 EBRs and 1
   EBR)"

Each control copy votes only its feedback state (slot counter, walk, host handshake levels, error mailboxes,
lost counts, per-beam flags and the context rows as they are read). Its other registers are working registers,
loaded at every visit and voted at their consumers.


Visit schedule
--------------

A voted 4-bit slot counter s counts tx cycles. It is cleared in the first cycle of tx_reset_por and counts in
every other cycle, so a flush or a tx reset does not move the beams' phases. Beam b is visited in the slots s = 2b
(stage A) and s = 2b + 1 (stage N). Its nibble position is n = s − 2b − 2 (mod 16), so stage A falls on nibble
14 and stage N on nibble 15. The visit in one 16-cycle period decides what the beam sends in the next.

.. csv-table:: Pipeline of the visit to beam b
   :header: "Stage", "Slot", "Work"
   :widths: 8, 14, 78

   "R", "2b − 1", "each copy reads row b from its own context RAM (address from its voted slot) and votes the
   three RAM outputs into its voted-row register, and picks beam b's synchronized toggle and descriptor counts"
   "A", "2b", "charge test, balance adder, counts, stall count, counter-store job choice with its row address
   and read enable through the address voter"
   "N", "2b + 1", "next row, next period's link program, FIFO and descriptor reads, registered in each copy,
   program registers loaded at the end of nibble 15"
   "W", "2b + 2", "each copy writes its next row into its own context RAM, FIFO and descriptor read addresses
   voted (the block RAMs read at the end of nibble 0), Gray count registers loaded from the next row"
   "Job", "2b + 1 to 2b + 4", "counter-store raw register at 2b + 1, decoded register at 2b + 2, result at 2b + 3
   (job flags, host snapshot and acknowledge, mailbox load), voted write at the end of 2b + 4"

Context reads fall on odd slots and writes on even slots. Row b is written at the end of slot 2b + 2 and read
again in slot 2b + 15, and a counter-store row of beam b is written at the end of 2b + 4 and read again at 2b + 16
at the earliest, so neither RAM has a read-after-write hazard. Slot 2b holds stage A of beam b and W of beam b − 1,
and slot 2b + 1 holds N of beam b and R of beam b + 1, so every beam can start a frame in its own visit. An idle
beam's row is rewritten at its visit like a busy one's.

.. csv-table:: Context row of a beam
   :header: "Field", "Bits", "Content"
   :widths: 30, 8, 62

   "phase", "3", "program of the current period (IDLE, HEADER, FIRST, PAYLOAD, LAST, TAIL), or SKIP or BLANK"
   "length", "11", "length L of the frame last started (bits 2:0 are the bytes in the last word, 0 means 8)"
   "words_left, descriptor_held", "8, 1", "words still to fetch, the descriptor register holds the next packet"
   "retire, error_pending", "2, 1", "count job pending (none, sent, dropped, aborted), frame error to count"
   "initial_pending, waiting", "1 each", "second INITIAL_CREDITS step due, a packet waits for credit"
   "timeout_seen, frame_error", "1 each", "STATUS bits 1 and 3"
   "consumed, completed", "16 each", "running counts of words fetched and packets retired"
   "balance, applied, initial", "22, 16, 16", "signed byte balance, toggles applied, INITIAL_CREDITS"
   "stall, sent_high, scrub_entry", "21, 8, 3", "visits spent waiting (saturating), PACKETS_SENT bits 31:24,
   next counter row to scrub"

The counter store (one block RAM of 64 × 31 bits) has five rows of 24 data bits per beam at row {beam, entry},
which are SENT (PACKETS_SENT bits 23:0), DROPPED, ABORTED, FRAME_ERRORS and CREDIT_TIMEOUT.


What a visit does
-----------------

Link program
~~~~~~~~~~~~

The visit in period P chooses the program of period P + 1 from the current phase and loads it into each copy's
program register for the beam. The lane decodes the voted program with the nibble position. The last payload
nibble is e = 2 × (L mod 8) − 1, or 15 when the last word is full.

.. csv-table::
   :header: "Program", "What the lane sends", "Follows", "Next"
   :widths: 10, 46, 24, 20

   "IDLE", "zeros, check register held at all ones", "IDLE, SKIP, BLANK, LAST with e ≤ 7, TAIL", "IDLE or
   HEADER"
   "HEADER", "zeros on nibbles 0 to 7, then 5, 5, 5, D, length bits 3:0, 7:4, 10:8 and 0 on nibbles 8 to 15,
   check over nibbles 12 to 15", "a start", "FIRST"
   "FIRST", "payload word 0", "HEADER", "PAYLOAD or LAST"
   "PAYLOAD", "payload word", "FIRST, PAYLOAD", "PAYLOAD or LAST"
   "LAST", "payload to nibble e, check sequence on e + 1 up to e + 8 (at most nibble 15), then zeros", "FIRST,
   PAYLOAD", "TAIL if e ≥ 9, else IDLE or HEADER"
   "TAIL", "check sequence on nibbles 0 to e − 8, then zeros", "LAST with e ≥ 9", "IDLE or HEADER"

The shifter loads the FIFO word at the end of nibble 15 of HEADER, FIRST and PAYLOAD periods and shifts by one
nibble in each payload nibble. SKIP (a dropped packet) and BLANK (after a flush or power-on) send as IDLE. A
program is LAST when the visit finds no word left to fetch. A header always begins on nibble 8 after at least 8
zero nibbles. After LAST with e ≤ 7 the gap is 15 − e nibbles, and after TAIL it is 31 − e.

Start decision and credit check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A visit starts a frame (next program HEADER) when all of these hold:

- the phase is IDLE, LAST with e ≤ 7, or TAIL,
- a descriptor is held and its drop flag is clear,
- the balance is not negative and at least L (the sign bit and the borrow of balance − L),
- the beam's tx_reset, tx_reset_flush and tx_reset_por are low in stages A and N,
- no other balance operation takes the visit (see `Balance operations`_).

The start writes balance − L, loads length with L and words_left with ceil(L/8) − 1, and clears descriptor_held,
waiting, the stall count and the beam's time-out flag. If a descriptor is held and everything but the credit
holds, the visit sets waiting, and the stall count starts. While the beam's tx_reset is high, waiting keeps its
value and a running stall count goes on. A held descriptor with its drop flag set enters SKIP under the same
phase condition, without a charge.

FIFO and descriptor fetches
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The visit in period P reads the FIFO word for period P + 2 at the end of nibble 0 of period P + 1, one cycle
after the shifter has loaded the word of period P + 1 from the same block RAM output. The start visit fetches
word 0, and each following visit fetches one word while words are left. Each fetch adds 1 to consumed, whose
bits 8:0 are the FIFO read address. In SKIP each visit counts one word without reading it, and the visit that
counts the last word retires the packet as dropped.

A descriptor is ready when the synchronized descriptor count differs from the fetched count (completed plus the
packet in flight plus descriptor_held). A visit fetches the next descriptor only if one is ready and the row
read in stage R has descriptor_held clear, and only if the visit programs the period in which the current
frame's check sequence ends (LAST for e ≤ 7, TAIL for e ≥ 9) or its phase is IDLE, SKIP or BLANK. The fetch sets
descriptor_held. The descriptor register therefore changes only while no descriptor is held, and a start never
fetches in its own visit, because it holds the descriptor it starts. The descriptor store reads at the end of
nibble 0 and its output is registered again at the end of nibble 1, so it is stable by the next visit.

Retire
~~~~~~

The visit whose current period holds the end of the check sequence (LAST with e ≤ 7, or TAIL) retires the frame.
It adds 1 to completed and sets the count job (sent or aborted). The frame counts as aborted if its muted flag
was set, or the beam's tx_reset was high, in any cycle up to and including its last check nibble. The retire
clears the muted flag. The completed count leaves the Gray register at the end of nibble 0 of the next period,
after the last check nibble has left the lane.

Balance operations
~~~~~~~~~~~~~~~~~~

The balance changes by at most one operation per visit, in this order of priority.

.. csv-table::
   :header: "Rank", "Operation", "Row update"
   :widths: 6, 44, 50

   "1", "INITIAL_CREDITS write, second step", "balance + 64 × initial, clear initial_pending, acknowledge"
   "2", "INITIAL_CREDITS write, first step", "balance − 64 × initial, initial = new value, set initial_pending"
   "3", "refund (voted refund flag)", "balance + length, clear the refund flag"
   "4", "charge of a start", "balance − L"
   "5", "credit toggle (picked toggle count differs from applied)", "balance + 64, applied + 1"

The two steps of an INITIAL_CREDITS write add 64 × (new − old) with one 22-bit adder. No start is taken at
either step's visit, and the host is acknowledged only after the second, so no host read sees the state between
them. A toggle that loses its visit is applied at the next one. Toggles arrive at most once every 64 ref_clk
cycles (12 visits), and starts take at most one visit in ten, so toggles do not pile up. BYTES_SENT is not
stored. A read computes it as 64 × (initial + applied) − balance modulo 2\ :sup:`22`, so the credit invariant
holds by construction, and a refund corrects BYTES_SENT and the balance together.

Refunds
~~~~~~~

A frame is refunded at most once, and only while the modulator cannot have decoded its length field. Two voted
flags per beam carry this.

.. csv-table::
   :header: "Flag", "Set", "Cleared"
   :widths: 12, 44, 44

   "refundable", "when the HEADER program of a start loads (end of nibble 15 of the start visit's period)", "at
   the end of FIRST nibble 3, in every cycle with the beam's tx_reset high, in the first flush cycle, by
   tx_reset_por"
   "refund", "by the beam's tx_reset in HEADER nibbles 0 to 14, or by the first flush cycle, each only if
   refundable is set in that cycle", "when the refund is applied (rank 3), by tx_reset_por"

A tx reset therefore refunds a frame cut before 7 of its 8 header nibbles have left, and a flush one cut before
its header and 4 payload nibbles have left. These were the thresholds of the framer when this design was written.
The framer now charges a cut frame the length that a modulator decoding the pins takes (specification, Resets),
with a partial refund after 6 header nibbles and a 23-bit balance, and this design must take that rule over
before it is built. The refund adds the length field, which only a start writes and which a flush keeps.

Counter-store jobs
~~~~~~~~~~~~~~~~~~

Each visit starts at most one counter-store job for its beam. Every job reads a row, corrects it and writes it
back, with 1 added for a count, the new value for a host write, and unchanged otherwise, so every job is also a
scrub of its row.

.. csv-table::
   :header: "Rank", "Job", "When"
   :widths: 6, 20, 74

   "1", "walk", "a power-on or flush walk runs (see `Resets`_), every other job held"
   "2", "host access", "a host access to this beam is pending (counter row read, CREDIT_TIMEOUT write)"
   "3", "count", "a retire (SENT, DROPPED or ABORTED) or a frame error (FRAME_ERRORS) is pending"
   "4", "time-out compare", "the beam is waiting and its stall count is odd"
   "5", "scrub", "otherwise, the next of the beam's five rows"

When SENT carries out of bit 23, the job sets the beam's voted carry flag, and the next visit adds 1 to
sent_high. The stall count is in visits, cleared at the first failed charge and saturating at 2\ :sup:`21` − 1.
The time-out compare sets the beam's voted time-out flag at slot 2b + 3 when 16 × stall ≥ CREDIT_TIMEOUT and the
copy's next row from stage N still has waiting set. A compare in the visit of a start or a SKIP therefore never
sets the flag, which the start clears at slot 2b + 2. The scrub gets at least every second visit of a waiting
beam and most visits of a sending one, so each counter row is rewritten within about 10 visits (160 tx cycles).
Neither RAM needs a scrub request from the scrubber.

Host accesses
~~~~~~~~~~~~~

One request and one toggle handshake serve the eight beams (address bits 23:20 are 7, bits 19:11 are 0, and bits
10:8 give the beam). Each of the three host copies loads its own request registers (kind, beam, register and
data, 36 bits) on the edge that flips the toggle and holds them until the acknowledge. Each control copy votes
the three request copies where the job is chosen, and the request waits for its beam's visit.

Reads of INITIAL_CREDITS, CREDIT_BALANCE, CREDITS_RECEIVED, BYTES_SENT, WORDS_CONSUMED and STATUS take their
fields from the voted row of that visit. Reads of PACKETS_SENT, PACKETS_DROPPED, PACKETS_ABORTED, FRAME_ERRORS
and CREDIT_TIMEOUT take the counter row of the visit's job, with sent_high from the voted row, which already
holds a pending carry. STATUS takes bit 0 from the time-out flag and bit 2 from the overflow monitor. The
snapshot and the acknowledge toggle load at slot 2b + 3. Reads of other addresses return zero. STATUS writes
clear their bits in the row, INITIAL_CREDITS writes take two visits, and CREDIT_TIMEOUT writes are a counter
job.

A read takes 7 to 23 tx cycles on the tx side (2 or 3 to synchronize, 1 for the pending flag, 0 to 15 for the
visit and 4 in the job) and 5 or 6 core cycles on the core side, so it is answered in 13 to 34 core cycles,
inside the 40-cycle limit. An access that arrives while the previous one is still crossing is ignored, for the
eight beams together. That cannot happen at SPI speed, because the slowest access (an INITIAL_CREDITS write)
takes about 55 core cycles and SPI accesses are at least 115 core cycles apart.

Resets
~~~~~~

.. csv-table::
   :header: "Reset", "Action"
   :widths: 16, 84

   "tx_reset of beam b", "The lane sends zeros from the cycle the reset is seen, and the refund flags follow
   `Refunds`_. The muted flag is set while the frame is sending, so the rest of it runs muted, its words are
   fetched once and it retires as aborted. No frame starts and no dropped packet is skipped while the reset is
   high. The other beams are not affected."
   "tx_reset_flush", "In its first cycle the refund flag is set from refundable, and the refundable, muted,
   carry and time-out flags are cleared. Every program goes to IDLE. Each W stage during the flush writes phase
   BLANK with 255 words left and clears consumed, completed, retire, error_pending, waiting and descriptor_held.
   It writes balance, applied, initial, length and initial_pending as its visit computed them, so a charge
   decided before the flush is kept and refunded through refundable, and a refund, a toggle or a started
   INITIAL_CREDITS write still completes. The host handshake levels are held at zero. BLANK then counts one word
   a visit, so the first header comes at least 4,106 tx cycles after the flush ends."
   "tx_reset_por", "The slot counter is cleared in its first cycle and then counts. Every W stage while
   tx_reset_por is high, and in the 16 cycles after it falls, writes the power-on row (balance 4,096, initial
   64, phase BLANK with 255 words left, everything else 0). Every flag is cleared and every program is IDLE."

One walk counter writes the counter store one row a cycle, and each walk runs to its last row whatever the reset
levels do. The power-on walk writes all 40 rows (CREDIT_TIMEOUT 75,000, the counts 0) from the first tx cycle of
tx_reset_por. The flush walk writes the 32 count rows from flush cycle 6, after every job in flight has ended,
and is started only by a flush that begins while tx_reset_por is low. A flush that begins while a walk runs
restarts that walk. Host and count jobs are held until the walk ends, and no job reads the counter store while a
walk runs.

The tx side sees a flush for the edge step of the reset sequencer only (tx_clk is stopped before it), which is 9
ref_clk cycles or at least 24 tx cycles, also after a host core reset. The flush walk therefore ends at most 14
tx cycles after the flush, and the core is released only after the tx step that follows (at least 24 tx cycles).
At power-on tx_clk runs for the same edge step with tx_reset_por high, so the power-on walk ends at most 16 tx
cycles after tx_reset_por falls, also before the core is released.


Changes seen at the ports
-------------------------

.. csv-table::
   :header: "Behaviour", "Today", "With the shared control"
   :widths: 28, 26, 46

   "Host read answer", "12 to 18 core cycles", "13 to 34 core cycles, one access at a time for eight framers"
   "Back-to-back spacing", "159 tx cycles at 64 bytes", "16 × ceil((L + 12) / 8) tx cycles (160 at 64 and 65
   bytes, 176 at 69, 4,128 at 2,047)"
   "Frame start", "any cycle after its poll", "header on nibble 8 of the beam's period only"
   "Descriptor count to first preamble at idle", "a few tx cycles", "27 to 42 tx cycles"
   "Most payload on one beam", "241 Mb/s at 64 bytes", "240 Mb/s at 64 bytes, at least 235.2 (at 69 bytes)"
   "Dropped packet skip", "about 4 tx cycles a word", "16 tx cycles a word"
   "CREDITS_RECEIVED behind the toggle count", "about 6 tx cycles", "4 to 20 tx cycles, 16 more when a higher
   balance operation takes the visit"
   "Catch-up after tx_clk stops", "one toggle per poll", "one toggle per visit (500 µs in about 3,120 tx
   cycles)"
   "Credit time-out", "a few cycles after the first failed charge", "T + 3 to T + 34 tx cycles after the visit
   of the first failed charge (T + 23 to T + 70 after the last word is written to an idle beam), 32 more for
   each host access to that beam that takes the compare"

A frame of L bytes uses 2L + 24 nibbles with its 8 gap nibbles and starts on nibble 8 of a period, so the
spacing is 16 × ceil((L + 12) / 8) and a beam carries 600 × L / spacing Mb/s. For a spacing of 16m cycles the
rate is lowest at L = 8m − 19, which gives 300 − 712.5 / m Mb/s, and the lowest such length of 64 or more is 69
(m = 11). At 200 Mb/s a 64-byte packet is due every 192 tx cycles and a 65-byte one every 195, against 160, so
the beam rate stays the rate of the engine's shaper. The start quantization (at most 15 tx cycles) changes the
count of 64-byte frames in a 1 ms window by at most one at each end (0.5%). The engine group's back-to-back
bound becomes 192 core cycles, against which the specification's sum of 158.8 is below 85%.


Protection
----------

Every address and enable of a RAM comes from voted state or through a voter of the three copies, and no single
register sits between a voter and a RAM port.

.. csv-table::
   :header: "RAM port", "Source"
   :widths: 44, 56

   "Context RAM of copy X, read and write address, write enable", "copy X's voted slot counter, in 1 LUT level
   (read beam (s + 1)/2 on odd slots, write beam s/2 − 1 on even slots)"
   "Context RAM of copy X, write data", "copy X's next-row register, outvoted at the next read"
   "Counter store read address and enable", "voter of the copies' job choice, stage A"
   "Counter store write address, enable and data", "voter of the job registers and the walk, then one encoder"
   "FIFO and descriptor read addresses (shared), read enables", "voter of the copies' fetch registers, stage W"

The context rows are voted bit by bit on every read. Any number of wrong bits in one copy's row is outvoted, and
that copy's row is rewritten at the same visit, so a context row cannot fail as a whole. The counter-store
SECDED covers the 24 data bits, the beam and the entry (check_width(30) = 7). A single-bit error in the {beam,
entry} address is reported as uncorrectable. A multi-bit address error is not always detected, but every
counter-store address comes through a voter, so one upset cannot cause one. A counter row with a single error is
corrected in the job's decode and written back corrected. A counter row with a double error is reported with its
beam and entry and written back with its power-on value.

.. csv-table:: One upset in each register
   :header: "Register", "Kind", "Effect"
   :widths: 38, 18, 44

   "Context row in one copy's RAM", "voted on read", "outvoted, rewritten at the same visit"
   "Counter row, raw counter register", "SECDED", "corrected at the next read (within 160 tx cycles), reported"
   "Slot counter, walk, host levels, mailboxes, lost counts, flags", "voted feedback", "rewritten at the next
   edge"
   "Any other register of copy X, one descriptor field", "working", "outvoted at the consumer, reloaded at the
   next visit, period, descriptor or request"
   "Synchronizer flops of a copy", "per copy", "that copy's row is outvoted"
   "Nibble shifter of beam b", "single", "one payload nibble wrong, sent with a valid check sequence"
   "Check register of beam b", "single", "the frame fails its check and the modulator frees its length"
   "Output register of beam b", "single", "one nibble wrong on the link, in a length nibble a balance shift"
   "Frame-error flag of beam b", "single", "one frame error counted that did not happen"
   "Host snapshot and response", "single", "one read answer wrong, no state changed"


Ports
-----

``framer_group`` has the per-beam signals of the eight ``beam_framer`` instances of today, with one host
response, tx_reset widened to one bit per beam and three error outputs. The top level connects tx_reset of all
eight beams to the one host tx reset bit, as today.

.. csv-table::
   :header: "Port", "Dir", "Width", "Clock", "Notes"
   :widths: 32, 6, 18, 8, 36

   "core_clk, core_reset", "in", "1 each", "", ""
   "beam_word_valid, beam_word", "in", "8, 8 × beam_word_t", "core", "per beam, as today"
   "host_request", "in", "host_request_t", "core", "as today"
   "host_response", "out", "host_response_t", "core", "one for the eight beams"
   "overflow", "out", "8", "core", "per beam, as today"
   "corrected_pulse, uncorrected_pulse", "out", "1 each", "core", "one pulse per counter-store report"
   "error_address", "out", "20", "core", "bit 19 set, bit 18 address lost, bits 5:3 beam, bits 2:0 entry"
   "ref_clk, ref_reset_por", "in", "1 each", "", ""
   "beam_credit", "in", "8", "ref", "as today"
   "tx_clk, tx_reset_por, tx_reset_flush", "in", "1 each", "tx", "as today"
   "tx_reset", "in", "8", "tx", "one per beam"
   "tx_nibble", "out", "8 × 4", "tx", "to each beam's ``beam_link_out``"
   "words_consumed_gray, completed_gray", "out", "8 × 16 each", "tx", "as today, voted at the port"
   "credit_timeout", "out", "8", "tx", "voted flag of each beam"

The error outputs go to the host block's unit 15 input. Unit 15 is the error log itself, whose own scrub reports
use address bits 1:0 only, so address bit 19 tells the two apart. The host block must take the unit 15 input,
which it ignores today, count a framer report and a log-scrub report of the same cycle as two, and take the
framer report for ERROR_LAST or the log.


Clock crossings
---------------

.. csv-table::
   :header: "Signal", "From, to", "Synchronizer"
   :widths: 38, 14, 48

   "beam_credit of each beam", "pin, ref", "three flops per credit copy, unchanged"
   "Credit toggle count, descriptor count", "ref or core, tx", "16-bit, 7-bit Gray, two flops in each control
   copy"
   "Data FIFO words, descriptor store", "core, tx", "dual-clock block RAM, read after its descriptor count"
   "Host request toggle and registers", "core, tx", "two flops in each control copy, registers held until the
   acknowledge"
   "Host acknowledge toggle, snapshot", "tx, core", "two flops in each host copy, snapshot held"
   "Words consumed, completed, credit_timeout", "tx, core", "16-bit Gray (one step per visit), two flops"
   "Error mailbox toggles and contents", "tx, core", "two flops in each host copy, contents held until the
   acknowledge, which returns through two flops in each control copy"
   "Lost report counts", "tx, core", "4-bit Gray each, two flops per host copy"

The tx side has one mailbox for corrections and one for uncorrectable reports. A report loads its mailbox (beam
and entry) if it is empty, marks it full and flips its toggle. The core side takes the contents on the toggle
change, pulses corrected_pulse or uncorrected_pulse with that address and flips the acknowledge, which empties
the mailbox. A report that finds its mailbox full adds 1 to its lost count, and the core side pulses once for
each step of that count with address bit 18 set. The core side pulses at most once a cycle (uncorrectable
mailbox first, then corrected mailbox, then lost steps), so every report is counted once.


Budget
------

The present framer (commit ba7e9c7), synthesized with the hierarchy kept (``read_slang``, ``synth_ecp5 -nowidelut -noflatten``,
``stat``), has 1,407 LUT4, 100 CCU2C, 18 TRELLIS_DPR16X4, 1,072 TRELLIS_FF and 3 DP16KD. Counting a carry cell
and a 16 × 4 LUT RAM as two LUTs, that is 1,643 LUTs, of which 1,116 are shared by this change and 527 stay per
beam (each LUT traced to the flip-flops it feeds). ``nextpnr-ecp5 --pack-only --out-of-context`` packs it into
1,765 TRELLIS_COMB, so packed figures are 1.074 times the synthesized ones. The scratch models in the table were
synthesized with the same options and are not in the repository. The counter code (24 + 6) is scaled from the
project's decoder and encoder for 29 + 6 bits (142 and 39 LUTs).

.. csv-table:: Shared control, estimate for the eight beams
   :header: "Part", "LUTs", "FFs", "Basis"
   :widths: 46, 12, 12, 30

   "Per beam: lane with program voter and decode", "8 × 161", "8 × 101", "scratch model"
   "Per beam: descriptor, port and time-out voters", "8 × 45", "8 × 36", "measured"
   "Per beam: write copies with voters, overflow monitor", "8 × 183", "8 × 129", "measured, less 20"
   "Per beam: credit copies with voters", "8 × 147", "8 × 108", "measured"
   "Per beam: program, flag, Gray and synchronizer registers", "", "8 × 270", "3 × (7 + 5 + 32 + 32 + 14)"
   "Control copy: slot, walk, host, flags, two mailboxes", "3 × 178", "3 × 44", "32 voters, 8 × 10 for the
   flags, 40, 26 for the mailboxes"
   "Control copy: count picks", "3 × 138", "3 × 23", "scratch model"
   "Control copy: arithmetic and compares", "3 × 255", "3 × 132", "scratch model (107 LUT4, 74 CCU2C)"
   "Control copy: next row, program and job choice", "3 × 260", "3 × 296", "1.2 a row bit, 80 for the phase"
   "Control copy: counter job path", "3 × 70", "3 × 67", "24-bit increment and compare"
   "Context RAMs and read voters", "3 × 222", "", "37 LUT RAMs (74), 148 voters"
   "Counter store decoder, encoder, voters", "193", "31", "122, 33, 38"
   "Host request copies and voters, snapshot, BYTES_SENT", "218", "203", "110, 3 × 36 voters, 72 flip-flops"
   "Gray encoding, error crossings, address and slot voters", "155", "70", "85, 70 for the mailboxes"
   "Sum (synthesis)", "8,223", "7,142", ""
   "Packed (× 1.074)", "about 8,830", "", ""

The eight framers go from 14,120 TRELLIS_COMB to about 8,830 (1,104 a beam, against the budget of 1,300), from
8,576 to about 7,140 flip-flops in synthesis, and from 24 to 25 EBRs. The per-beam parts are 4,288, or about
4,605 packed, so this change alone does not reach the 6,000 that the area and timing analysis gives the framers.
Against a SECDED context, the three voted context RAMs save 264 LUTs and the 149-bit raw register. The request
voters (108), the refundable flag (48), the length field (30) and the two mailboxes (148) spend 334, so the
fixes of the design review add 70 LUTs in all. The next-row and job choice (780) are the least certain figures,
about ±30%. The host block needs about 15 LUTs more for the unit 15 input, in its own budget.


Timing plan
-----------

The unit is timed out of context at tx_clk 100 MHz, core_clk 120 MHz and ref_clk 33.3 MHz
(``constraints/framer_ooc.py``), with the three copies and their context RAMs in three regions beside the right
edge and the lanes next to the beam outputs. Levels are LUT4 levels between registers.

.. csv-table::
   :header: "Path", "Logic", "Plan"
   :widths: 30, 40, 30

   "R, slot to voted row", "address (1), LUT RAM read (1), region crossing, voter (1)", "one crossing"
   "A, voted row to results", "addend multiplexer (2), 22-bit carry chains, 16-bit compares", "picks registered
   in R"
   "N, results to next row", "selection, 3 to 4 levels", "one-hot phase decode"
   "W, next row to own context RAM", "address (1), no logic on the data", "no voter, no encoder"
   "Counter-store decode", "syndrome of up to 19 inputs (3), match and flip (2)", "own stage, 2b + 2"
   "Counter-store write", "voter (1), crossing, encoder of up to 18 inputs (3)", "RAM between the regions"
   "Lane", "FIFO output to shifter (1), check nibble (2 to 3), output multiplexer (3)", "103.9 to 114.1 MHz
   today"
   "Feedback voters", "slot counter and flags cross the regions every cycle", "voter in the first LUT level"

Stage R and the counter-store write are the paths most at risk, because both cross regions, and crossings cost
10.5 ns of routing for 6 levels in the dispatcher's run with copies in regions. If stage R misses, each copy
registers its own RAM output and votes in stage A's first level. If the write misses, the encoder moves before
the result register at 2b + 3.


Tests
-----

A testbench of ``framer_group`` replaces today's framer unit testbench. It keeps every check of today's bench on
beam 5 while the other seven beams send 64-byte frames back to back, each checked byte for byte, and adds the
cases below. The top level's 30 short cases must pass again, and ``make -C tb/unit/framer ooc`` must time
``framer_group``.

.. csv-table::
   :header: "Case", "Check"
   :widths: 28, 72

   "Figures at the ports", "every figure under `Changes seen at the ports`_, on all eight beams"
   "Simultaneous starts", "eight FIFOs filled at balance 0, one toggle on each beam in one ref_clk cycle, each
   first preamble within 48 tx cycles of the crossing"
   "Queued packets at an idle start", "two to five packets of mixed lengths written at balance 0, then credit,
   every frame's length, payload and check correct and charged once"
   "tx reset of one beam", "beam 3 reset in a 1,500-byte frame, only beam 3 aborts"
   "tx reset and flush at each nibble", "refund exactly below the thresholds, and the pairs (tx reset at HEADER
   9, flush at FIRST 2) and (HEADER 15, FIRST 1), balance and BYTES_SENT against the modulator model"
   "Toggle in the visit of a charge", "toggle crossing just before the start visit, applied at the next visit"
   "2,047 bytes beside 64 bytes", "on one beam, its neighbours and behind it, FIFO full, no overflow"
   "INITIAL_CREDITS during a charge", "write at the start visit and the one after, balance moved by 64 × (new − old)
   plus the charge"
   "End of a time-out", "start at an odd and at an even stall count, STATUS bit 0 and credit_timeout low after"
   "Power-on and flush", "every count row 0 after a host core reset, no error report at power-on, host read in
   the first core cycle after release"
   "Error reports", "two counter rows with errors within 10 tx cycles, both counted, first addresses logged"
   "Upsets (``HQOS_UPSET``)", "one bit and several bits of one copy's context row, one bit of each counter row,
   each register of one copy, every output as in the fault-free run"

The nibble-level script of the link program (not kept) checked every length from 64 to 2,047 back to back and
300 random sequences, but no idle start with several packets queued.


Worked cases
------------

The failing cases of the design review, worked through the rules above:

.. csv-table::
   :header: "ID", "Case under the revised rules"
   :widths: 8, 92

   "F4-01", "Beam 2 is idle with balance 0, and P1 (64 bytes) then P2 (1,500 bytes) are written. Visit V0
   fetches P1 and sets descriptor_held. At every later visit a descriptor is ready, but descriptor_held is set,
   so nothing is fetched. The start charges 64, sends length 64 with P1's words and clears descriptor_held, and
   P2 is fetched at the visit that programs P1's TAIL period."
   "F4-02", "A 64-byte frame on beam 3 starts, so the balance is B − 64 and refundable is set. A tx reset at
   HEADER nibble 9 sets refund and clears refundable, and the visit at nibble 14 adds 64 (B). The flush at FIRST
   nibble 2 finds refundable clear, so the balance stays B. With the tx reset at HEADER nibble 15, refund is not
   set and refundable is cleared, so the flush at FIRST nibble 1 does not refund and the balance stays B − 64."
   "F4-03", "Beam 1 has timed out (CREDIT_TIMEOUT 75,000), and the start comes at the visit with stall count
   4,901, which also chooses the compare. The compare finds 16 × 4,901 ≥ 75,000, but the copy's next row has
   waiting clear, so it sets nothing, and the flag cleared by the start stays clear."
   "F4-04", "A host core reset gives a flush of about 27 tx cycles. The walk starts at flush cycle 6 and runs to
   cycle 37, and host and count jobs wait for it. The core is released at least 24 tx cycles after the flush, so
   every count row reads 0."
   "F4-05", "Each copy derives its RAM's addresses in one LUT level from its voted slot, so there is no address
   register, and an upset in one copy's slot register is outvoted before the address is formed."
   "F4-06", "Beam 4 has applied 14,972 and balance 1,200, and two bits of row 4 flip in copy B's RAM. Every copy
   votes copy A's and copy C's values at the next read, and stage W rewrites copy B's row. No credit or count
   changes, and the frame in progress goes on."
   "F4-07", "A write of 16 to beam 2's INITIAL_CREDITS is held, and bit 8 of copy A's address flips. Each
   control copy votes the three request copies, gets beam 2 and runs both steps there. Beam 3 is untouched."
   "F4-08", "A double error in beam 6's ABORTED row is logged as unit 15 with address bit 19 set, bits 5:3 = 6
   and bits 2:0 = 2, in the unchanged 24-bit log word."
   "F4-09", "A correction in beam 1's SENT row is followed 3 cycles later by a double error in beam 6's ABORTED
   row. Each loads its own mailbox, and the core pulses the double error with beam 6, entry 2 and then the
   correction with beam 1, entry 0, each address stable since before its toggle flipped."
   "F4-10", "The context has no decoder or encoder. The counter code's parity rows have at most 18 message bits,
   so the syndrome has at most 19 inputs (3 levels) and the decode 5 levels in its own stage."
   "F4-11", "The context folds no address. For the counter store only single-bit address errors are claimed to
   be reported, which holds, and every address is voted."
   "F4-12", "The power-on walk starts in the first cycle of tx_reset_por, and no flush walk starts, because the
   flush began with tx_reset_por high. Every context row holds the power-on row within 18 cycles, no job reads
   the counter store during the walk, and power-on gives no error report."


Review
------

The design review of this change reported twelve findings, fixed as follows.

.. csv-table::
   :header: "ID", "Failing case", "Fix taken"
   :widths: 8, 44, 48

   "F4-01", "A second descriptor is fetched over a held one, and P1's words go out with P2's length.", "Fetch
   only when descriptor_held is clear."
   "F4-02", "A tx reset and then a flush refund one frame twice.", "Voted refundable flag, set by the start and
   cleared by a tx reset, the flush and FIRST nibble 3. The refund adds the new length field."
   "F4-03", "The compare sets the time-out flag again after the start cleared it.", "The compare sets the flag
   only if the copy's next row still has waiting set."
   "F4-04", "The flush is 27 tx cycles, so the walk is cut and 11 count rows survive a core reset.", "The walk
   runs to its end, and host and count jobs wait for it. The clock and reset plan now gives the 27."
   "F4-05", "One upset in the single context address register costs a beam its credit accounting.", "Addresses
   derived combinationally from the voted slot, sources named in the protection table."
   "F4-06", "A double error in a context row corrupts credit and counts for good.", "Three context LUT RAMs, one
   per copy, voted on read, as the engine group does."
   "F4-07", "An upset in the single request registers writes another beam.", "One request set per host copy,
   voted where the job is chosen."
   "F4-08", "Error-log unit 16 does not exist.", "Unit 15 with address bit 19 set, because it keeps the log word
   and the register format, which a 5-bit unit would change."
   "F4-09", "The error address crossing is undefined.", "One mailbox per kind with a toggle handshake and lost
   counts, because a second mailbox keeps a correction from taking a double error's place."
   "F4-10", "Decoder and encoder depths are understated.", "The context code is gone, and the counter-store
   depths are given (19-input syndrome, 3 levels)."
   "F4-11", "A multi-bit address error can be accepted.", "The claim is limited to single-bit address errors,
   and every address is voted."
   "F4-12", "The power-on and flush walks overlap.", "The power-on walk has precedence, and the slot counter is
   cleared in the first cycle of tx_reset_por and then counts."

These points remain open:

- No RTL, synthesis or simulation of the shared control exists, so every figure is an estimate, and the packing
  factor of 1.074 was not measured for the new mix of LUT RAMs and carry chains.
- About 8,830 packed LUTs meet 1,300 a beam but not the 6,000 for the eight framers.
- Stage R and the counter-store write cross the copy regions and were not timed.
- The charge and refund thresholds were checked only against the present RTL, not a measured modulator.
- An upset in the counter store's block RAM address register misdirects one read, which is reported as
  uncorrectable and writes a correct row back with its power-on value.
- The nibble-level script was not rerun with the revised fetch rule.
- Other documents change with this one. The specification needs the framer group in Design, Protection and
  Scrubbing, rows for the shifter, the length nibbles and the host snapshot in Exposures, the flush blank, the
  ranked balance operations and the refundable flag in Resets and Credit protocol, and 192 core cycles and 25
  framer EBRs in Budgets. The interface's framer registers need the new timings, the host registers the unit 15
  input, and the clock and reset plan the crossings and the walks.
