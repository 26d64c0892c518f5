=====================
gigue-hqos interface
=====================

The top-level module is gigue_hqos_top (rtl/top/gigue_hqos_top.sv). It uses
185 package pins: 10 for the ingress link, 32 for the beam outputs, 16 for
the credit returns, 120 for the two SRAMs, 4 for SPI and 3 for the reference
clock, reset and alarm. Every user bank runs at 2.5 V. Each LVDS port is one
port placed on the true pin of its pair with IO_TYPE=LVDS, and the
complement pin is implied. The pin site and bank of every port are in the
pin and bank plan, and the reasons for them are given there.

The frame formats, the credit protocol, the resets and the error handling
are in the specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 7 7 16 52

   * - Port
     - Dir
     - Width
     - Standard
     - Function
   * - ref_clk
     - in
     - 1
     - LVCMOS25
     - 25 MHz reference, on the LRC_GPLL0 input
   * - reset_n
     - in
     - 1
     - LVCMOS25
     - board reset, active low
   * - alarm_n
     - out
     - 1
     - LVCMOS25
     - alarm interrupt, active low
   * - spi_sck
     - in
     - 1
     - LVCMOS25
     - SPI clock
   * - spi_cs_n
     - in
     - 1
     - LVCMOS25
     - SPI chip select, active low
   * - spi_mosi
     - in
     - 1
     - LVCMOS25
     - SPI data in
   * - spi_miso
     - out
     - 1
     - LVCMOS25
     - SPI data out
   * - rx_clock
     - in
     - 1
     - LVDS
     - ingress forwarded clock, 250 MHz DDR, left side on a PCLK pair
   * - rx_lane
     - in
     - 4
     - LVDS
     - ingress data lanes, 500 Mb/s each, left side
   * - beam_data
     - out
     - 8
     - LVDS
     - beam link data, 300 Mb/s each, right side on A/B pairs
   * - beam_clock
     - out
     - 8
     - LVDS
     - beam link word clock, 75 MHz, right side on A/B pairs
   * - beam_credit
     - in
     - 8
     - LVDS
     - credit toggles from the modulators, right side
   * - sram0_address
     - out
     - 19
     - LVCMOS25
     - SRAM 0 word address (A18:0), top
   * - sram0_dq
     - inout
     - 36
     - LVCMOS25
     - SRAM 0 data (word bits 35:0)
   * - sram0_clock
     - out
     - 1
     - LVCMOS25
     - SRAM 0 clock (sram_fwd_clk)
   * - sram0_ce_n, sram0_we_n, sram0_adv_n, sram0_oe_n
     - out
     - 1 each
     - LVCMOS25
     - SRAM 0 chip enable, write enable, advance/load, output enable
   * - sram1_address, sram1_dq, sram1_clock, sram1_ce_n, sram1_we_n,
       sram1_adv_n, sram1_oe_n
     - as SRAM 0
     - as SRAM 0
     - LVCMOS25
     - SRAM 1 (word bits 71:36), on the spare left and right pins

The credit returns are LVDS inputs on the right, although LVDS inputs are
otherwise on the left, because they arrive on the modulator connector. If the
device database forbids an LVDS input on their pairs, they are LVCMOS25
inputs instead, and the pin and bank plan says so.

Every output has a known level while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Output
     - Level in reset
   * - alarm_n
     - low during por, board and pll resets
   * - spi_miso
     - low while spi_cs_n is high
   * - beam_data[b]
     - idle (zero bits) during any reset of its framer
   * - beam_clock[b]
     - toggling whenever PLL_SYS is locked, except while the ODDRX2F are
       reset (por, board and pll resets, and a core reset until the edge
       step after it ends)
   * - sram0_ce_n, sram1_ce_n, sram0_we_n, sram1_we_n, sram0_oe_n,
       sram1_oe_n
     - high (in an sram reset, from the edge that the clock and reset plan
       gives under Resets)
   * - sram0_address, sram1_address, sram0_adv_n, sram1_adv_n
     - driven to a known level, value free
   * - sram0_dq, sram1_dq
     - not driven
   * - sram0_clock, sram1_clock
     - toggling whenever PLL_SRAM is locked


Ingress link
============

The router must send the frames and training words that the specification
gives under Formats, Ingress link, with these properties at the pins.

