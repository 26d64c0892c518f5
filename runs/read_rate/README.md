# Read-side rate at 200 Mb/s a beam

## Run

Eight beams at 200 Mb/s (BEAM_INCREMENT 4,660,338, BEAM_BURST 4,096), eight
terminals a beam in eight groups, 1.6 Gb/s from the router in turn over the
beams. Every beam was held (increment and burst 0) from 0 to 120 µs, then
released, and each beam's rate was measured start to start over 130 to
610 µs. The runs used a copy of the top-level harness with counters for the
engines' waits on dequeue_ready and for the SRAM bus; that copy is not in the
tree. The committed cases line_rate_200_64 and line_rate_200_65, and their
full-length versions, check the same load.

## Cause

On the RTL of commit fda6070 the engines saw dequeue_valid high without
dequeue_ready in 80 to 84% of cycles at 65 bytes. The read side's single
request register, which every read context shared, was busy 67% of cycles:
each cell read took two arbiter grants and then about 6 cycles of the pick
pipeline before the next read could load, about 11 cycles a cell. A context
lived 244 to 258 cycles from dequeue_ready to release against 234 cycles a
packet at 200 Mb/s.

## Fix

Commit 3d262b0 puts a queue of two cell reads in place of the register, so
the next read is decoded while the present one is being granted. A context
then lives 102 to 107 cycles at 65 bytes (112 to 114 with one queue a beam).
Four slots gave the same figures as two. The figures after the fix were
measured on the RTL of fda6070 with that change alone.

| Packet size | Before (Mb/s, the eight beams) | After (Mb/s) | Worst error after | SRAM 0 busy before, after |
|---|---|---|---|---|
| 64 | 199.93 to 200.14 | 200.00 to 200.14 | 0.068% | 43.5%, 43.5% |
| 65 | 177.27 to 181.70 | 199.83 to 200.11 | 0.084% | 56.6%, 58.7% |
| 66 | 181.98 to 187.63 | 199.97 to 200.12 | 0.060% | 56.1%, 57.8% |
| 68 | 192.88 to 198.81 | 199.87 to 200.03 | 0.067% | 55.5%, 56.0% |
| 128 | 199.86 to 200.13 | 199.86 to 200.13 | 0.068% | 45.3%, 45.3% |
| 65, one queue a beam | 169.76 to 178.99 | 199.83 to 200.11 | 0.084% | 58.9%, 63.0% |

After the fix, 70, 80, 100, 129, 130, 193 and 257 bytes stayed within
0.21% (193 bytes the worst). Out of context (`synth_ecp5 -nowidelut`, then
`nextpnr-ecp5 --out-of-context --pack-only`) the buffer manager grew from
17,887 to 18,083 TRELLIS_COMB; four slots would have cost 610.

## Not checked

The buffer's timing was not rerun; it already misses its clock out of
context. No case loads the command stream with long runs of free-list work
beside the reads, and each beam still reads one packet at a time.
