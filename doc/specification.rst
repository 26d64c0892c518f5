=========================
gigue-hqos specification
=========================

gigue-hqos is the hierarchical QoS scheduler of a LEO broadband payload. It
runs on one LFE5U-85F-8BG381. Packets arrive from the on-board router on a
four-lane LVDS link, are classed by their DiffServ code point, and are stored
in two external synchronous SRAMs as chains of 64-byte cells. Two engine
groups, each serving four of the eight downlink beams, pick each beam's
packets through its tree of beam, group, terminal and class, and eight
framers send them to the beam modulators, each on its own LVDS link with a
credit return. A terminal, a group, or a list of up to 64 terminals can move
to another beam's tree while traffic flows, with no packet lost, duplicated
or reordered within a queue.

Every single upset in protected state is masked. Control logic is
triplicated with voters, on-chip RAMs carry SECDED and are scrubbed, and the
SRAM words carry check bits over their data, address and allocation tag.

The ports and pins are in the gigue-hqos interface under Ports, and the
registers under its Registers section.


Design
======

The units and their clocks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Unit
     - Clock
     - Role
   * - Ingress receiver and classifier
     - rx_clk, core_clk
     - Aligns the four lanes, frames packets, checks CRC-32, reads the DSCP
       and packs 64-bit words for the core.
   * - Buffer manager and SRAM controller
     - core_clk, sram_clk
     - Admits packets, allocates cells, writes and reads the SRAM, keeps
       the per-beam cell charge and the free cells.
   * - Remap engine and enqueue dispatcher
     - core_clk
     - Owns the terminal map, hands finished packets to the engines and
       runs terminal and group moves.
   * - Engine group (2)
     - core_clk
     - Keeps the queues and trees of four beams and decides each beam's
       dequeues, with one triplicated sequencer for the four.
   * - Beam framer with credits (8)
     - tx_clk
     - Frames each packet from its FIFO and sends it when the modulator's
       credits cover it.
   * - RAM scrubber and error log
     - core_clk
     - Paces scrub slots in every on-chip SECDED RAM and logs errors.
   * - Per-terminal statistics
     - core_clk
     - Counts packets and bytes per global terminal ID.
   * - Host registers, SPI and monitors
     - spi_sck, core_clk
     - Register file, DSCP table, alarm and clock monitors.

Engine group 0 serves beams 0 to 3 and engine group 1 serves beams 4 to 7.
Each beam keeps its own ports and makes exactly the decisions given under
`Scheduling`_, as it would with an engine of its own. Only the cycle in which
a beam's operation runs depends on the other beams of its group. This
document calls the part of a group that serves beam b the engine of beam b.

Normal operation
----------------

A packet is handled in these steps.

1. The receiver finds the start of a frame, reads the header (global
   terminal ID and length), and sends the packet to the core as 64-bit
   beats with its class. The class comes from the packet's DSCP through a
   64-entry table.
2. At the first beat the buffer's write side looks the terminal up in the
   terminal map to learn its beam, and admits or drops the packet by that
   beam's cell charge. An admitted packet gets all its cells at once, and
   its data words are written to the SRAM as they arrive.
3. When the frame ends with a good CRC, the write side passes the packet's
   descriptor to the dispatcher once the last cell write has entered the
   SRAM controller's ordered command stream. A packet with a bad CRC has its
   cells freed.
4. The dispatcher looks the terminal up again and hands the packet to the
   engine of the beam that owns the terminal now, as an enqueue on
   (slot, class). If the queue was not empty, the engine writes the old
   tail cell's link to point at the new packet.
5. The engine decides dequeues at the beam's rate. It only decides when the
   beam's token bucket is not negative and the framer FIFO has room for the
   whole packet, and it reserves that room with the decision.
6. The buffer's read side reads the packet's cells and writes its words into
   the beam's framer FIFO. It returns the queue's next head to the engine
   when the queue holds more packets.
7. The framer sends the packet once the modulator's credits cover its length,
   then frees its FIFO room and counts it as completed.

Every packet of a queue goes through the same engine, buffer stream and
framer FIFO, so a queue's packets leave in the order they arrived.


Sizes and units
===============

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Item
     - Value
     - Width or range
   * - Beams
     - 8
     - beam 0 to 7, 3 bits
   * - Groups per beam
     - 16
     - 4 bits
   * - Terminal slots per beam
     - 256
     - 8 bits
   * - Classes per terminal
     - 4
     - 2 bits
   * - Queues per beam, indexed {slot, class}
     - 1,024
     - 10 bits
   * - Global terminal IDs
     - 2,048
     - 11 bits
   * - Packet length
     - 64 to 2,047 bytes
     - 11 bits
   * - Cells
     - 47,662
     - index 0 to 47,661, 16 bits
   * - Cell allocation tag
     - 16 values
     - 4 bits
   * - Core clock
     - 90 MHz
     -

Lengths and rates count packet bytes only, never framing. Rates use decimal
prefixes (1 Mb/s is 10\ :sup:`6` bit/s), and memory sizes use binary ones
(4 KB is 4,096 bytes). A cycle is a core_clk cycle unless another clock is
named. Bit 0 is the least significant bit of a field, and multi-byte fields
on every link are sent low byte first.


Clocks and resets
=================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 36 30

   * - Clock
     - Frequency
     - Source
     - Used by
   * - ref_clk
     - 25 MHz
     - oscillator on the LRC_GPLL0 input
     - PLLs, power-on reset, clock monitors, credit counting
   * - core_clk
     - 90 MHz
     - PLL_SYS (LRC PLL) CLKOP, VCO 450 MHz
     - engines, remap, buffer manager, classifier back end, scrubber,
       statistics, registers
   * - tx_eclk
     - 150 MHz
     - PLL_SYS CLKOS through ECLKSYNCB in banks 2 and 3
     - ODDRX2F
   * - tx_clk
     - 75 MHz
     - CLKDIVF divide by 2 of tx_eclk
     - framers
   * - sram_clk
     - 133.33 MHz
     - PLL_SRAM CLKOP, VCO 533.33 MHz
     - SRAM controller and every SRAM I/O-cell register
   * - sram_fwd_clk
     - 133.33 MHz, shifted
     - PLL_SRAM CLKOS
     - the two SRAM clock pins through ODDRX1F
   * - rx_eclk
     - 250 MHz
     - ingress clock pair through ECLKSYNCB
     - IDDRX2F
   * - rx_clk
     - 125 MHz
     - CLKDIVF divide by 2 of rx_eclk
     - deserializer and link framing
   * - spi_sck
     - 25 MHz at most
     - host
     - SPI shift register

The ingress clock drives its edge clock directly, with no PLL, so its relock
time is set by logic. Every port of a framer is on tx_clk and every port of
the deserializer on rx_clk, the divided clocks that stay in phase with their
edge clocks. The phase of sram_fwd_clk comes from the SRAM timing budget,
whose SRAM figures are assumed datasheet values.

Resets
------

The table gives each reset, what asserts it, and what it does when it is
asserted alone. How each reset is generated and synchronized is in the clock
and reset plan.

