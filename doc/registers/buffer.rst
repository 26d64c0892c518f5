Buffer registers
================

The buffer manager answers host reads and writes in region 2 of the host
address map (address bits 23:20 equal 2, bits 19:8 zero). Bits 7:0 select
the register. Every register is 32 bits wide and values narrower than 32 bits
are returned in the low bits with the upper bits zero. Every read is answered
exactly 12 core cycles after its request, inside the 40-cycle read latency of
the host bus, because the per-beam values are read from their RAM by the
charge sequencer. Writes to read-only registers and reads of unlisted addresses return
zero and change nothing.

Admission limits
----------------

You program the cell reservation of each beam with two registers per beam. A
packet of n cells for beam b is admitted only when all of the following hold:
the store has n uncharged cells, ``charge[b] + n`` does not exceed
``maximum[b]``, and either ``charge[b] + n`` stays within ``reserve[b]`` or
the shared pool can take the part above the reserve. The shared pool holds
``cells - sum(reserve)`` cells, and its use is the sum over beams of the part
of each charge above that beam's reserve.

The power-on and board resets set every reserve and maximum to its reset
value. A core reset keeps the values you wrote and clears every charge, so a
PLL relock needs no reprogramming.

The charge sequencer applies a write in its next slot that no admission,
release, free or charge transfer needs, so an admission already waiting may
still be decided with the old value. Lowering a reserve or maximum below the
present charge refuses new packets for that beam until the charge falls, and
drops nothing already stored.

.. list-table::
   :header-rows: 1
   :widths: 12 10 8 14 56

   * - Address
     - Name
     - Access
     - Reset value
     - Description
   * - 0x00 + b
     - reserve
     - RW
     - 2,048
     - Cells reserved for beam b (bits 15:0), b = 0 to 7.
   * - 0x10 + b
     - maximum
     - RW
     - 47,662
     - Largest charge allowed for beam b (bits 15:0).
   * - 0x20 + b
     - charge
     - RO
     - 0
     - Cells held by beam b's packets, from admission until their cells are
       freed (bits 15:0).

Cell store
----------

The store holds 47,662 cells. A cell is free, held by a packet (charged to a
beam), or in transit inside the buffer. These registers show where the free
cells are. At idle one cell is in transit, the spare held ready for the next
admission, so the cache level, the list lengths and never used add up to
47,661.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - Address
     - Name
     - Access
     - Description
   * - 0x30
     - free cells
     - RO
     - Cells not charged to any beam (47,662 minus the sum of the charges).
   * - 0x31
     - cache level
     - RO
     - Free cells in the on-chip cache (0 to 1,024).
   * - 0x32
     - list 0 length
     - RO
     - Free cells on SRAM free list 0.
   * - 0x33
     - list 1 length
     - RO
     - Free cells on SRAM free list 1.
   * - 0x34
     - never used
     - RO
     - Cells not handed out since the last core reset.

Packet counters
---------------

Counters are 32 bits, wrap at 2^32 and are cleared in the 16 cycles after a
core reset. They are held once and are not triplicated, so an upset in a
counter changes the value you read and nothing else. The counters share one
incrementer. Up to 3 events of one kind can wait for it, and an event that
finds 3 of its kind waiting is not counted.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Address
     - Name
     - Counts
   * - 0x40
     - admitted
     - Packets accepted by the admission rule.
   * - 0x41
     - stored
     - Packets handed to the dispatcher.
   * - 0x42
     - dropped unmapped
     - Packets whose terminal had no beam in the terminal map.
   * - 0x43
     - dropped no room
     - Packets refused by the admission rule, and packets that started fewer
       than about 10 core cycles after the previous start while its admission
       was still open.
   * - 0x44
     - dropped error
     - Admitted packets that failed their CRC, were truncated, overflowed the
       staging buffer or ended with a beat count that does not match their
       length.

Error counters
--------------

