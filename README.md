# gigue-hqos

gigue-hqos is the flight image of a LEO broadband payload's hierarchical QoS scheduler on a Lattice LFE5U-85F-8BG381. Traffic from the on-board router arrives on a four-lane LVDS link, is classed by DSCP, stored in two external SRAMs as chains of 64-byte cells, scheduled per beam through a tree of 16 groups, 256 terminals and 4 classes, and sent to eight beam modulators on LVDS links with credit return. Control logic is triplicated with voters and the on-chip RAMs carry SECDED.

The design is described in the documents under `doc/`: the gigue-hqos specification, the gigue-hqos interface (ports, pins and registers), the pin and bank plan, the clock and reset plan, and the design review. Shared framer control and Engine group sequencer datapath are proposed designs, reviewed but not built. Everything is SystemVerilog, built with yosys (`read_slang`), nextpnr-ecp5, Verilator and Icarus.

## Test command

```
make test
```

This is what CI runs (`.ci/run` installs the packages it needs first). It runs, through one runner that prints each check as it finishes:

| Check | What it does |
|---|---|
| lint-verilator, lint-slang | Verilator `-Wall` and yosys `read_slang` over the whole top level |
| model-test | unit tests of the C++ reference model |
| docs-check | renders every document and scans the tree for machine paths |
| pin-check, constraint-check | LPF against the Trellis database and the clock list, and each check once on a committed bad input |
| unit-engine, unit-buffer, unit-ingress, unit-framer, unit-host | unit testbenches in Verilator and Icarus |
| top-sim | the self-checking top-level testbench, 45 short cases |
| pack | whole-design synthesis and `nextpnr-ecp5 --pack-only`, failing when the design does not fit |
| planted-bugs | plants each fault of `tests/cases/planted_bugs.tsv` in a copy of the tree and checks that its check fails |
| tmr-selftest | places a small triplicated test design and checks that the copy check passes on it and fails on each of eight bad inputs in `tests/cases/tmr_check/` |
| timing-selftest | runs the release timing summary on committed nextpnr logs in `tests/cases/timing_summary/`: it must pass with every clock met and fail when a clock with fabric registers has no figure or a frequency line cannot be parsed |
| known-miss-selftest | checks the known-miss matching of the pack entry in `tests/known_misses.tsv` on committed logs in `tests/cases/known_misses/`, which name the listed bound or one above it: only a failure with the one listed outcome line, its count within the bound, is excused |

