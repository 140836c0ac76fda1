Seventeenth pass: threshold-voltage swaps on flow-15's routed database
======================================================================

Run ``flow-17`` takes run ``flow-15``'s stages up to its first ECO round
as they are and adds the swap stage (``flow/eco_swap.tcl``, commit
a44395d), which swaps cells on the failing setup paths from LVT to their
SLVT twins. The tree step, route and ECO settings went back to those of
``flow-15`` (commit 7a799f1) in the same commit, so every stamp up to the
ECO stage matched and those stages were kept. It ran on twelve threads in
``build/flow17``, a copy of ``flow-15``'s folder.

Cause and change
----------------

On ``flow-15`` and ``flow-16`` every repair that added or resized cells
after the route was taken back by the route that followed it. The LVT and
SLVT views of an ASAP7 cell differ only in their implant layers, so a swap
leaves every pin and wire where it was and needs no route. Each round of
the stage takes the worst path to each endpoint below 3 ps, swaps the two
LVT gates with the largest delay on it (or the launching flip-flop where
no LVT gate is left), reads the SPEF again and undoes any swap that takes
the hold slack through the cell below zero. Gates on clock nets keep their
threshold. A first version timed the design without reading the SPEF
again after a swap; its timing read func setup at SS as -1,050.8 ps after
one round, because a swap drops the parasitics of the cell's nets.

.. code-block:: text

   swap: before           slow setup WNS  -122.0 ps TNS   -2467.8 ps, hold WNS    22.7 ps TNS       0.0 ps
   swap: round  1,  89 failing paths, 166 cells swapped,  0 undone for hold, setup WNS   -85.1 ps
   swap: round  2,  26 failing paths,  43 cells swapped,  0 undone for hold, setup WNS   -59.5 ps
   swap: round  3,  18 failing paths,  25 cells swapped,  0 undone for hold, setup WNS   -51.8 ps
   swap: round  4,  13 failing paths,  19 cells swapped,  0 undone for hold, setup WNS   -45.0 ps
   swap: round  5,   9 failing paths,   7 cells swapped,  0 undone for hold, setup WNS   -45.0 ps
   swap: round  6,   9 failing paths,   5 cells swapped,  0 undone for hold, setup WNS   -45.1 ps
   swap: slew round 1,  523 pins over the limit at SS, 131 drivers swapped,  0 undone for hold,  367 pins over after
   swap: 396 cells swapped to SLVT, 0 kept for hold
   swap: 17260 of 102956 instances SLVT (16.76%) after

The six endpoints left have no LVT cell on their worst paths. The worst,
from ``u_combine/gen_key_select[3].select_q`` to ``s1_hit_q[25]``, runs
from x 35 um to the compare of entry 25 at x 117 um and back to x 14 um
through 25 SLVT cells, so only a shorter wire closes it.

Sign-off
--------

``make signoff RECORD=1 FLOW_WORK=build/flow17`` at commit a44395d gave:

.. code-block:: text

   SIGNOFF OPEN norma_wcb (not signed off): 24 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ===========================  ===========================
Reading                    ``flow-15``                  ``flow-17``
=========================  ===========================  ===========================
Func setup at SS           -122.0 ps, 85 endpoints,     -45.1 ps, 6 endpoints,
                           TNS -2,468 ps                TNS -141 ps
Hold at FF                 +1.3 ps                      +1.3 ps
Slew misses (70 ps)        532 SS, 111 TT, 55 FF        367 SS, 87 TT, 51 FF
Route violations           3 (M6 over u_line_data2)     3, the same
Clock-pin slew at TT       49.8 ps                      49.8 ps
SLVT share                 not read                     16.64% of 103,736
Power on the workload      96.37 mW                     96.39 mW
=========================  ===========================  ===========================

Every slack rests on the typical-only memory views. Slack, routing,
clocks and electrical read as open on their rows in ``signoff/pending``,
which carried ``flow-15``'s figures during the run and give ``flow-17``'s
since. The views compare within 3.89 ps
of flat timing. Of the project's checks, the aging derate, four-state,
outline and threshold-voltage checks pass, and the clock slew (65.8 ps at
SS) and clock wire (1,092.0 um) checks fail as on ``flow-15``. The scan
shift did not run in the sign-off: a working-tree change to the stage
rules, made while the sign-off ran, made its make step try to rebuild the
swap stage, which failed. ``scripts/scan_shift.py`` was then run by hand
on the run's final netlist and chain file, as ``make scan-shift`` runs
it, and passed (16 chains, both keys, the flush and contents tests).

Where the run stands
--------------------

The swaps alone took setup at SS from -122.0 ps to -45.1 ps without a
route. The fix stage had been the way to repair the rest on the routed
wires, but every pass on ``flow-15``'s databases ran to thousands of
violations. A route-only pass on the 3 nets of the route's violations,
with the trunk rule off for its detailed route, counted 61 violations
after its first iteration (2 spacing on M6) against 3,135 (3,075 spacing
on M6 and M7) with the rule back on every trunk net. The rule made the
router judge the kept trunk wires by its double spacing. Commit ee7e6a5
gives it back only to the trunk nets that a pass routes again and runs
the swap stage before the fix stage.

Rebuild check
-------------

At commit dcca843 the flow runs the swap stage before the fix stage and no
fix pass by default. ``make final FLOW_WORK=build/flow18``, from run
``flow-18``'s swap stage (the same stage inputs as ``flow-17``'s ECO
round, and the same swap script), wrote a final netlist and DEF that
``cmp`` and ``md5sum`` find identical to ``flow-17``'s, so ``make signoff``
at that commit rebuilds this layout.

The layout keeps every cell and wire of ``flow-15``, whose picture is
``runs/flow-15.png``.
