Global and terminal map registers
---------------------------------

The host block answers two address regions. Region 0 (address[23:20] = 0)
holds the global registers, the DSCP table and the error log. Region 3
(address[23:20] = 3) holds the terminal map and the dispatcher counters. Every
address is a 32-bit word address.

Every register is held in three copies. Only the feedback state is voted
each cycle, so an upset in one copy of a register is rewritten on the next
edge. The working registers (the decoded access, the answer, the gathered
reports, the head entry read from the log, and the map sequencer's address
and entry) are loaded at each operation and not fed back. They are held per
copy, outvoted at the port voters and overwritten at the next load. Every
address and enable of the map, the engine FIFOs and the error log is voted,
and so are the outputs (dscp_class, the soft resets, alarm_n, the lookup
answer, enqueue_valid and the read data). The enqueue words are protected in
their output stages, as described under Dispatch. Reads have no side effects.
Bits not listed read as 0 and ignore writes.

Global registers
~~~~~~~~~~~~~~~~

The global registers are cleared only by the power-on reset. A PLL relock or a
soft reset does not clear them, so the DSCP table needs no reprogramming and
you can release a soft reset that you set. Every address in region 0 answers a
read, and an unassigned one reads as 0. The answer comes 2 core cycles after
the request.

=========  ====================  ======  =====================================================  ===========
Address    Register              Access  Content                                                Reset value
=========  ====================  ======  =====================================================  ===========
0x000000   IDENT                 R       identification, 0x47514F53                             0x47514F53
0x000001   VERSION               R       register map version, bits 15:8 major, 7:0 minor       0x00000100
0x000002   SCRATCH               RW      32 bits for your own checks                            0
0x000004   CONTROL               RW      bit 0 core reset, bit 1 rx reset, bit 2 tx reset       0
0x000005   STATUS                R       bits 15:0 as driven by the top level (see below)       inputs
0x000006   ALARM_STATUS          R, W1C  sticky alarm bits (see below), writing 1 clears        0
0x000007   ALARM_MASK            RW      1 keeps the matching alarm bit off alarm_n             0
0x000008   ALARM_EVENT           R       bits 5:0, the alarm inputs as they are now             inputs
0x000009   TIMEOUT_ADDRESS       R       bits 23:0, address of the last read that timed out     0
0x000010   DSCP_CLASS_0          RW      classes of code points 0 to 15, 2 bits each            0
0x000011   DSCP_CLASS_1          RW      classes of code points 16 to 31                        0
0x000012   DSCP_CLASS_2          RW      classes of code points 32 to 47                        0
0x000013   DSCP_CLASS_3          RW      classes of code points 48 to 63                        0
0x000020   ERROR_CORRECTED       R       corrected reads counted over every unit, wrapping      0
0x000021   ERROR_LAST            R       last correction: bit 31 valid, bits 27:24 unit,        0
                                         bits 19:0 unit-local address
0x000022   ERROR_DOUBLE          R       uncorrectable reads counted over every unit, wrapping  0
0x000023   ERROR_LOG_STATUS      R       bits 2:0 entries in the log (0 to 4),                  0
                                         bit 8 an entry was lost
0x000024   ERROR_LOG_HEAD        R       oldest log entry: bit 31 valid, bit 30 entry failed    bit 31 clear
                                         its check, bits 27:24 unit, bits 19:0 unit-local
                                         address. Bits 30:0 have no meaning while bit 31
                                         is clear
0x000025   ERROR_LOG_POP         W       any write removes the oldest entry                     none
0x000026   ERROR_CLEAR           W       bit 0 clears ERROR_CORRECTED and ERROR_LAST, bit 1     none
                                         clears ERROR_DOUBLE and the lost flag, bit 2 empties
                                         the log
=========  ====================  ======  =====================================================  ===========

The soft reset bits are levels. A domain stays in reset while its bit is 1, so
you set the bit, wait, and clear it again.

The class of code point d is bits 2(d mod 16) + 1 and 2(d mod 16) of
DSCP_CLASS_n with n = d / 16, and dscp_class[2d+1:2d] carries it to the
classifier. After reset every code point is class 0.

================  ======================================================
STATUS bit        Meaning (driven by the top level)
================  ======================================================
0                 PLL_SYS locked
1                 PLL_SRAM locked
2                 ingress clock present
3                 ingress link aligned
7:4               PLL_SYS lock losses since configuration, modulo 16
11:8              PLL_SRAM lock losses since configuration, modulo 16
15:12             reserved, read as 0
================  ======================================================

