# Out-of-context timing of the units

Each unit was synthesized alone (`read_slang --best-effort-hierarchy`, `synth_ecp5 -nowidelut`) and placed and routed with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static`, a third above its clock: 120 MHz for core logic, 167 MHz for rx_clk, 177 MHz for sram_clk and 100 MHz for tx_clk. The engine's three copies were held in three adjacent rectangles by `flow/ooc/copy_regions.py`. Seeds ran side by side. No run used an allow-fail option, so a missed clock ends the run with an error after routing.

## Results

| Unit | RTL commit | LUT cells | FF | EBR | Clock | Routed Fmax per seed (MHz) | Target | Verdict |
|---|---|---|---|---|---|---|---|---|
| Beam engine (one of eight) | 15e240c | 20,126 | 4,559 | 12 | core | 48.77, 53.37, 53.54 | 120 | missed |
| Buffer manager and SRAM controller | 3507916 | 37,286 LUT4 | 10,788 | 6 | core | 56.9, 53.1, 54.0 | 120 | missed |
| | | | | | sram | 170.5, 161.9, 154.1 | 177 | missed (meets 133.33) |
| Ingress receiver | a176083 | 4,448 | 2,074 | 0 | rx | 183.0, 182.9, 175.0, 175.4 | 167 | met |
| | | | | | core | 153.6, 169.1, 162.3, 168.4 | 120 | met |
| Host interface | 3e28018 | 5,885 | 1,930 | 0 | core | 153.09, 153.07, 162.10 | 120 | met |
| Dispatcher and terminal map | 3e28018 | 8,030 | 2,427 | 2 | core | 135.94, 132.45, 131.20, 119.33 | 120 | met on three of four |
| Beam framer (one of eight) | a46116c | 3,813 | 1,349 | 2 | core | 149.6 to 159.1 | 120 | met |
| | | | | | tx | 132.1 to 138.1 | 100 | met |

The engine was run in seven rounds before the recorded RTL. The best routed figure of any round was 57.05 MHz (round 6). Registering the dequeue gate and the group choice, setting the RAM read addresses unconditionally and splitting the unlink step each removed the previous worst path, but the next one was always of the same kind.

## Engine, round 7, seed 1

```
Info:    routing  0.12  20.51 Net copy_c.next[18] (85,66) -> (85,66)
Info:                          Sink copy_c.own_TRELLIS_FF_Q_364.DI
Info: 2.91 ns logic, 17.59 ns routing
ERROR: Max frequency for clock 'clock': 48.77 MHz (FAIL at 120.00 MHz)
Info: 	        TRELLIS_COMB:   20126/  83640    24%
```

The critical paths are 17 to 22 LUT levels. They start at one copy's state, cross to another copy's voter (2.4 to 4.3 ns of routing between the regions), and run through the sequencer's next-state function into the copy's state register. `engine_seed1.png` shows the placement: copy A red, copy B green, copy C blue, other logic grey.

## Buffer, seed 1

```
ERROR: Max frequency for clock 'sram_clk': 170.47 MHz (FAIL at 177.02 MHz)
ERROR: Max frequency for clock 'core_clk': 56.92 MHz (FAIL at 120.00 MHz)
```

The core paths are 19 to 23 levels through the read-context search and through the arbiter into the SECDED encoder of the command stream. The sram_clk path is the read-slot index decode.

## What follows

Neither the engine nor the buffer can reach its clock by more pipelining of the same structure, and eight engines alone need about 161,000 LUT cells of the device's 83,640. The area record beside this one breaks the size down by cause and lists the reductions. Only the units that met their clock here are ready for the whole-device run.

Not run: hold analysis out of context (nextpnr reports none without I/O), and any seed beyond those listed.

## Second round, after the area cuts

The second round cut every unit's area (runs/area, second round) and was run with the same options, each clock against its own target through `OOC_CLOCKS` (core 120, sram 177.02, tx 100, spi 33 MHz). Figures for seeds other than 1 come from the members' own runs of the same RTL before it was committed, and are marked so.

| Unit | RTL commit | LUT cells | FF | EBR | Clock | Routed Fmax per seed (MHz) | Target | Verdict |
|---|---|---|---|---|---|---|---|---|
| Engine group (four beams) | integration tree, not yet committed | 25,095 | 8,991 | 48 | core | no seed routed; placement estimate 34.2, 34.7, 34.7 | 120 | missed |
| Buffer manager and SRAM controller | b0e9594 | 19,864 | 9,485 | 6 | core | 82.37 (seed 1), 79.29, 79.37 | 120 | missed |
| | | | | | sram | 162.65 (seed 1), 155.13, 169.75 | 177 | missed (meets 133.33) |
| Dispatcher and terminal map | 932ffdf | 3,650 | 2,121 | 5 | core | 136.35, 134.99, 132.82 (copies in three regions) | 120 | met |
| Host interface | 932ffdf | 2,910 | 1,924 | 0 | core | 129.47, 132.42, 128.40 | 120 | met |
| | | | | | spi | 108.74, 105.57, 116.50 | 33 | met |
| Beam framer (one of eight) | e7d8ef4 | 2,073 | 1,160 | 3 | core | 198.53 (seed 1), 198.1 to 220.5 on seeds 1 to 4 | 120 | met |
| | | | | | tx | 117.00 (seed 1), 128.2 to 133.2 on seeds 1 to 4 | 100 | met |

The engine group did not finish placement with `--placer static` within 30 minutes on any of three seeds. With `--placer heap` and its copies in three 24-column rectangles the placer estimated 34 MHz, and routing still had 8,000 to 13,000 overused wires after 28 minutes, so no routed figure exists. Its copies hold the whole next-state function of the sequencer (about 6,300 LUTs each), which is the cause of both the size and the depth.

### Buffer, seed 1

```
Info:   clk-to-q  0.40  0.40 Source read_side.copy_b.pick_stage_TRELLIS_FF_Q_4.Q
Info:    routing  1.62  2.01 Net read_side.out_b[260] (27,57) -> (29,57)
Info: 2.73 ns logic, 9.40 ns routing
ERROR: Max frequency for clock 'core_clk': 82.37 MHz (FAIL at 120.00 MHz)
ERROR: Max frequency for clock 'sram_clk': 162.65 MHz (FAIL at 177.02 MHz)
```

The worst core path runs from the read side's registered pick through the copy's context multiplexer into its state, 77% of it routing. The run had no copy regions, and `buffer_b0e9594_seed1.png` shows the three copies (red, green, blue) mixed across one block, so each copy's voter reaches across the others' cells. Copy regions and a shallower context path are the next steps.

### Framer, seed 1

`framer_e7d8ef4_seed1.png` shows one framer in 395 tiles, its copies mixed. Every clock meets its target.

### What was not run

The host interface ran without copy regions, because `flow/ooc/copy_regions.py` matches only copies at the top of the unit and the host's copies are nested. No hold figure is reported out of context.

## Third round

The third round cut the engine group, the framer, the ingress receiver and the buffer once more, each unit
with the same options as before. The framer was also run with its copies in three regions, the pre-route
copy repair and the copy check of `scripts/tmr_check.py` (`OOC_REGIONS`).

| Unit | RTL commit | LUT cells | FF | EBR | Clock | Routed Fmax per seed (MHz) | Target | Verdict |
|---|---|---|---|---|---|---|---|---|
| Engine group (four beams) | fab5dca | 23,631 | 8,946 | 48 | core | no seed routed; heap placement estimate 44.28, 47.11 (copies in three regions) | 120 | missed |
| Beam framer (one of eight) | ba7e9c7 | 1,765 | 1,072 | 3 | tx | 107.3, 114.1, 107.5, 112.4 without regions; 105.32, 103.85 with regions and repair | 100 | met |
| | | | | | core | 184.2, 198.7, 174.4, 185.3; 171.38, 182.08 with regions | 120 | met |
| Ingress receiver | 7ba831f | 3,943 | 1,945 | 0 | rx | 167.87, 171.64, 182.25, 188.64 | 167 | met |
| | | | | | core | 136.37, 131.48, 132.22, 136.78 | 120 | met |
| Buffer manager and SRAM controller | f2aafa3 | 17,887 | 9,653 | 13 | core | 84.62, 86.44 without regions; 67.66, 65.89 with regions (heap placer) | 120 | missed |
| | | | | | sram | 171.00, 173.16 without regions; 124.42, 99.16 with regions | 177 | missed (meets 133.33 without regions) |

Figures other than the framer's region runs come from the members' runs of the same RTL before it was
committed. The engine group's seed 1 was routed with router2 for 25 minutes and stopped with about 3,800
overused wires, so it has no routed figure. Its cost and depth are spread over a dozen functions of 100 to
600 LUTs each (terminal record 607, group record and refresh 558, read addresses and searches 479, host
access 423, queue record 412 LUTs a copy), so no local cut reaches its budget; the copy must be rebuilt to
a LUT budget with a shared datapath.

The ingress receiver now meets rx_clk on four seeds. Its lane training is serial in each copy with one
registered set of sums, the CRC sits in its own kept module at four LUT levels, and only its 199 bits of
feedback state are voted. Seed 1 has 0.9 MHz of margin; its worst path runs through the data path's stage
register multiplexer at 4 levels.

The buffer's worst paths are 12 ns, 80 to 90% of it routing: valid and ready chains between copy groups
(read return to track FIFO to block RAM enable, cells to the write side's spare), the host register read, and
the SRAM drive group's fan-out to pads that an out-of-context run scatters round the die. With its copies in
regions the static placer failed to legalise three times in four, so the region figures come from the heap
placer, and the regions cost about 17 MHz of core clock. Registered-ready FIFO outputs and registered read
data stages are the next step.

### Copy placement check

Every out-of-context run with copy regions had copy cells outside their rectangles, by up to 8 tiles.
They are real: nextpnr's refinement placer checks the region of the cell it moves but not of the cell it
displaces, so an unconstrained cell that takes a copy cell's bel pushes that cell out. `flow/copy_repair.py`
now runs before routing and moves each such cell, with the LUT that feeds it through DI, to the nearest
free place in its region.

| Run | Copy cells out of region, stock | After the repair | Fmax stock, repaired (MHz) |
|---|---|---|---|
| Dispatcher, seed 1 | 68 | 0 | 129.13, 123.67 |
| Dispatcher, seed 2 | 61 | 0 | 117.51, 126.06 |
| Framer tx, seed 1 (RTL of e7d8ef4) | 11 | 0 | 111.54, 104.30 |
| First-round engine, seeds 1, 2, 3 | 98, 109, 148 | 0 (seed 1) | 48.77, 51.21 |
| Framer, seeds 1 and 2 (RTL of ba7e9c7) | | 0 | 105.32, 103.85 (tx) |

```
tmr: write_control.copy_c: 110 cells inside [52, 52, 57, 57]
tmr: 0 copy cells outside their region, 785 cells of no copy inside a copy region
tmr: passed after 0 s
```

The repair cannot move carry or LUT RAM cells; none were out of region in these runs. Constraining the
carry cells that the packer adds at chain ends stalled the static placer in narrow rectangles, so they are
not constrained. On the whole design's pack-only netlist the netlist half of the check attributed all
143,364 cells in 20 s, found 13,408 single-LUT and 326 multi-LUT votes and no unvoted cross-copy read, and
failed on the host register file's log report and raw slot registers, which were per-copy registers kept
outside the copies; they moved into the copies in aa26ec4. `framer_ba7e9c7_seed1.png` shows the framer
with its copies in their three rectangles.

### What was not run

The buffer, ingress, host interface and engine group were not run with the repair and the copy check. No
hold figure is reported out of context.

## Fourth round: ingress receiver after the lane-order change

The ingress receiver was run again with the same options as the third round (`OOC_CLOCKS="rx_clk=167
core_clk=120"`, seeds 1 to 4), on the RTL before the lane-order change (ed3beba) and on the RTL that
centres lanes without jitter on their bits and settles an open lane order on the first frame (6aeac20,
then 5c37e99). The run of 6aeac20 missed rx_clk on seed 2 at 148.02 MHz,
through the datapath's decode of the word position into the 64-bit beat enables (0.94 ns of logic,
5.82 ns of routing, 2.96 ns of it on the enable net). The slot enables are now decoded a cycle ahead.

