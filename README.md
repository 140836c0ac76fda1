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

<img src="runs/flow-23.png" width="480" alt="Final layout of norma_wcb by unit">

The picture shows the latest finished layout by unit, drawn by
`scripts/layout_picture.py`: the two table ways and the five line memories
(dark blue) in the west, the owner (purple), combine (green), the four MAC
engines (blue), egress (orange) and the pass-through rows along the north
and south edges, with the clock trunks on M6 and M7 in red and trunk wire
below M6 in orange.

## Status

The block is **not signed off**. The latest finished layout is run
`flow-23` (`runs/flow-23.rst`): the ECO stage of commit 885e671 on the
route stage of run `flow-22`, which the committed flow built from an empty
folder and whose inputs have not changed since, so the stage rules kept
it. Its sign-off, `make signoff RECORD=1`, reads SIGNOFF OPEN with 25
checks passed: setup misses at SS by 134.9 ps on 9 endpoints, the data
slew limit is missed on 478 pins at SS and 3 M6 spacing violations
remain; hold meets at every corner. The project's clock-tree slew and
clock-wire checks fail. Each open item is listed in `signoff/pending`
with its figure, and `runs/README.rst` lists the runs with their records.
Release 1.0 (below) stays the hand-off.

## Targets and results

Figures are from the sign-off of run `flow-23` and the project's checks on
its final layout, except where another run is named. Every slack rests on
the typical-only memory views, so slacks through the memories are
estimates.

| Target | Specification | Result | Run |
|---|---|---|---|
| Clock | 943 ps at SS, 5% OCV and 5% aging | **open**: func setup -134.9 ps at SS on 9 endpoints (TNS -395 ps, `u_combine/s1_hit_q[26]`); +21.6 ps at TT, +30.4 ps at FF; shift +4,716.1 ps at SS | `flow-23` |
| Hold | 8 ps uncertainty, FF and SS | +9.7 ps at FF, +18.1 ps at TT, +25.5 ps at SS, func and shift | `flow-23` |
| Detailed route | no violation | **open**: 3 M6 spacing violations over `u_line_data2`; drc (no marker) and lvs pass | `flow-23` |
| Port-register skew | 5% of the period (47.15 ps) | 29.1 ps | `flow-23` |
| Clock-pin slew | 45 ps at TT | 35.8 ps | `flow-23` |
| Max transition | 70 ps data, 45 ps clock | **open**: 478 pins over at SS (worst 182.4 ps), 116 at TT, 57 at FF; clock tree 61.0 ps worst at SS, 25 pins over (`make check-clock-slew`) | `flow-23` |
| Clock wires | trunks on M6 and M7 only | **open**: 1,476.7 um of trunk wire off M6 and M7 on 475 of 1,074 trunk nets | `flow-23` |
| Throughput | 3.2 B/cycle per engine | 12.8 B/cycle with 4 engines, 3.2 per engine | bench `test=workload` |
| Engines | 4 to 6, placed count nearest 50,000 | 4 (86,558 placed instances before scan; 5 engines synthesize to 78,254 cells) | `place-5`, `synth-5` |
| Synthesized cells | at most 150,000 | 70,205 | `flow-15` |
| Starting utilization | 52% | 51.62% at floorplan; 71.16% on the final layout | `flow-1`, `flow-15` |
| Outline | 1.6:1, north and south long, at most 24,370 um2 | 197.478 x 123.390 um (1.6004:1, 24,366.8 um2) | `flow-1` |
| SLVT share | at most 28% of instances | 16.61% of 103,852 | `flow-23` |
| Static IR drop | 2% per rail | 1.38% (9.64 mV) | `flow-23` |
| Scan | 16 balanced chains | 16 chains of 794 or 795 flip-flops in the shift simulation's count; the simulation passes on the final netlist with both keys | `flow-23` |
| Coverage | 90% of lines and branches | 99.76% lines, 99.74% branches | `flow-15` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20; the survivors are engine `eng_free` with `line_load` stuck at 0 and combine `rel_held` with `s1_valid` stuck at 1 | `flow-15` |
| Bench | every run passes | every bench item passes | `flow-15` |
| Power | reported | 96.39 mW on the workload | `flow-23` |

## Release 1.0

Release 1.0 is the final database of run `flow-6` and the views that
`make views` wrote from it, built from commit 58c585a, and it is **not
signed off**. Its sign-off gives SIGNOFF OPEN (26 checks pass, slack and
electrical open): setup -20.6 ps at SS on 15 clock-gate copy enables, hold
-0.6 ps at FF on one memory address pin, and 468 slew misses at SS.
`runs/release-1.0.rst` gives its timing and views, and
`doc/integration.rst` tells the top level how to use them. The RTL has
changed since (commit b548bd4 repairs four faults, each with a directed
bench test), so `make signoff` at a later commit does not repeat `flow-6`.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the locked limits, runs the Python model tests and the unit
testbenches (`make unit`: the MAC engines with the egress queue, the
ingress pipeline, and the CSR with the pass-through), checks that the
stage rules refuse to rebuild a recorded run, runs the bench, design
rules, coverage and mutants under `signoff`, takes the block through
synthesis, floorplan with the scan swap and global placement with the
chain stitch, holds the placed database to the floorplan, scan and
constraint targets, and runs `signoff --early` on it. It takes about 15
minutes on eight threads.

