# Area and timing analysis of the full-width RTL

The first full-width RTL of every main-path unit packs to 248,602 TRELLIS_COMB against the 83,640 of the
LFE5U-85F, which is 297% of the device. The design must fit in about 65,000 LUTs with the remap engine,
the scrubber and the statistics still to be added, and must meet 120 MHz out of context for the 90 MHz
core. This record gives where the LUTs go, per unit and per cause, what limits Fmax now, and a reduction
plan per unit with the saving of each step.

The figures below were taken from the working tree at commit `15e240c` with the uncommitted buffer,
framer and top-level RTL of the same day, and from the out-of-context runs available then. Every unit
was still being edited, so small differences from later runs are expected.

## What was run

| Run | Tool and options | Result |
|---|---|---|
| Whole design | `read_slang --best-effort-hierarchy`, `synth_ecp5 -nowidelut`, copies kept by `keep_hierarchy`, `nextpnr-ecp5 --pack-only` | 248,602 TRELLIS_COMB (297%), 63,165 TRELLIS_FF (75%), 122 DP16KD (58%), 1,017 TRELLIS_RAMW |
| One synthesis per unit, hierarchy kept | `read_slang --best-effort-hierarchy`, `synth_ecp5 -nowidelut -noflatten`, `stat` | LUTs per module instance (voters, SECDED encoders and decoders, copies and unit-level logic apart) |
| Cone attribution | each LUT of a copy traced forward to the state flip-flops it feeds, shared LUTs split evenly, state bits mapped to record fields with the field widths printed by Icarus | LUTs per state field of the engine copy, the buffer read copy and the framer transmit copy |
| Engine copy variants | scratch copies of the engine copy module, flattened synthesis of one copy with its voter | measured saving of two reduction steps |
| Critical paths | the out-of-context nextpnr reports of the engine, buffer, dispatcher, host interface and ingress runs | start, end, logic levels and routing share of the worst path per clock |
| Engine decoder stage | whole engine out of context, no copy regions, seed 1, 120 MHz, `--placer static --router router2`, as built and with a register after each SECDED decoder | 55.5 MHz as built, 58.3 MHz with the decoder stage |

A LUT count below is LUT4 + 2 × CCU2C + 2 × TRELLIS_DPR16X4, which is how nextpnr counts TRELLIS_COMB.
The per-unit figures come from the hierarchy-kept synthesis, which keeps every voter and SECDED block
whole. Their sum (238,292) is 4% below the whole-design pack, because logic is not optimized across
module boundaries in one run and packing adds feed-through LUTs in the other.

## Where the LUTs go

### Per unit

| Unit | Instances | LUTs each | LUTs in all | Share | FFs each | EBRs each |
|---|---|---|---|---|---|---|
| Beam scheduler engine | 8 | 19,477 | 155,816 | 65.4% | 4,559 | 12 |
| Buffer manager and SRAM controller | 1 | 36,219 | 36,219 | 15.2% | 10,711 | 6 |
| Beam framer | 8 | 3,506 | 28,048 | 11.8% | 1,349 | 2 |
| Enqueue dispatcher and terminal map | 1 | 8,090 | 8,090 | 3.4% | 2,427 | 2 |
| Host interface and register file | 1 | 5,973 | 5,973 | 2.5% | 1,934 | 0 |
| Ingress receiver | 1 | 4,146 | 4,146 | 1.7% | 2,083 | 0 |
| Sum | | | 238,292 | 100% | | |

The engine out of context packs to 20,126 TRELLIS_COMB, close to its 19,477 here.

### Per cause

"Copy logic" is the next-state logic inside the copy modules. "State voters" are the voters each copy
applies to all three copies' state. "Port voters" vote the outputs of a copy group at its consumer
(RAM write ports, unit outputs). "Single logic" is logic outside the copies that is not a voter or a
SECDED block (RAM wrappers, FIFOs, host field multiplexers, data paths).

| Unit | Copy logic | State voters | SECDED | Single logic | Port voters |
|---|---|---|---|---|---|
| Engine (each) | 13,083 | 3,453 | 1,567 | 871 | 503 |
| Buffer | 21,966 | 7,341 | 2,115 | 3,288 | 1,509 |
| Framer (each) | 2,107 | 486 | 0 | 672 | 241 |
| Dispatcher | 2,982 | 1,737 | 1,455 | 1,337 | 579 |
| Host interface | 2,940 | 1,773 | 0 | 1,003 | 257 |
| Ingress | 1,848 | 660 | 0 | 1,557 | 81 |
| Design | 151,256 (63%) | 43,023 (18%) | 16,106 (7%) | 19,529 (8%) | 8,378 (4%) |