| RTL | LUT cells | FF | rx_clk per seed (MHz) | core_clk per seed (MHz) | Verdict at 167 MHz |
|---|---|---|---|---|---|
| ed3beba | 4,029 | | 163.53, 178.60, 164.34, 177.12 | 123.99, 133.33, 125.42, 132.50 | seeds 2 and 4 |
| 5c37e99 | 4,437 | 2,166 | 170.85, 167.28, 161.60, 173.73 | 132.68, 132.61, 135.01, 126.01 | seeds 1, 2 and 4 |

```
ooc: seed 3 rx_clk 161.60 MHz against 167.00 MHz FAIL
Info: 0.94 ns logic, 5.41 ns routing
```

Seed 3 misses on a path of one copy from its state through the centring sums to its working register,
three LUT levels with two routes of 2.49 and 2.35 ns between cells that the placer spread across the
receiver. Seed 1's worst path is the new tap comparison into the pair order register (1.94 ns of logic,
3.91 ns of routing). A try that moved the copies' count restart off the phase vote gave 170.77, 168.95,
157.48 and 167.34 MHz and was not kept. `ingress_seed3.png` shows seed 3's placement: copy A red, copy B
green, copy C blue, other logic grey. The receiver grew by 408 LUT cells: the 28-bit lane history, the two
look-ahead word multiplexers, the tap comparison and the offset checks of the three copies. The copy check
was not run on these placements.

