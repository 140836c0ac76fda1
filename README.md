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

<img src="runs/flow-12.png" width="480" alt="Final layout of norma_wcb by unit, run flow-12">

The picture is the final layout of run `flow-12` (`runs/flow-12.rst`),
drawn by `scripts/layout_picture.py`: the two table ways and the five line
memories (dark blue) in the west, the owner (purple), combine (green), the
four MAC engines (blue), egress (orange) and the pass-through rows along
the north and south edges, with the clock trunks on M6 and M7 in red and
trunk wire below M6 in orange.

The design is **not signed off**. The RTL is frozen at commit a6be5f9
(`doc/plan.rst`, RTL freeze). Release 1.0 comes from run `flow-6`, one
`make signoff RECORD=1` on a clean checkout, from synthesis through the
tree step, a detailed route with no violation and an ECO stage that
repairs the routed wires and routes the block again, to the GDS, the
sign-off, the project's checks and the views. The run started at commit
2c5bfb8; its ECO stage read `flow/eco.tcl` of commit 58c585a, which
changes no earlier stage's input, so every stage's stamp matches 58c585a.
`signoff` gives SIGNOFF OPEN: 26 checks pass, routing, drc, lvs, ir,
clocks, equiv and rtl among them, and slack (setup -20.6 ps at SS on 15
clock-gate enables, hold -0.6 ps at FF on one memory address pin) and
electrical (468 slew misses at SS, the worst 228.1 ps on the `core_clk`
port net) stand in `signoff/pending`. Of the project's own checks, Vt mix,
outline, aging derate, four-state and scan shift pass, and clock slew
(228.1 ps, the same port net) and clock wire layers fail. Release 1.0
(below) is made from this run and is not signed off.

Since release 1.0 the ECO stage runs in two rounds, and the tree step
places trunk clones apart from their drivers and off the macros. Run
`flow-8` (`runs/flow-8.rst`), one `make signoff RECORD=1` at commit
d6ad4c6 that resumed at the tree step, was recorded with these results;
release 1.0 stays on `flow-6`, and no release has been made since:

- `signoff` gives SIGNOFF FAIL: routing fails on 8 M6 spacing violations
  over the table memory `u_owner/u_table_way1`, with which the ECO's
  second round, routed in detail from the kept guides, ended at its 30
  iteration limit (finding 46). Its first round ended clean, and so did
  the route stage, after nine iterations.
- slack stays open at -10.9 ps at SS on 10 endpoints (TNS -58.4 ps); hold
  passes at every corner (+8.3 ps at FF); electrical stays open with 52
  slew misses at SS, 5 at TT and 8 at FF, worst 91.1 ps.
- The clocks improve: port-register skew 26.9 ps at SS, clock-pin slew
  38.5 ps at TT, and the project's clock slew check fails at 50.3 ps on
  10 tree pins at SS (228.1 ps on `flow-6`). Trunk wire off M6 and M7 is
  1,079.6 um on 385 nets.
- The cause of `flow-7`'s stalled route was read on its markers: trunk
  clones aimed over `u_owner/u_table_way0` were stacked by the legalizer
  in one column beside it (finding 45). The tree step now passes over
  points above a macro.

Run `flow-9` (`runs/flow-9.rst`) resumed `flow-8`'s folder at the ECO
stage with the second round's changed nets routed globally within the
capacity that the kept nets leave; its routes end clean but setup falls
to -49.7 ps at SS, so commit cce6603 routes that round without the limit
again (finding 47). Run `flow-10` (`runs/flow-10.rst`) ended SIGNOFF
FAIL on 5 M6 spacing violations over the table memory, with slack open
at -0.9 ps and 35 slew misses. The fix stage (`flow/eco_fix.tcl`) then
repairs those misses on the ECO's extraction and routes only the nets
that it changes; on run `flow-11` (`runs/flow-11.rst`) its detailed route
on guides that it drew itself did not end in four attempts.

Run `flow-12` (`runs/flow-12.rst`) is the latest recorded run: one
`make signoff RECORD=1` that resumed `flow-10`'s folder after its ECO
stage at commit 60c1011, with the fix stage routing the changed nets on
the incremental global router's guides, routing again the kept nets that
pass over a changed cell's pins, and running two passes (finding 49),
signed off again at a94b863 once the pending slack row, under which
nothing failed, was removed:

- `signoff` gives SIGNOFF OPEN: 27 checks pass, and only electrical is
  open, in `signoff/pending`. Routing has 0 violations and 0 shorts, drc
  has no marker and lvs passes (finding 46 closed); slack passes at every
  corner in both modes.
- Setup at SS is +0.7 ps on the output `in_ready` and +4.3 ps on the
  worst register path; hold is +26.1 ps at SS, +18.3 ps at TT and
  +10.8 ps at FF. Every TNS is 0.
