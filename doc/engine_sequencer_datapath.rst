===============================
Engine group sequencer datapath
===============================

The engine group's sequencer copy is built to a LUT budget. A copy issues at
most one RAM read in each step and computes with one shared datapath, so each
record bit has two sources (the decoded read word or a datapath result).
Reads return through one shared SECDED decoder, the step register is one-hot,
and read addresses come from a per-step table. The function, ports,
protection and decisions are those of the specification and the reference
model, including the service rule, so the model and the top-level testbench
need no change.

The targets are about 2,500 LUTs a copy and 12,000 LUTs or less a group (aim
10,000), routing at 120 MHz out of context with the copies in three regions.
The design is estimated at 2,983 LUTs a copy and 12,486 a group, so it misses
the copy target by 19% and the group limit by 486 LUTs. It has not been
written as RTL. Every figure is an estimate whose basis is given, except the
synthesis trials of single blocks named where they are used.

A LUT figure is LUT4 + 2 × CCU2C + 2 × TRELLIS_DPR16X4 after ``synth_ecp5
-nowidelut``, which is how nextpnr counts TRELLIS_COMB. Levels are LUT4
levels between registers, with a carry chain counted apart, and the limit is
6 levels for 120 MHz.


Structure of a copy
===================

A copy holds its feedback state in voted flip-flops, its beam contexts in its
own LUT RAM (voted on every read), one record register per RAM (queue,
terminal, group, bitmap), a host word register, and a few argument and flag
registers. It computes with these units, each used at most once per step.

=============== ============================================================ ======================================
Unit            Function                                                     Operations
=============== ============================================================ ======================================
Length unit     38-bit adder and subtractor, saturation at 131,071, and a    deficits + effective quantum, deficits
                carry-save cap test so that min(a + b, cap) takes one step   − L, tokens − (L << 16), refresh
Count unit      22-bit adder and subtractor with a 1-, 6- or 11-bit operand  packets ± 1, bytes ± L, cells
Tests           three comparators, registered as flags                       deficits ≥ L, tokens ≥ L << 16
Search          16-bit first set bit from a registered thermometer mask      bitmap word, summary
Bit logic       one-hot set and clear, zero test, class choice               eligible, backlogged, bitmap, summary
=============== ============================================================ ======================================

The beam context has its own datapath (shaper, counts, FIFO room, group
pick), which works in every cycle on the beams whose service comes next.
Each RAM keeps its own write port, encoder and voter, so a record is written
from its own record register, and a step drives at most one write on each
RAM.

The read address register of each copy loads the staged address (from the
address table one cycle earlier), the staged address with slot bits [3:0]
from the bitmap word search of the same cycle, or the registered group pick.
Every other search result is registered before use. A trial of the search
path (two 16-bit first-set trees, wrap select and the 2:1 into a 14-bit
address register) took 6 levels and 59 LUTs. Written as a priority loop it
took 11 levels, so it must be written as a tree of 4-bit groups.

Pipeline
--------

================ ================================================================================ =========
Stage            Path                                                                             Levels
================ ================================================================================ =========
Address          read address register, port voter, RAM address input                             1
RAM read         block RAM into the raw-word register, cleared by the voted read flag of its RAM  0
Decode           OR of the raw words, syndrome tree, correction, record and syndrome registers    6
Error flags      syndrome register, flag logic, flag registers                                    6
Datapath         record register, operand select, 38-bit carry chain, saturation, result register 3 + carry
Search           record and mask registers, search, source select, read address register          6
Staged address   arguments and records, address table (about 20 sources a bit), staged register   4
Next step        voted step and registered flags, transition logic                                3
Write            record register, write-port voter with zero input, encoder                       5
Host field       host word registers, voter, field select, response register                      5
================ ================================================================================ =========

A read issued in cycle n is in the record registers from cycle n + 3 and its
error flags from n + 4, so a dependent read can be issued every 4 cycles.
Every write, link write and commit that depends on a word comes in or after
the cycle of the word's flags and is gated by its double error flag.

The check bits of every word cover its data, its 12-bit address and a 2-bit
RAM code, so a word returned for the wrong RAM or row fails its check. All
four RAMs use one code of 126 data bits (narrower words zero-extended) and 14
extra bits, with 9 check bits. The words are 116 (queue), 135 (terminal), 127
(group) and 25 bits (bitmap). The decoder takes the 14 extra bits from a vote
of the three copies' read address pipes, and each raw register takes its
clear from a vote of the three copies' delayed read flags for its RAM. The link FIFO's
decoder takes its select and address the same way.