## Fifth round: ingress receiver after the run-based lane-order settling

The ingress receiver was run with the options of the third round (`OOC_CLOCKS="rx_clk=167
core_clk=120"`, seeds 1 to 4) on 67f6265, on the RTL that settles an open lane order only after a
run of training words in both orders (first step), and on the RTL after the timing repairs below
(a004de4, then 5478966 and 8646858). The run of fda6070 reproduces the third-round figures exactly.

| RTL | LUT cells | FF | rx_clk per seed (MHz) | core_clk per seed (MHz) | Verdict |
|---|---|---|---|---|---|
| fda6070 (third round) | 3,943 | | 167.87, 171.64, 182.25, 188.64 | 136.37, 131.48, 132.22, 136.78 | met |
| 67f6265 | 4,443 | 2,166 | 163.61, 169.64, 178.95, 166.09 | 137.16, 116.95, 130.07, 141.22 | rx missed on seeds 1 and 4, core on seed 2 |
| first step | 4,647 | 2,215 | 139.18, 147.91, 156.37, 138.43 | 137.02, 137.95, 123.79, 129.07 | rx missed on all seeds |
| a004de4 | 4,641 | 2,380 | 185.53, 174.09, 181.42, 180.44 | 140.75, 140.43, 146.43, 139.31 | met |
| 5478966 | 4,641 | 2,380 | 144.59, 160.33, 174.37, 187.97 | 156.52, 151.75, 156.91, 152.02 | rx missed on seeds 1 and 2 |
| 8646858 | 4,608 | 2,380 | 180.41, 182.55, 172.65, 173.76 | 156.47, 127.53, 131.70, 144.18 | met |

