Ingress registers
=================

The ingress receiver answers host reads in region 1 (address bits 23:20 equal
to 1). Address bits 19:8 must be zero and bits 7:0 select the register. Every
read is answered one core_clk cycle after the request, and reads of unused
addresses in the region return zero. The only writable register is CONTROL,
and writes have no response.

All counters are 32 bits wide unless stated, wrap at their maximum, and are
cleared by a core reset. You read deltas by subtracting two readings. The
counters of link events (CRC, gap, length, retrain and alignment) do not count
while the receiver is held by the clock monitor or by a restart. Clock losses
are always counted. The counters are kept in a small RAM that one adder visits
a word a cycle, so a count lags its event by up to about 18 core cycles (host
reads pause the visits), and every counter reads zero right after a core
reset. ALIGN_FAILURES counts once per failed attempt.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 58

   * - Index
     - Name
     - Access
     - Content
   * - 0x00
     - STATUS
     - read
     - Link state, see below.
   * - 0x01
     - LANE_TAPS
     - read
     - DELAYF tap of lane k in bits 8k+6:8k (0 to 127, 25 ps a tap nominal).
   * - 0x02
     - LANE_SELECT
     - read
     - Bit offset of lane k in bits 8k+2:8k, the deskew and bit rotation chosen
       on the training words, or on the first frame where the lane order was
       left open (0 to 7).
   * - 0x03
     - CRC_ERRORS
     - read
     - Frames whose CRC-32 did not match, whatever their length.
   * - 0x04
     - TRUNCATED
     - read
     - Packets that the receiver ended early, with good low and fewer beats
       than their length, because of a clock loss, a restart or a lost packet
       end.
   * - 0x05
     - RETRAINS
     - read
     - Retrains started after 8 failures with no good frame between them.
   * - 0x06
     - CLOCK_LOSSES
     - read
     - Losses of the forwarded ingress clock.
   * - 0x07
     - PACKETS
     - read
     - Packets delivered with good high.
   * - 0x08
     - BYTES_LOW
     - read
     - Bits 31:0 of the 48-bit count of bytes in packets delivered with good
       high. Reading it latches bits 47:32 for BYTES_HIGH.
   * - 0x09
     - BYTES_HIGH
     - read
     - Bits 47:32 of the byte count, as latched by the last read of BYTES_LOW,
       in bits 15:0.
   * - 0x0A
     - LENGTH_ERRORS
     - read
     - Frames whose header length was below 64. They are read to their end and
       dropped.
   * - 0x0B
     - GAP_ERRORS
     - read
     - Gaps between frames that held a word other than a training word or the
       start of frame, counted once a gap.
   * - 0x0C
     - OVERFLOWS
     - read
     - Entries dropped because the packet FIFO was full. It stays zero in
       operation.
   * - 0x0D
     - ALIGN_FAILURES
     - read
     - Training attempts that were started again, because an eye was narrower
       than 8 taps, the lanes gave no consistent deskew, or the A/B words broke
       during the check.
   * - 0x0E
     - ORPHANS
     - read
     - FIFO data entries that arrived outside a packet and were discarded.
   * - 0x10
     - CONTROL
     - write
     - Bit 0 set restarts the link: the receiver is held, the edge clock and
       divider restart, and training runs again. Other bits are ignored.

STATUS
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Field
     - Meaning
   * - 0
     - locked
     - The link is framing packets in a known lane order. Reads zero while
       held is set, and while a quick realignment waits to settle an open
       lane order (phase 9).
   * - 7:4
     - phase
     - Training phase: 0 load, 1 settle, 2 measure, 3 evaluate, 4 step,
       5 centre load, 6 centre step, 7 align, 8 verify, 9 locked. Reads zero
       while held is set.
   * - 8
     - held
     - The clock monitor holds the receiver in reset.
   * - 9
     - clock_present
     - The forwarded clock is present and the edge clock runs.

The lock flag, the phase, LANE_TAPS and LANE_SELECT cross from rx_clk. The
last three are quasi-static, so while training runs a read can catch a value
in mid-change. Once locked is set they are stable until the next retrain or
restart, except that LANE_SELECT can change once in each lock, at the start of
frame that settles an open lane order (see Training and relock). While held is set,
rx_clk may be stopped and the rx_clk side is in reset, so locked and phase read
zero, and LANE_TAPS and LANE_SELECT keep the last values that crossed.

Training and relock
-------------------

After a restart, a clock loss or a retrain the receiver loads every DELAYF to
tap 0, then steps all four taps together from 0 to 127. At each tap it waits 9
rx_clk cycles and then checks for 257 cycles that each lane's nibble is the
complement of the one before, as the alternating A and B training words give.
A lane whose bit offset has moved since the previous tap, where it was also
clean, counts as not clean at the new tap. A lane without jitter therefore
shows its bit edges as single unclean taps, 80 taps apart nominally. For each
lane the receiver keeps the longest run of clean taps and the first tap that
was not clean. A run stops counting at 127, for taps so far below 25 ps that a
bit spans the whole sweep.

