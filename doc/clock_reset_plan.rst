Clock and reset plan
====================

A 25 MHz oscillator on ref_clk feeds two PLLs. PLL_SYS gives the 90 MHz core
clock and the 150 MHz edge clock of the beam links. PLL_SRAM gives the
133.33 MHz SRAM clock and a phase-shifted copy that is forwarded to both SRAMs.
The ingress link brings its own 250 MHz clock, and the host brings the SPI
clock. ref_clk itself runs the reset sequencer and the credit counters, so both
keep working when a PLL loses lock.

PLLs
----

Both PLLs use CLKOP as feedback. ``ecppll -i 25 -o 90 --clkout1 150`` picks a
630 MHz VCO and can then give only 157.5 MHz on CLKOS, and
``ecppll -i 25 -o 133.333`` picks a 666.67 MHz VCO. The settings below therefore
fix the VCO the plan needs and keep to the limits ecppll checks (PFD 3.125 to
400 MHz, VCO 400 to 800 MHz, outputs 10 to 400 MHz). The CPHASE values follow
the ecppll convention (CLKOP at half its divider, CLKOS offset from it by the
requested phase).

==============  ================================  ==================================
Setting         PLL_SYS                           PLL_SRAM
==============  ================================  ==================================
Cell            ``pll_system``                    ``pll_sram``
Placement       ``BEL X124/Y94/EHXPLL_LR``        ``BEL X125/Y4/EHXPLL_UR``
Input           ref_clk on LRC_GPLL0T_IN (U16)    ref_clk over the clock network
CLKI_DIV        5 (PFD 5 MHz)                     3 (PFD 8.333 MHz)
CLKFB_DIV       18                                16
VCO             450 MHz                           533.33 MHz
CLKOP           DIV 5, CPHASE 2: core_clk 90 MHz  DIV 4, CPHASE 2: sram_clk 133.33 MHz
CLKOS           DIV 3, CPHASE 2: tx_eclk 150 MHz  DIV 4, CPHASE 4, FPHASE 4:
                                                  sram_fwd_clk 133.33 MHz at 225 degrees
==============  ================================  ==================================

The corner of each PLL is fixed by a ``BEL`` attribute on the cell, which
nextpnr honours. PLL_SYS must be the lower right PLL, because the beam edge
clocks in banks 2 and 3 can only be fed from a right-side PLL and its dedicated
input is U16. The phase of sram_fwd_clk is set by ``SRAM_CLOCK_STEPS`` in
``gigue_hqos_top`` in steps of one eighth of a VCO cycle (234.4 ps, 11.25
degrees). It is set to 20 steps (225 degrees), the value that the SRAM
interface timing derives.

Clocks
------

==============  ============  ===============================================  ==========================================
Clock           Frequency     Source                                           Used by
==============  ============  ===============================================  ==========================================
ref_clk         25 MHz        pin U16                                          PLLs, reset sequencer, credit counters,
                                                                                 ingress clock monitor
core_clk        90 MHz        PLL_SYS CLKOP                                    engines, dispatcher, buffer manager, host
                                                                                 registers, framer write side
tx_eclk         150 MHz       PLL_SYS CLKOS, ECLKSYNCB in bank 2 and bank 3    ODDRX2F of the beam links
tx_clk          75 MHz        CLKDIVF /2 of the bank 2 edge clock              framer link side, ODDRX2F word side
sram_clk        133.33 MHz    PLL_SRAM CLKOP                                   SRAM controller, SRAM I/O registers
sram_fwd_clk    133.33 MHz    PLL_SRAM CLKOS                                   ODDRX1F on sram0_clock and sram1_clock
rx_eclk         250 MHz       rx_clock pair, ECLKSYNCB in bank 6               IDDRX2F of the lanes
rx_clk          125 MHz       CLKDIVF /2 of rx_eclk                            ingress deserializer and framing
spi_sck         25 MHz        pin J20                                          SPI shift register
==============  ============  ===============================================  ==========================================

The two tx edge clocks come from the same PLL output through their own
ECLKSYNCB, which start together because one STOP signal drives both. Every
beam's ODDRX2F takes tx_clk from the bank 2 divider as its word clock. The LPF
carries a ``FREQUENCY`` line for each clock port and for core_clk, tx_eclk,
tx_clk, rx_clk, sram_clk and sram_fwd_clk. nextpnr derives the bank edge clocks
from tx_eclk and the rx edge clock from the rx_clock port.

ref_clk must run whenever the device runs. While it is stopped, the reset
sequencer, the credit counts and the lock-loss alarm stop with it, so alarm_n
is not driven low until it returns.

Clock crossings
---------------

Every crossing inside the framer and the reset controller is listed below.
Each synchronizer of protected control exists once per copy and is voted after
synchronization. The ingress (rx_clk to core_clk and ref_clk), buffer
(core_clk to sram_clk) and host (spi_sck to core_clk) crossings belong to those
units and are listed in their own documents.