```
ERROR: Max frequency for clock   'rx_clk': 163.61 MHz (FAIL at 167.00 MHz)      67f6265, seed 1
Info: 1.40 ns logic, 4.71 ns routing
ERROR: Max frequency for clock   'rx_clk': 144.59 MHz (FAIL at 167.00 MHz)      5478966, seed 1
Info: 0.75 ns logic, 6.16 ns routing
Info: Max frequency for clock   'rx_clk': 172.65 MHz (PASS at 167.00 MHz)      8646858, seed 3
Info: 1.12 ns logic, 4.68 ns routing
```

On 67f6265 the worst rx_clk paths ran from the phase through each copy's step-end mask to the
synchronous reset of the count, and the worst core_clk path (seed 2) from the packet FIFO's read
data through the 64-entry class table, eight LUT levels. In the first step the run count's
comparisons became carry chains in front of the settle logic and of the count's own reset.
Each later path was read off the routed reports of the seed that failed, and fixed in the RTL:

* The run count stops at 1,040, so its full flag is two bits, and whether a departure may settle
  the order is judged a cycle ahead.
* The tie margin of the tap comparison is added a cycle ahead, which leaves one carry chain per
  pair instead of a subtraction and a comparison.
* One working register cleared the 130 lane-field registers of a copy through their reset inputs,
  with 5.99 ns of routing on seed 2. The fields are now cleared one group a cycle through the load
  phase.
* The count restart no longer masks the step-end flags with the phase, because a flag left from a
  phase just left only lengthens the new phase by a cycle.
* The CRC register takes the word's share a cycle ahead, since the CRC is linear.
* The evaluate step takes the lane's clean flag and its two comparisons from the cycle before,
  where the clean flags are still, so the vote of the clean flags is off the lane-field paths.
* The output stage looks the class up a cycle after the FIFO read, one more cycle of ingress latency.
* 5478966 changed only how a quick realignment leaves the order open, and its placement put the
  evaluate step flag's fan-out across 16 rows of one copy (2.88 and 3.16 ns on seed 1). The best
  length and first unclean tap now take their new values through the rotate multiplexer alone
  (8646858), so the evaluate flag drives only the run lengths and the clean flags.

