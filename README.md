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

The picture is the placed database of run `place-4` (global placement and
placement repair, no clock tree yet).

The design is **not signed off**. It is placed on its floorplan with the
worst setup slack within 5% of the period. A first stock clock tree leaves
hold open (`runs/cts.rst`), and routing, GDS and the whole `signoff` run are
still to come. Every open item stands in
`signoff/pending`. The project's own sign-off scripts (scan shift, four-state
simulation, clock slew, clock wire layers, Vt mix, aging derate, final
outline) are not written yet, and each has a row there.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 943 ps at SS, 5% OCV and 5% aging | WNS -22.8 ps, TNS -75.7 ps at placement, ideal clocks (estimate, typical-only macro views) | `place-5` |
| Hold | 8 ps uncertainty, FF and SS | +2.5 ps at placement, ideal clocks (estimate); -326 ps after the stock clock tree | `place-5`, `cts-1` |
| Throughput | 3.2 B/cycle per engine | 12.8 B/cycle with 4 engines, 3.2 per engine | bench `test=workload` |
| Engines | 4 to 6, placed count nearest 50,000 | 4 (86,558 placed instances; 5 engines synthesize to 78,254 cells) | `place-5`, `synth-5` |
| Synthesized cells | limit 150,000 (1.5 times the planned 100,000) | 69,456 | `place-5` |
| Starting utilization | 52% | 51.95% at floorplan | `place-5` |
| Outline | 1.6:1, north and south long | 196.02 x 122.58 um (1.599:1) | `place-4` |
| SLVT share | at most 28% of instances | 17.6% at placement | `place-5` |
| Max transition | 70 ps data, 45 ps clock | not measured yet (no clock tree) | |
| Static IR drop | 2% per rail | not run yet | |
| Clock wires | trunks on M6 and M7 only | not built yet | |
| Coverage | 90% of lines and branches | 99.74% lines, 99.72% branches on the RTL of commit a4fc4da | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 on that earlier RTL; 29 of 30 and 19 of 20 on commit a4fc4da; the survivors (engine `eng_free` with `line_load` stuck at 0, combine `rel_held` with `s1_valid` stuck at 1) still need better tests | `signoff --only mutants` |
| Bench | every run passes | 12 of 12 runs pass, 0.8 s of simulation | `signoff --only bench` |

The runs are listed in `runs/README.rst`.

## Using the repository

The test command, which CI runs, is

    make ci

It checks the locked limits, runs the Python model tests, runs the bench,
design rules and mutants under `signoff`, takes the block through synthesis,
floorplan and global placement, holds the placed database to the floorplan and
constraint targets, and runs `signoff --early` on it. `make model` runs the
Murphi models (outside CI), `make unit` the unit benches, and `make signoff`
the whole flow and sign-off.

Tools that the project needs:

- `signoff`, the sign-off command of this machine. Only its SIGNOFF PASS signs
  the block off.
- OpenROAD-flow-scripts with its asap7 platform (`$FLOW_HOME`), OpenROAD and
  Yosys with the slang frontend.
- Verilator 5 for the benches, and rumur for `make model`.
- Python 3 with `pytest` and `ascon` (the model tests import the latter to
  cross-check the permutation).

## Documents

- `doc/plan.rst`: the specification of the implementation, with floorplan,
  clocking, budgets and sizing.
- `doc/interface.rst`: ports, registers and behaviour, which the bench is
  written from.
- `doc/design_review.rst`: the review findings and what covers each.