* The receiver centres each lane with its own delay, so the lanes need no
  fixed phase to rx_clock.
* Lane skew, measured between the centres of two lanes' data eyes, must be
  below one word of a lane (4 bits, 8 ns). The receiver resolves it on the A/B
  training words while it centres the lanes, and a skew within about 0.6 ns of
  one word on the first start of frame.
* The payload rate must not exceed 1.6 Gb/s. In any interval t the payload
  may exceed 1.6 Gb/s × t by at most 2,100 bytes. The SRAM and buffer
  budgets assume it.
* Each lane's data eye must be open for at least 8 DELAYF taps (200 ps
  nominal) around the sampling point, or training fails.
* Training words must be sent whenever no frame is sent, and for the whole
  relock after the clock returns.

The receiver takes no frame until its lanes are aligned, and the first frame
it takes after each reset is given in the specification under Resets. The
ingress status register shows when the link is locked. The frames it drops,
and why, are listed in the specification under Errors, and each is counted in
the ingress registers.


Beam links
==========

Each beam sends the frames of the specification (Formats, Beam link) on
beam_data[b], with beam_clock[b] as its 75 MHz word clock. A rising edge of
beam_clock[b] marks the first bit of each nibble, and four bits follow in
each clock period (3.33 ns a bit). Between frames beam_data[b] carries idle
(zero bits).

A packet is sent only when the beam's byte balance covers its length. A
packet whose data failed its SRAM check is not sent. A frame cut by a tx
reset goes on as zero bits for the rest of its length and check sequence.
A flush resets the output gearing, so beam_data[b] and beam_clock[b] stay low
while it is asserted, and the link then carries idle, as the specification
gives under Resets. A modulator sees a cut frame as a CRC error, or as no
frame if the length it decodes is out of range.

Timing budget
-------------

Each beam's data and clock leave through two ODDRX2F cells in the same bank,
clocked by that bank's 150 MHz edge clock and by the 75 MHz tx_clk. The clock
cell sends the fixed nibble 1, 1, 0, 0, so beam_clock[b] is a data lane like
beam_data[b] and the two are edge-aligned at the pins. Bit 0 of a nibble
starts at the rising edge of beam_clock[b], bit 2 at its falling edge, and
bits 1 and 3 in between. You must sample bit k of a nibble at the rising edge
plus (k + 0.5) × 3.333 ns, inside the window derived below.

.. list-table::
   :header-rows: 1
   :widths: 50 13 13 24

   * - Figure
     - Minimum (ns)
     - Maximum (ns)
     - Source
   * - Bit time at 300 Mb/s (half a tx_eclk period)
     - 3.333
     - 3.333
     - PLL_SYS setting
   * - Data transition against the clock edge at the FPGA pins, two ODDRX2F
       of one bank on one edge clock
     - −0.16
     - 0.16
     - assumed, the aligned GDDRX2 output figure of the ECP5 and ECP5-5G
       High-Speed I/O Interface technical note (DDR clock to out for
       transmit interfaces), quoted there at 400 MHz. The data sheet figure
       for speed grade 8 was not found.
   * - Edge clock jitter between a clock edge and the bits up to 3.5 bit
       times after it
     - −0.10
     - 0.10
     - assumed, not found
   * - Board and connector skew between a beam's data pair and clock pair
     - −0.10
     - 0.10
     - assumed, pairs matched within 15 mm

The three terms add, so each bit is stable at the modulator pins from 0.36 ns
after its nominal start to 0.36 ns before its nominal end. That leaves a
window of 2.61 ns centred on the sampling point above. The modulator's setup
time, hold time and the error of its sampling phase must fit inside it, each
side taking at most 1.31 ns. For example, a receiver with 0.3 ns of setup,
0.3 ns of hold and a phase error of ±0.5 ns keeps 0.51 ns on each side.

Beams 4 to 7 in bank 3 need one more condition. Their ODDRX2F run on the bank
3 edge clock, but their word clock is tx_clk from the divider of bank 2,
because one divider serves every framer. The data and clock cells of one beam
still share both clocks, so the pin relation above holds for them unchanged.
The transfer inside each cell from tx_clk to the edge clock, however, expects
tx_clk close to the phase that a divider in bank 3 would give.