The seeds spread widely for small changes (139 to 188 MHz on rx_clk across these runs), because
every worst path is 70 to 85% routing between cells that the placer spreads over 10 to 20 rows. The
worst rx_clk path of 8646858 runs from copy C's voted step count through the centring's tap match
(seed 3, 1.12 ns of logic, 4.68 ns of routing), and its worst core_clk path through the counter
RAM's adder (seed 2). `ingress_8646858_seed3.png` shows seed 3: copy A red, copy B green, copy C
blue, other logic grey. The copy check was not run on these placements, and no hold
figure is reported out of context.

## Sixth round: buffer manager after the read queue and the error addresses

The buffer manager was run with the options of the third round (`OOC_CLOCKS="core_clk=120
sram_clk=177.02"`, seeds 1 and 2, without copy regions) on 67f6265 and on the RTL of c91b9c4. The
read queue (3d262b0), the abort count, error addresses and charge walk (aaac724) had left it below the
third-round figures of fda6070.

| RTL | LUT cells | FF | RAMW | core_clk seeds 1, 2 (MHz) | sram_clk seeds 1, 2 (MHz) |
|---|---|---|---|---|---|
| fda6070 (third round) | 17,887 | | | 84.62, 86.44 | 171.00, 173.16 |
| 67f6265 | 18,621 | 9,864 | 139 | 83.80, 82.69 | 162.39, 174.46 |
| c91b9c4 | 18,673 | 10,118 | 143 | 95.72, 95.08 | 184.71, 178.03 |

```
Info: 2.38 ns logic, 9.72 ns routing      67f6265, seed 2, core_clk
ERROR: Max frequency for clock 'core_clk': 95.08 MHz (FAIL at 120.00 MHz)      c91b9c4, seed 2
Info: 1.65 ns logic, 8.86 ns routing
Info: Max frequency for clock 'sram_clk': 178.03 MHz (PASS at 177.02 MHz)      c91b9c4, seed 2
```

On 67f6265 the worst core_clk path ran from the return path's link requester through each read and
cells copy's 4-bit requester comparison, and the worst sram_clk paths from the controller's state into
its own reset inputs and from its local availability flag. The repairs, each made on the path of a
failing seed:

* The return copies register a one-hot owner per requester, decoded a cycle ahead, and the read and
  cells copies match on it.
* Valid and take signals that cross between copy groups (ECC FIFO loads, track and record takes,
  info wanted, the spare valid) leave from each copy's own registers, and the late take is joined in
  after the vote.
* The read copy holds its last pick one-hot, finds the masked and plain lowest bits side by side, and
  registers its length comparisons with the row decode.
* The SECDED syndrome of the ECC FIFOs and of the read context RAM is formed on the way into its
  register, so only the column search follows it. Each rewritten encoder and decoder pair was proved
  equal to the old one for all inputs with a yosys SAT miter, which fails on a planted bad variant.
* The SRAM controller decodes its slot enables from the next state, drives its ports and command
  ready from the copy's own state, keeps the corrected command register in each copy, decides the
  bus turnaround with the take, and has its word address adder in a module of its own. Its eight
  tristate group registers had been merged by synthesis into one flip-flop with 72 loads; each is now
  a module of its own.
* The command FIFO keeps its 118-bit word in four parts, each with its own pointer comparison and read
  address, which takes four more LUT RAM cells.
* The asynchronous FIFO, the ECC FIFO, the SRAM controller and the read side keep their own hierarchy.

A logging copy of the buffer unit testbench compared every port change, the SRAM pins included,
against the unmodified RTL after each step (284,708 changes, all equal); a planted change of the track
take was caught by it, while a planted change of a RAM enable was not, so enable-only differences are
outside what that comparison sees. The worst core_clk path of c91b9c4 is the read context RAM's
syndrome (seed 2). `buffer_c91b9c4_seed2.png` shows seed 2: copy A red, copy B green, copy C blue,
other logic grey. core_clk still misses 120 MHz. No hold figure is reported out of context, the copy
check was run on the synthesized netlist only (passed), and the single-upset campaign was not run.

## Seventh round: ingress receiver after the relock repairs