A trial of the decode stage (raw registers, OR and ``secded_decode``) took
635 LUTs and 545 FFs. The syndrome is built as a tree of kept 4-input XOR
LUTs (3 levels over the 61 message bits of a check bit). The flag logic
measured 6 levels and 35 LUTs, so it has a cycle to itself.


State
=====

Feedback state
--------------

Only the feedback state is voted. Each copy votes these fields from all three
copies in every cycle.

================================================= ==== =======================================
Field                                             Bits Use
================================================= ==== =======================================
step, wait                                        54   one-hot step over 52 steps, cycles left
phase, op_beam                                    4    service phase, beam of the operation
init_done, blank_clear, init_index                14   RAM clear after reset
epoch, refresh_pending, refresh_group             19   refresh walker
post_committed, post_committed_valid, post_failed 12   refresh result of each beam
scrub_pending, room_retry                         8    per beam
enqueue_pick, enqueue_turn, decide_wanted         10   enqueue round robin and turns
group_active                                      64   active groups of the four beams
link_push, link_pop, link_select, link_settle     60   link return FIFO pointers, 7 bits a beam
link_write_outstanding                            32   8 bits a beam, counted from the ports
dequeue_valid, link_write_valid                   8    output handshakes
host_pending, host_issued                         2
read_pipe                                         12   3 stages of {valid, RAM code, host}
export_waiting, awaiting                          8    valid bits of the remap pending records
Total                                             307
================================================= ==== =======================================

group_active is voted because enqueues and link returns change it in any
cycle. The committed and failed bits change only in their beam's service
cycle.

Beam context
------------

Each copy keeps a 4-row LUT RAM (one row per beam, 197 bits, 50
TRELLIS_DPR16X4). The three copies' rows are voted on every read, and each
row is written back in every service cycle of its beam.

========================================= ==== =============================================
Field                                     Bits Written at the service by
========================================= ==== =============================================
tokens                                    41   shaper
increment, burst                          42   host writes of BEAM_INCREMENT and BEAM_BURST
sequence_number, issued_words, want_count 39   commit
room_wait                                 9    room wait, cleared at commit
flush_count                               16   failed link return
group_committed, group_failed             32   commit, refresh posts, failed groups
committed_pointer, excess_pointer         8    commit
scrub_index                               10   scrub slot
========================================= ==== =============================================

The context of beam b runs through four stages up to its service cycle s.

====== ======= ==========================================================================
Cycle  Stage   Work
====== ======= ==========================================================================
s − 3  read    read row b (written at s − 4), vote, sum = tokens + 4 × increment, occupancy
               = issued_words − consumed, outstanding = want_count − link_pop, apply the
               post of beam b and note it as applied, sample refresh_pending[b], register
               the committed mask (committed, active, not failed) and the excess mask
               (active, not failed) with the thermometer masks of both pointers
s − 2  prepare cap test sum > burst << 24, tokens_ok, room_ok (free ≥ room_wait or
               room_retry), links_ok (outstanding < 64), committed and excess searches,
               any-committed, decision start flag, room test free ≥ ceil(L/8), registered
s − 1  choose  choice of the next operation, read address = the group pick (committed
               when any-committed, else excess)
s      service tokens = capped − (L << 24) when a decision commits, the commit's counts
               and pointers, the applied post cleared, row b written
====== ======= ==========================================================================

The shaper computes exactly min(tokens + 4 × increment, burst << 24) − (L <<
24), with 0 at the first service after a reset. A write to BEAM_INCREMENT or
BEAM_BURST takes effect after the beam's next service cycle.

A post is set in the cycle of its refresh write. It is cleared in a service
cycle of its beam only if the read stage at s − 3 applied it, and a set in
the same cycle wins. The posts of one beam are 128 cycles apart, so at most
one is pending. The decision start flag is low when refresh_pending[b] was
set at s − 3, so a decision never starts ahead of its beam's refresh result.

Working registers
-----------------

Working registers are per copy and not voted. Each is loaded from a RAM read,
from a port or from voted state, and reaches other state only through values
that a voter outvotes (the port voters, the next feedback vote or the next
context vote).

