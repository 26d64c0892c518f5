Framer registers
================

Each beam framer answers host accesses with address[23:20] = 7, address[19:11]
= 0 and address[10:8] equal to its beam. address[7:0] selects the register.
A read is answered with one response pulse within the 40-cycle limit. The
value is fetched from the tx_clk side through a toggle handshake, so the
latency depends on the phase of the two clocks. The framer unit testbench
measured 12 to 19 core cycles. The framer takes one access at a time. An
access that arrives while the previous one is still crossing is ignored, so
a read of it gets no response and the host block times it out.

=======  ==================  ======  ===========================================  ====================
Address  Register            Access  Content                                      Reset value
=======  ==================  ======  ===========================================  ====================
0x00     INITIAL_CREDITS     RW      credits granted by the modulator at start,   64
                                     bits 15:0, in units of 64 bytes
0x01     CREDIT_BALANCE      R       bytes the framer may still send, signed,     4,096
                                     sign-extended from 23 bits
0x02     CREDITS_RECEIVED    R       credit toggles applied to the balance,       0
                                     bits 15:0, wrapping
0x03     PACKETS_SENT        R       frames sent complete, 32 bits                0
0x04     BYTES_SENT          R       packet bytes charged since configuration,    0
                                     bits 21:0, wrapping
0x05     PACKETS_DROPPED     R       packets marked drop and discarded, 16 bits   0
0x06     PACKETS_ABORTED     R       frames cut by a tx reset, 16 bits            0
0x07     CREDIT_TIMEOUT      RW      tx_clk cycles a packet may wait for credit   75,000 (1 ms)
                                     before the time-out is raised, bits 23:0
0x08     STATUS              R, W1C  bit 0 time-out active, bit 1 time-out seen,  0
                                     bit 2 FIFO overflow seen, bit 3 frame error
                                     seen; writing 1 clears bits 1 to 3
0x09     FRAME_ERRORS        R       words whose start or finish flag disagreed   0
                                     with the packet length, 16 bits
0x0A     WORDS_CONSUMED      R       running count of FIFO words read, 16 bits    0
=======  ==================  ======  ===========================================  ====================

CREDIT_BALANCE, CREDITS_RECEIVED and BYTES_SENT are the balance, the toggles
applied and the bytes sent of the credit protocol in the specification
(Formats, Credit protocol). The balance is read as signed, and it can hold
every balance that an INITIAL_CREDITS value from 0 to 65,535 gives. A frame
cut by a tx reset or a flush is counted in BYTES_SENT with the length that
the modulator decodes for it (specification, Resets), which can be 0 or part
of its length. CREDITS_RECEIVED follows the toggle count on ref_clk one poll
(about 6 tx cycles) behind. If tx_clk stops while toggles arrive,
CREDITS_RECEIVED catches up one toggle per poll once it runs again.

The registers other than STATUS are entries of the framer's counter store. Its
12 entries are these registers, the completed packet count and the upper bits
of PACKETS_SENT, and power-on sets all of them to their reset values in 12 tx
cycles. The credit accounting (INITIAL_CREDITS, CREDITS_RECEIVED, BYTES_SENT
and CREDIT_BALANCE) and CREDIT_TIMEOUT are cleared only by configuration. The
counters, STATUS and WORDS_CONSUMED are cleared by every core reset, the
counter-store entries among them in the 7 tx cycles after the framer's flush
ends. A tx reset clears none of them. A packet marked drop is skipped at about
4 tx cycles per FIFO word. The words of a cut packet that were reserved but
never written (specification, Scheduling, FIFO room) are skipped in the same
way, so WORDS_CONSUMED counts them.

The time-out starts from a load job a few cycles after the first failed
charge of a packet, runs while the packet waits for credit and is cleared
when the packet starts. Time-out active is also ORed over the beams into the
host's credit time-out alarm, and FIFO overflow into its FIFO overflow alarm.
FIFO overflow is set by a FIFO write that finds exactly 512 words unread, or
by a marker word whose skipped words would reach that point, as counted
against the framer's synchronized consumed count, so the first overflowing
write is always caught. If you clear the bit while the FIFO is still past 512
words, it is set again only when a write meets 512 once more.