.. list-table::
   :header-rows: 1
   :widths: 64 12 24

   * - Term (bank 3 word clock against the bank 3 edge clock)
     - ns
     - Source
   * - Skew between the bank 2 and bank 3 edge clocks, both from PLL_SYS
       CLKOS through their own ECLKSYNCB
     - ±0.3
     - assumed, not found
   * - Difference of the tx_clk insertion delay into bank 3 and into bank 2
     - ±0.5
     - assumed, not found
   * - Offset of the word clock that the ODDRX2F transfer tolerates, a quarter
       of the 6.67 ns edge clock period
     - ±1.67
     - assumed, not found
   * - Margin
     - 0.87
     -

If the offset ever reached the limit, the two cells of a beam could take the
word on different edge clock cycles and the beam's data would slip by two bits
against its clock. nextpnr does not report this relation, and neither it nor
the output skew has been checked on a routed design. The top-level testbench's
ODDRX2F model has no delays, so its modulators see the nominal relation only.


Credit returns
==============

beam_credit[b] is a level. Each change of level, rising or falling, returns
one credit, and the modulator must space the changes as the specification
gives under Formats, Credit protocol. The level seen at the end of power-on
reset is the starting level and returns no credit. Toggles are counted
through every reset except power-on, and the balance they feed is in the
framer registers.

After a good preamble and start of frame, the modulator must decode the
length field and take the frame into its buffer if that length lies from 64
to 2,047, whether or not the CRC is good. It must then free exactly that
length. It takes nothing for any other length. A cut frame is decoded the
same way, with every nibble after the cut read as zero, because a muted
nibble and a nibble that was never sent are both zero at the pins. The
framer charges each frame the length that such a modulator takes, as the
specification gives under Resets, so its balance always matches the free
room of the modulator's buffer.


SRAM buses
==========

The two SRAMs form one 72-bit word per address, with SRAM 0 holding bits
35:0 and SRAM 1 bits 71:36. Both receive the same address and the same
commands in the same sram_clk cycle. The parts are pipelined no-turnaround
512K × 36 synchronous SRAMs. On the board their byte write enables must be
held active and their sleep pins inactive. ADV/LD# is low on every access, so
every word is loaded with its own address.

Every address, control and data pin is registered in its I/O cell on
sram_clk. sram0_clock and sram1_clock carry sram_fwd_clk, whose phase puts
read data inside the capture window of sram_clk. The timing budget, with the
assumed SRAM figures, is in the SRAM interface timing document.

The controller sends the words of one cell as a burst at consecutive
addresses, in the order of its command stream, and leaves one idle cycle with
both chips deselected wherever a read follows a write or a write follows a
read. Word addresses are cell
index × 11 + offset, so the pins never show an address above 524,281.
While the controller is idle, both SRAMs are deselected and the DQ pins are
not driven.


Host interface
==============

The host reaches every register through SPI in mode 0 (clock idle low, data
sampled on the rising edge) at up to 25 MHz. A frame starts with spi_cs_n
falling and ends with it rising, which clears the shift state. Read data
follows the address after a fixed number of clock cycles. Inside the device
every read is answered within 40 core cycles (444 ns), and the fixed latency
of the SPI frame covers that with the clock crossings.

.. include:: registers/spi.rst

Register bus
------------

Every register is one 32-bit word at a 24-bit word address. Bits 23:20 select
the region and the unit that answers.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - address[23:20]
     - Region
     - Contents
   * - 0
     - global
     - identity, control and soft resets, status, alarm, DSCP table, error
       log
   * - 1
     - ingress
     - link status, lane taps, error and traffic counters
   * - 2
     - buffer
     - cell reserves and maximums, charges, free cells, audit, drops
   * - 3
     - map
     - terminal map and dispatcher
   * - 4
     - remap
     - move requests (not yet built)
   * - 5
     - scrub
     - scrub pace and counts (not yet built)
   * - 6
     - statistics
     - per-terminal counters (not yet built)
   * - 7
     - framer
     - credits, time-out and counters, framer b at address[10:8] = b
   * - 8
     - engine
     - rates, quanta, tree and queue state, engine group at address[19],
       engine of beam b at address[19:17] = b

A write has no response. A read of an address that no unit answers in that
time ends as a read time-out, which the SPI section describes.

Alarm
-----