A data word read from the SRAM counts once, as corrected or uncorrectable. A
link read reports at most one error, when it resolves. If two copies agree and
any copy was bad or disagreed, that is one correction, and a copy with a
double error inside a read that resolves is not an uncorrectable error. All
three copies are read only after copies 1 and 2 disagreed or failed, so a
read of all three copies that resolves is always one correction, even when
every copy reads clean the second time. A link read that does not resolve is
retried over all three copies with no report, and only a failed retry counts
as uncorrectable.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Address
     - Name
     - Counts
   * - 0x50
     - SRAM corrected
     - Data words read with a single error, and link reads that resolved
       with a bad or disagreeing copy. Each such read also gives a corrected
       pulse.
   * - 0x51
     - SRAM uncorrected
     - Data words read with an uncorrectable error, including a word whose
       syndrome matches an address or tag column. Link reads are not
       counted here.
   * - 0x52
     - link votes
     - Link reads counted in 0x50 that needed copy 3, which is every link
       read resolved over all three copies.
   * - 0x53
     - chain breaks
     - Link reads that failed their retry, so the packet was cut and marked
       for drop, or the next head was returned as failed.
   * - 0x54
     - free-list breaks
     - Free-list link reads that failed their retry. The rest of that list is
       abandoned and shows up in the audit.
   * - 0x55
     - on-chip corrected
     - Single errors corrected in the free-cell cache, the charge RAM, the
       read-context RAM, the packet-record, descriptor and read-bookkeeping
       FIFOs and the command stream.
   * - 0x56
     - on-chip uncorrected
     - Uncorrectable errors in those RAMs. A cache word lost this way is a
       leaked cell.
   * - 0x57
     - last error address
     - SRAM word address (bits 18:0) of the last uncorrectable data word,
       chain break or free-list break.

Each count of 0x51, 0x53 and 0x54 also gives an uncorrected pulse and loads
0x57.

Error log address
-----------------

Every corrected and every uncorrectable report of the buffer reaches the
host error log as unit 8, with a buffer-local address. When reports meet in
one cycle, the address is that of an uncorrectable one. For an SRAM word,
bit 19 is clear and bits 18:0 hold the word address. A data word gives its
own address. A link read, a chain break and a free-list break give the
address of the link's first copy (slot offset 8). For an on-chip RAM, bit 19
is set, bits 18:16 name the RAM and the low bits give the entry where the
RAM has one.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Bits 18:16
     - RAM
     - Entry
   * - 0
     - free-cell cache
     - word, bits 9:0
   * - 1
     - charge RAM
     - beam, bits 2:0
   * - 2
     - read-bookkeeping FIFO
     - slot, bits 5:0
   * - 3
     - read-context RAM
     - none, reads 0
   * - 4
     - packet-record and descriptor FIFOs
     - none, reads 0
   * - 5
     - command stream
     - none, reads 0

Cell audit
----------

At the end of every scrub pass over the free-cell cache (1,024 scrub slots),
in the 11 cycles that follow it, the buffer adds the free cells it holds (cache, free lists, never-used cells
and the few in transit) to the cells charged to packets and subtracts 47,662.
A healthy store gives zero. A negative value is the number of cells lost, for
example to a broken chain or a lost cache word. The difference stays until the
next core reset because lost cells are not recovered. Note that the cells of
packets flushed after a failed link to the next packet stay charged, so the
audit counts them as accounted for and does not see them.

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Address
     - Name
     - Description
   * - 0x60
     - audit difference
     - Signed result of the last audit, sign-extended to 32 bits.
   * - 0x61
     - audit passes
     - Audits completed (16 bits).
   * - 0x62
     - audit failures
     - Audits whose difference was not zero (16 bits).


Command order
-------------

The SRAM controller executes one ordered stream of commands, and the commands
of each unit keep their own order in it. The command arbiter grants one bus
direction until that direction has had no request for 2 core cycles, or has
carried at least 32 words while the other direction waits. Urgent free-list
work goes first. A cell read is its data burst followed directly by its link
copies, and the read side holds up to two cell reads for the arbiter.

A source is granted at most every other cycle, except the consecutive words
of one cell from the write side. dequeue_ready comes at least 4 cycles after
dequeue_valid, packet_free_ready and link_write_ready are registered, and each
sender holds its valid until its ready.
