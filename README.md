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

<img src="runs/flow-15.png" width="480" alt="Final layout of norma_wcb by unit, run flow-15">

The picture is the final layout of run `flow-15` (`runs/flow-15.rst`),
whose cells and wires run `flow-17` keeps with 396 threshold swaps,
drawn by `scripts/layout_picture.py`: the two table ways and the five line
memories (dark blue) in the west, the owner (purple), combine (green), the
four MAC engines (blue), egress (orange) and the pass-through rows along
the north and south edges, with the clock trunks on M6 and M7 in red and
trunk wire below M6 in orange.

The design is **not signed off**. The RTL was frozen at commit a6be5f9
(`doc/plan.rst`, RTL freeze), and commit b548bd4 is the one RTL change
since. It repairs four faults, each with a directed bench test: the
timeout age wrapped at 65,536 cycles, so a line at TIMEOUT 65535 never
timed out; the AXI4-Lite readies could take a transfer one `cfg_clk`
cycle into a core reset; a test-mode capture edge overwrote the lines in
the egress queue; and a core reset cleared the pass-through's control
stages. The same commit gives the memories the 5% aging on top of their
10% typical-view allowance at SS (1.155 late), which the constraints
missed, since a lib-cell derate replaces the global one.

Run `flow-15` (`runs/flow-15.rst`) lays out the repaired design from an
empty folder on twelve threads (stage inputs of b548bd4). Its first ECO
round's database signed off with func setup -122.0 ps at SS, because the
routed wires of the failing paths carry about 1.38 times the placement
estimate's capacitance, so each repair that adds or resizes cells is
taken back by the route after it. Run `flow-16` (`runs/flow-16.rst`)
repaired on a scaled estimate after the tree and routed at -99.1 ps; its
ECO round stalled, and its settings were withdrawn.

Run `flow-17` (`runs/flow-17.rst`) is the latest layout with a sign-off.
It keeps `flow-15`'s stages through the first ECO round and adds the swap
stage (`flow/eco_swap.tcl`, commit a44395d), which swaps 396 cells on the
failing paths from LVT to SLVT. The two views of a cell differ only in
their implant layers, so no wire changes. `make signoff RECORD=1
FLOW_WORK=build/flow17` gave SIGNOFF OPEN: 24 checks pass, and slack,
routing, clocks and electrical are open on their `signoff/pending` rows.
Func setup is -45.1 ps at SS on 6 endpoints (TNS -141 ps), against
-122.0 ps on 85; hold is +1.3 ps at FF; 367 pins miss the slew limit at
SS (532 before); the 3 M6 spacing violations over `u_line_data2` and the
clock-pin slew of 49.8 ps at TT are `flow-15`'s. The six endpoints left
have no LVT cell on their paths, so only the fix stage can repair them on
the routed wires.

Every fix pass on `flow-15`'s databases had run to thousands of route
violations. Run `flow-17` traced that to the trunk rule, which the pass
gave back to every kept trunk net, so the router judged the kept trunk
wires by its double spacing (3,135 violations after the first iteration
against 61 without it). The fix stage now gives it back only to the trunk
nets that it routes again (commit ee7e6a5). Run `flow-18`
(`runs/flow-18.rst`) then ran the fix stage's full repairs after the
swaps: 1,377 new cells, most for slew, and 5,044 nets routed again, which
stalled at 1,841 violations and was stopped. Run `flow-19`
(`runs/flow-19.rst`) tried a fix pass that repairs setup alone, which
stopped with RSZ-0074 in its first repair step, and that code was taken
out again. So the flow runs no fix pass by default, and its final
database is `flow-17`'s.

Run `flow-12` (`runs/flow-12.rst`), before the repairs, is the last run
that met setup: SIGNOFF OPEN with 27 checks passed and electrical open,
its SS slacks through the memories timed at 1.10 late, about 11 ps short.
`runs/README.rst` lists every run, with what each decided.

## Targets and results

