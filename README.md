# Norma-WCB

Norma-WCB is the ownership-checked DMA write combiner of the accelerator's
trusted-device host port. It checks each decrypted write beat against an
attested ownership table of 512 pages, merges the beats that pass into 64-byte
lines in a 32-line buffer, computes a 64-bit keyed MAC on the Ascon-p
permutation over each released line, and sends the line east in two 256-bit
beats. A 528-bit NoC read-return bus crosses the block south to north through
two register stages. The block is hardened flat on ASAP7 at 1.06 GHz (943 ps)
under a 10-year aging grade, with two fakeram_256x64 and five
fakeregfile_64x64 macros and four MAC engines.

<img src="runs/placed.png" width="480" alt="Placed norma_wcb">

The picture is the placed database of run `flow-1` (scan stitched, before
the clock tree), with the pass-through register rows along the north and
south edges and the table and line memories in the west. `runs/final.png`
is the final layout of run `flow-2`, with its filler cells.

The design is **not signed off**. The RTL is frozen at commit a6be5f9
(`doc/plan.rst`, RTL freeze). Run `flow-2` (`runs/flow-2.rst`) took the
frozen RTL with sixteen scan chains and the project's own clock tree through
global routing with no overflow, a detailed route that was stopped after
its second iteration with violations left, the final stage and the GDS, and
then through a whole `signoff` run. Its verdict is SIGNOFF OPEN: 21 checks
pass, and rtl, routing, ir, drc, lvs, slack, clocks and electrical fail and
stand in `signoff/pending` with their figures (`runs/flow-2.rst`). Of the
project's own checks, Vt mix, outline and aging derate pass on the final
layout, and clock slew, clock wire layers, four-state and scan shift fail.

## Targets and results

Slacks and slews before routing are read with placement parasitics, and
every slack rests on the typical-only memory views, so they are estimates.
Sign-off figures are from the whole `signoff` run of `flow-2`, whose
detailed route was stopped after two iterations and got no ECO repair.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 943 ps at SS, 5% OCV and 5% aging | func setup WNS -868.1 ps, TNS -42.47 ns at SS at sign-off (unrepaired route); -56.6 ps after the clock tree (estimate) | `flow-2` |
| Hold | 8 ps uncertainty, FF and SS | -87.4 ps at SS, -81.9 ps at FF at sign-off in func and shift (unrepaired route); +18.0 and +10.9 ps after the clock tree (estimates), 6,491 hold buffers | `flow-2` |
| Throughput | 3.2 B/cycle per engine | 12.8 B/cycle with 4 engines, 3.2 per engine | bench `test=workload` |
| Engines | 4 to 6, placed count nearest 50,000 | 4 (86,558 placed instances before scan; 5 engines synthesize to 78,254 cells) | `place-5`, `synth-5` |
| Synthesized cells | limit 150,000 (1.5 times the planned 100,000) | 69,739 | `flow-1` |
| Starting utilization | 52% | 51.62% at floorplan (51.76% by `check_floorplan.py`, scan flip-flops at their plain twin's area); 68.53% on the final layout | `flow-1`, `flow-2` |
| Outline | 1.6:1, north and south long | 197.478 x 123.390 um (1.6004:1), fixed at RTL freeze | `flow-1` |
| SLVT share | at most 28% of instances | 15.93% of 100,851 on the final layout | `flow-2` |
| Max transition | 70 ps data, 45 ps clock | data: 9,050 pins over at SS (no slew repair after routing); clock: 168.4 ps worst at SS, 254 of 20,309 tree pins over; 39.3 ps after the clock tree (estimate) | `flow-2` |
| Static IR drop | 2% per rail | 3.36% on VDD, 3.12% on VSS at a line memory | `flow-2` |
| Clock wires | trunks on M6 and M7 only | 80% of trunk wire on M6 and M7; 3,113 um elsewhere on 996 of 2,343 trunk nets | `flow-2` |
| Scan | 16 balanced chains | 16 chains of 789 or 790 flip-flops, one lockup latch, 1,472 key-derived flip-flops in 12 gated segments, ordered by the built tree; on the final netlist the chains trace but eight bits differ between two keys | `flow-2` |
| Coverage | 90% of lines and branches | 99.75% lines, 99.74% branches | `flow-2` sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 on the frozen RTL; the survivors (engine `eng_free` with `line_load` stuck at 0, combine `rel_held` with `s1_valid` stuck at 1) change no behaviour that `doc/interface.rst` fixes | `signoff --only mutants` |
| Bench | every run passes | 12 of 12 runs pass | `signoff --only bench` |

The runs are listed in `runs/README.rst`.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the locked limits, runs the Python model tests, runs the bench,
design rules, coverage and mutants under `signoff`, takes the block through
synthesis, floorplan with the scan swap and global placement with the chain
stitch, holds the placed database to the floorplan, scan and constraint
targets, and runs `signoff --early` on it. It takes about 15 minutes on
eight threads.

`make signoff` runs outside CI. It rebuilds every stage from the checkout
(synthesis, floorplan, placement, clock tree, global and detailed routing,
the ECO stage and the final stage with the GDS), then runs `signoff` in full
and the project's own checks, which `signoff` does not make:

| Target | Check |
|---|---|
| `make scan-shift` | shift through every chain of the final netlist in Icarus, and equal streams with two keys |
| `make four-state` | Icarus run of the synthesized and final netlists with no control output unknown after reset |
| `make check-clock-slew` | slew at every clock-tree pin, each mode and corner, at most 45 ps |
| `make clock-wire-report` | clock wire per layer, trunk wire off M6 and M7 only at pin access |
| `make check-vt-mix` | SLVT at most 28% of instances |
| `make check-outline` | outline and utilization of the final layout against `doc/plan.rst` |
| `make check-aging-derate` | the SS timing of each mode carries the 1.10 late cell derate |

Each of these is seen to fail on a bad input by `make checks-bad`, and
`make check-floorplan-bad` does the same for the scan items of
`scripts/check_floorplan.py`. `make model` runs the Murphi models (outside
CI), and `make unit` the unit benches.

Tools that the project needs:

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS signs
  the block off.
- OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD and
  Yosys with the slang frontend.
- Verilator 5 for the benches, Icarus Verilog for the scan shift and
  four-state runs, and rumur for `make model`.
- Python 3 with `pytest` and `ascon` (the model tests import the latter to
  cross-check the permutation).

## Documents

- `doc/plan.rst`: the specification of the implementation, with floorplan,
  clocking, budgets and sizing.
- `doc/interface.rst`: ports, registers and behaviour, which the bench is
  written from.
- `doc/design_review.rst`: the review findings and what covers each.