- Electrical: 17 slew misses at SS in each mode, none at TT or FF; the
  worst are 91.9 ps and 85.4 ps on two 16 and 17 um nets in `u_combine`
  driven by an OA211x2 and an XNOR2x2, which both fix passes leave over
  the limit, and the rest 70 to 73 ps on nets that the second pass
  buffered 10% under the limit on its wire estimate (finding 48). Three
  repairs on routed wires have missed the item.
- Port-register skew 27.7 ps at SS; clock-pin slew 38.3 ps at TT; IR drop
  1.40% on VSS; utilization 70.82% as sign-off reads it.
- Of the project's own checks, Vt mix (SLVT 16.65%), outline (70.33%),
  aging derate and four-state pass; clock slew (49.9 ps at SS, 9 pins
  over 45 ps) and clock wire layers (1,096.1 um of trunk wire off M6 and
  M7 on 388 of 1,027 trunk nets) fail and stand in `signoff/pending`
  with three attempts each. The scan-shift check's result on this run was
  not read before its build folder was lost.

Run `flow-13` (`runs/flow-13.rst`) builds the flow again in an empty
folder from the committed files. Through the global route it repeats
`flow-8` in every figure compared (the tree step's report lines, the
global route's wire), but its detailed route counts other violations
from the first iteration on (28,275 against 27,512; 0 after seven
iterations against nine), so its later stages differ from `flow-12`'s.
Its ECO stage ended with 14 violations after round 2's route (2 h 25 min
for 30 iterations, seven violations gained after iteration 11) and func
setup -16.2 ps at SS. Both its fix stage and the variant with
`FIX_SLEW_MARGIN=20` and `FIX_DRIVER_BUFFERS=1` then stopped in the first
pass's detailed route with DRT-1231, a pin without an access point, where
a kept scan-enable wire ends on the M2 strip of a flip-flop's SE pin; a
pass now runs again with that pin's net routed again (design review
finding 51). On its second attempt the first pass ran through: 4
violations and func setup -4.0 ps at SS with the defaults, against 72
and -40.8 ps with the variant, so the defaults stay. The machine was
replaced before its second pass ended, and its folder went with it, so
`flow-13` has no final figures.

Run `flow-14` (`runs/flow-14.rst`) builds the flow again in an empty
folder, with the ECO rounds' route ended at iteration 12 and the fix
stage's driver buffers on. Its global route has 924,393 um of wire
against `flow-13`'s 924,428 um: a second global route on the same machine
repeats it bit for bit, so the layouts part between machines (finding
50). Its route ended clean after 12 iterations; ECO round 1 ended clean
(func setup -92.7 ps at SS after its full route) and round 2 with 5 M6
spacing markers and func setup -11.6 ps at SS. Trial `ecof` found that
the fix stage's driver buffers can break hold after its hold repair
(finding 52), which commit f808a11 repairs. On this machine the run is
slow: the first route took 2 h 35 min and round 2's route 3 h 29 min,
and a full pass from an empty folder takes more than eight hours on
eight threads, longer than the machine's runs are allowed to last; the
stages' stamps let `make signoff RECORD=1` resume it in the kept folder. Until a
sign-off of `flow-14` is recorded, `flow-12` stays the latest recorded
run, and its figures below are the project's.

## Targets and results