.. list-table::
   :header-rows: 1
   :widths: 12 12 24 52

   * - Reset
     - Clock
     - Asserted by
     - Effect
   * - por
     - ref_clk
     - end of configuration, held until both PLLs lock
     - Resets every domain, the configuration registers and the credit
       counts. It is the only reset of the credit counts.
   * - board
     - ref_clk
     - reset_n low
     - As por, except that the credit counts are kept.
   * - pll
     - ref_clk
     - PLL_SYS or PLL_SRAM losing lock at run time
     - Asserts the alarm and holds every domain except credit counting
       until lock returns, then acts as a core reset. Configuration is kept.
   * - core
     - core_clk
     - por, pll, host soft reset
     - Empties every queue and the buffer, clears the scheduling state,
       abandons a move in progress and asserts the sram reset and every tx
       flush. Configuration written by the host is kept.
   * - sram
     - sram_clk
     - core
     - Stops the SRAM controller and deselects both SRAMs, as the clock and
       reset plan gives under Resets. It is never asserted alone.
   * - rx
     - rx_clk
     - ingress clock loss, host
     - Drops the packet being received and frees its cells, restarts the
       edge clock and divider, keeps the lane delays and realigns the words
       and lanes on the training words between frames, as a retrain does.
       Lane centring runs again only if that realignment fails. Scheduler
       state is untouched.
   * - tx b
     - tx_clk
     - host
     - Mutes the rest of the frame being sent, which still runs its full
       length, so its FIFO words are read once. The frame counts as aborted
       and completed when its check sequence would have ended, and it is
       charged as a cut frame (see below). No packet starts while the reset
       is asserted, and the other packets stay in the FIFO.
   * - tx b flush
     - tx_clk
     - core
     - Empties the FIFO, resets the output gearing and cuts the frame being
       sent, which is charged as a cut frame (see below). The link then
       stays idle for 4,096 + 8 nibbles (54.7 µs).
   * - spi
     - spi_sck
     - spi_cs_n high
     - Clears the shift state.

The scheduling state cleared by a core reset is every queue record, packet
and byte count, deficit, token count, active bitmap, round-robin pointer,
current terminal and class, cell charge, terminal cell count, dequeue count
and completed count, the free cells, the hold queue and the statistics. Token
counts restart at zero. The configuration that a core reset keeps is every
register and RAM field that the host writes (rates, bursts, quanta, parent
groups, terminal map, DSCP table, reserves and maximums), so a PLL relock
needs no reprogramming. A move in progress is abandoned. Terminals whose map
has switched stay on their target, the others stay on their source, and the
unused target slots are released.

The byte balance of each framer (see `Credit protocol`_) is made of the
toggle count on ref_clk and the bytes sent on tx_clk. Neither is cleared by a
run-time reset, so the balance stays in step with the modulator's buffer. It
always equals 64 × (initial credits + toggles) minus the bytes that the
modulator took for the frames it decoded.

A modulator decodes the length field of a cut frame from the pins with every
nibble after the cut read as zero, and takes the result if it lies from 64 to
2,047 (interface, Credit returns). The framer charges a cut frame exactly
that. The header nibbles go out as 5, 5, 5, D, then L bits 3:0, 7:4 and 10:8,
then 0. A frame of length L cut with n of its header nibbles on the pins is
charged as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Header nibbles on the pins
     - Charge
   * - 0 to 5
     - 0
   * - 6
     - L mod 256 if that is 64 or more, otherwise 0
   * - 7 or 8
     - L

A tx reset mutes the nibble of its first tx_clk cycle and every later one, so
the pins hold the nibbles sent before that cycle. A flush also resets the
output gearing, which loses the three nibbles in flight, so the pins end four
nibbles before the nibble of the flush's first cycle. A frame is charged in
full if a flush cuts it from payload nibble 2 on, counting the payload's
nibbles from 0. When a flush follows a tx
reset in the same frame within three tx_clk cycles, it cuts the frame earlier
at the pins, and the smaller charge holds.

The framer charges L when a frame starts. For a cut frame it gives back the
difference (L, or L minus L mod 256) to the balance and takes it off
BYTES_SENT in one job, once the frame has passed payload nibble 1 or the
flush has started.

No port takes a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - When it takes the first transfer
   * - Ingress link
     - The first start-of-frame word after the receiver reports alignment
       and the core units behind it have left reset and finished clearing
       their RAMs. A frame that began earlier is ignored whole and is not
       counted.
   * - SPI
     - Every transfer that starts with spi_cs_n falling. An access to a
       unit that is in reset is not taken. A write is discarded, and a read
       ends as a read time-out, as the SPI framing in the interface document
       states.
   * - Beam link
     - Once a tx reset ends and the muted frame and its gap are over, the
       framer starts the next whole packet of its FIFO as soon as the byte
       balance covers it.
   * - Credit input
     - Always. Toggles are counted through every reset except por.
   * - SRAM bus
     - The controller sends no command until the sram reset ends.

Inside the core, every unit keeps its input ready signals low while it is in
reset and while it clears its RAMs after a reset.


Formats
=======

Ingress link
------------

The ingress link has four LVDS data lanes and a forwarded clock. The clock
pair carries 250 MHz DDR, so each lane runs at 500 Mb/s. IDDRX2F gives four
bits per lane per rx_clk cycle, and the receiver builds one 16-bit word per
rx_clk cycle. Lane k carries word bits [4k+3:4k], with bit 4k first on the
wire.