=============================================== ==== ==========================================
Register                                        Bits Loaded from
=============================================== ==== ==========================================
queue, terminal, group, bitmap records          367  decoded word, then the datapath
host word                                       135  decoded word of a host read
record rows                                     38   own read address pipe, used as write row
context stages, masks and pick                  430  voted context row, stage by stage
length and count results, test flags            72   datapath
syndrome and error flags                        11   shared syndrome, then own flag logic
operation arguments and flags                   109  enqueue bus, link head, group record, search
link head                                       50   link FIFO decoder, every cycle
read address, staged address                    28   search, pick, address table
dequeue and link write words of the four beams  436  commit or append word, by clock enable
error address and event pulses                  80   one error word, by clock enable
host request and response                       85   host bus, host field bus
framer counts                                   288  synchronizer chains, pick of next beam
=============================================== ==== ==========================================


Operations
==========

Starting an operation
---------------------

The first step of an operation is chosen in the cycle before it, in this
order:

1. the refresh burst,
2. link returns,
3. host writes of group and terminal fields,
4. the scrub slot of the beam whose service is next,
5. the enqueue of the beam in enqueue_pick,
6. the decision of the beam whose service is next, when its start flag is
   set (tokens_ok, room_ok, links_ok, an active group, refresh_pending clear
   at s − 3) and neither a dequeue nor a link write of that beam waits.

An operation starts in the cycle after the last step of the one before that
is not only a write, and the writes left over run in its first cycle. Each
copy compares the first read of each candidate with the rows of the leftover
writes, and a candidate whose first read meets one is not chosen in that
cycle. The choice is made again in the next cycle, so a decision or scrub
slot passed over starts at its beam's next service cycle, 4 cycles later.
Decisions and scrub slots start only in the service cycle of their beam. A
host read of a RAM field is no operation (see `Host access`_).

Decision
--------

Cycle 0 is a service cycle of beam b. L is the head length of the chosen
queue. Tentative changes are made in the record registers and written only if
the decision commits. Searches run on the words as read and are circular over
the 256 slots from the start slot, so that the start slot's own word below
the start is the last candidate.

===== ============= ================================ ==============================================
Cycle Step          Read                             Work
===== ============= ================================ ==============================================
0     DECIDE        G (b, pick)                      op_group, op_committed from the pick, probe
                                                     decision
1, 2  DECIDE_WAIT
3     GROUP                                          op_slot = current, slot_after = current + 1,
                                                     no current terminal goes to SEARCH
4     TERMINAL      T (b, op_slot)                   slot mask = thermometer of slot_after[3:0]
5     WORD          B (b, op_group, op_slot[7:4])
6     TERMINAL_WAIT
7     CLASS                                          class logic, op_class, fresh and ended flags,
                                                     sat(T.deficit + max(quantum, 2048)) for a new
                                                     terminal, T.eligible = 0 goes to ENDED
8     QUEUE         Q (b, op_slot, op_class)         search of B after op_slot, registered
9     QUEUE_WAIT                                     search of G.summary after op_slot[7:4]
10    QUEUE_WAIT                                     retry class after op_class
11    TEST                                           Q.deficit ≥ L, T.deficit ≥ L, G.tokens ≥ L <<
                                                     16, Q.deficit − L (new class: sat(Q.deficit +
                                                     max(class quantum, 2048))), Q.packets − 1,
                                                     want_next = packets − 1 ≠ 0
12    COMMIT        retry or search-on read if a     T.deficit − L (new class: Q.deficit − L),
                    test failed                      Q.bytes − L, T eligible, backlogged and class
                                                     state, dequeue word, context counts and
                                                     pointers, probe commit
13    UPDATE                                         G.tokens − (L << 16) if committed (new class:
                                                     T.deficit − L), T.cells − ceil(L/64), bit
                                                     clears, T.deficit and G current, W: Q
14    next                                           W: T, W: G, W: B, group_active cleared if
                                                     G.summary is 0
===== ============= ================================ ==============================================

At UPDATE the bit logic clears op_slot[3:0] in B when T has no eligible class
left, and op_slot[7:4] in G.summary when that leaves B at 0. These are the
only bitmap and summary clears of a decision, and they apply only to the
terminal that is sent, so a terminal that fails its deficit test keeps its
bits. If T holds no packets, T.deficit = 0, G current is cleared and the
pointer = op_slot + 1, else G current = op_slot. With a new class the group
tokens move to cycle 14 (UPDATE_LATE) and the writes of T, G and B to 15.

