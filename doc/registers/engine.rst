Engine registers
================

The two engine groups answer host accesses with address[23:20] = 8. Bit 19
selects the group (0 for beams 0 to 3, 1 for beams 4 to 7) and bits 18:17 the
beam inside it, so the engine of beam b is at address[19:17] = b.
address[16:0] selects a register of that beam, as listed below. The beam,
group and terminal settings are what you program. The other fields let you
watch the scheduler and its queues.

A read is answered with one response pulse. A beam register answers 2 to 5
core cycles after the request. A field held in one of the group's RAMs is read
in a cycle in which the sequencer does not use that RAM's read port, and it
answers within 13 cycles. A write to BEAM_INCREMENT or BEAM_BURST takes effect
after the beam's next service cycle, at most 4 cycles after it is captured. A
write to a group or terminal field is one operation of the group's sequencer,
which reads the record, changes only that field and writes it back. A read of
an unused address in the engine's range returns 0, and a write to a read-only
or unused address is ignored.

Two accesses to one engine group must be at least 64 core cycles apart. A
32-bit SPI access takes far longer.

The engine groups have two resets. A power-on reset (power_on_reset) sets
every register to the reset value given in the tables below. A core reset
(reset alone) keeps every RW register, the beam registers as well as the group
and terminal fields in RAM, and clears all the scheduling state. After either
reset a group clears its RAMs for 4,096 cycles. It takes no enqueue in that
time, and you should not access group, terminal or queue fields before it
ends.

After a power-on reset every RAM word is written with zeros, so every RAM
field reads 0. After a core reset each group and terminal word is read and written
back with only its RW fields, so those keep their values and the read-only
fields read 0. A word whose read has a double error is reported with its
address and written back with zeros, so you must program that group or
terminal again. If a core reset comes before the clear that follows power-on
has ended, the new clear writes zeros as well.

Beam registers
--------------

=========  ==============  ======  ============================================  ===========
Address    Register        Access  Content                                       Reset value
=========  ==============  ======  ============================================  ===========
0x00000    BEAM_INCREMENT  RW      bits 25:0, bytes per core cycle × 2^24        0
0x00001    BEAM_BURST      RW      bits 15:0, bytes                              4,096
0x00002    GROUP_STATE     R       bits 15:0 active groups, bits 31:16           0xFFFF0000
                                   committed groups
0x00003    SEQUENCE        R       bits 15:0 number of the last dequeue, bits    0
                                   31:16 completed count from the framer
0x00004    FIFO_WORDS      R       bits 15:0 words reserved since reset, bits    0
                                   31:16 words consumed by the framer
0x00005    BEAM_TOKENS     R       token bits 40:9, signed, in bytes × 2^15      0
0x00006    LINKS           R       bits 6:0 link returns outstanding, bits       0
                                   15:8 link writes not yet acknowledged,
                                   bits 31:16 queues flushed after a failed
                                   link return
0x00007    SCRUB_INDEX     R       bits 9:0, word index of the next scrub slot   0
0x00008    FAILED_GROUPS   R       bits 15:0, groups stopped by a double error   0
=========  ==============  ======  ============================================  ===========

For 200 Mb/s you write 4,660,338 to BEAM_INCREMENT. The counts in SEQUENCE and
FIFO_WORDS wrap at 2^16, and the framer FIFO holds FIFO_WORDS[15:0] −
FIFO_WORDS[31:16] words (modulo 2^16) that are reserved or waiting.

Group registers
---------------

Group g (0 to 15) uses the addresses 0x00100 + 8 × g + n.

======  ===============  ======  ============================================  ===========
n       Register         Access  Content                                       Reset value
======  ===============  ======  ============================================  ===========
0       GROUP_INCREMENT  RW      bits 27:0, bytes per refresh epoch × 2^16     0
1       GROUP_BURST      RW      bits 19:0, bytes                              0
2       GROUP_TOKENS     R       token bits 36:5, signed, in bytes × 2^11      0
3       GROUP_TURN       R       bits 7:0 current terminal, bit 8 current      0
                                 terminal valid, bit 9 current terminal
                                 waits for a link return, bits 23:16
                                 search pointer
4       GROUP_CHILDREN   R       bits 15:0, one bit per child bitmap word      0
                                 (16 slots each) that holds an active
                                 terminal
======  ===============  ======  ============================================  ===========

A refresh epoch is 2,048 core cycles, and group g of each beam is refreshed
once in each. The group g refreshes of the four beams run as one 9-cycle
burst, at cycle 128 × g of the epoch (counted from the end of the RAM clear)
or as soon as the operation in progress ends. With the reset values a group has 0
tokens and counts as committed until its first committed service.

