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
is the final layout of run `flow-3`, with its filler cells.

The design is **not signed off**. The RTL is frozen at commit a6be5f9
(`doc/plan.rst`, RTL freeze). Run `flow-3` (`runs/flow-3.rst`) took the
frozen RTL from synthesis, with register names kept, the wider supply grid,
the trunk wire estimate at the rule's width and scan_out gated by
scan_enable, through global routing with no overflow, a detailed route
stopped after its third iteration with violations left, the final stage and
the GDS, and then through a whole `signoff` run. Its verdict is SIGNOFF
OPEN: 23 checks pass, rtl and ir among them, and routing, drc, lvs, slack,
clocks and electrical fail and stand in `signoff/pending` with their
figures. Of the project's own checks, Vt mix,
outline, aging derate, four-state and scan shift pass on the final layout,
and clock slew and clock wire layers fail.

## Targets and results

Slacks and slews before routing are read with placement parasitics, and
every slack rests on the typical-only memory views, so they are estimates.
Sign-off figures are from the whole `signoff` run of `flow-3`, whose
detailed route was stopped after three iterations and got no ECO repair.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 943 ps at SS, 5% OCV and 5% aging | func setup WNS -224.8 ps, TNS -6.99 ns at SS at sign-off (unrepaired route); -64.5 ps after the clock tree (estimate) | `flow-3` |
| Hold | 8 ps uncertainty, FF and SS | -41.7 ps at SS, -35.8 ps at FF at sign-off in func and shift (unrepaired route); +10.5 and +11.1 ps after the clock tree (estimates), 6,833 hold buffers | `flow-3` |
| Throughput | 3.2 B/cycle per engine | 12.8 B/cycle with 4 engines, 3.2 per engine | bench `test=workload` |
| Engines | 4 to 6, placed count nearest 50,000 | 4 (86,558 placed instances before scan; 5 engines synthesize to 78,254 cells) | `place-5`, `synth-5` |
| Synthesized cells | limit 150,000 (1.5 times the planned 100,000) | 69,806 | `flow-3` |
| Starting utilization | 52% | 51.62% at floorplan (51.76% by `check_floorplan.py`, scan flip-flops at their plain twin's area); 68.95% on the final layout | `flow-1`, `flow-3` |
| Outline | 1.6:1, north and south long | 197.478 x 123.390 um (1.6004:1), fixed at RTL freeze | `flow-1` |
| SLVT share | at most 28% of instances | 15.59% of 102,082 on the final layout | `flow-3` |
| Max transition | 70 ps data, 45 ps clock | data: 7,411 pins over at SS (no slew repair after routing); clock: 97.9 ps worst at SS, 177 of 20,673 tree pins over | `flow-3` |
| Static IR drop | 2% per rail | 1.73% (12.1 mV) with ten cuts a level in the memory stacks; 2.03% on VSS at a line memory with the five cuts that the flow now builds (`flow-3` layout, grid built again) | `flow-3` |
| Clock wires | trunks on M6 and M7 only | 2,779.7 um of trunk wire off M6 and M7 on 1,052 of 2,486 trunk nets | `flow-3` |
| Scan | 16 balanced chains | 16 chains of 787 or 788 flip-flops, one lockup latch, 1,472 key-derived flip-flops in 12 gated segments, ordered by the built tree, each ending in an AND gate on scan_enable; the shift simulation passes on the final netlist | `flow-3` |
| Coverage | 90% of lines and branches | 99.75% lines, 99.74% branches | `flow-3` sign-off |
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