A room failure at COMMIT sets room_wait = ceil(L/8), clears room_retry,
writes nothing and ends with a room-wait probe. A decision that finds a double
error in any read it uses goes to FAIL, which waits for the next service
cycle of b, sets group_failed of op_group in the context and ends. Nothing
else is written.

The branches re-enter the table at the step named, with the cycles shifted.

================================ ========================================================== ====== ======
Case                             Steps                                                      Commit Cycles
================================ ========================================================== ====== ======
Current terminal, current class  as the table                                               12     14
Current terminal, new class      as the table, with UPDATE_LATE                             12     15
No current terminal, hit         SEARCH reads B (b, op_group, pointer[7:4]) at 4; PICK at 7 16     18
                                 takes the first slot at or after pointer[3:0], or the
                                 lowest set slot when the summary holds no other word,
                                 straight into the T address; TERMINAL at 8
No current terminal, next word   PICK at 7 finds none; NEXT_WORD reads the summary result   20     22
                                 at 8; NEXT_PICK at 11 takes its lowest set slot; TERMINAL
                                 at 12
Class out of deficit             RETRY reads Q with the retry class at 12; TEST at 15 (the  16     18
                                 new class always passes)
Terminal out of deficit          pointer = op_slot + 1, current cleared (tentative);        20, 24 22, 26
                                 SEARCH_ON reads T of the B search result at 12, or
                                 NEXT_WORD reads the summary result, whose last candidate
                                 is op_slot's own word; CLASS with a new quantum
Current terminal not eligible    ENDED ends the turn (tentative); PICK at 8 from op_slot +  20     22
                                 1 with op_slot masked out; TERMINAL at 9; TEST at 16
                                 waits to 20
Nothing to send                  PICK finds no slot                                         none   8
Turn-end clears after a commit   CLEAR_CLASS reads Q of the ended class at 13 and writes           4 more
                                 its deficit 0 at 17; CLEAR_TERMINAL does the same for T           each
================================ ========================================================== ====== ======

The engine group no longer needs the turn-end clears, because a terminal or
class whose queues wait for a link return now keeps its turn (specification,
Terminal choice), so the last row and the ending of a turn in the row of a
current terminal that is not eligible drop out when this design is built.

Enqueue
-------

A copy holds no enqueue. The enqueue bus is the dispatcher's enqueue word of
the beam in enqueue_pick, selected outside the copies by the voted pick. In every cycle enqueue_pick is
loaded with the first beam, counting from the one after the beam last taken,
whose enqueue_valid is set and whose enqueue may be taken. A beam's enqueue
may not be taken while its link write waits at its port or is being formed
(the CHARGE step of an enqueue of that beam), nor while its decision is
wanted and its turn has come. enqueue_ready[e] is high in the ENQUEUE cycle
only, so never in reset or during the clear.

===== ================ ================== ===================================================
Cycle Step             Read               Work
===== ================ ================== ===================================================
0     ENQUEUE          Q (e, slot, class) enqueue_ready[e], arguments from the enqueue bus,
                                          probe enqueue
1     ENQUEUE_TERMINAL T (e, slot)
2     ENQUEUE_WAIT
3     APPEND                              Q.packets + 1, Q.bytes + L (0 + L when empty),
                                          head, head_length and waiting = 0 if empty
4     CHARGE                              T.cells + cells, backlogged, eligible if the queue
                                          was empty, Q.tail = tail, link write word from the
                                          old Q.tail if the queue was not empty and the Q
                                          flags are clean
5     next or ACTIVATE                    W: Q, W: T and link_write_valid[e] if the T flags
                                          are clean too
===== ================ ================== ===================================================

A double error in the queue or terminal word stops the enqueue with no RAM
write and no link write. The terminal becomes active when it had no eligible
class and the queue was empty, and the activation follows.

===== ============== ===================================== =================================
Cycle Step           Read                                  Work
===== ============== ===================================== =================================
5     ACTIVATE       G (e, T.parent_group)                 W: Q, W: T
6     ACTIVATE_WORD  B (e, T.parent_group, slot[7:4])
7     ACTIVATE_WAIT
8     SET_SUMMARY                                          set slot[7:4] in G.summary,
                                                           group_active set