Figures are from the whole `signoff` run of `flow-17` (the repaired RTL,
memories at 1.155 late at SS, `flow-15`'s layout with the swap stage) and
the project's checks on its final layout, except where another run is
named; `flow-12` predates commit b548bd4. Every slack rests on the
typical-only memory views, so slacks through the memories are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 943 ps at SS, 5% OCV and 5% aging | **open**: func setup -45.1 ps at SS (`u_combine/s1_hit_q[25]`), 6 endpoints, TNS -141 ps (`flow-15`: -122.0 ps, 85 endpoints); +21.7 ps at TT, +30.5 ps at FF; shift +4,717.2 ps at SS. `flow-12` (before the repairs, memories at 1.10): +0.7 ps | `flow-17` |
| Hold | 8 ps uncertainty, FF and SS | +23.7 ps at SS, +17.6 ps at TT, +1.3 ps at FF in func and shift | `flow-17` |
| Detailed route | no violation | **open**: 3 M6 spacing violations over `u_line_data2` after the first ECO round; drc (no marker) and lvs pass | `flow-17` |
| Port-register skew | 5% of the period (47.15 ps) | 37.8 ps at SS, 31.6 at TT, 28.2 at FF | `flow-15` |
| Clock-pin slew | sign-off's figure at TT | **open**: 49.8 ps at TT (limit 45), 2 pins | `flow-17` |
| Throughput | 3.2 B/cycle per engine | 12.8 B/cycle with 4 engines, 3.2 per engine | bench `test=workload` |
| Engines | 4 to 6, placed count nearest 50,000 | 4 (86,558 placed instances before scan; 5 engines synthesize to 78,254 cells) | `place-5`, `synth-5` |
| Synthesized cells | limit 150,000 (1.5 times the planned 100,000) | 70,205 | `flow-15` |
| Starting utilization | 52% | 51.62% at floorplan; 71.16% on the final layout as sign-off reads it | `flow-1`, `flow-15` |
| Outline | 1.6:1, north and south long, at most 24,370 um2 | 197.478 x 123.390 um (1.6004:1, 24,366.8 um2), fixed at RTL freeze | `flow-1` |
| SLVT share | at most 28% of instances | 16.64% of 103,736 | `flow-17` |
| Max transition | 70 ps data, 45 ps clock | **open**: 367 pins over at SS (worst 222.1 ps), 87 at TT, 51 at FF; clock tree: 65.8 ps worst at SS, 32 tree pins over (`make check-clock-slew`) | `flow-17` |
| Static IR drop | 2% per rail | 1.38% (9.68 mV) | `flow-15` |
| Clock wires | trunks on M6 and M7 only | 1,092.0 um of trunk wire off M6 and M7 on 432 of 1,074 trunk nets; best 996.5 um on `flow-5` | `flow-15` |
| Scan | 16 balanced chains | 16 chains of 787 or 788 flip-flops, one lockup latch, 1,472 key-derived flip-flops in gated segments, each ending in an AND gate on scan_enable and a buffer; the shift simulation passes on the final netlist | `flow-6` |
| Coverage | 90% of lines and branches | 99.76% lines, 99.74% branches | `flow-15` sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 on the frozen RTL; the survivors (engine `eng_free` with `line_load` stuck at 0, combine `rel_held` with `s1_valid` stuck at 1) change no behaviour that `doc/interface.rst` fixes | `flow-15` sign-off |
| Bench | every run passes | every bench item passes, with the four directed tests of the repairs | `flow-15` sign-off |
| Power | reported | 96.39 mW on the workload | `flow-17` sign-off |

The runs are listed in `runs/README.rst`.

## Release 1.0

Release 1.0 is the final database of run `flow-6` and the views that
`make views` wrote from it, and it is **not signed off**. Its figures were
built from commit 58c585a, by one `make signoff RECORD=1` on a clean
checkout (started at 2c5bfb8, whose stages up to the route have the same
inputs); this README, `runs/README.rst` and `runs/signoff.csv` come from
that run. The sign-off run gives SIGNOFF OPEN (26 checks pass; slack and
electrical open), and `signoff run signoff/norma_wcb.toml --release` on
the same database gives SIGNOFF FAIL: 27 checks pass, the record among
them, and slack and electrical fail, since the release bars allow nothing
open. `runs/release-1.0.rst` gives the
timing of each mode at each corner, the views with their sizes and
corners, and what stays open with its figure; `doc/integration.rst` tells
the top level how to use the views.

Open in release 1.0, each in `signoff/pending`:

- setup -20.6 ps at SS on 15 clock-gate copy enables, and hold -0.6 ps at
  FF on one memory address pin (a typical-only memory view);
- 468 slew misses at SS, the worst 228.1 ps on the `core_clk` port net;
- the project's clock slew check (228.1 ps, the same net) and clock wire
  check (1,025.1 um of trunk wire off M6 and M7 on 404 nets; three
  attempts, so it stands with its best figure).

The tree step, the ECO stage and the RTL have changed since release 1.0,
so `make signoff` at a later commit does not repeat `flow-6`.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the locked limits, runs the Python model tests and the unit
benches (`make unit`: the MAC engines with the egress queue, the ingress
pipeline, and the CSR with the pass-through), checks that the
stage rules refuse to rebuild a recorded run, runs the bench, design rules,
coverage and mutants under `signoff`, takes the block through synthesis,
floorplan with the scan swap and global placement with the chain stitch,
holds the placed database to the floorplan, scan and constraint targets, and
runs `signoff --early` on it. It takes about 15 minutes on eight threads.

`make signoff` runs outside CI. It rebuilds every stage from the checkout
(synthesis, floorplan, placement, clock tree, global and detailed routing,
the ECO stage, the swap stage, the fix stage and the final stage with the
GDS) in
`build/norma_wcb`, then
runs `signoff` in full and, beside it, the project's own checks, which
`signoff` does not make, and `make views`. On twelve threads run
`flow-15` took 36 min to global routing, 2 h 19 min of detailed routing
and 44 min for the first ECO round (`runs/flow-15.rst`); its final stage
and sign-off, with the project's checks and views beside it, took about
40 minutes. The swap stage took about 15 minutes on run `flow-17`, whose
recorded layout comes from `make signoff RECORD=1 FLOW_WORK=build/flow17`
at commit a44395d, where the fix stage ran no pass by default.
`FLOW_WORK=build/NAME` builds in
another folder, and `VARIANT=NAME` reads the settings in which a run differs
from `flow/variants/NAME.mk`. `RECORD=1` writes the figures to
`runs/signoff.csv` and marks the folder as a run of record, whose stages are
then never rebuilt. The stages are redone when the content of their inputs
changes (a copied run folder keeps its stamps), and the committed thread
count (12) and any count given on the command line are part of every
stage's stamp, since runs repeat exactly only at a fixed count.
`ECO_ROUNDS` names the ECO stage's rounds and how each routes (`full`,
`guides` or `incremental`, `flow/flow.mk`); the default is `full` since
run `flow-15` (`full guides` before).
`ECO_DETAILED_ROUTE_END_ITERATION` (default 12 since run `flow-14`, 30
before) ends each round's detailed route.
The swap stage (`flow/eco_swap.tcl`) follows the ECO stage. It extracts
the last round's database and swaps cells on the failing setup paths from
LVT to their SLVT twins, which have the same footprint and pins, so no
wire is routed again. Each round swaps the two slowest LVT cells of the
worst path to each endpoint below `SWAP_SETUP_MARGIN` (default 3 ps), or
the launching flip-flop where no LVT gate is left, reads the SPEF again
and undoes a swap that takes the hold slack through the cell below zero.
It then swaps the drivers of the nets over the slew limit in the same way.