Carry chains (CCU2C) make up 24,528 of the copy logic (10% of the design), of which the engines hold
15,216. LUT RAM is 2,130 LUTs in all.

### Beam engine

Each copy holds the whole sequencer state, 1,119 bits, and votes all of it every cycle (1,119 LUTs,
plus 32 for the framer counts). The next-state function is one `case` over 25 steps that starts from
`next = voted`, so every state bit gets a multiplexer over the steps that write it. The table gives the
state per copy and the LUTs that compute its next value.

| State group | Bits | Next-state LUTs | Main content |
|---|---|---|---|
| Working records (queue, terminal, group, bitmap) | 375 | 1,715 | RAM load, every step's field updates, commit arithmetic |
| RAM read and write ports | 68 | 501 | address multiplexers over the steps |
| Group flags and group choice | 63 | 368 | two 16-bit circular find-first-set, committed flags |
| Operation arguments | 91 | 347 | slot, class, head, tail, length, cell count |
| Host access and response | 91 | 271 | beam register read multiplexer, host field capture |
| Beam shaper | 125 | 261 | 42-bit add, compare and limit, 17-bit subtract |
| Output accounting | 99 | 239 | sequence number, FIFO room, link counts |
| Sequencer | 25 | 213 | step and resume |
| Registered outputs (dequeue, link write, errors, events) | 134 | 181 | |
| Node write data multiplexer | | 126 | group or terminal record to the node RAM |
| Link return FIFO and refresh walker | 48 | 125 | |
| Copy total | 1,119 | 4,351 | plus 1,151 voter LUTs |

The carry chains of one copy are 317 CCU2C (634 LUTs), the largest being the beam shaper (72 CCU2C)
and the group refresh (30 CCU2C).

The SECDED blocks are already single, one set per engine: decoders of the queue RAM (418 LUTs), node
RAM (499), link return FIFO (190) and bitmap RAM (87), and the write-side encoders (373). The other
single logic is the host field multiplexer (312) and the RAM wrappers with the LUT-RAM link FIFO (559).

### Buffer manager

| Block | LUTs | FFs | Main content |
|---|---|---|---|
| Read side | 12,793 | 2,844 | 9 read contexts of 101 bits in triplicated flip-flops, each with its own next-state logic |
| Cell allocation | 5,565 | 1,259 | free-cell cache control, two free lists, audit counters (104 bits) |
| Cell charges | 4,833 | 944 | admission arithmetic, 16 to 18 bits, about ten adders and comparators per copy |
| Write side | 3,919 | 1,199 | packet intake, staging, SECDED descriptor and info FIFOs |
| Read return | 3,555 | 1,355 | two 64-bit link copies held in triplicated flip-flops for the comparison |
| SRAM controller | 1,607 | 1,644 | sequencer copies, pad registers |
| Host registers | 1,252 | 538 | 12 event counters in flip-flops with a 12-way read multiplexer |
| Command arbiter | 1,083 | 491 | |
| FIFOs, encoders and unit level | 925 | 437 | |

In the read copy the nine contexts take 1,832 of the 3,135 next-state LUTs, the request search and free
slot take 571, and the multiplexers that pick one context's fields for the outputs take about 730. The
read state is 948 bits, of which 909 are the contexts, and each copy votes all of it.

### Framer, dispatcher, host interface, ingress

In each framer the transmit copies take 1,900 LUTs (517 each plus a 116-bit voter). In one transmit copy
the credit balance, recomputed every cycle from the initial credits, the toggle count and the bytes sent,
takes 147 LUTs, the nibble counter 143, and the bytes-sent counter 51. The descriptor store is held three
times in LUT RAM (192 LUTs), and the framer level adds 672 LUTs of single logic (FIFO pointers, Gray
conversion, CRC, host registers, credit time-out).

The dispatcher's eight engine FIFOs each re-encode their head for the syndrome (eight encoders of 84
LUTs), and each copy classifies eight syndromes (360 LUTs over the three copies). The host register file
votes 489 bits per copy, of which 128 are the DSCP table and 100 the error log, and its error gather is a
16-unit priority encoder with address multiplexers (803 LUTs, single). The ingress receiver meets
timing and has no dominant cause.

## What limits Fmax