9     SET_BIT                                              set slot[3:0] in B, W: G
10    next                                                 W: B
===== ============== ===================================== =================================

Link return
-----------

The link head register holds the decoded head of the FIFO of link_select.
At most one link_return_valid of a group is high in a cycle, which the
buffer's read return meets.

===== ============= ========================================== ==================================
Cycle Step          Read                                       Work
===== ============= ========================================== ==================================
0     LINK          T (s, slot)                                link_pop + 1, arguments from the
                                                               link head, probe link
1     LINK_QUEUE    Q (s, slot, class)
2, 3  LINK_WAIT
4     RESUME        G (s, T.parent_group) when T.eligible = 0  see below
5     next          (ACTIVATE_WORD when the terminal becomes   W: Q, W: T
                    active)
===== ============= ========================================== ==================================

At RESUME a waiting queue takes waiting = 0 and its head and head_length from
the link head, and T.eligible of the class is set. A failed link return
clears the queue's packets, bytes, deficit and backlogged bit, and ends the
class turn if it is current.
An activating link return goes on with ACTIVATE_WORD at 5, SET_SUMMARY at 7
and SET_BIT at 8, and its last write is at 9. A failed link return holds
RESUME until the service cycle of s, so that flush_count is counted in that
cycle. A double error in the link head is reported and the entry dropped.

Refresh
-------

The burst refreshes group refresh_group of every beam in refresh_pending, one
beam every 2 cycles.

=========== ======= ========================= ===================================
Cycle       Step    Read                      Work
=========== ======= ========================= ===================================
0, 2, 4, 6  REFRESH G (beam k, refresh_group)
3, 5, 7, 9  TOKENS                            min(G.tokens + G.increment, G.burst
                                              << 16), probe refresh
4, 6, 8, 10 write                             W: G, post of beam k set (tokens ≥
                                              0, or failed after a double error),
                                              refresh_pending[k] cleared
=========== ======= ========================= ===================================

A double error in a refreshed group leaves the word unwritten. The peak-rate
shaper will add a second TOKENS step, which makes the spacing 3 cycles.

Scrub
-----

The scrub slot of beam s starts in its service cycle and takes word i =
scrub_index of every RAM that the beam has. It reads Q (s, i) at 0, T (s, i)
(i < 256) or G (s, i − 256) (i < 272) at 1 and B (s, i) (i < 256) at 2, and
writes them back at 4, 5 and 6, where 6 is the first cycle of the next
operation. scrub_index + 1 is written in the context at 0 and scrub_done[s]
is pulsed at 6. Every word is written back as decoded, except a word with a
double error. No other write to these RAMs runs between the read and the
write-back.

Host access
-----------

A host read of a group, terminal or queue field takes the first cycle in
which the step in progress issues no read. The longest run of read cycles is
three (the scrub slot), so the read issues within 4 cycles of the request's
capture. Each copy loads the decoded word into its host word register 3
cycles after the issue. In the next cycle the host field multiplexer outside
the copies selects the 32-bit field from the vote of the three host word
registers, and each copy loads it into its response register. The read is
answered 4 cycles after the issue, within 9 cycles of the capture.

A host read of a beam register is answered from the prepare stage of that
beam, whose fields the multiplexer takes from a vote of the three copies. A
write to BEAM_INCREMENT or BEAM_BURST is applied in the beam's service cycle.

A host write of a group or terminal field is the operation HOST_WRITE. It
reads the word at 0, selects the field at 3 (PARENT_GROUP only if
T.backlogged = 0) and writes at 4. The field is merged at the write port from
the voted host data, so the record registers never take host data.

Clear
-----

After any reset the step CLEAR runs for 4,096 cycles with init_index i. In
each cycle it writes queue row i and, for i < 1,024, bitmap row i, with zero
data forced at the write-port voters. After a power-on reset it also writes
terminal row i (i < 1,024) and group row i (i < 64) with zeros.

After a core reset the configuration is kept. The clear reads terminal row i
in cycle 2i and writes it back in cycle 2i + 4, and reads group row j in
cycle 2,048 + 2j and writes it back in 2,052 + 2j, with the state fields
forced to zero at the voter. Each record is held through the cycle of its
flags and its write, and its write row comes from the same pipe stage. A
word read with a double error is written back as zeros. The last write is in
cycle 2,178. A host read takes a cycle in which the clear issues no read, and
a host write runs as a HOST_WRITE once the clear's reads in flight are
written back.