The fix stage (`flow/eco_fix.tcl`) repairs the last slew and setup misses
on the swap stage's extraction and routes again, in detail only and with
every other wire kept, the nets that its repairs change, the nets still
over the slew limit, the nets that the last route's violations name and
the kept nets whose wires pass over a changed cell's pins. The kept clock
trunks keep their wires without the trunk rule, which only the trunk nets
routed again get back. `FIX_PASSES` (default 0 since run `flow-18`) sets its passes, each on
the extraction of the one before, and a pass with nothing to fix keeps its
database. `FIX_SLEW_MARGIN` (default 10) sets the slew target of its
repairs in percent under the limit, `FIX_DRIVER_BUFFERS=1` (the default)
puts a buffer beside the driver of each net that its repairs leave over
the slew limit, `FIX_WIRE_CAP_SCALE` (default 1.35) scales the placement
estimate's signal wire capacitance for the nets that its repairs make or
change, and `FIX_REPAIRS=0` makes each pass repair nothing and route
again only the nets that the last route's violations name. A pass whose
detailed route stops with DRT-1231 (a pin without an access point) runs
again with the net of the named pin routed again, up to
`FIX_ACCESS_RETRIES` (default 3) times.

All of these settings are part of their stage's stamp. The ECO and fix
stages keep each round or pass that ended (`stamps/eco_N.done`,
`stamps/fix_N.done`), so a stage started again after a stop goes on from
the first one missing.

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
