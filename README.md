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
| top-sim | the self-checking top-level testbench, 30 short cases |
| pack | whole-design synthesis and `nextpnr-ecp5 --pack-only`, failing when the design does not fit |
| planted-bugs | plants each fault of `tests/cases/planted_bugs.tsv` in a copy of the tree and checks that its check fails |
| tmr-selftest | places a small triplicated test design and checks that the copy check passes on it and fails on each of eight bad inputs in `tests/cases/tmr_check/` |
| timing-selftest | runs the release timing summary on committed nextpnr logs in `tests/cases/timing_summary/`: it must pass with every clock met and fail when a clock with fabric registers has no figure or a frequency line cannot be parsed |
| known-miss-selftest | checks the known-miss matching of the pack entry in `tests/known_misses.tsv` on committed logs in `tests/cases/known_misses/`, which name the listed bound or one above it: only a failure with the one listed outcome line, its count within the bound, is excused |

A check listed in `tests/known_misses.tsv` is excused only for the outcome the list names: its log must hold exactly one line that matches the listed pattern, and the number on that line must not exceed the listed bound. The pack check is excused only for a design that does not fit by its LUT cells alone, at 89,453 cells or fewer. Any other failure, a time-out, a check that cannot run, or a listed check that starts to pass fails the run.

Other targets, outside CI:

| Target | What it does |
|---|---|
| `make pnr` | place and route of the whole design on seeds 1 to 4 side by side, with a timing summary and the copy check of `scripts/tmr_check.py` on each seed; passes when the committed seed 1 and at least one other meet every clock and every seed passes the copy check |
| `make netlist` | the netlist smoke test: the whole-design synthesis written as a Verilog netlist with the installed yosys ECP5 cell models, built in Verilator and run on one clean-traffic case in the testbench's pins-only mode, and a copy with one beam output stuck low that must fail (about 48 minutes) |
| `make release` | `pnr`, `model` and `netlist`, then the full-length testbench set with line coverage |
| `make model` | the Murphi models of the remap protocol (Debian package rumur) |

Tools expected on the machine: yosys 0.69 with `read_slang`, nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13, and the Trellis database. `make model` installs rumur from Debian when it is missing. docutils comes from PyPI.

## Status

Figures name the commit of the RTL they were measured on.