Each delay is moved to the centre of the eye that ends at the lane's first
unclean tap, with the longest run as the eye width, if that centre is at tap 0
or above. Otherwise it is moved to the centre of the longest run. The tap then
lies within one bit (80 taps nominal) of tap 0, so every lane samples its own
bit near the middle. Where the sweep holds only one edge of a lane, the
longest run is a cut eye and the centre can be off by up to about 8 taps.

Each lane's bit offset comes from the position of its A nibble. The lane that
arrives first is the reference, and the others are delayed by at most 4 bits
against it. The training pattern repeats every 8 bits, so a lane 4 bits after
the reference shows its A nibble where a lane 4 bits before it would. The
receiver orders such a pair in one of three ways.

* At every tap of the sweep where both lanes of the pair were clean and their
  A nibbles lay 1 to 3 bits apart, it notes which lane was later. All taps are
  equal during the sweep, so this is the order of arrival.
* Without such a tap, the lane whose centred tap is more than 24 taps above
  the other's is the later one, because both sample their bits near the middle.
* Otherwise the order stays open. The receiver takes the lowest-numbered lane
  as the reference and locks, because training words look the same in either
  order. It then watches the words ahead of framing in both orders. Where
  training words give way to a start of frame, the right order shows a
  training word and then the start of frame, while the other order shows a
  word that is neither, one word earlier. The receiver keeps or swaps the
  order there, before that start of frame is framed, so the frame is taken in
  the right order. Frame content can look like training words and a start of
  frame, so only two such places count: the first one after full training,
  if at least 32 training words in both orders come before the lock, and any
  one after at least 1,040 training words in both orders, more than a frame
  can hold. Under the interface the first one is the router's first frame
  after its idle words. A frame that passes its CRC settles the order too.

A retrain or a reset that keeps the taps takes the order last taken for such a
pair, and the order stays open. The link then frames packets and delivers
those that pass their CRC, but reads locked only once a frame has passed its
CRC in that order or 1,040 training words have passed, so that the next start
of frame settles it. If neither happens within the 4,096 cycles that the
attempt has for its check (see below), the next attempt takes the other order.
A frame that starts in a wrong order is therefore lost only before the link
reads locked. A retrain after a lock in which no frame passed its CRC takes
the other order too. Full training forgets the order and starts again from the
lowest-numbered lane.

Framing runs four words behind the training checks to leave time for the
swap. The deskewed words must alternate A and B for 64 cycles before framing
starts.

The sweep needs training words only on the link, so the router must send idle
words for at least 300 µs after its clock starts and after a restart. Full
training under traffic does not finish until the link carries an idle stretch
of that length.

A retrain keeps the taps, because it must work while frames flow. A failure is
a frame with a bad CRC, a gap between frames that holds a word other than a
training word or the start of frame, and each 34th such word of one gap (the
34th, the 68th and so on, so the eighth failure falls on the 238th). A good
frame clears the count, and the eighth failure starts the retrain in the next
cycle. The receiver then takes the deskew once every lane shows an A nibble
next to a B nibble and the lanes give the same deskew in two cycles running,
in two separate gaps between frames or for 8 cycles in one. It looks for these
pairs in the five newest nibbles of each lane, which hold the pair of a lane
almost a word later than the others in two cycles, so pairs of idle words
between frames are enough. A single gap is not, because frame data next to it
can form a pair of its own on one lane. It locks as soon as it has seen 4
exact pairs of training words (A then B, or B then A), and where a lane order
is open, once the order is settled as given above. Both must happen within
4,096 cycles (33 µs) of the deskew. Data can show a false pair, and a lane
then taken a word late still shows single training words by chance, so single
words are not counted. After 4 such attempts, or if no deskew is seen within
4,096 cycles, full training follows. The gaps between frames must therefore
hold pairs of idle words, which the payload limit of 1.6 Gb/s leaves on
average (2.6 idle words a frame at 65 bytes). While an attempt waits for its
order to settle, failures count as above, except the 34th words of a gap. In
the unit testbench the link is back in lock 2.0 µs after the eighth bad frame,
and 2.8 µs after a lane slips by one bit under full 64-byte traffic.

