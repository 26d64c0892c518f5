# Full-length testbench cases

The four full-length cases of `tests/cases/top/release/` were run in Verilator on the top-level
testbench built from the RTL of commit 018b1ce (`tb/top/run_cases.py --timeout 7200`, two cases side
by side). Line coverage was not measured in these runs.

## Results

| Case | First run | Cause | After the case fix |
|---|---|---|---|
| line_rate_64_long | pass (103 s) | | |
| line_rate_65_long | pass (101 s) | | |
| mixed_long | failed: beam 6 not backlogged at the start of the rate window | With sizes from 64 to 2,047 bytes spread over 64 terminals, beam 6 had received 14 packets and sent all 14 when the window opened 1 ms after traffic start, so the case could not measure its rate. | pass (176 s), every beam within 0.55% of 120 Mb/s |
| fill_store | failed: 3,489 packets not delivered, credit count 2 toggles short | The drain of 110 ms is shorter than the queue needs. 47,790 admitted packets of 64 bytes leave at the modulator's 200 Mb/s in 122 ms, so the case ended with 4,481 packets still queued and toggles still in flight. | pass (1,632 s) |

The cases were changed as follows. mixed_long runs traffic for 4 ms instead of 3 ms, opens its rate
window at 1.5 ms instead of 1 ms, closes it at 4 ms and drains for 5 ms. A first try with the longer
traffic and the old 3 ms drain failed again with 20 packets still queued on beams 1 and 3 at the end,
which is why the drain grew too. fill_store drains for 130 ms.

## Figures

```
[ 12485.880 us] beam 1 rate 120.825 Mb/s over 25 packets, programmed 120.000 Mb/s, error +0.687%   (mixed_long, first run)
[ 13485.880 us] beam 0 rate 119.363 Mb/s over 38 packets, programmed 120.000 Mb/s, error -0.531%   (mixed_long, 4 ms)
[126542.040 us] sent 48438 good, 0 bad CRC, 0 cut, 0 unmapped; delivered 43245; decisions checked 43309   (fill_store, 110 ms drain)
```

In fill_store 648 of the 48,438 packets were refused at admission once the store was full, as the case
expects after its excuse point.

## Not run

The release set was not run on any later RTL, and line coverage of these cases was not measured.

## Run on the RTL of f2aafa3

The same four cases were run again on the top-level testbench built at commit ffcaf8c, whose RTL is that
of f2aafa3 (the third round of unit cuts), four cases side by side. All four pass.

| Case | Time | Largest beam rate error | Packets sent, delivered |
|---|---|---|---|
| line_rate_64_long | 69 s | 0.029% | 6,250, 6,250 |
| line_rate_65_long | 70 s | 0.055% | 6,154, 6,154 |
| mixed_long | 126 s | 0.534% | 786, 786 |
| fill_store | 1,130 s | (no rate window) | 48,438 sent, 47,790 admitted and delivered |

Line coverage over the 30 short cases on the same build is 3,720 of 4,020 RTL lines (92.5%, target 90%),
and the four-state Icarus run (`make -C tb/top fourstate`) saw no unknown control output in 2,200 samples
after reset. Coverage of the full-length cases was not measured.

## Run on the RTL of 5af3b5f

The six full-length cases, with the two new ones that run every beam at 200 Mb/s from a backlog, were
run on the top-level testbench of commit 5655019 (RTL of 5af3b5f), six cases side by side. All six pass.

| Case | Result | Worst beam rate error |
|---|---|---|
| line_rate_200_64_long | pass (54 s) | 0.013% |
| line_rate_200_65_long | pass (57 s) | 0.024% |
| line_rate_64_long | pass (98 s) | 0.025% |
| line_rate_65_long | pass (96 s) | 0.028% |
| mixed_long | pass (172 s) | 0.584% (beam 0, 119.299 of 120 Mb/s over 38 packets) |
| fill_store | pass (1,542 s) | no rate check |

mixed_long's beam 0 read -0.531% on the RTL of 018b1ce. Its window holds only 38 of that beam's packets, of
64 to 2,047 bytes, and the README's known issues describe the bias of long packets at the window ends; the
cause of the change was not looked into. Line coverage was not measured.


## Run on the RTL of 5c37e99

After the lane-order change of the ingress receiver, the six full-length cases were run on the top-level
testbench of commit 40fa80c (RTL of 5c37e99, `make -C tb/top release`, five cases side by side), followed
by line coverage over the 45 short cases on its coverage build. All six cases and all 45 coverage runs pass.