===============================  ==============  =========================================================
Signal                           From, to        Synchronizer
===============================  ==============  =========================================================
beam_credit                      pin, ref_clk    three flops per copy, edge taken against the voted level
credit toggle count              ref_clk, tx     16-bit Gray count, two flops per copy
packet descriptor count          core, tx        7-bit Gray count, two flops per copy
host request toggle              core, tx        two flops per copy
host request address and data    core, tx        none, registered on the edge that flips the toggle and
                                                 held until the acknowledge returns
host acknowledge toggle          tx, core        two flops per copy
host read snapshot               tx, core        none, captured on the edge that flips the acknowledge
                                                 and held until the next request
data FIFO words                  core, tx        dual-clock EBR, read only after the descriptor count that
                                                 covers them has crossed
descriptor store                 core, tx        dual-clock EBR, read only after the descriptor count that
                                                 covers the entry has crossed
words consumed count             tx, core        16-bit Gray, ``words_consumed_gray``; the engine and the
                                                 framer's overflow monitor each use two flops
completed packet count           tx, core        16-bit Gray, ``completed_gray``, synchronized by the engine
credit time-out                  tx, core        two flops before the host alarm input
framer FIFO overflow             core            no crossing
PLL locks, reset_n               pin, ref_clk    two flops per copy
soft_reset_core, soft_reset_rx   core, ref_clk   two flops per copy (levels held by the host register)
soft_reset_tx                    core, tx        two flops per copy
core, sram, tx resets            ref_clk, each   two flops per copy in the destination domain, voted there
ECLKSYNCB STOP, CLKDIVF RST      ref_clk, cell   registered and voted levels; STOP is resynchronized by
                                                 the cell
status and lock-loss counts      ref_clk, core   two flops, read by the host as status only
lock-loss events                 ref_clk, core   bit 0 of each lock-loss count and the lock-lost levels,
                                                 two flops per copy, change taken per copy, voted
alarm_n                          pin, ref and    reset_n, the voted ref_clk levels and the register
                                 core            file's voted alarm combined on the way to the pin, no
                                                 clock
===============================  ==============  =========================================================

Every Gray count changes by at most one step between two samples of the
receiving clock, because the fastest source (the consumed count, one step per
tx cycle at most) is slower than every receiver. In the framer run out of
context the longest routed crossing paths were 6.7 ns from core_clk to tx_clk,
1.3 ns from ref_clk to tx_clk and 1.9 ns from tx_clk to core_clk, each shorter
than the faster of its two clock periods (11.1 ns for core_clk). The design
declares no false or multicycle path.

Resets
------

The sequencer runs on ref_clk and is triplicated. Configuration loads its
starting state, so it needs no reset of its own. It walks through these
steps, each reset being released at the step shown.

====================  ==========================================  =========================================
Step                  Length                                      Released at the end
====================  ==========================================  =========================================
power-on              1,024 ref_clk cycles (41 us)                credit counters (``ref_reset_por``)
lock                  until both locks hold 1,024 cycles and      tx CLKDIVF reset
                      no reset request is present
divider               9 cycles                                    tx ECLKSYNCB STOP
edge                  9 cycles                                    ODDRX2F reset, tx and core configuration
                                                                  resets, tx flush, sram reset
tx                    9 cycles                                    core reset
core                  9 cycles                                    ingress reset
run                   --                                          --
====================  ==========================================  =========================================

A lock loss of either PLL or the reset_n pin sends the sequencer back to the
lock step, so every reset but the credit counters and the tx configuration is
asserted again and released in the same order. The host core reset sends it
back to the edge step instead, because the clocks are locked. The ODDRX2F, tx
flush, sram, core and ingress resets are then asserted again and released in
order, while the lock wait, the tx CLKDIVF reset and the ECLKSYNCB STOP are not
repeated. The sequencer stays at the start of the edge step while the host bit
is set. The
sram and tx sides are always released before the core, and the ingress after
it, so no port takes a transfer while the logic behind it is in reset. The
soft resets come from the host CONTROL register bits. They are levels, so a
domain stays in reset until you clear its bit. The register file is reset only
by core_reset_por, so it keeps running through a core reset.

alarm_n does not wait for the register file. It is driven low by reset_n
itself, by the ref_clk level of the configuration resets, which is high from
configuration until the edge step ends, and by the lock-lost level of either
PLL after configuration. It is therefore low from the first instant after
configuration and through every board and pll reset.

=================  ===========  ======================================  =========================================================
Reset              Clock        Cause                                   What it alone does
=================  ===========  ======================================  =========================================================
ref_reset_por      ref_clk      configuration                           clears the credit toggle counters of every beam
tx_reset_por       tx_clk       configuration, until the first tx step  sets the framer's counter store to its reset values,
                                                                        which clears the credit accounting