Bit 2 is set while the ingress clock monitor finds the forwarded clock running
and has released the receiver, so it is also clear during a link restart and an
rx reset. Bit 3 is set while the link is locked as well.
Only configuration clears the lock-loss counts, so a board reset keeps them.

Alarms
~~~~~~

An alarm bit is set in ALARM_STATUS on every cycle in which its event is
present and stays set until you write 1 to it. An unmasked alarm_event input
or read time-out present in core cycle n drives alarm_n low from cycle n + 1,
and a double-error report in cycle n drives it low from cycle n + 2. A write
to ALARM_MASK on the host bus in cycle n applies to alarm_n from cycle n + 3.

===  ======================  ===================================================
Bit  Alarm                   Event
===  ======================  ===================================================
0    PLL_SYS lock lost       alarm_event[0]: one cycle for each loss counted in
                             STATUS bits 7:4, and every cycle in which PLL_SYS
                             is unlocked after configuration
1    PLL_SRAM lock lost      alarm_event[1]: the same for PLL_SRAM and STATUS
                             bits 11:8
2    ingress clock lost      alarm_event[2]: one cycle for each loss counted in
                             the ingress CLOCK_LOSSES
3    FIFO overflow           alarm_event[3]: any framer's FIFO overflow seen
                             bit
4    credit time-out         alarm_event[4]: any beam's time-out active bit
5    cell audit mismatch     alarm_event[5], from the buffer manager
6    double error            any uncorrectable report to the error log
7    read time-out           a host read that no unit answered by cycle 40
===  ======================  ===================================================

The register file sees events on core_clk only, and core_clk stops while
PLL_SYS is unlocked. The reset controller therefore marks each lock loss by a
change of bit 0 of its count, which holds until the core clock runs again and
then gives the event cycle. A restart of the ingress link (ingress CONTROL bit
0), a host rx or core reset and a board reset are not clock losses and raise
no alarm. An ingress clock that is missing from power-up is shown by STATUS
bit 2 and raises no alarm, because no loss is counted.

Error log
~~~~~~~~~

Every unit with SECDED RAM reports each corrected and each uncorrectable read
with a one-cycle pulse and its unit-local address. The reports of a cycle are
counted and logged in the next cycle. Every report is counted, and one entry
a cycle is taken, from the lowest unit with an uncorrectable read or else
from the lowest unit with a corrected one. A taken correction is kept in
ERROR_LAST, so a correction in the same cycle as an uncorrectable read is
counted but not kept there. A taken uncorrectable read is put in a
four-entry log, oldest first. When several units report an uncorrectable
read in the same cycle, the lost flag is set too. When the log is full, a new
entry is dropped and the lost flag is set. Note that the counts are of reads,
so one upset read several times before a scrub rewrites it is counted
several times.

The log is four words of 24 data bits (unit and address) and 6 check bits,
a SECDED code over the entry and its slot. It scrubs itself, one word every
4 cycles. The scrub reads the word, corrects it into a register and writes it
back, and a push to that word within those 4 cycles cancels the write-back. A
word with a double error is written back unchanged, so it keeps failing its
check. A correction found by the scrub is reported as unit 15 with the slot
as its address. A head entry that fails its check reads with
ERROR_LOG_HEAD bit 30 set and bits 27:0 at 0.

====  ================================  ====================================
Unit  Source                            Address bits 19:0
====  ================================  ====================================
0-7   engine of beam 0 to 7             engine-local
8     buffer manager                    buffer-local
9     per-terminal statistics           statistics-local
10    remap engine                      remap-local
11    terminal map, lookup port         terminal
12    terminal map, sequencer port      terminal
13    engine descriptor FIFOs           bits 6:4 engine, bits 3:0 FIFO slot
14    ingress receiver                  ingress-local
15    the error log itself              bits 1:0 log slot
====  ================================  ====================================

Reports on the unit 15 input of the host block are ignored.

Terminal map
~~~~~~~~~~~~

The terminal map holds one entry per global terminal ID (2,048) in SECDED RAM,
with the terminal ID folded into the check bits. An entry tells whether the
terminal is mapped and gives its beam and terminal slot. A map entry is read
and written at address 0x300000 + terminal.

=======================  ==============  ======  =========================================  ===========
Address                  Register        Access  Content                                    Reset value
=======================  ==============  ======  =========================================  ===========
0x300000 to 0x3007FF     MAP_ENTRY       RW      bit 31 mapped, bit 30 entry failed its     0
                                                 check (read only), bits 10:8 beam,
                                                 bits 7:0 slot
0x310000                 MAP_STATUS      R       bit 0 map ready                            0
0x310001                 DISPATCH_COUNT  R       descriptors handed to an engine, wrapping  0
0x310002                 DROP_COUNT      R       descriptors dropped as unmapped at         0
                                                 dispatch, wrapping