| Case | Result | Worst beam rate error |
|---|---|---|
| line_rate_200_64_long | pass (80 s) | 0.016% |
| line_rate_200_65_long | pass (91 s) | 0.019% |
| line_rate_64_long | pass (116 s) | 0.056% |
| line_rate_65_long | pass (127 s) | 0.028% |
| mixed_long | pass (178 s) | 0.586% (beam 0, 119.297 of 120 Mb/s over 38 packets) |
| fill_store | pass (1,593 s) | no rate check, 48,438 sent, 47,790 admitted and delivered |

```
coverage: 3844 of 4126 RTL lines, 93.2% (target 90%)
fourstate: 2200 samples, 0 with an unknown control output
```

The four-state Icarus run (`make -C tb/top fourstate`) was run on the same RTL, and the netlist smoke test
(`make netlist`, 38 minutes) passed on the whole-design synthesis of 5c37e99 and failed, as it must, on
its copy with beam_data[3] stuck low (packets of beam 3 lost). The framing path of the
receiver is four words longer than before, which moves packet timing by 32 ns and accounts for the small
changes in the rate errors; mixed_long's worst beam is still beam 0 and its cause was not looked into.


## Run on the RTL of 8646858

After the run-based lane-order settling and the ingress timing repairs, the six full-length cases were
run on the top-level testbench of commit d781002 (RTL of 8646858, `make -C tb/top release`, six cases
side by side), followed by line coverage over the 45 short cases on its coverage build. All six cases and
all 45 coverage runs pass.

| Case | Result | Worst beam rate error |
|---|---|---|
| line_rate_200_64_long | pass (40 s) | 0.013% |
| line_rate_200_65_long | pass (40 s) | 0.013% |
| line_rate_64_long | pass (71 s) | 0.052% |
| line_rate_65_long | pass (72 s) | 0.023% |
| mixed_long | pass (137 s) | 0.587% (beam 0, 119.295 of 120 Mb/s over 38 packets) |
| fill_store | pass (1,375 s) | no rate check, 48,438 sent, 47,790 admitted and delivered |

```
coverage: 3875 of 4158 RTL lines, 93.2% (target 90%)
fourstate: 2200 samples, 0 with an unknown control output
```

The four-state Icarus run (`make -C tb/top fourstate`) was run on the same RTL, and the netlist smoke test
(`make netlist`, 48 minutes) passed on the whole-design synthesis of 8646858 and failed, as it must, on
its copy with beam_data[3] stuck low (packets of beam 3 lost). The ingress output now takes one more core
cycle, which moves every packet by 11 ns; the rate errors moved by at most 0.006 points.


## Run on the RTL of c91b9c4

After the buffer's timing repairs, the same set was run on the top-level testbench of commit 2aec7ba (RTL of
c91b9c4, six cases side by side), with line coverage over the 45 short cases, the four-state run and the
netlist smoke test (40 minutes). Every case passes with the same worst beam errors as on 8646858
(0.013%, 0.013%, 0.052%, 0.023% and 0.587%; fill_store 1,399 s, 48,438 sent and 47,790 admitted and
delivered), as expected of a change that left every buffer port change as it was.

```
coverage: 3921 of 4204 RTL lines, 93.3% (target 90%)
fourstate: 2200 samples, 0 with an unknown control output
netlist: smoke fails with packets of beam 3 lost, as it must
```

The smoke case passes on the netlist of c91b9c4 and fails on its copy with beam_data[3] stuck low.

## Run on the RTL of 390dcdd

After the ingress relock repairs, the six full-length cases were run on the top-level testbench of
the same tree (`make -C tb/top release`, six cases side by side, beside other runs), followed by line
coverage over the 45 short cases on its coverage build, and the four-state run. All six cases and all
45 coverage runs pass, with the same worst beam errors as on c91b9c4 (0.013%, 0.013%, 0.052%, 0.023%
and 0.587%, beam 0 of mixed_long at 119.295 of 120 Mb/s), and fill_store again sent 48,438 packets and
admitted and delivered 47,790 (1,688 s). No top-level case resets or retrains a link whose lane order
is open, so the wait for the order after a quick lock is not reached there; the coverage figure counts
the new lines over the same short cases.

```
coverage: 3971 of 4258 RTL lines, 93.3% (target 90%)
fourstate: 2200 samples, 0 with an unknown control output
netlist: smoke fails with packets of beam 3 lost, as it must
```

The netlist smoke test (`make netlist`, about 45 minutes beside the other runs) passed on the
whole-design synthesis of 390dcdd (332 s) and failed, as it must, on its copy with beam_data[3] stuck
low (37 failures, packets of beam 3 lost).