| Unit, clock | Achieved (seeds) | Target | Worst path | Levels | Routing share |
|---|---|---|---|---|---|
| Engine, core | 48.8, 53.4, 53.5 MHz | 120 MHz | node RAM raw word register, SECDED decode, error flag, copy next-state, state register | 14 to 17 | 15.1 to 17.6 ns of 18.7 to 20.5 ns |
| Buffer, core | 53.6, 48.9, 57.0 MHz | 120 MHz | read copy state, context search, `request_abort`, state; or track FIFO, arbiter grant, FIFO write data, encoder, LUT RAM | 19 to 23 | 12.6 to 16.7 ns |
| Buffer, sram | 157.3, 161.3, 171.7 MHz | 177 MHz | controller state, read slot index, slot next-state; or syndrome, control, slot next-state | 7 | 4.2 to 4.7 ns |
| Dispatcher, core, no regions | 135.9, 132.5, 131.2, 119.3 MHz | 120 MHz | map read, SECDED check, copy next-state | 8 | 5.5 ns of 7.4 ns |
| Dispatcher, core, copies in regions | 83.7, 91.4 MHz (third seed still routing) | 120 MHz | one copy's state to another copy's next-state across regions | 6 | 9.5 to 10.5 ns of 10.9 to 12.0 ns |
| Host interface, core | 153.1, 153.1, 162.1 MHz | 120 MHz | bridge state, register copy next-state | 5 | 4.9 ns of 6.5 ns |
| Ingress, core and rx | 154 to 169, 175 to 183 MHz (four seeds) | 120, 167 MHz | | | |

The engine and buffer paths are long in logic and longer still in routing, because every state bit fans
out to three copies and every copy's next-state logic is wide. The engine run without copy regions
reached 55.5 MHz, so the regions are not what limits the engine. With a register after each decoder
it reached 58.3 MHz, and its worst path became copy state to copy state through 17 levels of the
next-state function alone (17.15 ns, 13.7 ns of it routing). The decoder stage is needed, but the
engine meets 120 MHz only when its next-state function is restructured as well (step E3 below). The dispatcher run with its copies in
three regions shows the cost of the region split alone: 6 levels take 11.95 ns, 10.5 ns of it routing,
because the voter reads the other copies' registers across the region boundaries in every cycle.

The pipeline changes are as follows.

| Unit | Change | Expected effect |
|---|---|---|
| Engine | Register the decoded word and the error flags after each single decoder, in three registers (one per copy region), so that the decoder has a stage to itself. Each RAM read takes one more cycle, which the wait step absorbs. | decode (about 8 levels) and next-state no longer in series |
| Engine | Decode the step one-hot one cycle ahead and register the next read addresses from a per-step table. Keep the shaper's "tokens non-negative" and "at limit" results as registered flags so that no 42-bit carry chain is on the decision path. | next-state to about 6 levels after the vote |
| Buffer, core | Keep a pending bit per read context and register the round-robin pick (see the read-context plan below). Register the arbiter grant and the FIFO write data ahead of the encoder. | search and handshake chains split into stages of 6 levels or fewer |
| Buffer, sram | Keep the read and write slot pointers one-hot and register the syndrome class before it steers the controller state. | 7 levels to about 4 |
| All copy groups | Place the three copy regions as adjacent narrow stripes rather than distant blocks, and keep the voter in the first LUT level of each next-state cone. | one short inter-region hop per cycle |

## Reduction plan

Every step keeps the function and the protection. Each copy still votes the state that it feeds back, the
RAMs stay single with SECDED, and every register that a copy does not vote is either rewritten from voted
state in every cycle or voted at its consumer.

### Beam engine

| Step | Change | Saving per engine | Basis |
|---|---|---|---|
| E1 | Hold the working records in the RAM output registers, which are single and SECDED-checked, instead of triplicated voted flip-flops. Each copy computes the record to write into a write-data register that it does not feed back, and the RAM write port votes it. The group record must stay readable while a terminal row is read, so group rows move to a separate 16-row RAM with its own decoder and encoder, and the node write-data multiplexer goes. | 2,334 + 378 − 655 = 2,057 | measured (copy 5,569 to 4,791 LUTs, multiplexer 126 per copy, node decoder and encoder 655) |
| E2 | Leave out of the vote the registers rewritten every cycle from voted state (read pipes, error and event pulses, host response, dequeue precondition and group choice, FIFO room, beam limit, RAM write enables and addresses, 175 bits). | 435 | measured (copy 4,791 to 4,646), a lower bound because the variant still loads the voted value where a step does not write the field |
| E3 | Sequence each operation as one RAM access per step with one shared update path: a single length subtractor and counter incrementer for the commit (bytes, deficits, tokens, cells, packets, words), one address source per step from a table, the commit spread over its three writes. | about 3,000 (a quarter of the copy logic left after E2) | estimate, not synthesized |
| E4 | Serve four beams with one sequencer group. The beam shapers stay per beam in flip-flops, every other per-beam register (accounting, group flags, link FIFO pointers, refresh) moves to a SECDED context RAM, and the four beams' queue, node and bitmap RAMs become one banked RAM behind one decoder set. | per four beams 4 × 13,985 = 55,940 to about 16,900 | derived from the cone table (per-beam part 1,326 LUTs per copy, of which the shaper 386) |