| Item | State | Source |
|---|---|---|
| Specification, interface, pin plan, clock and reset plan, review table | written, with the shared engine sequencer change and its review (DR-23 to DR-29), and the reviews of the two proposed designs (F4-01 to F4-12, E3-01 to E3-13) | this tree |
| Reference model | 34 unit tests pass | `model/` |
| Murphi models of the remap protocol | pass, 7 runs and 15 counterexample runs, including one sequencer serving the source and target beams of a move | `runs/murphi/README.md` |
| Pin plan | 185 pins placed, pin check passes and rejects two bad inputs | `doc/pin_plan.rst` |
| Unit testbenches | engine group, buffer, ingress, framer and host pass on the RTL of f2aafa3 (the engine group's bench checks backlog, known issue 6) | `tb/unit/` |
| Planted bugs | 4 of 4 caught | `tests/cases/planted_bugs.tsv` |
| Copy check | conclusive on out-of-context placements with the pre-route repair; its self-test passes and fails on each of eight bad inputs | `runs/ooc/README.md`, third round |
| Dispatcher, host interface, framer, ingress timing | met out of context a third above their clocks (commits 932ffdf, ba7e9c7, 7ba831f) | `runs/ooc/README.md` |
| Engine group timing | no seed routed out of context, heap placement estimate 44 to 47 MHz against 120 MHz (commit fab5dca) | `runs/ooc/README.md`, third round |
| Buffer timing | core 84.6 and 86.4 MHz against 120 MHz, sram 171.0 and 173.2 MHz against 177 MHz out of context without copy regions, lower with them (commit f2aafa3) | `runs/ooc/README.md`, third round |
| Whole-design size | 89,453 LUT cells of 83,640 (106%), 41,440 flip-flops, 138 EBRs, does not fit (commit f2aafa3) | `runs/area/README.md` |
| Whole-design place and route | not possible, the design does not fit | |
| Top-level testbench | 30 of 30 short cases pass (commit f2aafa3) | `tb/top/README.rst` |
| Full-length cases | 4 of 4 pass, every beam within 0.55% of its rate (RTL of commit f2aafa3, after two cases were sized to their traffic) | `runs/release/README.md` |
| Netlist smoke test | passes on the synthesized netlist of commit f2aafa3 and fails on its copy with beam_data[3] stuck low | `tb/top/README.rst` |
| Four-state run | no unknown control output after reset in 2,200 samples (Icarus, RTL of commit f2aafa3) | `make -C tb/top fourstate` |
| Line coverage | 92.5% of 4,020 RTL lines against 90% over the 30 short cases (RTL of commit f2aafa3) | `make -C tb/top coverage` |

## Known issues

Each item gives its reason. The checks that fail in `make test` are also listed in `tests/known_misses.tsv`.

1. **The whole design does not fit the device.** 89,453 TRELLIS_COMB cells of 83,640 (106%), 41,440 flip-flops and 138 EBRs (the pack check of `make test`, commit f2aafa3), down from 98,820 (118%). The two engine groups hold 47,262 of it (23,631 each), the buffer manager 17,887 and the eight framers 14,120. Local cuts in every unit gave about 10% this round; `runs/area/README.md` (third round) shows why the engine group needs its sequencer copy rebuilt to a LUT budget (step E3) and gives the next steps for the buffer and the framers. The designs of the two largest steps are written and reviewed but not built: Engine group sequencer datapath (12,486 LUTs a group estimated, above its 12,000 limit, and its worst-case cycle budget misses the link and framer bounds) and Shared framer control (about 8,830 LUTs for the eight framers). With both the design would pack to about 62,000 LUTs (74%).
2. **No whole-design place and route has run**, because the design does not fit. There is therefore no whole-design placement picture, Fmax or hold figure per clock, routed clock-crossing delay, whole-design copy check of the placement, or bitstream. The floorplan's zones are not yet drawn for the present unit sizes: on the netlist of f2aafa3 its pre-place step reports that the buffer's copies need 105 columns of the buffer zone's 98, so the zones must be redrawn once the engine groups shrink.
3. **The engine group and the buffer manager miss their clocks out of context.** The engine group never routed (heap placement estimate 44 to 47 MHz against 120 MHz, router2 left about 3,800 overused wires after 25 minutes), because each copy computes every field of its working records in one next-state function. The buffer core reaches 84.6 and 86.4 MHz against 120 MHz and sram_clk 171.0 and 173.2 MHz against 177 MHz without copy regions; its worst paths are valid and ready chains between its copy groups, 80 to 90% routing. With its copies in regions the static placer failed to legalise three times in four and the core clock fell by about 17 MHz.
4. **The ingress receiver meets rx_clk with little margin on seed 1** (167.87 MHz against 167 MHz; 171.6 to 188.6 MHz on the other three seeds, commit 7ba831f), and its training now needs 295.7 us of idle words after a restart, 4 us inside the 300 us the router must send.
5. **CI time depends on the buffer bench.** A dry run of `.ci/run` in a fresh clone of commit 6a1a750 with an empty HOME exited 0 after 651 s, with pack as the only known miss. The buffer unit testbench (646 s there, most of it in Icarus) is the longest check.
6. **The engine group's unit testbench checks enqueue backlog, not latency.** With the whole ingress on one beam while the other three run at 200 Mb/s, up to 6 offered enqueues of that beam wait (at most 16 allowed, the capacity of the dispatcher's FIFO and its output stage), because each beam holds one enqueue and takes none while its own decision runs; the specification gives no per-enqueue latency. The bench drives enqueues faster than the real dispatcher, which offers one descriptor every 8 cycles at most. Its case with a double error injected into a queue record 100 cycles after its enqueue depends on timing: on a copy of the RTL with the host response delayed it failed (the bit flip landed in the sequencer's read, modify and write of that record, which then went unreported), and it passes on the design.
7. **Line coverage was measured over the short cases only.** 92.5% of the RTL's lines over the 30 short cases (RTL of f2aafa3); the full-length cases were not run with coverage, and the lines of the units not yet built do not exist to be counted.
8. **The engine group departs from the design review in two places.** The active-group summary and the beam shaper tokens sit in each copy's LUT-RAM context, voted on read, rather than in voted flip-flops (review finding DR-27), and the upset hooks reach only the group's voted state, not the context RAM or the working registers. Its cycle budget misses the 183-cycle link bound by 1.1 cycles and, with remap steps and the later peak-rate shaper added, reaches 202.5 of 196 cycles at 230.
9. **Units not built:** the remap engine (no terminal or group can move yet), the RAM scrubber (every scrub request is tied low, so no scrub pass and no cell audit runs), the per-terminal statistics, the DTR temperature monitor, and the golden and flight flash images. The single-upset campaign is not built.
10. **The copy check needs a repair step that nextpnr should not need.** nextpnr's refinement placer pushes copy cells out of their rectangles (up to 148 on one engine seed), so `flow/copy_repair.py` moves them back before routing, which cost up to 5 MHz in one dispatcher run. Carry and LUT RAM cells cannot be moved by it, and the carry cells that the packer adds are not constrained. The check matches voter inputs by function, not by name, so a vote over mismatched bits of the three copies would pass. It has not run on a whole-design placement.
11. **Exposures beyond the specification's list:** between the ingress CRC check and the SRAM check bits (the ingress datapath registers, the 16-entry ingress FIFO, the output-stage beats and the buffer staging RAM) and in the framer data FIFO and its nibble shifter, an upset corrupts one packet that still leaves with a good CRC and is not counted. Carrying the received CRC to a second check before SECDED encoding, and parity on the framer FIFO words, would close them; both change interfaces and need review. The framer's frame-error flag, its core-side host job registers and the buffer's counters are single.
12. **Terminal DRR falls back to per-packet round robin** while link returns are slower than the group's decisions and another terminal is active, because a terminal whose queues only wait for their next head loses its turn at the next decision (Terminal choice, step 2, in the specification, followed by the engine group and the reference model). With quanta of 2,048 and 8,192 bytes, one queue each and decisions paced by the beam link at 1,000 Mb/s, the terminals shared bytes 1 to 2.71 instead of 1 to 4. No testbench case checks a byte ratio between terminals.
13. **Cells leak until a core reset** behind a failed link return (the queue is flushed but its cells stay charged) and when a dispatcher FIFO word fails its check. The audit would show them once the scrubber exists. A link that fails inside a packet also leaves the rest of that packet's framer FIFO reservation unreturned until a core reset: the read side ends the packet with one marker word and the framer returns only the words written (for a 171-byte packet 9 of 22 words). After about 256 such words a 2,047-byte packet can no longer be decided and the beam stops. No case checks FIFO_WORDS at idle after a link failure.
14. **Ingress limits:** a retrain or a realignment after a reset needs idle word pairs between frames, so near 1.6 Gb/s of payload it can take longer than the 6 us measured at 1.4 Gb/s; lane skew from about 7.4 ns up to one word (8 ns) never trains, because the receiver takes the lane with the larger DELAYF tap as the later one and equal taps, the normal case on a clean link, as a whole-word skew (no case has a skew above 7.1 ns); a clock loss that starts and ends inside a core, PLL, board or rx reset is not seen.
15. **Buffer limits:** a frame whose start beat arrives while the previous admission is still open (up to 17 cycles) is refused, which leaves about 11 cycles of margin at 64 bytes; a core reset re-initializes the per-beam reserve and maximum, where the specification keeps configuration; the event counters can undercount a burst of more than 3 events of one kind within about 12 cycles; a double error in a read-context row is counted but the step goes ahead with the row as read.
16. **Scrub exceptions:** the dispatcher's engine FIFO RAM has no scrub slot, and the host error log scrubs itself at a fixed pace with a push cancelling the write-back.
17. **A frame cut inside its length field is charged differently from what a modulator that decodes the pins takes.** The framer charges a frame cut by a tx reset in full once 7 of its 8 header nibbles were sent, and a frame cut by a flush once its header and 4 payload nibbles were sent, and otherwise refunds it, while a modulator reads every nibble after the cut as zero and takes any decoded length of 64 to 2,047. The balance then exceeds the modulator's free room (128 bytes over a 4,096-byte buffer in one run), and the interface's rule that the modulator frees nothing for a frame whose length field it has not received whole cannot be met by a modulator. No case sweeps the cut over the header nibbles. The framer's tx_clk margin out of context is now 4 to 14%, from about 30%.
18. **Not checked:** hold timing (nextpnr reports none out of context), the routed bounds of the clock crossings, SPI clocks between 25 and 42 MHz, the ECP5 I/O figures at the fast corner (taken as 70% of the slow figures), and every SRAM datasheet figure, all of which are assumed.
19. **The remap cases of the review (DR-01 to DR-04, DR-19, DR-20, DR-22, DR-24) are checked only in the Murphi models** until the remap engine exists.
20. **The rate check is biased by long packets at the window ends.** With a 1,000 us window and 2 KB packets a beam measured +1.12% while every decision matched the model, so the max_lengths case uses a 2,200 us window.
21. **`flow/ooc/copy_regions.py` matches only copies at the top of a unit**, so the host interface, whose copies are nested, ran out of context without copy regions, and the static placer does not legalise the buffer with its copies in regions.
22. **The netlist smoke test checks function only, on one case.** Its cell models have no delays and no GSR, the netlist is not placed, and the case has no resets, errors or rate check. It uses its own block RAM model (the installed yosys declares DP16KD as an empty box), which follows the same mapping assumptions as synthesis, and its own TRELLIS_IO model, because Verilator rejects the yosys one on the SRAM data pins. It does not compile in Icarus within 15 minutes, and its pins-only mode sees an FPGA drive of DQ that starts inside an SRAM read only when the read ends.
23. **Beams fall below their rate with two-cell packets at 1.6 Gb/s and 200 Mb/s a beam.** With every beam at 200 Mb/s and backlogged, 65-byte packets ran at 174 to 179 Mb/s a beam, 66 bytes at about 182 and 68 bytes at 193 to 197; 64 bytes and 70 bytes and up stayed within 0.3%. The read side keeps one context per beam and reads a packet's next cell only after the previous cell's link returns, so a two-cell packet costs two round trips through the command stream before the beam's next dequeue, and all contexts share one request register towards the arbiter. No case runs every beam at 200 Mb/s with packets of 64 or 65 bytes: the line-rate cases program 100 to 150 Mb/s, so the status line above (every beam within 0.55%) does not cover the budgets' worst case.
24. **Alarm and status defects:** alarm_n stays high during the power-on and board resets; STATUS bit 2 carries the PLL alarm instead of the ingress clock, and bit 4 the inverted clock-present flag; every power-up and receiver restart sets the ingress clock-lost alarm bit without a loss; the PLL lock-loss alarm events never end once a loss was counted; the ingress STATUS reads locked while the clock monitor holds the receiver.
25. **Counter and configuration defects:** ERROR_LAST does not give the address of a corrected SRAM word; a link read whose copy 1 or 2 failed on the first read and that the read of all three copies then resolves is not counted as a correction; INITIAL_CREDITS of 32,768 or more overflows the 22-bit balance and stops the beam.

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