The ingress receiver was run with the options of the third round (`OOC_CLOCKS="rx_clk=167
core_clk=120"`, seeds 1 to 4) after each step of the relock repairs of 390dcdd: the deskew taken
from A/B pairs in five nibbles, a quick lock that waits for an open lane order inside its attempt,
and the confirmation of the deskew in two gaps. Each run after the first was made after a repair
of the worst path of a seed that had failed, or after a functional step (the gap confirmation).

| RTL | LUT cells | FF | rx_clk per seed (MHz) | core_clk per seed (MHz) | Verdict |
|---|---|---|---|---|---|
| 8646858 (fifth round) | 4,608 | 2,380 | 180.41, 182.55, 172.65, 173.76 | 156.47, 127.53, 131.70, 144.18 | met |
| first step | 4,948 | 2,531 | 161.58, 149.68, 155.71, 155.81 | 161.47, 155.45, 137.93, 143.10 | rx missed on all seeds |
| pair search in stages | 4,962 | | 173.91, 176.55, 175.47, 152.95 | 134.57, 138.58, 138.16, 142.65 | rx missed on seed 4 |
| gap count flagged ahead | 4,970 | | 171.82, 170.65, 165.26, 174.03 | 146.26, 142.65, 140.57, 136.72 | rx missed on seed 3 |
| count hold flagged ahead | 4,971 | | 152.93, 163.75, 166.50, 167.62 | 136.48, 132.24, 137.63, 152.18 | rx missed on seeds 1 to 3 |
| nibble comparisons unregistered | 4,963 | 2,564 | 171.91, 177.43, 171.97, 178.32 | 138.47, 150.65, 156.69, 137.99 | met |
| gap confirmation added | 4,988 | | 169.49, 177.84, 153.87, 178.89 | 149.93, 133.76, 142.67, 138.43 | rx missed on seed 3 |
| settle armed ahead | 4,978 | | 168.92, 175.75, 184.26, 168.10 | 140.94, 154.25, 144.74, 145.90 | met, seeds 1 and 4 within 1.2% |
| wait flagged ahead | 4,989 | 2,599 | 172.59, 185.08, 156.45, 168.10 | 145.07, 153.68, 138.14, 145.73 | rx missed on seed 3 |
| 390dcdd (header enable ahead) | 4,976 | 2,597 | 178.38, 179.02, 173.94, 181.98 | 139.10, 163.35, 144.18, 145.56 | met |

```
ERROR: Max frequency for clock   'rx_clk': 149.68 MHz (FAIL at 167.00 MHz)      first step, seed 2
Info: Max frequency for clock   'rx_clk': 173.94 MHz (PASS at 167.00 MHz)      390dcdd, seed 3
Info: 1.12 ns logic, 4.63 ns routing
```

In the first step the lowest A/B pair of each lane was found by one priority chain over 13
positions, seven LUT levels from the pair flags to the position register (seed 3), and the wait
for an open order put the quiet count's full flag on the count's synchronous reset (seed 1). The
repairs:

* The pair flags are registered, then the lowest pair of each group of four positions, then the
  lowest group. The nibble comparisons feed the pair flags directly instead of 136 registers of
  their own, and that run met on every seed.
* The end of the wait, the count's hold at a quick lock with an open order and whether the count
  follows the gap words are registered a cycle ahead, from values that cannot change in that cycle.
* The settle is armed a cycle ahead with the lock and the open order, which only a retrain or a
  frame that passes its CRC can end in that cycle, so the vote of the order flag is off the lane
  select (seed 3 of the confirmation step, 1.85 ns on one net).
* Whether the quick lock still waits in the next cycle is flagged a cycle ahead, with the quiet
  count's step to 1,040 decoded from its bits (seeds 1 and 4, five LUT levels into the attempt
  count).
* The data path decodes the header entry's enable a cycle ahead; the staging register's multiplexer
  had the frame state, the lock, the accept flag and the FIFO hold in front of it (seeds 3 and 4,
  up to 2.30 ns on the hold net).

The worst rx_clk path of 390dcdd (seed 3) still runs from the FIFO reset register through the hold
of a packet end to the staging register, and its worst core_clk path (seed 1) through the counter
RAM's adder. The seeds spread by up to 30 MHz for small changes, as in the fifth round.
`ingress_390dcdd_seed3.png` shows seed 3: copy A red, copy B green, copy C blue, other logic grey.
The copy check was not run on these placements, and no hold figure is reported out of context.