pll                ref_clk      PLL_SYS or PLL_SRAM lock lost           drives alarm_n low within 3 ref_clk cycles, holds every
                                                                        domain but the credit counters until lock returns, then
                                                                        acts as a core reset; each loss is counted in the host
                                                                        status
core_reset_por     core_clk     configuration or reset_n, until the     clears the terminal map, the host registers, every
                                    first tx step                       engine's programmed fields and the buffer's reserves and
                                                                        maximums; a core reset alone keeps them
core_reset         core_clk     por, pll, reset_n, host core bit        resets the engines' scheduling state, dispatcher, buffer and
                                                                        the framer write side, emptying every queue
sram_reset         sram_clk     as core, released earlier               stops the SRAM controller and deselects the bus, as
                                                                        described below
tx_reset_flush     tx_clk       as core, released earlier               empties the framer FIFO, cuts a frame in progress, clears
                                                                        the framer's running counts and statistics and keeps the
                                                                        credit accounting, as the specification gives under
                                                                        Resets
tx_reset           tx_clk       host tx bit                             cuts the frame in progress as the specification gives
                                                                        under Resets and keeps every queued packet
ingress_reset      ref_clk      as core, released later; host rx bit    restarts the ingress clock monitor, which resets the rx
                                                                        side and realigns the link with the lane delays kept;
                                                                        scheduler state is untouched
spi                spi_sck      CS# high                                clears the SPI shift state (inside the host block)
=================  ===========  ======================================  =========================================================

While sram_reset is high the controller takes no command and issues no
access, and CE#, WE# and OE# are high from the third sram_clk edge of the
reset on. An access whose address has already left keeps its data phase. Its
write data is driven at the write edge and DQ is then released, and the read
data of such an access is discarded. The rest of the burst and every command
not yet issued are dropped. That is harmless, because the sram reset always
comes with a core reset, which empties the buffer.

The tx reset mutes the rest of a cut frame instead of starting the gap at
once. The modulator cannot see an abort and keeps counting the bytes of the
length it received, so a new frame must not start before the cut one would
have ended. The modulator decodes the length field of a cut frame with every
nibble after the cut read as zero, as the interface requires under Credit
returns, and the framer charges the frame exactly the length so decoded, so
no credit is lost. The specification gives the rule under Resets. After a tx
reset the output gearing still sends one muted nibble. A flush resets the
gearing, so the last nibbles before it never reach the modulator and data
and clock stay low.

A credit, initial-credit or refund job that is running when a flush starts
finishes first, so no balance update is left half done. Such a job takes at
most 9 tx cycles, so the flush must last at least that long. The framer sees
the flush only during the edge step, because the edge clock and with it
tx_clk are stopped during the divider step, so it lasts 9 ref_clk cycles, or
about 27 tx cycles. A charge in the first cycle of a flush is not written.

Checks
------

The framer and reset controller tests run with ``make -C tb/unit/framer test``
(Verilator lint, Icarus compile, the framer testbench and the reset testbench
in both Verilator and Icarus four-state). ``make -C tb/unit/framer ooc`` times
one framer out of context with core_clk at 120 MHz, tx_clk at 100 MHz and
ref_clk at 33.3 MHz (``constraints/framer_ooc.py``) on four seeds side by side.

====================================================  ===============================================
Run                                                   Result
====================================================  ===============================================
framer testbench, Verilator and Icarus (64, 65 and    651 checks passed, 0 failed in each, host reads
mixed sizes, drops, credit stall and time-out, tx     answered in 12 to 18 core cycles (Verilator) and
reset and core reset mid-frame, lengths 64 to 72      12 to 19 (Icarus)
and 2,040 to 2,047, initial credits rewritten in
traffic, drifting modulator clock)
reset testbench, Verilator and Icarus                 37 checks passed, 0 failed in each
framer out of context, seeds 1 to 4                   core 198.1 to 220.5 MHz, tx 128.2 to 133.2 MHz,
                                                      2,073 TRELLIS_COMB, 1,160 flip-flops, 3 EBRs
eight framers, reset controller, PLLs and clock       placed and routed with the project LPF, seed 1:
cells with the real ports (other units replaced by    core 130.4 MHz, tx_clk 108.5 MHz, sram_clk
a traffic generator), run with an earlier framer      292.3 MHz, ref_clk 145.9 MHz, bitstream packed;
                                                      PLL_SYS in tile PLL0_LR, PLL_SRAM in PLL0_UR,
                                                      tx edge clocks on bank 2 and bank 3 ECLK0
====================================================  ===============================================

Hold timing and the ODDRX2F word-to-edge clock relation are not reported by
nextpnr and were not checked. The whole design was packed but not placed.