A check listed in `tests/known_misses.tsv` is excused only for the outcome the list names: its log must hold exactly one line that matches the listed pattern, and the number on that line must not exceed the listed bound. The pack check is excused only for a design that does not fit by its LUT cells alone, at 92,831 cells or fewer. Any other failure, a time-out, a check that cannot run, or a listed check that starts to pass fails the run.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make pnr` | place and route of the whole design on seeds 1 to 4 side by side, with a timing summary and the copy check of `scripts/tmr_check.py` on each seed; passes when the committed seed 1 and at least one other meet every clock and every seed passes the copy check |
| `make netlist` | the netlist smoke test: the whole-design synthesis written as a Verilog netlist with the installed yosys ECP5 cell models, built in Verilator and run on one clean-traffic case in the testbench's pins-only mode, and a copy with one beam output stuck low that must fail (about 48 minutes) |
| `make release` | `pnr`, `model` and `netlist`, then the full-length testbench set with line coverage |
| `make model` | the Murphi models of the remap protocol (Debian package rumur) |

Tools expected on the machine: yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13, and the Trellis database. `make model` installs rumur from Debian when it is missing. docutils comes from Debian, or from PyPI for a python3 other than Debian's.

## Status

Figures name the commit of the RTL they were measured on.

| Item | State | Source |
|---|---|---|
| Specification, interface, pin plan, clock and reset plan, review table | written, with the shared engine sequencer change and its review (DR-23 to DR-29), and the reviews of the two proposed designs (F4-01 to F4-12, E3-01 to E3-13) | this tree |
| Reference model | 35 unit tests pass | `model/` |
| Murphi models of the remap protocol | pass, 7 runs and 15 counterexample runs, including one sequencer serving the source and target beams of a move | `runs/murphi/README.md` |
| Pin plan | 185 pins placed, pin check passes and rejects two bad inputs | `doc/pin_plan.rst` |
| Unit testbenches | engine group, buffer, ingress, framer and host pass (commit 390dcdd, `make test`; the engine group's bench checks backlog, known issue 6); the ingress bench's relock run passes 5,198 checks over 75 relocks after an rx reset and one after a retrain | `tb/unit/` |
| Planted bugs | 4 of 4 caught | `tests/cases/planted_bugs.tsv` |
| Copy check | conclusive on out-of-context placements with the pre-route repair; its self-test passes and fails on each of eight bad inputs | `runs/ooc/README.md`, third round |
| Dispatcher, host interface, framer timing | met out of context a third above their clocks (commits 932ffdf, ba7e9c7) | `runs/ooc/README.md` |
| Ingress timing | met out of context a third above its clocks on seeds 1 to 4: rx_clk 178.4, 179.0, 173.9, 182.0 MHz against 167 MHz, core_clk 139.1, 163.4, 144.2, 145.6 MHz against 120 MHz, 4,976 LUT cells (commit 390dcdd) | `runs/ooc/README.md`, seventh round |
| Engine group timing | no seed routed out of context, heap placement estimate 44 to 47 MHz against 120 MHz (commit fab5dca) | `runs/ooc/README.md`, third round |
| Buffer timing | core 95.7 and 95.1 MHz against 120 MHz (missed), sram 184.7 and 178.0 MHz against 177 MHz (met) out of context on seeds 1 and 2 without copy regions (commit c91b9c4); lower with regions (third round) | `runs/ooc/README.md`, sixth round |
| Whole-design size | 93,181 LUT cells of 83,640 (111%), 43,189 flip-flops and 138 EBRs, does not fit (commit 390dcdd) | `make pack`, breakdown in `runs/area/README.md` |
| Whole-design place and route | not possible, the design does not fit | |
| Top-level testbench | 45 of 45 short cases pass (commit 390dcdd), among them every beam at 200 Mb/s from a backlog within 0.28% at 64 bytes and 0.46% at 65 bytes (line_rate_200_64, line_rate_200_65) | `tb/top/README.rst` |
| Full-length cases | 6 of 6 pass (commit 390dcdd, and alike on c91b9c4): every beam at 200 Mb/s from a backlog within 0.013% at 64 and at 65 bytes, the 64- and 65-byte line-rate cases within 0.052%, mixed_long within 0.587% of 120 Mb/s | `runs/release/README.md` |
| Netlist smoke test | passes on the synthesized netlist of commit 390dcdd and fails on its copy with beam_data[3] stuck low | `tb/top/README.rst`, `runs/release/README.md` |
| Four-state run | no unknown control output after reset in 2,200 samples (Icarus, commit 390dcdd) | `make -C tb/top fourstate` |
| Line coverage | 93.3% of 4,258 RTL lines against 90% over the 45 short cases (commit 390dcdd) | `make -C tb/top coverage`, `runs/release/README.md` |

## Known issues

Each item gives its reason. The checks that fail in `make test` are also listed in `tests/known_misses.tsv`.

1. **The whole design does not fit the device.** 93,181 TRELLIS_COMB cells of 83,640 (111%), with 43,189 flip-flops and 138 EBRs, at commit 390dcdd (`make pack`), up from 92,831 at c91b9c4, 92,087 at 67f6265, 91,668 at ab5105e and 89,453 (106%) at commit f2aafa3, because the mends since then added logic. The last step added 350 cells with the ingress receiver's relock repairs (A/B pair search and deskew confirmation, 368 more out of context, seventh round); the step before added 203 cells with the ingress receiver's run-based lane-order settling and its timing repairs (92,290 on 8646858) and 541 with the buffer's timing repairs, most of them because four of its blocks now keep their own hierarchy (out of context the buffer grew by 52 cells). Out of context each engine group grew by 290 LUT4, the buffer by 196 TRELLIS_COMB for its read queue, each framer by 31 LUT4 and the ingress receiver by 93 LUT4 and then by 408 TRELLIS_COMB for the lane-order change (`runs/ooc/README.md`, fourth round); the other 1,200 or so cells were not broken down, and the buffer's charge-RAM walk and error addresses were not measured on their own. At f2aafa3 the two engine groups hold 47,262 of it (23,631 each), the buffer manager 17,887 and the eight framers 14,120. Local cuts in every unit gave about 10% this round; `runs/area/README.md` (third round) shows why the engine group needs its sequencer copy rebuilt to a LUT budget (step E3) and gives the next steps for the buffer and the framers. The designs of the two largest steps are written and reviewed but not built: Engine group sequencer datapath (12,486 LUTs a group estimated, above its 12,000 limit, and its worst-case cycle budget misses the link and framer bounds) and Shared framer control (about 8,830 LUTs for the eight framers). With both the design would pack to about 62,000 LUTs (74%).
2. **No whole-design place and route has run**, because the design does not fit. There is therefore no whole-design placement picture, Fmax or hold figure per clock, routed clock-crossing delay, whole-design copy check of the placement, or bitstream. The floorplan's zones are not yet drawn for the present unit sizes: on the netlist of f2aafa3 its pre-place step reports that the buffer's copies need 105 columns of the buffer zone's 98, so the zones must be redrawn once the engine groups shrink.
3. **The engine group and the buffer manager miss their clocks out of context.** The engine group never routed (heap placement estimate 44 to 47 MHz against 120 MHz, router2 left about 3,800 overused wires after 25 minutes), because each copy computes every field of its working records in one next-state function. The buffer core reaches 95.7 and 95.1 MHz against 120 MHz without copy regions (sram_clk now meets 177 MHz on both seeds, commit c91b9c4); its worst core paths run through the read copies' state and the read context RAM's syndrome, 78 to 84% routing. With its copies in regions the static placer failed to legalise three times in four and the core clock fell by about 17 MHz.
4. **Ingress training time:** full training needs 295.7 us of idle words after a restart, 4 us inside the 300 us the router must send.
5. **CI time depends on the engine and buffer benches.** A dry run of `.ci/run` in a fresh clone of commit d5a3f52 with an empty HOME and a minimal PATH exited 0 after 673 s (11 min 13 s), with pack as the only known miss. The engine group bench (535 s), whole-design synthesis with pack (501 s) and the buffer bench (485 s, its Verilator and Icarus runs side by side) are the longest checks, then the ingress bench (400 s, its lane skew, lane order and relock runs beside its other runs), the host bench (347 s) and the short top-level cases (226 s).
6. **The engine group's unit testbench checks enqueue backlog, not latency.** With the whole ingress on one beam while the other three run at 200 Mb/s, up to 6 offered enqueues of that beam wait (at most 16 allowed, the capacity of the dispatcher's FIFO and its output stage), because each beam holds one enqueue and takes none while its own decision runs; the specification gives no per-enqueue latency. The bench drives enqueues faster than the real dispatcher, which offers one descriptor every 8 cycles at most. Its case with a double error injected into a queue record 100 cycles after its enqueue starts its drain 40 cycles after the flip, because host accesses aligned to the cycle count let a decision's read, modify and write of that record overwrite the flipped bits unreported; such an upset inside a read, modify and write is lost without a report, though no state is lost.
7. **Line coverage was measured over the short cases only.** 93.3% of the RTL's lines over the 45 short cases (commit 390dcdd); the full-length cases were not run with coverage, and the lines of the units not yet built do not exist to be counted.
8. **The engine group departs from the design review in two places.** The active-group summary and the beam shaper tokens sit in each copy's LUT-RAM context, voted on read, rather than in voted flip-flops (review finding DR-27), and the upset hooks reach only the group's voted state, not the context RAM or the working registers. Its cycle budget misses the 183-cycle link bound by 1.1 cycles and, with remap steps and the later peak-rate shaper added, reaches 202.5 of 196 cycles at 230.
9. **Units not built:** the remap engine (no terminal or group can move yet), the RAM scrubber (every scrub request is tied low, so no scrub pass and no cell audit runs), the per-terminal statistics, the DTR temperature monitor, and the golden and flight flash images. The single-upset campaign is not built.
10. **The copy check needs a repair step that nextpnr should not need.** nextpnr's refinement placer pushes copy cells out of their rectangles (up to 148 on one engine seed), so `flow/copy_repair.py` moves them back before routing, which cost up to 5 MHz in one dispatcher run. Carry and LUT RAM cells cannot be moved by it, and the carry cells that the packer adds are not constrained. The check matches voter inputs by function, not by name, so a vote over mismatched bits of the three copies would pass. It has not run on a whole-design placement.
11. **Exposures beyond the specification's list:** between the ingress CRC check and the SRAM check bits (the ingress datapath registers, the 16-entry ingress FIFO, the output-stage beats and the buffer staging RAM) and in the framer data FIFO and its nibble shifter, an upset corrupts one packet that still leaves with a good CRC and is not counted. Carrying the received CRC to a second check before SECDED encoding, and parity on the framer FIFO words, would close them; both change interfaces and need review. The framer's frame-error flag, its core-side host job registers and the buffer's counters are single.
12. **Terminal DRR keeps a waiting terminal's turn, so a beam can idle.** A current terminal whose queues all wait for their link return keeps its turn and its group leaves the choice, so a beam whose only active group waits sends nothing until the return arrives (in the engine bench, 400 decisions took 72,216 cycles instead of 40,836 with a 150-cycle link delay; four beams of one group at 200 Mb/s stayed within 0.7% of their rate at top level). No case checks the turn end that a flush of the current terminal's last queue causes. A host write of IN_USE 0 to a group's current terminal does not clear the group's current terminal in the RTL, while the reference model clears it.
13. **Cells leak until a core reset** behind a failed link return (the queue is flushed but its cells stay charged) and when a dispatcher FIFO word fails its check. The audit would show them once the scrubber exists. A packet cut by a failed link gives its unwritten FIFO room back through its drop marker, which the framer skips at about 4 tx cycles a word (up to 13 us for a long packet); a double error in the bookkeeping FIFO entry or the read-context row that carries the count can still leave FIFO_WORDS unbalanced.
14. **Ingress limits:** a retrain or a realignment after a reset needs pairs of idle words in two separate gaps between frames, so with fewer idle words than the relock run sends (two to four, more where 1.6 Gb/s needs it) it can take longer than the 6.0 to 12.3 us measured there. A lane pair about one word apart whose order the sweep does not show, and whose centred taps lie within 24 taps, is locked in a provisional order and settled at the first start of frame after full training, so a link that has carried only training words may report locked in the wrong order (harmless, since training words read the same either way). That start of frame settles the order only because the interface has the router send idle words, not frames, when full training ends. After a reset that keeps the taps, a retrain, or a full-training lock with fewer than 32 training words in both orders ahead of it, the link frames packets but reads locked only once a frame passes its CRC or 1,040 training words pass, and a wrong kept order costs one attempt of up to 8,192 rx_clk cycles: in the relock run of the ingress unit bench and its repeats with seeds 1 to 24 the link locked 39.6 to 46.9 us after the end of an rx reset where the kept order was wrong (432 relocks), and 6.0 to 12.3 us otherwise (commit 390dcdd). Frames that start before the lock are lost in the wrong order, and one of them can be counted as a CRC error (15 of 507 rx-reset relocks in those runs). By reasoning, not seen in any run: frame content with four exact pairs of training words can end a quick check inside a frame, so that the framer hunts in that frame's content; content that embeds a whole frame with a good CRC-32 in the other lane order would settle that order; a single upset in the data path's order flags in the cycle of the deciding start of frame can settle the wrong order, which lasts until the retrain it causes (eight bad frames); a lane whose sweep holds only one of its edges is centred on a cut eye, up to about 8 taps from the middle of its bit. The unit bench models jitter as a random level held across a zone with hard edges, not as a distribution with tails. A clock loss that starts and ends inside a core, PLL, board or rx reset is not seen. The top-level harness excuses frames for 20 us after an rx or core reset, so no top-level case runs a lane pair one word apart through a reset.
15. **Buffer limits:** a frame whose start beat arrives while the previous admission is still open (up to 17 cycles) is refused, which leaves about 11 cycles of margin at 64 bytes; the event counters can undercount a burst of more than 3 events of one kind within about 12 cycles; a double error in a read-context row is counted but the step goes ahead with the row as read.
16. **Scrub exceptions:** the dispatcher's engine FIFO RAM has no scrub slot, and the host error log scrubs itself at a fixed pace with a push cancelling the write-back.
17. **The cut-frame charge rests on two timing assumptions.** The framer charges a cut frame what a modulator decoding the pins takes, and for a flush it assumes that the gearing reset lands in the flush's first tx cycle, as the reset sequencer delivers them (a flush without the gearing reset gave 70 wrong charges in 143 cuts of an experiment bench). It counts the last nibble before a flush as received because all four of its bits were on the pins; a modulator that needs the next rising edge to complete a nibble would disagree at that one position. The framer met tx_clk at 130.12 and 129.23 MHz against 100 MHz out of context on seeds 1 and 2 with the new charge, run before the FIFO room change of the same commit (aaac724) was merged.
18. **Not checked:** hold timing (nextpnr reports none out of context), the routed bounds of the clock crossings, SPI clocks between 25 and 42 MHz, the ECP5 I/O figures at the fast corner (taken as 70% of the slow figures), and every SRAM datasheet figure, all of which are assumed.
19. **The remap cases of the review (DR-01 to DR-04, DR-19, DR-20, DR-22, DR-24) are checked only in the Murphi models** until the remap engine exists.
20. **The rate check is biased by long packets at the window ends.** With a 1,000 us window and 2 KB packets a beam measured +1.12% while every decision matched the model, so the max_lengths case uses a 2,200 us window.
21. **`flow/ooc/copy_regions.py` matches only copies at the top of a unit**, so the host interface, whose copies are nested, ran out of context without copy regions, and the static placer does not legalise the buffer with its copies in regions.
22. **The netlist smoke test checks function only, on one case.** Its cell models have no delays and no GSR, the netlist is not placed, and the case has no resets, errors or rate check. It uses its own block RAM model (the installed yosys declares DP16KD as an empty box), which follows the same mapping assumptions as synthesis, and its own TRELLIS_IO model, because Verilator rejects the yosys one on the SRAM data pins. It does not compile in Icarus within 15 minutes, and its pins-only mode sees an FPGA drive of DQ that starts inside an SRAM read only when the read ends.
23. **The read side still reads one packet at a time per beam.** With every beam at 200 Mb/s from a backlog, 64- to 257-byte packets now stay within 0.21% of the rate (`runs/read_rate/README.md`), with a context living about 105 of the 234 cycles that a 65-byte packet has, so about 2.2 times margin; no case loads the command stream with long runs of free-list work beside the reads. An upset in a queued read's payload, held per copy, persists until the slot is reused and is masked only by the vote at the ports, as in the single register before.
24. **Alarm limits:** alarm_n is a combinational mix of the reset_n pin, a ref_clk level and core_clk signals, and nothing rules out a glitch at the moments its inputs switch; an ingress clock absent from power-up raises no alarm and shows only as STATUS bit 2 clear, because no loss is ever counted; the lock-loss counts in STATUS wrap at 16; ALARM_EVENT bits 0 to 2 are mostly one-cycle pulses, so a read usually shows 0 there; the testbench's alarm pin check takes no samples while ref_clk is stopped, and the lock-event path has no unit-bench case.
25. **Error log addresses:** the read-context RAM, the write-side FIFOs and the command stream report their RAM with entry 0, because their addresses are not brought out of their units.
26. **The beam link timing budget is assumed throughout.** Its output skew between two ODDRX2F of one bank (±0.16 ns) comes from an example at 400 MHz in Lattice's high-speed I/O note, not from the data sheet for speed grade 8, and the jitter, the edge-clock skew between banks 2 and 3, the tx_clk insertion difference and the modulator's tolerance are assumed; nextpnr does not report the word clock against the edge clock, and no routed design exists to check it on.
27. **Two reset times in a sweep of reset_tx copies fail.** Of 36 copies of the reset_tx case with the tx or core reset moved (not committed), a core reset at one time loses 20 packets sent just after the case's 20 us excuse window, and at another the harness reports a descriptor taken in core reset. Both fail alike with the model of the modulator before cut frames were decoded, so they are not modulator faults. The second matches a fault found since in the short case host_status: the dispatcher could take a descriptor in the first cycle of a core reset, which is now masked (bc79794). The sweep was not run again, and the first failure was not looked into.
28. **Checks added this round with known limits:** the framer bench's cut sweep runs only its 228-byte series in Icarus (the full sweep would take about 9 minutes there), and once a charge is wrong its overrun check fails at every later point and can show at most 192 bytes over; the reference model's DRR round test, over 200 packets a terminal, would allow an end ratio of about 2.8 to 7 although it checks the rounds after every decision; drr_share releases its beam six times, because decisions outpace link returns only until the framer FIFO fills, about 45 us after a release; the top-level harness gives every lane one transition zone, placed after the edge, so lanes of different jitter near one word of skew are run only in the ingress unit bench; the read-upset injection and the double link copy injection of the top-level harness reach into the SRAM model's internals and work on SRAM 0 at its first read stage only.
29. **A clock edge in mid-bit with one lane almost a word late can keep the link down.** With the forwarded clock edge 1,000 ps into the bit and lane 0 or lane 3 late by 7.975 to 7.99 ns on a link without jitter, runs of the ingress unit bench (not committed as a case) saw that lane centred one bit of taps away from the others (LANE_TAPS 0x0000004F, LANE_SELECT 0x05050502), which adds a bit to its skew, so every frame is lost, and the retrain keeps the taps, so the link never recovers. It was seen at power-up and after restarts, on 67f6265 and 8646858; it was not run again on 390dcdd, which leaves the centring unchanged. By reasoning from the centring rule, the lane's first eye ends one tap before the others' and its centre falls just below tap 0, so the longest run, one bit later, is taken instead. The committed lane_skew run of lane 0 late by 7.975 ns at the same edge passes with taps 79, 78, 78 and 78. Not mended.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | design sources, listed in elaboration order in `rtl/files.f` |
| `constraints/` | LPF with pins, standards and clocks |
| `flow/` | synthesis, place and route, floorplan and out-of-context scripts |
| `model/` | C++ reference model and its tests |
| `murphi/` | Murphi models of the remap protocol |
| `tb/` | unit testbenches and the top-level testbench |
| `tests/cases/` | test inputs written by the project |
| `scripts/` | checks and report tools |
| `runs/` | records of the runs that decided something |
| `doc/` | the documents |