After E1 to E3 an engine is about 14,000 LUTs (111,900 for eight beams). With E4 the eight beams take
about 33,800 LUTs in two sequencer groups. E4 changes the architecture (one sequencer per engine), so it
needs the review the requirements ask for and a new run of the sequencer model. The load allows it.
Today an enqueue takes about 4 steps, a dequeue about 20, a link return 3 and a group refresh 2. With
four beams at 200 Mb/s of 64-byte packets and the whole ingress sent to them, a group needs about 138
steps in every 230 cycles (32 enqueue, 80 dequeue, 12 link return and 14 refresh steps), 60% of one
step per cycle, with the RAM latency of one beam's steps hidden behind the other beams' steps. Eight
beams in one group would need about 244 steps in 230 cycles with today's step counts, which does not
fit.

### Buffer manager

| Step | Change | Saving | Basis |
|---|---|---|---|
| B1 | Keep the nine read contexts in a SECDED LUT RAM (9 rows of about 109 bits) and process one context per cycle with one shared next-state path. A triplicated pending bit per context and a registered round-robin pick choose the next one. The SRAM takes at most one command per cycle, so the throughput stays. | about 9,300 | derived from the read-copy cones (contexts 1,832, output multiplexers about 730, 909 voter bits per copy, less about 400 for the RAM path) |
| B2 | Share one adder and one comparator across the charge stages, and one accumulator across the cell audit sums. | about 3,500 | estimate (the charge copy has about ten 16- to 18-bit adders and comparators, the cell copy four 18-bit audit sums) |
| B3 | Keep the two link copies in the read return as raw SRAM words in single registers, which their check bits cover, and compare after decoding. | about 1,000 | estimate (128 voter bits and their multiplexers per copy) |
| B4 | Keep the 12 event counters in a LUT RAM with one incrementer and a pending bit per event, and register the host read in two stages. | about 700 | derived (201 CCU2C and the 12-way multiplexer) |

The buffer manager goes from 36,219 to about 21,700 LUTs.

### Framers

| Step | Change | Saving per framer | Basis |
|---|---|---|---|
| F1 | Keep a running credit balance (add 64 per toggle, subtract the length at packet start) instead of recomputing it in every cycle, and drop the bytes-sent counter. | about 410 | measured cones (balance 147, bytes sent 51 per copy, less about 60 for the new path) |
| F2 | Compute the frame's nibble count once on the core side and store it with the descriptor, so the transmit copy only counts down. | about 300 | measured cone (143 per copy) |
| F3 | Keep one SECDED descriptor store instead of three LUT-RAM copies. | about 90 | measured (192 LUTs for three) |
| F4 | All eight framers run on the same tx_clk and change state only at word boundaries (16 cycles). One transmit control group can serve the eight beams in turn, two cycles each, with the per-beam state in a SECDED context RAM and only the nibble shifter and counter per beam. | about 6,800 for eight, after F1 to F3 | estimate (seven eighths of the transmit copies left after F1 to F3, less about 1,500 for the context RAM), changes the architecture |

With F1 to F3 the eight framers take about 21,600 LUTs, with F4 about 14,800.

### Dispatcher, host interface, ingress

| Step | Change | Saving | Basis |
|---|---|---|---|
| D1 | Check the eight engine FIFO heads with one shared syndrome encoder and one classifier per copy, in turn, since an engine takes at most one enqueue every few cycles. | about 900 | measured (8 × 84 encoder, 360 classifier LUTs) |
| H1 | Gather error reports through a pending bit per unit scanned one unit per cycle. | about 600 | measured (803 LUTs single) |
| H2 | Keep the error log in a SECDED LUT RAM and pipeline the register read multiplexer. | about 450 | derived (100 voter bits per copy and the log multiplexer) |
| I1 | None. The ingress meets timing and is near its estimate. | 0 | |