Terminal registers
------------------

Terminal slot s (0 to 255) uses the addresses 0x01000 + 16 × s + n.

======  ===============  ======  ============================================  ===========
n       Register         Access  Content                                       Reset value
======  ===============  ======  ============================================  ===========
0       QUANTUM          RW      bits 15:0, bytes, used as max(quantum,        0
                                 2,048)
1       PARENT_GROUP     RW      bits 3:0                                      0
2       IN_USE           RW      bit 0                                         0
3       TERMINAL_ID      RW      bits 10:0, global terminal ID                 0
4       CLASS_QUANTUM_1  RW      bits 15:0, bytes, used as max(quantum,        0
                                 2,048)
5       CLASS_QUANTUM_2  RW      as CLASS_QUANTUM_1, for class 2               0
6       CLASS_QUANTUM_3  RW      as CLASS_QUANTUM_1, for class 3               0
8       DEFICIT          R       bits 16:0, bytes                              0
9       CELLS            R       bits 15:0, cells of the terminal's queued     0
                                 packets
10      CLASS_STATE      R       bits 3:0 eligible classes, bit 4 current      0
                                 class valid, bits 6:5 current class, bits
                                 9:8 class pointer, bits 13:10 classes that
                                 hold packets
======  ===============  ======  ============================================  ===========

A write to PARENT_GROUP is ignored while the terminal holds packets, because
its group's child bitmap and turn still count it. You move a terminal with
packets by a move request. IN_USE and TERMINAL_ID do not change scheduling.
They are kept with the slot for moves and for the statistics.

Queue registers
---------------

Queue q = 4 × slot + class (0 to 1,023) uses the addresses 0x10000 + 8 × q + n.
Every queue field is read-only.

======  ===============  ======  ============================================  ===========
n       Register         Access  Content                                       Reset value
======  ===============  ======  ============================================  ===========
0       QUEUE_PACKETS    R       bits 15:0 packets, bit 16 waiting for the     0
                                 next head (want_next sent)
1       QUEUE_BYTES      R       bits 21:0, bytes                              0
2       QUEUE_HEAD       R       bits 19:0 head cell pointer {tag, index},     0
                                 bits 30:20 head packet length
3       QUEUE_TAIL       R       bits 19:0, tail cell pointer {tag, index}     0
4       QUEUE_DEFICIT    R       bits 16:0, class deficit in bytes             0
======  ===============  ======  ============================================  ===========

Reset, scrub and event signals
------------------------------

Besides the unit interfaces, each engine group has the signals below. The
top level drives the resets, the scrubber drives scrub_request, and the
testbench watches the others. Each beam has its own corrected_pulse,
uncorrected_pulse and error_address.

==================  ===  =====  ==============================================
Signal              Dir  Width  Meaning
==================  ===  =====  ==============================================
reset               in   1      core reset (core_reset), synchronous, active
                                high, keeps the configuration
power_on_reset      in   1      power-on reset (core_reset_por), synchronous,
                                active high, also clears the configuration.
                                It is asserted only together with reset
scrub_request       in   1      pulse, asks for one scrub slot
scrub_done          out  1      pulse, one slot has read, corrected and
                                written back word SCRUB_INDEX of every RAM
                                that has it
corrected_pulse     out  1      a read of an engine RAM was corrected
uncorrected_pulse   out  1      a read of an engine RAM had a double error
error_address       out  12     bits 11:10 RAM (0 queue records, 1 nodes,
                                2 child bitmaps, 3 link return FIFO), bits
                                9:0 word
refresh_event       out  1      pulse, a group refresh has been applied
refresh_group       out  4      the group of that refresh
==================  ===  =====  ==============================================

A group reports at most one error a cycle, on the ports of the beam whose
word was read. When several reads fail in one cycle, the report is taken in
the order queue, terminal, group, bitmap, and an error in a link return FIFO
at its pop replaces the others. Node words keep their numbering, terminal
slot s at word s and group g at word 256 + g. The four beams of a group carry
the same error_address word, which is valid only in the cycle of that beam's
corrected_pulse or uncorrected_pulse.

One scrub slot covers word i of every RAM that a beam has (1,024 queue
records, 272 node words, 256 child bitmap words), so 1,024 slots make a full
pass of the beam. For
a 50 ms pass you request a slot every 48.8 µs (4,395 core cycles). A word
with a double error is not written back, so it keeps failing its check. The
link return FIFO is not scrubbed, because each of its entries is read within
its lifetime and the read corrects it.