Errors
------

Each copy forms the error flags of a decoded word one cycle after the word
reaches its record register. At most one report is made per cycle, on the
ports of the beam whose word was read, in the cycle after the flags. An error
of the link FIFO head at its pop replaces it. The error address is formed in
each copy from its own read address pipe.

Remap support
-------------

The remap steps are not designed here. The configuration of an imported
terminal (quantum, three class quanta, terminal ID, parent group and in_use,
80 bits) and of a moved group (increment and burst, 48 bits) is written with
field writes on the engine's host bus, each a HOST_WRITE of 5 cycles. A
terminal takes 4 writes (20 cycles) and a group 2, so the write port needs no
import source. The remap engine must space the imports of one group at one
terminal per 1,150 cycles or more, which keeps them at 4 cycles in 230.

The pending records of the specification's waits in an engine group are
kept per beam. The export wait is {slot, fence issued count} (16 bits) and
the awaiting record is {slot, source beam, sequence number} (27 bits). Their
valid bits are voted feedback state. The records sit in a 4-row SECDED LUT
RAM outside the copies, read in each beam's context read stage.


Logic outside the copies
========================

========================== ====== ==========================================================================
Part                       LUTs   Content
========================== ====== ==========================================================================
SECDED decoders            850    shared decoder with the OR of the raw words (660), link FIFO decoder (190)
SECDED encoders            507    one per RAM write port (453), link FIFO (54)
Write-port voters          569    zero input for the clear, 128 configuration bits from the voted host data
Read address voters        16     one 12-bit address and the RAM code
Read pipe voters           28     decoder extra bits 14, raw clears 4, link FIFO 10
Output voters              636    dequeue, link write and other outputs of the four beams
RAM wrappers, link FIFO    40     ``no_rw_check`` on each RAM, queue RAM 4K × 4, one 256-row link FIFO RAM
Host field multiplexer     575    host word vote 135, field select 200, beam field vote 120 and select 120
Enqueue multiplexer        134    4:1 of the 67-bit enqueue words by enqueue_pick
Remap pending records      170    13 TRELLIS_DPR16X4, decoder 60, encoder 30, write voter 50
Group level                12
Total                      3,537
========================== ====== ==========================================================================


Cycle budget
============

An operation costs, from its first step to the first step of the next:

================================================ ======
Operation                                        Cycles
================================================ ======
Decision from the current terminal               14, 15 with a new class
Decision with a search in the pointer's word     18
Decision with a search in the next word (D)      22
Enqueue to a queue that holds packets (E)        5
Enqueue with activation                          10
Link return (R), with activation                 5, 9
Refresh of one group for four beams (4 F)        10
Scrub slot                                       6
Host write of a node field                       5
================================================ ======

The budget is taken on the worst sustainable mix. Four beams send 64-byte
packets at 200 Mb/s (one decision every 230 cycles each) to terminals that
hold one packet each, one active terminal per child word, and the whole
ingress goes to the group (one enqueue every 28.8 cycles). Every decision is
then a next-word search, 4 of every 8 enqueues activate their terminal, and
no link return occurs. The limit is 85% of the cycles. A start passed over
for a leftover write and a decision held for its refresh result cost their
beam one service period but no sequencer cycle.

=============================================== ==== ===== ===== =====
Term                                            Each 230   183   190.8
=============================================== ==== ===== ===== =====
Decisions, 4, next-word search                  22   88    88    88
Enqueues, one per 28.8 cycles                   5    40    31.8  33.1
Activations, 4                                  5    20    20    20
Refreshes, 64 per 2,048 cycles                  2.5  18    14.3  14.9
Scrub, one slot per 1,099 cycles                6    1.3   1.0   1.0
Host writes, 2 per 230 cycles                   5    10    8.0   8.3
Remap steps (DR-25)                                  4     3.2   3.3
Remap imports, one terminal per 1,150 cycles    20   4     3.2   3.3
Sum                                                  185.3 169.5 171.9
With the peak-rate shaper, 1 cycle per refresh       192.5 175.2 177.9
Limit (85%)                                          196   155.6 162.2
=============================================== ==== ===== ===== =====