## Projected total

| Unit | Now | After the plan without E4 and F4 | After the whole plan |
|---|---|---|---|
| Beam engines (8) | 155,816 | 111,900 | 33,800 |
| Buffer manager | 36,219 | 21,700 | 21,700 |
| Framers (8) | 28,048 | 21,600 | 14,800 |
| Dispatcher and map | 8,090 | 7,200 | 7,200 |
| Host interface | 5,973 | 4,900 | 4,900 |
| Ingress | 4,146 | 4,100 | 4,100 |
| Remap engine, scrubber, statistics (not built, estimates of the requirements) | | 7,500 | 7,500 |
| Sum | 238,292 | 178,900 | 94,000 |
| With the 4% of the whole-design pack | 248,602 | about 186,700 | about 98,100 |
| Against 83,640 | 297% | 223% | 117% |

The plan as estimated does not reach the 65,000 LUTs that leave routing room. It removes about 150,000
LUTs, and the rest of the gap (about 33,000) must come from the parts that the plan does not yet
shrink: the beam-independent sequencer logic (about 2,140 LUTs per copy after E1 to E3), the buffer
manager (still four times its estimate of 5,000) and the three-region copy structure itself. The
requirements estimate 30,400 LUTs for eight engines (about 1,270 per copy per beam), which only a
sequencer built to a LUT budget from the start can approach. A budget that fits is about 26,000 for the
engines, 12,000 for the buffer manager, 6,000 for the framers, 8,000 for the dispatcher and remap engine,
4,000 each for host and ingress and 3,000 for scrubber and statistics.

Flip-flops are at 75% of the device now. E1 keeps the count (write-data registers replace the records).
The engine decoder stage adds a decoded-word register per copy (about 1,100 flip-flops per engine),
which then also holds the records for E1 without a vote, because an upset in one copy's register is
outvoted at the RAM write port and in the next state. E4, F4 and B1 remove about two thirds of the
engine, framer and read-side flip-flops.

## What was not measured

- E3, E4, B2 and F4 are estimates. No restructured engine, buffer or framer was written or synthesized.
  Of the pipeline changes only the engine decoder stage was placed and routed, on one seed. The
  staged variant is a timing model with one more cycle of read latency that the sequencer does not
  expect, so it does not pass the engine testbench.
- The E1 and E2 variants are area models. They take the records from the RAM read data and drop the
  voted record bits, but the sequencer was not re-timed and the group RAM was not split, so they do not
  pass the engine testbench.
- The cone attribution splits a shared LUT evenly between the fields it feeds, so the per-field figures
  are approximate. They add up to the module totals.
- The framer, dispatcher, host interface and ingress copies were attributed by module and by a few
  cones, not field by field.
- The 4% difference between the hierarchy-kept sum and the whole-design pack was not attributed to
  units.
- The remap engine, scrubber and statistics do not exist yet, and their figures are the requirements'
  estimates. Judged by the dispatcher, which is of similar scope, the remap engine may well be larger.
- EBR use after E1 (a 16-row group RAM per engine) and after E4 (banked RAMs) was not counted.

## Second round: shared engine sequencers and the unit cuts

The plan was changed after the first round (the design review, shared engine sequencers): two engine
groups each serve four beams with one triplicated sequencer, copies vote only their feedback state, and
every address and enable of a single RAM is voted. Each unit was then cut with the steps above where
they applied. The table compares the first round with the second, each unit out of context
(`synth_ecp5 -nowidelut`, TRELLIS_COMB after packing), and the whole design packed.

| Unit | Instances | First round, each | Second round, each | Second round, in all | Steps taken |
|---|---|---|---|---|---|
| Beam engine, now engine group | 8, now 2 | 20,126 (one beam) | 25,095 (four beams) | 50,190 | E1, E2, E4 |
| Buffer manager and SRAM controller | 1 | 37,286 | 19,706 | 19,706 | B1 to B4 |
| Beam framer | 8 | 3,817 | 2,073 | 16,584 | F1 to F3 |
| Dispatcher and terminal map | 1 | 8,030 | 3,650 | 3,650 | D1 |
| Host interface | 1 | 5,885 | 2,910 | 2,910 | H1, H2 |
| Ingress receiver | 1 | 4,448 | 5,343 | 5,343 | none (relock fix added 81) |
| Whole design, packed | | 257,556 (307%) | 98,820 (118%) | | |