0x310003                 ENGINE_FIFO     R       bits 7:0 engine FIFO or output stage not   0
                                                 empty, bits 15:8 engine FIFO full
=======================  ==============  ======  =========================================  ===========

The power-on reset clears the map to unmapped. The clear takes 2,048 core
cycles (22.8 µs), and MAP_STATUS bit 0 is 0 meanwhile. A core reset keeps the
map, so a PLL relock needs no reprogramming, and it clears the counters, the
engine FIFOs and the dispatcher state. A clear still in progress goes on after
a core reset. While
the map is cleared, a MAP_ENTRY write is ignored and a MAP_ENTRY read gets no
answer, so it returns 0xDEADBEEF and sets the read time-out alarm. The other
registers in region 3 always answer, 1 core cycle after the request, and an
unassigned one reads as 0. A MAP_ENTRY read is answered within 11 cycles.

A read of an entry that fails its check returns bit 30 set and the other bits
0, and that terminal is treated as unmapped until you write the entry again.
The map is scrubbed one entry at a time, at least once every 1,024 core cycles
and on every scrub request, so a full pass takes at most 23.3 ms. A scrub reads,
corrects and writes back one entry as one step of the map sequencer, so no host
write can fall between its read and its write-back. An entry that fails its
check is not written back.

Admission lookups
~~~~~~~~~~~~~~~~~

The buffer write side looks a terminal up when a packet starts. The answer
comes exactly 3 cycles after the request, on every cycle, with no stall. A
lookup of an entry that fails its check answers unmapped. A lookup during the
power-on clear answers unmapped.

Dispatch
~~~~~~~~

The dispatcher takes finished packets from the buffer write side in order,
looks their terminal up in the map again and hands each one to its engine's
descriptor FIFO (16 entries and a one-entry output stage per engine). The
eight FIFOs share one block RAM, and every FIFO word carries 8 check bits
over the descriptor, the engine number and the FIFO slot.

A 3-bit turn advances every core cycle. Engine b's stage loads only in a
cycle in which the turn equals b, its FIFO holds a word, and the stage is
empty or its word is being taken. The word is read, checked and corrected,
and the stage offers it from the fourth cycle after the turn. An engine
therefore takes at most one descriptor every 8 cycles (11.25 M/s), against
an ingress peak of 3.125 M packets/s.

The stage holds the corrected descriptor twice, with one even-parity bit over
each 9-bit group of the first copy (8 groups). For each group it offers the
first copy when the parity holds and the second copy otherwise, so a single
upset in the stage is masked, and it is removed at the next load.

======================================  =============================================
Map entry at dispatch                   Outcome
======================================  =============================================
mapped, beam equal to charged_beam      enqueue to that beam
mapped, beam not equal to charged_beam  charge transfer of the packet's cells from
                                        charged_beam to the beam, then enqueue
unmapped or failing its check           free request for the packet's cells to the
                                        buffer, counted in DROP_COUNT
======================================  =============================================

The dispatcher handles one descriptor at a time. A descriptor for an engine
whose FIFO is full waits, and the descriptors behind it wait too, while every
other engine keeps taking the descriptors already in its FIFO. Engines take
enqueues whether or not their beam has credit, so a FIFO fills only while its
engine is held. A FIFO word that fails its check when it is read is
discarded and reported as unit 13, and its cells are not freed.

Collisions
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Write of 1 to an alarm bit on the host bus in cycle n, and the bit's
       event
     - The bit stays set if its event is present in cycle n + 1 or later (for
       the double-error bit, a report in cycle n or later), and is cleared if
       the event was present only up to cycle n.
   * - ERROR_CLEAR and a report
     - A report in the cycle in which the ERROR_CLEAR write is on the host
       bus, or later, counts after the clear (in the counts, ERROR_LAST and
       the log), and an earlier one is cleared.
   * - ERROR_LOG_POP and a new log entry in the same cycle
     - Both take effect.
   * - Host MAP_ENTRY write and an admission lookup of the same terminal
     - A lookup in the cycle of the map write or later gets the new entry, an
       earlier one the old entry.
   * - Host MAP_ENTRY write and a dispatch lookup
     - Served one after the other by the map sequencer, in arrival order,
       host accesses first.
   * - Host MAP_ENTRY write and a scrub of the entry
     - Served one after the other. The scrub never writes back a value read
       before the host write.

The map write reaches the RAM at most 11 core cycles after the last rising SCK
edge of its frame. A lookup issued after that returns the new entry.

Ports and timing are those of the unit interfaces in the specification. The
hold and fence for a terminal move are not built yet.