`make signoff` runs outside CI. It builds every stage from the checkout in
`build/norma_wcb` and then runs `signoff` in full and, beside it, the
project's own checks and `make views`. The stages are synthesis,
floorplan, placement, clock tree, global route, detailed route, the ECO
stage, the swap stage and the final stage with the GDS. On twelve threads
run `flow-15` took 36 minutes to the global route, 2 h 19 min in its
30-iteration detailed route and 44 minutes in the ECO round, run `flow-17`
about 15 minutes in the swap stage, and the sign-off with the checks and
views beside it about 40 minutes.

- `FLOW_WORK=build/NAME` builds in another folder, and `VARIANT=NAME`
  reads the settings in which a run differs from `flow/variants/NAME.mk`.
- `RECORD=1` writes the figures to `runs/signoff.csv` and marks the folder
  as a run of record, whose stages are then never rebuilt.
- A stage is redone when the content of its inputs changes, comment lines
  of make, Tcl and SDC files aside. A copied run folder keeps its stamps.
- The committed thread count (12) and any count given on the command line
  are part of every stage's stamp, since runs repeat exactly only at a
  fixed count.

The route stage's detailed route ends at iteration 5, because it serves
only the ECO stage's extraction and the ECO stage routes every signal net
again.

The ECO stage (`flow/eco.tcl`) repairs slew, setup and hold on the
extraction of the routed database in two passes: the first on the
extracted wires, the second on the legal placement that the first pass's
legalization left, with the nets of the moved cells estimated again. Each
pass's legalization moves only that pass's new and resized cells. The
stage then routes every signal net again from a fresh global route, while
the clock nets keep the route stage's wires, so that the clock arrivals
that the repairs timed hold after the route; a clock net that the route
stage left in a violation is routed again.
`ECO_ROUNDS` names its rounds and how each routes (`full`, `guides` or
`incremental`, default one `full` round), and
`ECO_DETAILED_ROUTE_END_ITERATION` (default 12) ends each round's
detailed route. The swap stage
(`flow/eco_swap.tcl`) follows it. It swaps cells on the failing setup
paths from LVT to their SLVT twins, which have the same footprint and
pins, so no wire is routed again. Each round swaps the two slowest LVT
cells of the worst path to each endpoint below `SWAP_SETUP_MARGIN`
(default 3 ps), or the launching flip-flop where no LVT gate is left,
and undoes a swap that takes the hold slack through the cell below zero.
It then swaps the drivers of the data nets over the slew limit.

The project's own checks, which `signoff` does not make, run beside it:

| Target | Check |
|---|---|
| `make scan-shift` | shift through every chain of the final netlist in Icarus, and equal streams with two keys |
| `make four-state` | Icarus run of the synthesized and final netlists with no control output unknown after reset |
| `make check-clock-slew` | slew at every clock-tree pin, each mode and corner, at most 45 ps |
| `make clock-wire-report` | clock wire per layer, trunk wire off M6 and M7 only at pin access |
| `make check-vt-mix` | SLVT at most 28% of instances |
| `make check-outline` | outline and utilization of the final layout against `doc/plan.rst` |
| `make check-aging-derate` | the SS timing of each mode carries the 1.10 late cell derate and 1.155 on the memories |

Each of these is seen to fail on a bad input by `make checks-bad`, and
`make check-floorplan-bad` does the same for the scan items of
`scripts/check_floorplan.py`. `make views-bad` does the same for the
abstract's pin check and the comparison of the Liberty models. `make model`
runs the Murphi models (outside CI).
`make cell-classes` counts the cells and their area by the stage that added
them, and `runs/final.png` draws the final layout by unit with the clock
trunks.

`make views` writes the hand-off views into `$(FLOW_WORK)/views` from the
final database: the GDS, a LEF abstract, a Liberty model for each of SS
(aged, with its derates), TT and FF, written one corner a session, the
netlist with and without the physical-only cells, the SPEF of each corner,
the SDC of each mode and the clock wire report. Each view is read back by
the tool that consumes it, and the target fails if a read fails.
`doc/integration.rst` tells the top-level integrator how to use them.

Scripts outside the build: these scripts are kept in `flow/unused/` and no stage of the committed
flow runs them. Each runs at the commit named, where it is part of the
flow; CI does not run them.

| Script | What it does | Runs at |
|---|---|---|
| `flow/unused/critical_nets.tcl` | double-spacing rule on the nets of the worst setup paths, in the route and ECO stages | 3637bd1 (`flow/critical_nets.tcl`) |
| `flow/unused/m6_keepout.tcl` | M6 blockages around the memory grid's via-stack pads, ahead of the global routes | 3637bd1 (in `flow/pre_route.tcl`) |
| `flow/unused/eco_fix.tcl` | fix stage: repairs and detailed routing of the changed nets on the swap stage's database, every other wire kept | 25f07dc (`flow/eco_fix.tcl`, `make fix FIX_PASSES=1`) |

Tools that the project needs:

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS signs
  the block off.
- OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD and
  Yosys with the slang frontend, and a Python with the klayout module
  (`$PYTHON_EXE`) for the layout picture.
- Verilator 5 for the benches, Icarus Verilog for the scan shift and
  four-state runs, and rumur for `make model`.
- Python 3 with `pytest` and `ascon` (the model tests import the latter to
  cross-check the permutation).

## Documents

- `doc/plan.rst`: the specification of the implementation, with floorplan,
  clocking, budgets and sizing.
- `doc/interface.rst`: ports, registers and behaviour, which the bench is
  written from.
- `doc/integration.rst`: what the top level needs to integrate the block,
  with the views and their corners.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/README.rst`: the runs and their records.