The whole design packs to 98,820 TRELLIS_COMB of 83,640 (118%), 42,371 flip-flops and
131 DP16KD, on the RTL of commit 1399e6e (the pack check of `make test`). It still does
not fit, so no whole-design place and route could run.

### Where the engine group's LUTs go

Each copy of the group's sequencer packs to about 6,300 LUTs (5,543 LUT4, 338 CCU2C, 54 LUT-RAM
blocks) and 2,382 flip-flops, and the logic outside the copies (SECDED decoders and encoders, port
voters, the host field multiplexer, the link FIFOs) to about 4,840. Sharing the sequencer removed
three quarters of the per-beam cost (four first-round engines pack to about 80,500), but each copy
still computes every field of the working records in one next-state function over the steps, which
is both the size and the depth: no seed routed out of context, and the placer estimated 34 MHz.
Step E3 of the first round (one RAM access per step with one shared update path) was not taken and
is the next one. A copy built to about 2,000 LUTs would bring the two groups to about 20,000 and the
whole design to about 70,000 (84%).

### What the other units still hold

The buffer's copies hold about 1,100 LUTs (cells), 1,000 (charges) and 700 (read side) each, and its
single SECDED decoders about 1,500. Its worst core paths are 11 to 13 levels, 77% routing, because
the copies were not held in regions. Each framer still holds three transmit copies of about 230 LUTs
with their voters and about 600 LUTs of single logic, and step F4 (one transmit control for the eight
beams) would remove most of the copies. The dispatcher, host interface and ingress are within a few
hundred LUTs of the budget that fits.

### What was not measured

- The whole-design figure is one pack; no placement was tried because the design does not fit.
- The engine group's copy was not attributed field by field this round.
- The per-unit figures are out-of-context packs, whose sum (98,383) differs from the whole-design
  pack because logic is optimized across the unit boundaries there.

## Third round: local cuts in every unit

Each unit was cut again without changing its structure, and the whole design was packed at
commit f2aafa3 (the pack check of `make test`).

| Unit | Instances | Second round, each | Third round, each | Third round, in all | Main cuts |
|---|---|---|---|---|---|
| Engine group | 2 | 25,095 | 23,631 | 47,262 | refresh from its own record, one shared error address, find-first-set without rotator |
| Buffer manager and SRAM controller | 1 | 19,706 | 17,887 | 17,887 | two link comparators, FIFOs in block RAM, one adder per count |
| Beam framer | 8 | 2,073 | 1,765 | 14,120 | length and counter entry from voted state once, Gray overflow check |
| Ingress receiver | 1 | 5,343 | 3,943 | 3,943 | serial lane training, CRC in its own module, counters in LUT RAM |
| Dispatcher and terminal map | 1 | 3,650 | 3,650 | 3,650 | none |
| Host interface | 1 | 2,910 | 2,910 | 2,910 | two per-copy registers moved into the copies |
| Whole design, packed | | 98,820 (118%) | 89,453 (106%) | | |

The whole design uses 89,453 TRELLIS_COMB of 83,640, 41,440 flip-flops and 138 DP16KD, and still
does not fit. The engine groups hold 53% of it. Their cost is spread over a dozen functions of 100
to 600 LUTs a copy (terminal record 607, group record and refresh 558, read addresses and searches
479, host access 423, queue record 412, context write path 405, port words 403), so no local cut
reaches the budget. Writing each record field only where a step changes it saved 76 LUTs a copy,
which shows that synthesis already shares those multiplexers. The copy must be rebuilt to a LUT
budget with one shared datapath (step E3), and the group's logic outside the copies (about 6,000
LUTs) cut with it. The buffer's copy logic (about 2,000 to 2,200 LUTs in each of cells, charges and
read side across its three copies), voters (about 2,000) and SECDED (about 2,000) remain; merging
copy groups so that signals between them need no output voters is the next structural step there.
A shared transmit control for the eight framers (step F4) is estimated at about 8,760 LUTs for the
eight, against 14,120 now.

The two designs for these steps (the documents Engine group sequencer datapath and Shared framer
control, both reviewed and revised, neither built) estimate 12,486 LUTs a group and about 8,830 for
the eight framers. With both, the design would pack to about 62,000 (74%) before the remap engine,
the scrubber and the statistics.

### What was not measured

E3 and F4 are not built, and their figures are estimates. The per-unit figures are out-of-context
packs from the members' runs of the committed RTL.