At 230 cycles the budget is met by 10.7 cycles, and by 3.5 with the
peak-rate shaper. At the beam link's bound of 183 cycles the mix misses by 13.9 cycles (19.6 with
the peak-rate shaper), and at the framer's shortest spacing of 64-byte frames
(190.8 core cycles) by 9.7 (15.7).


LUT and flip-flop budget
========================

===================================== ===== ===== =============================================
Part of a copy                        LUTs  FFs   Basis
===================================== ===== ===== =============================================
Feedback vote                         307   307   one LUT per voted bit
Context vote and LUT RAM              297         197 voter LUTs, 50 TRELLIS_DPR16X4
Context datapath                      560   430   pick 210 measured, shaper 105, counts 55,
                                                  room 45, Gray 25, merges 90, posts 30
Framer counts                         96    288   32 voter LUTs, 4:1 pick of 32 bits
Record registers                      270   405   239 datapath-written bits, 31 for the third
                                                  source of Q.head and head_length
Length unit                           410   40    between the trials of 372 and 450
Count unit                            80    24    operands 58, 22-bit chain 22
Tests                                 55    8     17-, 17- and 21-bit comparators
Search and bit logic                  135   10    search 59 measured, summary 31, class 45
Error flags                           35    11    measured
Step sequencer and operation choice   170         2.5 LUTs a step, flags, order, leftover match
Read address and write rows           196   28    address table 150, clear rows 38, enables 8
Operation arguments                   70    109   two to four sources a field
Port counters and group_active        232         link counters, 64 set and clear bits
Remap record tests                    30          serial compares of count and sequence
Output, error and host registers      40    736   clock enable loads, 135-bit host word
Link head                                   50
Copy                                  2,983 2,446
===================================== ===== ===== =============================================

================== ====== ===========
Group              LUTs   FFs
================== ====== ===========
Three copies       8,949  7,338
Outside the copies 3,537  about 500
Group              12,486 about 7,840
================== ====== ===========

The group uses 45 DP16KD (queue 29, terminal 8, group 4, bitmap 2, link FIFO
2) and no multiplier. A copy is 483 LUTs (19%) above its target of 2,500. The
group is 486 LUTs above its limit of 12,000 and 2,486 above the aim. The
measured group pick, address table and head source add 271 LUTs a copy, and
the host field votes, read pipe votes and remap records about 450 outside
the copies.

Three cuts would save 163 LUTs a copy and bring the group to 11,997: the
refresh cap in a second step (38 LUTs, F = 3.5), the count unit folded into
the length unit (80 LUTs, 2 cycles more a decision) and group_active back in
the context with posts (45 LUTs, activations wait up to 3 cycles). Together
they take the mix to 200.5 cycles of 196, so they are not taken.


Review
======

===== ================================================== ==============================================
ID    Failing case                                       Fix taken
===== ================================================== ==============================================
E3-01 Tentative clears strand a terminal out of deficit  Clears at UPDATE for the sent terminal only
E3-02 Q.tail double error links into another queue       Link word at CHARGE, valid at 5, both flagged
E3-03 copy_a's prepare stage reaches all responses       Beam register fields voted at the multiplexer
E3-04 Single delayed address and read flag               Voted from the three copies' read pipes
E3-05 Core-reset clear writes neighbour's record         One row every 2 cycles
E3-06 Refresh post lost or late against the service      Set wins, applied clear, decision held
E3-07 Delayed start leaves the service cycle             Passed over to the next service cycle
E3-08 Search 10 levels, group pick 17                    Registered masks, tree search, 6 measured
E3-09 Budget not on the worst mix                        Worst mix, D = 22, 4 activations
E3-10 Pick, address table and head under budget          Measured figures carried
E3-11 Error flags 6 levels, not 3                        Corrected, flags alone in their cycle
E3-12 Host read decode and select in one cycle           Host word register, select a cycle later
E3-13 No import source, no remap records                 Field writes, records in SECDED LUT RAM
===== ================================================== ==============================================

Failing cases under the revised rules
-------------------------------------

E3-01. Terminals 5 and 7 of group 3, beam 0, hold packets in class 1 only.
Terminal 5 is current with deficit 548 and a 1,500-byte head, and TEST finds
548 < 1,500. The search at 8 ran on B as read, with bits 5 and 7 set, and
gives 7. Terminal 7 commits and empties, UPDATE clears bit 7 only, and W: B
writes word 0 with bit 5 set. The summary keeps word 0, and terminal 5 is
picked at the next decision, as in the model. When terminal 5 is alone, the
B search finds nothing after 5, the summary holds no other word, and the wrap
takes the lowest set slot of word 0, which is 5. CLASS gives it 548 + 2,048
= 2,596 and it sends, as the model's choose_terminal does.