Figures are from the whole `signoff` run of `flow-12` and the project's
checks on its final layout, except where another run is named. Every
slack rests on the typical-only memory views, so slacks through the
memories are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 943 ps at SS, 5% OCV and 5% aging | func setup +0.7 ps at SS on the output `in_ready`, +4.3 ps on the worst register path, TNS 0; +20.5 ps (output) and +135.7 ps (register) at TT, +29.6 and +185.8 ps at FF; shift +4,690.4 ps at SS | `flow-12` |
| Hold | 8 ps uncertainty, FF and SS | +26.1 ps at SS, +18.3 ps at TT, +10.8 ps at FF in func and shift | `flow-12` |
| Detailed route | no violation | 0 violations at the end of the fix stage's second pass; routing (0 violations, 0 shorts), drc (no marker) and lvs pass | `flow-12` |
| Port-register skew | 5% of the period (47.15 ps) | 27.7 ps at SS, 24.7 at TT, 22.7 at FF | `flow-12` |
| Clock-pin slew | sign-off's figure at TT | 38.3 ps at TT (limit 45) | `flow-12` |
| Throughput | 3.2 B/cycle per engine | 12.8 B/cycle with 4 engines, 3.2 per engine | bench `test=workload` |
| Engines | 4 to 6, placed count nearest 50,000 | 4 (86,558 placed instances before scan; 5 engines synthesize to 78,254 cells) | `place-5`, `synth-5` |
| Synthesized cells | limit 150,000 (1.5 times the planned 100,000) | 69,806 | `flow-12` |
| Starting utilization | 52% | 51.62% at floorplan; 70.82% on the final layout as sign-off reads it (70.33% by `make check-outline`) | `flow-1`, `flow-12` |
| Outline | 1.6:1, north and south long, at most 24,370 um2 | 197.478 x 123.390 um (1.6004:1, 24,366.8 um2), fixed at RTL freeze | `flow-1` |
| SLVT share | at most 28% of instances | 16.65% of 103,606 | `flow-12` |
| Max transition | 70 ps data, 45 ps clock | 17 pins over at SS (worst 91.9 ps), none at TT or FF; clock tree: 49.9 ps worst at SS, 9 tree pins over (`make check-clock-slew`) | `flow-12` |
| Static IR drop | 2% per rail | 1.40% (9.77 mV) on VSS, 1.35% on VDD | `flow-12` |
| Clock wires | trunks on M6 and M7 only | 1,096.1 um of trunk wire off M6 and M7 on 388 of 1,027 trunk nets; best 996.5 um on `flow-5` | `flow-12` |
| Scan | 16 balanced chains | 16 chains of 787 or 788 flip-flops, one lockup latch, 1,472 key-derived flip-flops in gated segments, each ending in an AND gate on scan_enable and a buffer; the shift simulation passes on the final netlist | `flow-6` |
| Coverage | 90% of lines and branches | 99.75% lines, 99.74% branches | `flow-12` sign-off |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 19 of 20 on the frozen RTL; the survivors (engine `eng_free` with `line_load` stuck at 0, combine `rel_held` with `s1_valid` stuck at 1) change no behaviour that `doc/interface.rst` fixes | `flow-12` sign-off |
| Bench | every run passes | every bench item passes | `flow-12` sign-off |
| Power | reported | 96.55 mW on the workload | `flow-12` sign-off |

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

After release 1.0 the tree step and the ECO stage changed (above), so
`make signoff` at a later commit rebuilds from the tree step and does not
repeat `flow-6`.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the locked limits, runs the Python model tests, checks that the
stage rules refuse to rebuild a recorded run, runs the bench, design rules,
coverage and mutants under `signoff`, takes the block through synthesis,
floorplan with the scan swap and global placement with the chain stitch,
holds the placed database to the floorplan, scan and constraint targets, and
runs `signoff --early` on it. It takes about 15 minutes on eight threads.

`make signoff` runs outside CI. It rebuilds every stage from the checkout
(synthesis, floorplan, placement, clock tree, global and detailed routing,
the ECO stage, the fix stage and the final stage with the GDS) in
`build/norma_wcb`, then
runs `signoff` in full and, beside it, the project's own checks, which
`signoff` does not make, and `make views`. On eight threads run `flow-6`
took 3 h 27 min: 44 min to global routing, 1 h 34 min of detailed routing
(shared with other runs), 45 min of ECO, 4 min for the final stage and
23 min for `signoff`, with the checks and views in its shadow. `FLOW_WORK=build/NAME` builds in
another folder, and `VARIANT=NAME` reads the settings in which a run differs
from `flow/variants/NAME.mk`. `RECORD=1` writes the figures to
`runs/signoff.csv` and marks the folder as a run of record, whose stages are
then never rebuilt. The stages are redone when the content of their inputs
changes (a copied run folder keeps its stamps), and the committed thread
count (8) and any count given on the command line are part of every
stage's stamp, since runs repeat exactly only at a fixed count.
`ECO_ROUNDS` names the ECO stage's rounds and how each routes (`full`,
`guides` or `incremental`, `flow/flow.mk`); the default is `full guides`.
`ECO_DETAILED_ROUTE_END_ITERATION` (default 12 since run `flow-14`, 30
before) ends each round's detailed route.
The fix stage (`flow/eco_fix.tcl`) repairs the last slew and setup misses
on the ECO's extraction and routes again, in detail only and with every
other wire kept, the nets that its repairs change, the nets still over the
slew limit, the nets that the last route's violations name and the kept
nets whose wires pass over a changed cell's pins; `FIX_PASSES` (default 2)
sets its passes, each on the extraction of the one before, and a pass with
nothing to fix keeps its database. On run `flow-12` pass 1 took about
1 h and pass 2 about 35 min with its extraction. `FIX_SLEW_MARGIN`
(default 10) sets the slew target of its repairs in percent under the
limit, and `FIX_DRIVER_BUFFERS=1` (the default since run `flow-14`; 0
turns it off) puts a buffer beside the driver of each net that its
repairs leave over the slew limit, where the driver's path has 10 ps of
setup slack; both are part of the stage's stamp. A pass whose detailed route stops with DRT-1231
(a pin without an access point) runs again with the net of the named pin
routed again, up to `FIX_ACCESS_RETRIES` (default 3) times. The ECO and
fix stages keep each round or pass that ended (`stamps/eco_N.done`,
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
runs the Murphi models (outside CI), and `make unit` the unit benches.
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