alarm_n is low while any alarm cause that is not masked is set. The causes
are a PLL lock loss, an ingress clock loss, a double error, a cell audit
mismatch, a FIFO overflow, a credit time-out and a read time-out. A cause
stays set until you clear it. The cycles in which a clear and a cause meet
are given under Global and terminal map registers, Collisions.

alarm_n is also low during the por, board and pll resets, whatever the mask,
because the register file is cleared or has no clock then. It follows reset_n
low at once and stays low until the sequencer releases the configuration
resets, and during a pll reset until both PLLs lock again. Only a loss of a
running ingress clock, as the ingress CLOCK_LOSSES counts it, is an ingress
clock loss, so a power-up, a link restart and every reset leave that cause
clear.

Registers
=========

Each unit's registers are listed below.

.. include:: registers/host.rst

.. include:: registers/ingress.rst

.. include:: registers/buffer.rst

.. include:: registers/framer.rst

.. include:: registers/engine.rst


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one address or
resource. Where the order is free, both orders give a correct result and the
testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Requests
     - Outcome
   * - Enqueue and dequeue on one queue
     - The engine group's sequencer applies them one at a time, and their
       order is free when they arrive together. The counts stay exact either
       way. A dequeue decided before the enqueue does not see the new packet.
       If the queue's only packet is already being read, the new packet
       becomes the head directly and no link is written into the freed cell.
   * - Enqueue and move on one queue
     - Every enqueue handed to the source engine before the move's fence is
       applied there and exported. Every later enqueue for the terminal is
       held and released to the target at import, ahead of any newer
       enqueue for it.
   * - Dequeue and move on one queue
     - No dequeue of the terminal is decided after its removal from the
       source tree. The export waits for every dequeue already in flight to
       return, so the exported record is complete. On the target the
       terminal is not served until the packet it awaits is complete.
   * - Two moves of one terminal
     - Requests are carried out one at a time. A second request for a
       terminal runs after the first has completed. If the terminal is
       still awaiting a packet of its first source, the second export
       carries that beam and number, and the new target waits for the same
       packet. A single request that names a terminal twice is refused.
   * - Scrub and functional write on one RAM word
     - They never interleave, because the scrub is one atomic slot of the
       owner's sequencer. Their order is free, and the word ends holding the
       functional write's value.
   * - SPI write and engine update of one word
     - The host write is one operation of the engine group's sequencer and
       changes only the written field, so the engine's updates of other
       fields of the word are kept. On the same field (for example tokens or
       a deficit) the order is free and the later one stays. A decision uses the value
       before or after the write.
   * - SPI read and an update of the same register or counter
     - The read returns the value before or after the update.
   * - Map write and a lookup of the same terminal
     - The order is free, and the lookup returns the old or the new entry.
       Admission charges the beam its lookup returned. The dispatcher hands
       the packet to the beam its own lookup returns, moving the charge if
       it differs, and drops the packet (freeing its cells) if the terminal
       is no longer mapped. A map write never moves a terminal's queued
       packets, so you must use a move for a terminal that has packets.
   * - Admission and a move of the same terminal
     - The packet is charged to the beam the map gave at its first beat.
       If the terminal moves before the descriptor reaches the dispatcher,
       the packet goes to the new beam and its charge moves with it. If the
       descriptor arrives during the export, it is held and released to the
       target at import. The move itself moves only the cells of packets
       already enqueued.
   * - Link write and a read of the same cell
     - The engine writes a link only into the last cell of a packet that it
       has not dequeued, so a link is never written into a cell being read
       for its data. When a later dequeue of that packet reads the link
       (want_next), the buffer keeps the engine's order, and the read
       returns the link that was written.
   * - Commands of several units on the SRAM bus
     - The controller executes one ordered stream. Commands of one unit
       keep their order, and the order between units is free.
   * - Reads of two units on the register bus
     - They cannot meet, because every address belongs to one unit and the
       host sends one access at a time.
   * - Host soft reset during an SPI access
     - An access to a unit in reset is not taken, as the SPI section
       describes.
   * - Credit toggle and a tx reset
     - The toggle is counted.
   * - INITIAL_CREDITS write, credit toggle and packet start in one framer
     - Each is one job of the framer's counter store, so their order is free
       and the balance is exact in either order.
   * - Frame start and the end of an rx reset
     - The frame is not taken unless its start-of-frame word arrives after
       the link is locked again.