E3-02. An enqueue to queue (1, 40, 2), which holds 2 packets, reads a Q word
with a double error in tail. At CHARGE the Q flags show it, so the link word
is not loaded and nothing is written. With a double error in the T word
instead, the link word is loaded at 4 but its valid is not raised at 5, so
nothing leaves the group and the packet is neither linked nor counted.

E3-03. Bit 20 of copy_a's prepare-stage tokens flips before a BEAM_TOKENS
read of beam 2. The voter at the multiplexer input takes copy_b and copy_c,
and all three response registers load the fault-free value.

E3-04. Bit 3 of copy_a's read pipe address flips while G(1, 7) is decoded.
The voted address still equals the row read, the syndrome is clean and the
decision goes on. An upset in one copy's delayed read flag of the queue RAM
is outvoted, so the raw queue register is cleared while a terminal word is
decoded.

E3-05. Row 7 is read at 14, held from 17 to 18 and written at 18 with its own
flags, as zeros after a double error. Row 8 is read at 16 and written at 20
with its own record and flags.

E3-06. In an on-time burst beam 0's post is set at burst cycle 4, a service
cycle of beam 0. The read stage at 1 applied nothing, so the post survives,
the read stage at 5 applies it, and group 9 is committed from the service at
8. In a burst at t0 ≡ 1 (mod 4), beam 3's write is at t0 + 10, its service
cycle. Its read stage at t0 + 7 saw refresh_pending[3] set, so the decision
does not start. The decision at t0 + 14 sees the post from t0 + 11 and picks
group g as committed, after the refresh probe, as the model does.

E3-07. A scrub slot of beam 2 whose first read Q(2, 40, 1) meets an
enqueue's leftover write is passed over. It starts at beam 2's next service
cycle with scrub_index unchanged, and scrub_index + 1 is written in beam 2's
service stage. A decision passed over for a leftover W: G commits in its own
service cycle.

E3-08 to E3-12. The pick is split at the mask registers, and the search into
the read address takes 6 levels as measured, so the search cases stay at 18
and 22 cycles. The review's mix gives 88 + 40 + 20 + 18 + 1.3 + 10 + 4 =
181.3 of 196 (188.5 with the peak-rate shaper). The flags and the host field
each end in registers within 6 levels, and the budget carries the measured
figures.

E3-13. A 64-terminal import is 1,280 cycles of field writes. At one terminal
per 1,150 cycles it takes 73,600 cycles (0.82 ms of the 2 ms).

Open points
-----------

- The design was not written as RTL and was not simulated, synthesized or
  placed as a whole. Only the shared decoder, a RAM wrapper with
  ``no_rw_check``, two forms of the length unit and the search into the read
  address were tried alone. The address table, the staged address and the
  split group pick are estimates, and the pick's 210 LUTs were measured
  before the split.
- The group is 486 LUTs above its limit and a copy 483 above its target. No
  cut found fits both the LUT and the cycle budget.
- The decode stage holds 6 levels only if ABC keeps the hand-built syndrome
  tree. The whole decode stage was not tried.
- The 183-cycle link bound and the 190.8-cycle framer bound are missed on the
  worst mix by 13.9 and 9.7 cycles.
- The unit testbench must add the delayed refresh burst (t0 ≡ 1 mod 4) with
  a decision of the last refreshed beam, the two cases of E3-01 and the
  worst mix. None of them is run. Its limit of 2 waiting enqueues per beam
  will be exceeded, because enqueues now wait in its sender.
- The remap engine must merge its configuration writes onto the engine's host
  bus and keep the spacing of one terminal per 1,150 cycles. Whether one
  awaiting record per beam is enough while the waits of several moved
  terminals overlap is not settled.
- Terminal DRR still falls back to per-packet round robin while link returns
  are slower than the group's decisions (item 12 of the README's status
  list).
- The upset hooks must reach the context LUT RAM, the remap record RAM and
  the working registers.
- The dispatcher FIFO depth under the new enqueue_ready and the host write
  wait under link-return bursts were not checked.