Between frames the router sends training words, alternating A (16'h1248) and
B (16'hEDB7). Each lane's nibble in A has one bit that differs from the
other three, so the bit rotation of a lane is unique, and the A/B alternation,
with the lane order seen during the tap sweep and on the first start of frame,
resolves lane skew below one word. At least one idle word is sent
between frames.

A frame is made of these words.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Words
     - Content
   * - Start of frame
     - 1
     - 16'hD5FB
   * - Header
     - 2
     - the 32-bit value {terminal[10:0], length[10:0], 10'b0}, low byte
       first
   * - Payload
     - ceil(L/2)
     - L bytes, then one zero pad byte if L is odd
   * - CRC
     - 2
     - CRC-32 over header, payload and pad, low byte first

Bytes are packed low byte first in each word (byte 0 in bits 7:0). The CRC is
the IEEE 802.3 CRC-32 (reflected, initial value all ones, final inversion),
and its value is sent low byte first. A frame with terminal 5, length 64 and
payload bytes 0, 1, ..., 63 is sent as 16'hD5FB, 16'h0000, 16'h00A1, 32
payload words (16'h0100, 16'h0302 and so on), 16'hCF97 and 16'hF7B1 (CRC
32'hF7B1CF97).

The class of a packet comes from its DSCP. For IPv4 (payload byte 0 bits 7:4
equal to 4) the DSCP is byte 1 bits 7:2. For IPv6 (version 6) it is
{byte 0 bits 3:0, byte 1 bits 7:6}. For any other version the DSCP is 0. The
DSCP indexes a 64-entry table of 2-bit classes in the host register file.

After 8 consecutive frames with a bad CRC the receiver starts a retrain.

SRAM word
---------

An SRAM word is 72 bits, 64 data bits and 8 check bits. SRAM 0 holds word bits
35:0 and SRAM 1 holds bits 71:36. Bits 63:0 are data and bits 71:64 are the
check bits.

The check bits are a Hsiao SECDED code over the 87-bit message
{tag[3:0], address[18:0], data[63:0]}, with data in message bits 63:0, the
word address in bits 82:64 and the cell's allocation tag in bits 86:83.
Column n of the parity matrix is the n-th 8-bit value of odd weight three or
more, in ascending order. Only data and check bits are stored. The reader
supplies the address it read and the tag from the pointer it followed. A
syndrome equal to a data column is corrected, a syndrome of weight one is a
check-bit error, and any other non-zero syndrome, including one equal to an
address or tag column, is uncorrectable. A word read at the wrong address or
left over from an earlier use of its cell therefore fails its check.

Cell slot
---------

A cell holds 64 bytes in a slot of 11 SRAM words.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Offset
     - Content
   * - 0 to 7
     - data words, bytes 8w to 8w+7 of the cell in word w, low byte in bits
       7:0
   * - 8, 9, 10
     - link word copies 1, 2 and 3

The slot of cell index i starts at word address 11 × i. The last slot ends at
address 524,281, and words 524,282 to 524,287 are not used. Only the occupied
data words of a part-filled cell are written and read.

A cell pointer is {tag[3:0], index[15:0]} (20 bits). The tag is incremented,
modulo 16, each time the cell is handed out.

Link word
---------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 19:0
     - own
     - pointer of the cell that holds this link
   * - 39:20
     - next
     - pointer of the next cell
   * - 50:40
     - next_length
     - length of the next packet, when next starts a packet
   * - 51
     - next_starts_packet
     - next is the first cell of the queue's next packet
   * - 52
     - next_valid
     - next is meaningful
   * - 63:53
     - reserved
     - written as zero

Links between the cells of one packet are written by the write side when the
packet is stored. The link of a packet's last cell is written by the engine
when the next packet of the same queue is enqueued (old tail to new head,
with the new packet's length). The write side does not write the last cell's
link, so until the engine writes it the slot holds a link from an earlier
use, which fails its check because of the tag. A link write always writes
all three copies.

A link is read as follows.

1. Copies 1 and 2 are read. If both decode (clean or corrected) to the same
   value and its own field equals the pointer that was followed, that value
   is used.
2. Otherwise copy 3 is read, and the value that two decoded copies agree on
   is used.
3. If no two copies agree, the link read is retried once over all three
   copies.
4. If the retry fails too, the link is a double error. It is logged with its
   address and handled as described in `Errors`_.

Reading copy 3 when copies 1 and 2 disagree covers a link write whose half in
one SRAM was lost. The stale half can pass SECDED as a correction, but it
cannot agree with a copy written correctly.

Beam link
---------

Each beam link has one LVDS data pair and a forwarded clock pair. ODDRX2F
sends 4 bits per tx_clk cycle (300 Mb/s), low nibble of each byte first and
bit 0 of each nibble first. The forwarded clock is the 75 MHz word clock, with
its rising edge at the start of each nibble.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Field
     - Bytes
     - Content
   * - Preamble
     - 1
     - 8'h55
   * - Start of frame
     - 1
     - 8'hD5
   * - Length
     - 2
     - L, low byte first
   * - Payload
     - L
     - packet bytes
   * - CRC
     - 4
     - CRC-32 (as on the ingress link) over length and payload, low byte
       first
   * - Idle
     - 4 or more
     - 8'h00

A frame has 12 bytes of framing. The example packet above is sent on a beam
link with CRC 32'hB47F7CC6.

Credit protocol
---------------

One credit is 64 bytes of packet bytes. Framing bytes do not count. The
modulator returns credits on its beam_credit input as level toggles, one
toggle per 64 cumulative packet bytes freed from its buffer, at most 390,625
toggles per second at 200 Mb/s. Toggles are counted on ref_clk in a 16-bit
Gray count held in three copies, and ref_clk takes at least 64 samples
between two toggles.

Each framer keeps its credit accounting in a counter store on
tx_clk, which it updates one job at a time. Every second job compares the
toggle count with the toggles applied, and on a difference one job adds 1 to
the toggles applied and 64 to the byte balance. A packet of L bytes starts
only if the balance is not negative and at least L, and then one job
subtracts L from the balance and adds L to the bytes sent, so remainders
carry over. A write of the initial credits adds 64 × (new − old) to the
balance in the same job. At every job boundary the balance equals
64 × (initial credits + toggles applied) − bytes sent. The initial credits
are programmable from 0 to 65,535, with a default of 64 (4 KB).

The balance is kept as a signed 23-bit value. It never exceeds
64 × 65,535 bytes, because the modulator returns credits only for bytes it
was sent. A packet starts only on a balance that covers it, so at most
64 × 65,535 bytes ever wait for their credits, and the balance falls no lower
than −64 × 65,535 bytes. It gets there only when you lower the initial
credits from 65,535 to 0 with the modulator's buffer full. Both ends fit, so
every value of INITIAL_CREDITS can be used. CREDITS_RECEIVED and
BYTES_SENT wrap at 16 and 22 bits, so from the registers the equation above
holds modulo 2\ :sup:`22`.


Buffer
======

Cells and allocation
--------------------

After a core reset, cells are handed out from a never-used counter. Freed
cells go to an on-chip free-cell cache, which spills to and refills from a
free list linked through SRAM link words. It spills and refills in batches
with hysteresis, so the free list costs SRAM bandwidth only in transients.
The SRAM controller takes commands as cell bursts and executes them in the
order it receives them.

A packet is admitted at its first beat, when its length and so its cell count
n = ceil(L/64) are known. An admitted packet is given all n cells, so it can
always be stored. If the frame then fails its CRC or is cut short, its cells
are freed.

Per-beam cell charge
--------------------

The buffer keeps a cell charge per beam, which counts the cells held by that
beam's packets from admission until they are freed. The beam of a packet is the one
the terminal map gives at the packet's first beat. A packet of n cells for
beam b is admitted only if all of these hold:

* free cells ≥ n,
* charge[b] + n ≤ maximum[b],
* charge[b] + n ≤ reserve[b], or
  shared_used + (n − max(0, reserve[b] − charge[b])) ≤ shared_limit,

where shared_used = Σ\ :sub:`b` max(0, charge[b] − reserve[b]) and
shared_limit = 47,662 − Σ\ :sub:`b` reserve[b]. You can program the reserve
and the maximum of each beam. By default every reserve is 2,048 cells and
every maximum is 47,662, which gives a shared limit of 31,278 cells. A beam
can then hold at most 2,048 + 31,278 = 33,326 cells, and every other beam
keeps its own 2,048.

The charge rises by n at admission and falls by n when the packet's cells are
freed, after they have been read or when the packet is dropped. The charge
falls when the cells have been freed by a walk through the packet's links, and
this has no fixed bound. The
descriptor carries the beam charged. If the dispatcher finds the terminal on
another beam (because it moved after admission), it moves the charge to
that beam. A terminal move moves the terminal's cell count, which the engine
keeps per slot, from the source beam to the target. Charge moves are never
refused, so shared_used can exceed shared_limit for a while. Beams above
their reserve are then refused until it falls back.

A packet for a terminal that the map does not hold is dropped at admission
and counted.

Queues
------

Each queue record holds head and tail pointers, the head packet's length,
the packet count (16 bits), the byte count (22 bits) and the class deficit.
One queue can hold the whole store (47,662 packets and at most 3,050,368
bytes), so a queue never overflows and has no limit of its own. The beam's
maximum and reserve are what bound it.

Reading packets
---------------

The read side has one read context for each beam, and one that follows the
links of the packets that the dispatcher drops to free their cells. An idle
beam context takes its beam's next dequeue and reads the packet one cell at a
time. A cell read is the cell's data burst
followed by its link copies, and the next cell is read only when that link
has returned, because the link holds the next cell's address. The last cell's
link is read only with want_next. The context is idle again once its
packet's cells have been freed, which for the last cell is when its read has
entered the command stream, or with want_next when its link has returned. A
beam therefore has one packet being read at a time, and a packet of n cells
costs up to n link round trips before the beam's next dequeue is taken.

The cell reads of all contexts wait for the command arbiter in a queue of two.
While one read is being granted, the next is already prepared, so the reads of
different beams follow each other at the grant rate, and a context that waits
for its link does not hold up the others.


Scheduling
==========

The reference model and the RTL must agree on every decision bit for bit. All
arithmetic below is exact.

Beam shaper
-----------

The beam's token count is signed with 24 fractional bits and an integer range
of ±2\ :sup:`16` bytes (41 bits). The increment is 26 bits unsigned, in
bytes per cycle × 2\ :sup:`24`, and the burst is 16 bits in bytes (default
4,096). The bucket is updated at each service of the beam (see
`Engine groups`_), once every 4 cycles, and becomes
min(tokens + 4 × increment, burst << 24), minus (length << 24) if a decision
commits in that cycle. The increment is added and the sum capped before the
length is subtracted. A dequeue can be decided only when tokens ≥ 0. The test
uses the tokens as the beam's previous service left them, and a decision
commits only in its beam's service cycle. The average rate is that
of one increment per cycle. A write to BEAM_INCREMENT or BEAM_BURST takes
effect, cap included, after the beam's next service cycle, at most 4 cycles
after the write is captured. After a reset the bucket is 0 at the beam's
first service, up to 3 cycles later than the first cycle after the reset.
For 200 Mb/s the increment is
round(2\ :sup:`24` × 25 × 10\ :sup:`6` / (90 × 10\ :sup:`6`)) = 4,660,338,
which gives 200.00001 Mb/s. The largest increment gives 2.88 Gb/s.

The tokens are capped at the burst while a decision runs, so a BEAM_BURST
below 64 bytes can leave the beam below its rate.

FIFO room
---------

Each beam's framer FIFO holds 512 words of 64 data bits. A dequeue also needs
room for the whole packet. A packet of L bytes fills ceil(L/8) words for every
L from 64 to 2,047, so at most 256 words (for 2,041 to 2,047 bytes). The
framer's descriptor of the packet holds L div 8 (8 to 255), L mod 8 and the
drop flag, the first two side by side so that together they are the length. The engine decides only if ceil(length/8) words
are free, and it reserves them with the decision. The framer returns the words
it has consumed as a 16-bit Gray-coded running count on tx_clk, which the
engine synchronizes.

Every packet gives back exactly the room reserved for it, whether it is sent,
dropped for a data check failure or cut. A packet whose chain breaks inside it
(see `Errors`_) ends after the last cell that was read with one marker word,
a finish word marked drop. The low byte of a finish word marked drop gives the
reserved words that were never written, which for a marker is ceil(L/8) minus
the words written before it and minus the marker itself. It is zero for a
packet whose words were all written. The framer steps its write address over
those words and counts them in the packet's descriptor, which then equals the
descriptor of the whole packet, so it consumes them as it skips the packet.
When the beam is idle, both halves of the engine's FIFO_WORDS register are
equal.

Group committed rate
--------------------

A refresh epoch is 2,048 cycles. In each epoch a sequencer refreshes every
group once, setting its tokens to min(tokens + increment, burst << 16). Group
tokens are signed
with 16 fractional bits and 20 integer bits (37 bits). The increment is 28
bits (12 integer and 16 fractional bits) in bytes per epoch, and the burst is
20 bits in bytes. For 200 Mb/s the increment is 37,282,702 (568.89 bytes per
epoch). A group is committed when its tokens ≥ 0. Committed service subtracts
length << 16, and excess service leaves the tokens unchanged. A refresh and a
committed debit are never made in the same sequencer step, so each starts from
the tokens that the other left. The refresh caps at the burst, and the debit
is not capped. Each refresh is an event that the testbench can observe.

Group choice
------------

If any active group is committed, the engine takes the first committed active
group at or after the committed round-robin pointer (circularly over the 16
groups) and sets that pointer to group + 1. Otherwise it takes the first
active group at or after the excess pointer and sets the excess pointer to
group + 1.

Terminal choice
---------------

Within the chosen group, terminals share by deficit round robin. The group
keeps a current terminal (valid bit and slot) and a search pointer.

1. If there is no current terminal, the current terminal becomes the first
   active terminal of the group's child bitmap at or after the pointer, and
   its deficit grows by its effective quantum.
2. The class is chosen (below), which gives the length L.
3. If deficit ≥ L, the packet is sent and deficit falls by L.
4. Otherwise the pointer becomes current + 1, the current terminal is
   cleared, the next terminal is picked as in step 1, and the packet is sent
   from it. That always succeeds because the quantum is at least 2,048,
   above every length.
5. After a send, the turn ends only if the terminal holds no packets in any
   class. Its deficit then becomes 0, the pointer becomes current + 1 and
   the current terminal is cleared. A queue that waits for its link return
   holds packets, so a terminal whose only queue waits stays current.

None of these steps changes state unless the packet is sent, so a decision
stopped by FIFO room changes nothing.

A current terminal that holds packets but is not active waits for a link
return. It keeps its turn and its deficit, and its group is not active
meanwhile, even when other terminals of the group are active, so the beam's
decisions go to other groups. Once the link returns, the terminal goes on
from step 2. A terminal with one queue waits after every send, so keeping
the turn is what keeps the byte shares of the quanta when decisions come
faster than link returns.

A failed link return that flushes the last packets of a terminal sets its
deficit to 0. If the terminal is current, its turn ends, the pointer becomes
current + 1 and the group is active again when another of its terminals is.

The effective quantum is max(quantum, 2,048), with a 16-bit quantum in bytes
and a 17-bit deficit. When a quantum is added in step 1, the sum saturates at
2\ :sup:`17` − 1 = 131,071. A move carries the deficit exactly, and a
terminal moved in the middle of its turn gets a quantum again when the target
picks it, so two such moves in a row would otherwise pass 17 bits.

Class choice
------------

Class 0 is strict priority. If it is eligible it is chosen, and the class
deficits are not touched. Otherwise classes 1 to 3 share by deficit round
robin with a quantum per terminal and class, under the same rules as
terminals. The terminal keeps a current class (valid bit and class) and the
class deficit is held in the queue record. The effective quantum is
max(quantum, 2,048), and adding it saturates at 131,071 as for terminals. A
class turn ends, with the class deficit set to 0, when its queue empties by
a send or a flush. While the current class waits for its link return, it
keeps its turn and its deficit, and classes 1 to 3 of that terminal are held
back, so only class 0 can be sent from the terminal until the link returns.
After class 3 the pointer becomes 1, and a pointer of 0 counts as 1. Apart
from a flush, class state changes only when a packet is actually sent from
that terminal. A tentative choice for a terminal that then fails its
deficit test changes nothing.

Eligibility and sequence numbers
--------------------------------

A queue is eligible when its packet count is above zero, its head is known
(not waiting for a link return) and its terminal is not held by a move. A
terminal is active, and set in its group's child bitmap, when class 0 is
eligible, when its current class is eligible, or when it has no current
class and one of classes 1 to 3 is eligible. A group is active when it has
an active terminal and its current terminal does not wait (see `Terminal
choice`_). The bitmaps are updated bottom up on every change.

A dequeue from a queue that still holds packets afterwards sets want_next.
The queue is then not eligible until the read side returns the next head and
its length.

Each beam counts its dequeues in a 16-bit count that wraps and is 0 after
a core reset. A dequeue increments the count and takes the new value as its
sequence number, so the first dequeue after a core reset is number 1. The
framer reports a 16-bit Gray-coded running count of completed packets (sent,
dropped for a data check failure, or aborted by a tx reset), which is also 0
after a core reset. Packets complete in sequence order, so the packet with
number s is complete when (completed − s) mod 2\ :sup:`16` < 2\ :sup:`15`.


Engine groups
=============

Service order
-------------

Each engine group has one sequencer, held as three kept instances (copy_a,
copy_b, copy_c) in three regions, which runs one operation at a time for its
four beams. A phase counts the cycles modulo 4, and beam b is served in the
cycles in which the phase equals b mod 4. The phase is 0 in the first cycle
after any reset.

When several operations are ready, the sequencer takes them in this order:

1. a host read of a RAM field, in a cycle in which that RAM is free,
2. the refresh burst,
3. link returns,
4. host writes of group and terminal fields,
5. the scrub slot,
6. held enqueues,
7. the decision of the beam in phase.

Each beam holds one enqueue. enqueue_ready[b] is high when the RAM clear
after reset has ended, beam b holds no enqueue, no link write is waiting,
beam b's decision is not running, and it is not the case that a decision is
wanted and it is beam b's turn. A held enqueue is applied before beam b's
next decision.

The group active, committed and failed bits and the flush count are posted
by the operation that changes them, and they reach the beam's context within
3 cycles, before the beam's next decision.

State and RAMs
--------------

The state of each beam that the sequencer reads back (shaper tokens,
sequence number, issued words, group active, committed and failed flags,
round-robin pointers and scrub index) is held in a 4-word LUT RAM context in
each copy, one word per beam, and the three copies' words are voted on every
read. Working records are held per copy, as `Triplicated logic`_ describes.

The queue RAM holds the 4,096 records of the four beams at the 12-bit address
{beam, slot, class}, and its SECDED code covers that whole address. The
terminal, group and bitmap RAMs are banked by beam, with the beam in the
upper address bits, and each RAM has one SECDED decoder and one write-port
voter.


Remap
=====

Requests
--------

You can move one terminal, one group with its terminals, or a list of up to
64 terminals, and you give each a target beam and a target parent group. The
target's free slots are checked and reserved for the whole request first. A
request that does not fit is refused whole, which is how a move into a full
beam is refused. A request that names a terminal twice or a terminal that the
map does not hold is refused too. Requests are carried out one at a time, in
the order they are written. A move whose target beam is its source beam
follows the same steps.

Moving one terminal
-------------------

A terminal T moves in these steps.

1. The dispatcher starts holding new enqueues for T in its hold queue and
   sends a fence to the source engine through the same ordered enqueue
   channel, so every enqueue handed over earlier is applied first.
2. The source engine removes T from its tree and clears the active bits
   bottom up.
3. It waits until no dequeue of T's queues is in flight and the buffer has
   acknowledged every link write it sent for them.
4. It exports T's queue records, terminal node and cell count, and the
   packet that T must wait for (a beam and a sequence number). That packet
   is T's last dequeued packet on the source beam if it is not yet
   complete. Otherwise, if T is still awaiting a packet from an earlier
   move, it is that packet. Otherwise the export names no packet.
5. The target engine imports them into the reserved slot, the cell count
   moves from the source beam's charge to the target's, and the map
   switches.
6. The dispatcher releases every held enqueue to the target at once, ahead of
   any later enqueue for T. The target takes enqueues for T straight away.
7. If the export names a packet, the target keeps T "awaiting", with its
   active bits clear, until the completed count of that packet's beam shows
   it complete. T's packets then leave the target in queue order behind
   those that left the earlier beams.

The next terminal's step 1 starts as soon as the previous terminal is
imported, so the waits of step 7 overlap. A request completes when every
terminal is imported and the map has switched.

T's last packet is outstanding when 1 ≤ (s − completed) mod 2\ :sup:`16` ≤
(count − completed) mod 2\ :sup:`16`, with the source's dequeue count and
completed count at export. At most 64 packets of a beam are outstanding,
because each reserves at least 8 of the 512 FIFO words, so the numbers
compared in step 7 are always far closer than 2\ :sup:`15`. Exporting the
number of a packet that is already complete would not be safe. For a
terminal idle for 2\ :sup:`15` packets (83.9 ms at 390,625 packets/s) it
would look unfinished and hold T for up to that long again.

A group move carries the group's tokens and its refresh epoch, so the group is
refreshed exactly once per epoch across the move. Every engine counts epochs
from the same core reset, so epochs line up across beams.

Waits in an engine group
------------------------

One sequencer serves the four beams of a group, so no operation may wait
inside it for an event that another operation delivers. The wait of step 3
and the wait of step 7 are therefore pending records per beam, held in voted
state and tested at every operation boundary. The fence and import operations
end at once, and the export and release steps start only when their condition
holds. Meanwhile the sequencer goes on applying link returns and serving the
other beams, so a credit-stalled source beam does not stop the other beams
of its group.

Each beam keeps two running counts of its link writes, those issued
(including one still waiting in the engine's output register) and those
acknowledged. The fence stores its own beam's issued count, and the export
waits until that beam's acknowledged count reaches it, compared as serial
numbers.

A move whose source and target beams are in one group goes through the same
export, import and enqueue channels as a move between groups, as two
operations of the one sequencer. The wait of step 7 compares the awaited
packet with the completed count of the source beam, which counts a packet
only after the read side has taken its dequeue.

Time bound
----------

A request's time is the slot reservation plus, for each terminal in turn,
steps 1 to 6. Step 3 is the only step that waits on other traffic. A dequeue
in flight finishes when the read side has read the packet and, with
want_next, returned the next head. Its FIFO room was reserved, so this never
waits for credits.

The worst case is estimated as follows. In steady state the reads ahead of
T's last dequeue are those decided just before it, about one packet per
beam. For 2,047-byte packets that is 8 × 320 = 2,560 SRAM words. Ingress
writes of 2,047-byte packets at 1.6 Gb/s take 34.4 M of the 133.33 M words
per second, so the reads take 2,560 / 98.9 M = 25.9 µs. Once, when every
beam has just filled its FIFO room, the stream can hold 56 packets of 65
bytes per beam (504 data words and 224 link reads), 8 × 728 = 5,824 words,
which take 5,824 / (133.33 M − 46.2 M) = 66.8 µs. With about 50 cycles (0.56 µs) per terminal for the other steps, a
64-terminal request takes at most 66.8 µs + 64 × (25.9 + 0.56) µs = 1.76 ms,
inside the 2 ms limit, and usually far less. For this bound to hold, the
read side must serve dequeues in arrival order and the SRAM controller must
give reads every word that the writes leave.

With credits flowing, each moved terminal's awaiting state ends within one
source FIFO drain after export, 163.84 µs for 4 KB at 200 Mb/s.

A credit-stalled source beam does not delay the request, because its
dequeues in flight still finish. It delays only the first dequeue of each
moved terminal on its target, until the source has sent (or a tx reset has
aborted) the awaited packet. Other beams are not delayed. The hold queue does
not grow during the stall, because held enqueues are released at import.
The moved terminals' packets collect in their target queues meanwhile and are
charged to the target beam.

Model checking
--------------

The move protocol is model-checked in Murphi, and you run every model with
make model. The message model covers the dispatcher with its hold queue, the
remap sequencer, the source and target engines, their SRAM command queues,
the controller's ordered stream, link writes, acknowledgements, link returns
and each beam's framer FIFO with its completed count. The sequencer model
follows one engine cycle by cycle, and in its shared runs one sequencer
serves the source and the target beam of a move, with a resident terminal on
the target beam. The models check ownership, backlog, loss, order at the beam
links, stale link reads, the hold window, deadlock and liveness, as the run
record (Remap model runs, What is checked) lists.

The base runs use the smallest size at which the collisions meet, and the
deep runs add a packet per terminal and a pipe stage. With one of the
protocol's rules taken out, a run fails with a named error in 4 to 35 steps.
There are 15 such runs, and each counterexample is kept as a directed test
case.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Run
     - Size
     - States
   * - messages
     - 2 beams, 2 terminals, 2 packets each, 2 moves
     - 73,318
   * - messages_deep
     - as messages, 3 packets, hold queue of 3
     - 2,019,697
   * - messages_chained
     - 3 beams, 1 terminal moved twice, 3 packets
     - 11,151
   * - sequencer
     - 2 terminals, 2 packets each, 3 pipe stages
     - 65,768
   * - sequencer_deep
     - 3 packets, 4 pipe stages
     - 1,941,304
   * - sequencer_shared
     - 2 beams of one group, 3 terminal rows, 2 packets each
     - 161,991
   * - sequencer_shared_deep
     - as sequencer_shared, 3 packets, 4 pipe stages
     - 429,007

All seven pass. The slowest, sequencer_deep, took 74 to 140 s on a shared
machine, inside the limit of 300 s a run.

The models check the protocol as planned, not the RTL. They leave out
classes, multi-cell packets, SECDED, tags and link copies, sequence-number
wrap, tokens, deficits, group moves, slot reservation, the cell charge and
time, so the 2 ms bound is not checked. The shared runs have two of a
group's four beams, any eligible step may start in a cycle, and the group's
round robin and host slot are not modelled. Remap model runs, What the models
leave out, gives the full list.


Protection
==========

Triplicated logic
-----------------

The triplicated set is the control of both engine groups, of the remap
engine and dispatcher, of the buffer manager and SRAM controller, of the
receiver's alignment, deskew and framing (on rx_clk), of every framer, of the
scrubber and error log, and the host register file with the DSCP table.
Synchronizer chains that carry protected control are triplicated and voted
after synchronization.

Each triplicated block is three instances (copy_a, copy_b, copy_c) of one
copy module, kept through synthesis, and the three copies are placed in
three separate regions of the device. Each copy votes only its feedback
state, which is the state it reads back to compute its next state (sequencer
steps, per-beam registers, pointers, counters and pending flags). It receives
that state from all three copies, votes it and computes its next state from
the voted value, so an upset copy is rewritten on the next edge.

Working registers are loaded at the start of each operation, from a RAM read
or from the operation's arguments and voted state, and no copy reads them
back into its feedback state except through the values it writes out. They
are held per copy and not voted. Each copy computes its RAM write data, its
outputs and its next feedback state from its own working registers, and
these are voted at the RAM write ports, at the block's outputs and in the
feedback vote. An upset in a working register therefore changes only one
copy's port values, which the port voter outvotes, and the register is
overwritten at the next load. No copy reads another except through a voter.

Every address and enable of a single RAM, for reads, writes and scrubs, and
every command to a single resource is driven through a voter of the three
copies or computed only from voted feedback state, and not from one copy's
working register, because a wrong address in one copy would make all
three copies read the same wrong word and agree on it.

In the single-upset campaign an upset in a feedback register counts as
corrected at the next edge, and an upset in a working register counts as
corrected when that register is next loaded. In both cases no output may
differ from the fault-free run.

SECDED RAMs
-----------

The SECDED set is every engine RAM (queue records, terminal nodes, group nodes
and child bitmaps, class quanta), the terminal map, the hold queue, the
free-cell cache, the descriptor FIFOs of the buffer and the dispatcher, the
buffer's read-context RAM, the statistics RAM and the error log. Every
on-chip word that holds a cell pointer carries SECDED over its data and its
address. Each RAM is single.
Its read data goes to all three copies and its write port is driven through
a voter. A corrected read takes the same cycles as a clean one.

Scrubbing
---------

Every on-chip SECDED RAM has an atomic scrub slot in its owner's sequencer.
The slot reads a word, corrects it and writes it back whether or not it
needed a correction, and no functional write to that RAM can fall between
the read and the write-back. The scrubber requests slots at a pace that you
can program, and every RAM must get a full pass within 100 ms (50 ms by
default). It
counts corrections and logs every double error with its RAM and address.

Two RAMs need no scrub slot, because each of their words is rewritten every
time it is used and a word that is not in use is never read. The first is
the buffer's read-context RAM. The nine read contexts (one per beam and one
for free-list work) are rows of a 16 × 106-bit SECDED LUT RAM, each row with
a voted phase and busy bit. A registered round robin serves one row per
cycle, and the row is rewritten at every step. The free-list chase state,
which must survive between refill batches, stays in voted flip-flops. The
second is the framer's descriptor store, whose entry is written for every
packet. The framer's counter store, one LUT RAM in each copy, is scrubbed by
its background jobs, which rewrite one entry at a time from the vote of the
three copies.

The SRAM is not scrubbed. Every SRAM word is checked on every read, and a
data word lives only while its packet is stored. A cell is always written
before it is read again, and a stale link fails its check through the tag.
A double error therefore needs two upsets in one word while its packet waits,
and it costs one packet (data word) or one queue (a link needs two bad
copies). A
scrub pass of the 524,288 words every 100 ms would take 10.5 M accesses per
second, 7.9% of the bus, and push the worst load of 66.7% (see
`SRAM load`_) past the 70% limit.

Cell audit
----------

Each scrub pass of the free-cell cache also audits the cells. Free cells
(never used, in the cache and on the free list), cells of queued packets and
cells in flight must add up to 47,662. A mismatch is logged and raises the
alarm.

Exposures
---------

The following state is single. An upset in it has the consequence listed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State
     - Consequence of one upset
   * - SRAM address, control and data I/O-cell registers
     - A misdirected or corrupted word fails its check through the address,
       the tag or the code. A lost link write is outvoted by the other
       copies. A data-word write lost in both SRAMs leaves a word with an
       older tag, which is detected, and its packet is dropped and counted.
   * - SRAM data-word write split between the SRAMs
     - If one SRAM misses the write (for example an upset in its WE#
       register), the word holds a new half and a stale half. When an odd
       number of bits differ, the syndrome has odd weight and equals a data
       or check column for 72 of the 128 odd values, so SECDED accepts the
       wrong word about half the time. With an even number it is nearly
       always detected. An accepted word corrupts one packet, which leaves
       with a valid beam-link CRC computed by the framer.
   * - IDDRX2F gearboxes and ingress I/O registers
     - One frame is corrupted and fails its CRC, or the lane loses
       alignment and the receiver retrains after 8 bad frames.
   * - ODDRX2F gearboxes and beam output registers
     - One frame on the beam link is corrupted, and the modulator drops it
       on its CRC.
   * - Packet-data FIFOs (ingress crossing and framer FIFOs)
     - One packet is corrupted. A data bit gives a wrong byte. A flipped
       start, finish or last-bytes bit can break that packet's framing.
       A framer FIFO upset is sent with a valid CRC.
   * - SPI shift register
     - One SPI transfer is corrupted. A write can land at a wrong address or
       with a wrong value, so you should read back every configuration
       write.
   * - SRAM contents (not scrubbed)
     - As above, a double error in a word drops one packet or one queue.


Budgets
=======

SRAM load
---------

A packet of L bytes has n = ceil(L/64) cells. It writes ceil(L/8) + 3n words
(data, and three link copies per cell) and reads ceil(L/8) + 2n words (data,
and two link copies per cell) when every link is needed. At 1.6 Gb/s of
ingress and 1.6 Gb/s leaving on eight beams:

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 16 18 14 14

   * - L (bytes)
     - Writes
     - Reads
     - Packets/s
     - SRAM words/s
     - Bus use
     - Data rate
   * - 64
     - 11
     - 10
     - 3.125 M
     - 65.6 M
     - 49.2%
     - 4.2 Gb/s
   * - 65
     - 15
     - 13
     - 3.077 M
     - 86.2 M
     - 64.6%
     - 5.5 Gb/s

The bus runs at 133.33 MHz, so 70% is 93.3 M words/s, or 5.97 Gb/s of 64-bit
data. 65 bytes is the worst size, with 0.431 words per byte.

Free-list traffic costs two reads per cell refilled and three writes per
cell spilled. It arises only when cells are allocated faster than they are
freed, or the reverse, and it does not raise the worst case.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Case at 1.6 Gb/s
     - SRAM words/s
     - Bus use
   * - 65 bytes in, 65 bytes out
     - 86.2 M
     - 64.6%
   * - 65 bytes in, no output, every cell refilled
     - 58.5 M
     - 43.8%
   * - 65 bytes in, 2,047 bytes out, net cells refilled
     - 83.5 M
     - 62.6%
   * - 2,047 bytes in, 65 bytes out, net cells spilled
     - 83.5 M
     - 62.6%
   * - 64 bytes in, no output, every cell refilled
     - 40.6 M
     - 30.5%

The figures above count only the words. The bus also needs one idle cycle
each time it changes direction, because the forwarded SRAM clock leaves no
room for a turnaround (the SRAM interface timing gives the budget). The
command arbiter changes direction only after a run of at least 32 words or
when the direction falls quiet (the interface gives the rule under Buffer
registers, Command order), so there is at most one idle cycle per 32 words.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - L (bytes)
     - Words
     - Cycles with idle
     - Bus cycles/s
     - Bus use
   * - 64
     - 11 + 10 = 21
     - 21.7
     - 67.7 M
     - 50.8%
   * - 65
     - 15 + 13 = 28
     - 28.9
     - 88.9 M
     - 66.7%

Measured in a backlog test, the bus use was 49.9% at 64 bytes and 67.2% at 65
bytes, with idle cycles taking 1.5% and 3.9% of the words.

The requirements give "about 4.4 Gb/s" for writes plus reads. That figure
matches one link word per cell written and read: 22 words × 3.077 M packets/s
× 64 bits = 4.33 Gb/s at 65 bytes. With three link copies written and two
read, the need is 5.5 Gb/s. It is still inside the requirements' limit of
70% of the bus (5.97 Gb/s), which is the figure kept.

Buffer time
-----------

The store holds 47,662 × 64 = 3,050,368 bytes, which is 15.25 ms at 1.6 Gb/s
for packets whose length is a multiple of 64. A packet of L bytes fills
L/(64n) of its cells, so the buffer time is 15.25 ms × L/(64n). It is below
15 ms when L/n < 62.94 bytes. The sizes below 15 ms are:

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Cells n
     - Lengths (bytes)
     - Buffer time (ms)
   * - 2
     - 65 to 125
     - 7.75 to 14.89
   * - 3
     - 129 to 188
     - 10.25 to 14.93
   * - 4
     - 193 to 251
     - 11.50 to 14.95
   * - 5
     - 257 to 314
     - 12.25 to 14.97
   * - 6
     - 321 to 377
     - 12.75 to 14.97
   * - 7
     - 385 to 440
     - 13.11 to 14.98
   * - 8
     - 449 to 503
     - 13.38 to 14.98
   * - 9
     - 513 to 566
     - 13.58 to 14.99
   * - 10
     - 577 to 629
     - 13.75 to 14.99
   * - 11
     - 641 to 692
     - 13.89 to 14.99
   * - 12
     - 705 to 755
     - 14.00 to 14.99
   * - 13
     - 769 to 818
     - 14.10 to 15.00
   * - 14
     - 833 to 881
     - 14.18 to 15.00
   * - 15
     - 897 to 944
     - 14.25 to 15.00
   * - 16
     - 961 to 1,007
     - 14.31 to 15.00
   * - 17
     - 1,025 to 1,070
     - 14.37 to 15.00
   * - 18
     - 1,089 to 1,132
     - 14.42 to 14.99
   * - 19
     - 1,153 to 1,195
     - 14.46 to 14.99
   * - 20
     - 1,217 to 1,258
     - 14.50 to 14.99
   * - 21
     - 1,281 to 1,321
     - 14.54 to 14.99
   * - 22
     - 1,345 to 1,384
     - 14.57 to 14.99
   * - 23
     - 1,409 to 1,447
     - 14.60 to 14.99
   * - 24
     - 1,473 to 1,510
     - 14.63 to 14.99
   * - 25
     - 1,537 to 1,573
     - 14.65 to 14.99
   * - 26
     - 1,601 to 1,636
     - 14.67 to 15.00
   * - 27
     - 1,665 to 1,699
     - 14.70 to 15.00
   * - 28
     - 1,729 to 1,762
     - 14.72 to 15.00
   * - 29
     - 1,793 to 1,825
     - 14.73 to 15.00
   * - 30
     - 1,857 to 1,888
     - 14.75 to 15.00
   * - 31
     - 1,921 to 1,951
     - 14.77 to 15.00
   * - 32
     - 1,985 to 2,014
     - 14.78 to 15.00

The upper ends round to 15.00 ms but are below it. In all, 1,411 of the 1,984
lengths get less than 15 ms, and the shortest time is 7.75 ms at 65 bytes.
Counting whole packets (floor(47,662/n) of them) moves the upper end up by
one byte for n = 18, 19, 21, 22, 24 and 30.

The requirements give "about 15 to 19 ms of buffering at line rate". That
range matches one link word per cell (9-word slots, 58,254 cells, 18.64 ms for
full cells). With 11-word slots the most is 15.25 ms, and the lengths above
get less than 15 ms. The third link copy is needed to mask a link write split
between the SRAMs, so it is kept and the shorter buffer time is recorded
here.

Engine group cycles
-------------------

At 200 Mb/s and 64 bytes a beam needs one decision every 2.56 µs, which is
230 cycles. In that time a group of four beams needs 4 decisions, 4 link
returns and 7.2 group refreshes (4 beams × 16 groups per 2,048 cycles), and,
if the whole ingress goes to one group (one packet every 28.8 cycles), 8
enqueues. With D, E, R and F cycles per decision, enqueue, link return and
refresh, 4D + 8E + 4R + 7.2F must stay at or below 85% of 230 cycles, which
is 196.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Operation
     - Cycles
     - Note
   * - Decision from the current terminal
     - 17
     -
   * - Decision with an unlink
     - 19
     -
   * - Decision with a search and an unlink
     - 23
     - taken as D
   * - Enqueue (E)
     - 5
     - activation runs beside the next operation
   * - Link return (R)
     - 5
     - activation runs beside the next operation
   * - Refresh (F)
     - 2.25
     - the four beams' refreshes of a group run as one 9-cycle burst

A decision that follows an enqueue or link return waits up to 3 cycles for
its activation to end. Over the 1,685 decisions of the engine group unit
testbench the mean D was 19.4 cycles, measured while a turn end still added
the clear steps that the sequencer no longer has.

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - Case
     - Cycles
     - Limit (85%)
   * - 230 cycles, D = 23
     - 92 + 40 + 20 + 16.2 = 168.2
     - 196
   * - as above, with activation waits (12), scrub (1.1) and two host
       writes (10)
     - 191.3
     - 196
   * - 183 cycles, D = 23
     - 156.7
     - 155.6
   * - 183 cycles, mean D
     - 142.3
     - 155.6

A beam link's raw rate (300 Mb/s with 12 framing bytes) bounds a beam at 183
cycles per 64-byte packet even if its rate is programmed above 200 Mb/s.
At that bound the budget is missed by 1.1 cycles with D = 23, before the
waits, scrub and host writes are added. The framer sends back-to-back 64-byte
frames at most every 159 tx cycles (see `Links`_), which is 190.8 cycles, and
a sustained decision rate cannot exceed that, because each decision reserves
FIFO room. With the same terms the sum there is 158.6 against 162.2.

The figures leave out the remap steps, about 4 cycles in 230 during a
64-terminal move, and the later peak-rate shaper, which adds one cycle to each
refresh (7.2 in 230). With both, the 230-cycle case reaches 202.5 cycles,
above 196.

Read side
---------

A beam at 200 Mb/s needs a 65-byte packet every 2.6 µs (234 cycles), and the
packet costs its context two link round trips. With every beam at 200 Mb/s
and backlogged with 65-byte packets while the whole 1.6 Gb/s of ingress was
stored, a testbench run measured 102 to 107 cycles from dequeue_ready to the
release of the packet's cells, and every beam kept its rate within 0.1%. The
same held with one queue a beam, where the engine waits for each link return
before its next decision. Every packet length from 64 to 257 bytes that was
run in the same way kept each beam within 0.21% of its rate.

Links
-----

An ingress frame of L bytes takes ceil(L/2) + 6 words with its one idle word,
against 0.625 × L words of link time at 1.6 Gb/s. At 64 bytes that is 38 of
40 words (95%), and at 65 bytes 39 of 40.6 (96%, the worst). Framing, pad
and gap take at most 13 bytes per packet, inside the 14 that 65-byte packets
allow.

A beam frame of L bytes takes L + 12 bytes. 64-byte packets at 200 Mb/s use
237.5 Mb/s of the 300 Mb/s link. The link itself could carry 252.6 Mb/s of
64-byte packets, but the framer's shortest spacing of back-to-back 64-byte
frames is 159 tx cycles, so a beam carries at most 241 Mb/s of them.

Credits
-------

At 200 Mb/s a beam frees 25 × 10\ :sup:`6` / 64 = 390,625 credits per
second, one every 2.56 µs, which is 64 periods of ref_clk. The default 64
initial credits match a 4 KB modulator buffer. A beam's FIFO (4 KB) drains in
4,096 × 8 / 200 Mb/s = 163.84 µs.

Relock
------

An ingress clock loss is seen by a counter on ref_clk. When the clock
returns, the edge clock restarts, the divider is reset, and the lanes are
centred with DELAYF, word aligned and deskewed on training words. All of it
must end within 1 ms of the clock's return, which is 25,000 ref_clk or
125,000 rx_clk cycles.

Lane centring runs only after configuration, an ingress clock loss, a link
restart (ingress CONTROL bit 0) or a failed realignment. A core, PLL, board
or host rx reset keeps the centred delays, and the receiver realigns on the
idle pairs between frames. The deskew is taken when every lane shows an A/B
pair and the deskew is the same in two consecutive cycles, in two separate
gaps between frames or for 8 cycles in one. The link locks once 4 exact A/B
pairs are counted and, where the order of a lane pair one word apart is open,
once a frame has passed its CRC or 1,040 training words have passed. The link
is then locked within 5.2 µs + 4 × 8,192 rx_clk cycles (267 µs) of the end of
the reset, provided the gaps between frames hold pairs of idle words, and
otherwise full training needs an idle stretch of 300 µs. A clock loss that
starts and ends inside one of those resets is not seen, and the old delays
are kept.

Scrub pace
----------

A RAM of W words gets one scrub slot every P/W for a pass period P. At the
default 50 ms the 1,024 queue records of a beam get a slot every 48.8 µs
(4,395 cycles), so an engine group serves one every 1,099 cycles for its four
beams, and the 6,144-word statistics RAM gets one every 8.1 µs (732 cycles).
The engine group cycle budget counts the scrub as 1.1 cycles in 230.

Block RAMs
----------

The device has 208 EBRs. The count per unit is below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Unit
     - EBRs
     - Basis
   * - Engine groups (2)
     - 96
     - 48 DP16KD per group measured out of context, for the queue RAM of
       4,096 records, the terminal, group and bitmap RAMs banked by beam,
       and 8 for the link return FIFOs
   * - Dispatcher
     - 5
     - terminal map (2,048 × 18 bits) in 2 and the eight engine descriptor
       FIFOs (128 × 75 bits) in 3, counted in synthesis
   * - Remap engine
     - 2
     - hold queue, not yet built
   * - Ingress receiver
     - 0
     - measured out of context, the crossing FIFO and counters are in LUT RAM
   * - Buffer manager
     - 13
     - measured out of context: staging 2, free-cell cache 2, read return
       FIFO 2, packet-record FIFO (64 × 47 bits) 2, track FIFO (64 × 46 bits)
       2 and descriptor FIFO (16 × 80 bits) 3, the split inferred from the
       RAM sizes
   * - Framers (8)
     - 24
     - 3 each: the data FIFO (512 × 66 bits, 64 data bits and the start and
       finish flags) in 2, and the descriptor store (64 × 36 bits, one
       12-bit field per copy, read through a voter) in 1
   * - Statistics
     - 24
     - 2,048 terminals × three 72-bit words, estimate
   * - Total
     - 164
     - 79% of 208

Synthesis of the whole design with both engine groups, packed by nextpnr,
uses 138 DP16KD (66%) at commit f2aafa3. The remap engine, the scrubber and the statistics are
not built and are not in that figure.

Errors
======

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Event
     - What the design does
     - Reported
   * - Bad ingress CRC
     - The packet's cells are freed and the packet is dropped. 8 bad frames
       in a row start a retrain.
     - counted
   * - Truncated ingress frame (clock loss, rx reset or retrain during a
       frame)
     - The packet's cells are freed and the packet is dropped.
     - counted
   * - Length field below 64
     - The frame is received by its length and dropped.
     - counted
   * - Unmapped terminal
     - Dropped at admission.
     - counted
   * - Terminal unmapped between admission and dispatch
     - Dropped at dispatch, and its cells are freed.
     - counted
   * - Admission refused (free cells, maximum or shared limit)
     - Dropped at admission, per beam.
     - counted
   * - Full queue
     - Cannot happen (see `Queues`_).
     -
   * - Single error, on-chip RAM
     - Corrected with no change of timing. The scrub rewrites the word.
     - counted
   * - Double error, engine RAM
     - The word is not used. The engine stops serving the queue, terminal
       or group it belongs to until a core reset, after which you must
       rewrite any configuration the word held.
     - logged with address, alarm
   * - Double error, terminal map
     - The entry reads as unmapped, so the terminal's packets are dropped
       at admission until you write the entry again.
     - logged with address, alarm
   * - Double error, hold queue, free-cell cache, descriptor FIFO
     - The entry is not used. The packet or cell it names is lost and shows
       in the cell audit until a core reset.
     - logged with address, alarm
   * - Double error, statistics RAM
     - The counters of that word restart from zero.
     - logged with address, alarm
   * - Single error, SRAM word
     - Corrected (data) or outvoted (link copy). A bad copy in a link read
       that resolves is not a double error.
     - counted, as the buffer registers give
   * - Double error, SRAM data word (or address or tag mismatch)
     - The packet is still delivered, marked drop on its last word, so the
       framer drops it and advances its completed count. Its cells are
       freed.
     - logged with address, alarm
   * - Double error, SRAM link inside a packet
     - The packet is marked drop, and its whole charge and its whole FIFO
       room (see `FIFO room`_) are released. Cells beyond the failed link
       cannot be found and are lost, so the cell audit shows them as a
       shortfall. If the queue holds more packets, the link return is
       marked failed as in the next row.
     - logged with address, alarm
   * - Double error, SRAM link to the next packet
     - The link return is marked failed and the engine flushes the queue.
       Its packets are counted as dropped. Their cells cannot be reached
       and stay charged until a core reset. The cell audit counts charged
       cells, so it does not see them.
     - logged with address, alarm
   * - Cell audit mismatch
     - Nothing changes. A core reset recovers lost cells.
     - logged, alarm
   * - Buffer full
     - New packets are refused at admission (see `Per-beam cell charge`_).
     - counted
   * - Lost ingress clock
     - rx reset. The partial packet is dropped, scheduler state is kept,
       and the link relocks within 1 ms of the clock's return.
     - alarm
   * - PLL lock loss
     - pll reset as in `Resets`_, then a core reset.
     - alarm
   * - Credit time-out
     - The beam stays stalled and nothing is dropped. Other beams are not
       affected.
     - alarm
   * - FIFO overflow
     - Cannot happen in normal operation, because room is reserved, so it
       means a fault. The packet it hits is lost or corrupted.
     - alarm

The counters, the error log, the alarm causes and their masks are in the
register sections of the interface document.


Future work
===========

A peak-rate shaper will be added beside each group's committed rate, as a
second token bucket per group. It grows each engine by a tenth at most, and
the image is closed again at the same clocks.
