SPI framing
-----------

The SPI target runs in mode 0 (SCK idle low, MOSI and MISO sampled on the
rising edge and changed on the falling edge) at up to 25 MHz. Each register is
a 32-bit word at a 24-bit word address. The shift register runs on spi_sck.
CS# high clears the frame state at once, so you can abandon any frame by
raising CS#. An access already issued to the core still completes.

Every access crosses to core_clk through a toggle handshake and is carried out
by the host bus master in the core. A read answer crosses back the same way and
is shifted out after a fixed number of dummy bits, so you never poll for it.

Frames
~~~~~~

A frame starts with a command byte and a 24-bit address, both most significant
bit first.

=======  =======  ==================================================================
Command  Access   Rest of the frame
=======  =======  ==================================================================
0x02     write    32 data bits, most significant bit first. Each further 32 bits
                  write the next address.
0x03     read     24 dummy bits, then 32 data bits on MISO. Each further 56 bits
                  (24 dummy bits and 32 data bits) read the next address.
other    none     The rest of the frame is ignored and MISO stays low.
=======  =======  ==================================================================

The dummy bits are ignored on MOSI, and MISO is low while they are clocked. A
single write takes 64 SCK periods (2.56 µs at 25 MHz), a single read 88 periods
(3.52 µs), and a read of n consecutive words 32 + 56n periods.

Timing
~~~~~~

Rising edges of SCK are numbered from 1 at the first command bit. The table
gives the frame in those edges for the first two words of each kind.

========================  ==============================================  ==============================================
Rising edges              Write frame                                     Read frame
========================  ==============================================  ==============================================
1 to 8                    command 0x02 sampled                            command 0x03 sampled
9 to 32                   address sampled                                 address sampled, read of it issued at edge 32
33 to 56                  data bits 31 to 8 sampled                       dummy bits
57 to 64                  data bits 7 to 0, write issued at edge 64       data bit 31 after falling edge 56, sampled by
                                                                          you at edge 57, then one bit per period
65 to 88                  next word, bits 31 to 8                         data bits sampled by you up to edge 88
89 to 96                  next word, write to address + 1 at edge 96      dummy bits, read of address + 1 issued at edge
                                                                          89, data bit 31 after falling edge 112
========================  ==============================================  ==============================================

A read of the next word is issued only when SCK runs past the last bit of the
current word. A frame therefore never reads an address that you did not ask
for.

Read latency
~~~~~~~~~~~~

The dummy length is fixed so that every answer is back before its first bit
is shifted out. The worst case at a 90 MHz core clock (T = 11.1 ns) is built up
as follows.

===================================================================  ==============  ========
Step                                                                 Core cycles     Time
===================================================================  ==============  ========
Request toggle through the two-stage synchronizer, metastable once   3               33 ns
Request accepted and driven on the host bus                          1               11 ns
Unit answer, at the latest in cycle 40 of the request                41              456 ns
Answer captured, toggle driven a cycle later and registered          2               22 ns
Total from rising edge 32 to the toggle at the SPI synchronizer      47              522 ns
===================================================================  ==============  ========

The SPI side synchronizes the answer toggle in two stages on the rising edge
and loads the data word on falling edge 56. The toggle must therefore arrive
before rising edge 54, which leaves 22 SCK periods (880 ns at 25 MHz) after
edge 32. The margin is 358 ns. The next words of a burst have the same budget,
from edge 89 to edge 110 (21 periods, 840 ns). The fixed latency holds for any
SCK period of at least 23.8 ns (42 MHz) at a 90 MHz core, and for any core
clock of at least 54 MHz at 25 MHz SCK.

The SPI side changes its holding registers (access kind, address and write
data) only at the SCK edge that flips the request toggle, and keeps them until
the answer toggle has come back. The bridge copies sample them in every idle
core cycle, and a sampled value is used only after the toggle handshake, at
least 2 core cycles after the holding registers changed. In the other
direction, the read data word is written in the core one cycle before its
toggle changes, and the SPI side uses it no earlier than one SCK period after
the toggle has passed its synchronizer. Neither word is synchronized bit by
bit.

A write is answered within 7 core cycles (78 ns), long before the next word can
be issued 32 SCK periods later.

Special cases
~~~~~~~~~~~~~

A read that no unit answers by cycle 40 returns 0xDEADBEEF, sets the read
time-out alarm bit and records its address in TIMEOUT_ADDRESS. If an answer has
still not reached the SPI side when its word is due, which happens only when
SCK runs faster than the limit above, that word is shifted out as 0xDEADBEEF
and no alarm bit is set. An access issued while the previous one is still
crossing is dropped in the same case.

While the core is held by the host reset, an access completes without
reaching any unit. A read returns 0xDEADBEEF, sets the read time-out alarm bit
and records its address in TIMEOUT_ADDRESS. An access whose request
reaches the core in the first cycle after the host reset ends is carried out
normally.

The SPI shift register, its holding registers and the returning toggle register
are single, not triplicated. An upset in them can corrupt the access in
progress only.