A core, PLL, board or host rx reset keeps the taps and takes the same quick
realignment. In the relock run of the unit testbench and its repeats with 24
seeds, the link is locked again 6.0 to 12.3 µs after the end of an rx reset
where no lane order is open or the order kept is right, and 39.6 to 46.9 µs
after it where the order kept is wrong, which costs one attempt.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - rx_clk cycles
     - Time
   * - Clock presence, 32 heartbeat changes of 16 cycles
     - 512
     - 4.1 µs
   * - Edge clock stop, divider reset, restart, hold (28 ref_clk)
     -
     - 1.1 µs
   * - Load taps
     - 10
     - 0.08 µs
   * - Sweep, 128 taps of 10 + 258 + 8 + 4 cycles (settle, measure, evaluate
       two cycles a lane, step)
     - 35,840
     - 286.7 µs
   * - Centre load (four cycles a lane) and 128 steps of 6 cycles
     - 18 + 768
     - 6.3 µs
   * - Align and verify (the A/B check from count 4, lock at count 68)
     - 18 + 68
     - 0.7 µs
   * - Total
     -
     - about 299 µs

Each counted step ends in the cycle after its count reaches a power of two,
and each centre step places its MOVE pulse in counts 3 and 4. A relock
therefore takes about 299 µs against the 1 ms limit, which leaves room for two
failed attempts. The unit testbench measures 295.7 µs from a host restart and
299.7 µs from the clock's return to the locked bit, so the idle stretch of
300 µs that the router must send leaves about 4 µs of margin.

Link conditions
---------------

The unit testbench restarts the link under each of these conditions and then
checks that 100 frames of mixed sizes arrive good. The clock edge comes the
given time after the start of each bit of a lane without skew, and each
lane's data is late by its skew. The transition zone is a random level,
centred on the lane's edge, at each change of a lane.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 34

   * - Clock edge in the bit
     - Lane skew (ps)
     - Zone (ps)
     - Taps found
   * - 1,000 ps (middle)
     - 0, 0, 0, 0
     - 300
     - 78, 78, 78, 78
   * - 500 ps
     - 0, 700, 3,300, 7,100
     - 300
     - 58, 32, 6, 14
   * - 500 ps
     - 0, 0, 0, 0
     - none
     - 58, 58, 58, 58
   * - 1,500 ps
     - 7,800, 5,000, 2,500, 0
     - 300
     - 30, 58, 78, 20
   * - 0 ps
     - 1,200, 7,800, 0, 3,900
     - 300
     - 70, 46, 38, 42
   * - 1,000 ps (middle)
     - 0, 700, 3,300, 7,100
     - 300
     - 78, 50, 30, 34

The DELAYF model of the unit testbench adds 50 ps ahead of its taps, which
makes these taps 2 lower than a model without that delay gives. The unit
testbench also runs lane 0 late by 7.5, 7.7 and 7.9 ns and early by 7.7 ns on
lanes without jitter, with the clock edge in the middle of the bit.

A second run of the unit testbench (``+lane_skew``) restarts the link 51 times
and passes 20 frames after each restart. It covers lane 0 late by 7.84 and
7.94 ns with lane 0 free of jitter and the others with 300 ps zones, and the
other way round, eyes of exactly 200 ps on every lane with no skew and with
lane 0 late by 7.8 ns, each at clock edges of 0 to 1,750 ps in steps of
250 ps, and lane 0 early by 7.9 ns and late by 7.975 and 7.99 ns on a link
without jitter.

A third run (``+lane_order``) covers lane pairs one word apart whose order
stays open, on links without jitter. Lane 3 is late by 7.975 to 7.985 ns and
the first frame's header and payload form a start of frame in the other
order. Lane 0 is late by 7.98 ns, and after a retrain the frames come one
idle word apart with CRCs that form a start of frame in the wrong order. A
frame holds training words and a start of frame in the other order, sent
first after lock and again after a retrain, and a retrain before the first
frame must take the other order. Every good frame that starts after the lock
must arrive, and LANE_SELECT must not change where the order was right.

A fourth run (``+relock``) resets the receiver with a 4.6 µs pulse of
ref_reset, which keeps the taps as a host rx reset does, on links without
jitter with the clock edge at the start of the bit. The reset follows a full
training before any frame, with lane 0 late by 7.975, 7.978, 7.981, 7.983,
7.984 and 7.985 ns, by 6.0 ns and not at all. From the end of the reset, 160
frames of 64 to 363 bytes go to eight terminals two to four idle words apart,
and further apart where the payload would pass 1.6 Gb/s and its burst of
2,100 bytes. With lane 0 late by 7.98 ns, the run also resets the receiver in
mid-traffic once the first frames have settled the lane order, and then starts
a retrain with eight bad frames. The link must lock within 267 µs of the end
of the reset, or within 4 × 8,192 rx_clk cycles of the eighth bad frame. Every
good frame that starts after the lock must arrive, no frame may fail its CRC
after the lock, and LANE_SELECT must end in the right order, with lanes 1 to 3
as the reference and lane 0 later by its skew in whole bits.
