Twenty-second pass: the committed flow without the spacing rule
===============================================================

Run ``flow-22`` builds the repaired design from an empty folder on twelve
threads (``build/norma_wcb``, the folder that ``make signoff`` uses) with
the flow of commit da022f4. That commit takes the spacing rule on the
worst paths' nets and the M6 blockages at the memory grid's pads out of
the build, so the route stage and the ECO stage are those of run
``flow-20``, and the route stage ends its detailed route at iteration 5.

Cause
-----

A clean checkout of commit feef360, with the rule and the blockages,
ended ``make signoff`` with two items that ``signoff/pending`` does not
list: 6 shorts in ``lvs`` (all on ``u_combine`` nets) and func setup at
SS of -71.6 ps in ``record``, against -45.1 ps in ``runs/signoff.csv``.
That run was not repeated here. Between the settings of run ``flow-17``
and those of feef360, the route and ECO stages differ by the rule, the
blockages and the route stage's end. On run ``flow-21`` the rule left the
route stage at 2,366 violations after 5 iterations and made the ECO
round's route far slower to converge (``runs/flow-21.rst``), and that
round ends its route at iteration 12 whatever is left; this is the
likely source of the shorts, read from ``flow-21`` and not traced on the
reported run.

Through the route stage
-----------------------

The tree step repeated ``flow-15``'s (6,638 hold buffers). The global
route gave 955,664 um of wire without overflow (``flow-20``: 955,569 um,
``flow-15``: 955,619 um), so runs from an empty folder on this kind of
machine are not bit-identical past the tree step. The stages up to the
global route took 57 minutes. The route stage's detailed route counted
these violations after its iterations 0 to 5, in 2 h 22 min:

=========  ===========  ===========
Iteration  ``flow-20``  ``flow-22``
=========  ===========  ===========
0          31,439       31,290
1          5,696        5,869
2          4,715        4,491
3          234          195
4          96           75
5          66           34
=========  ===========  ===========

Of the 34 left, 17 are shorts and 17 metal spacing
(``5_route_drc.rpt``); the ECO round routes every net again after them.

ECO round
---------

.. code-block:: text

   eco: before repair          slow setup WNS  -107.2 ps TNS   -3272.8 ps, hold WNS    19.4 ps TNS       0.0 ps,  1543 slew and   0 capacitance misses
   eco: before repair          fast setup WNS    28.7 ps TNS       0.0 ps, hold WNS    -6.6 ps TNS    -212.6 ps,   186 slew and   0 capacitance misses
   eco: after setup repair, func slow setup WNS     1.8 ps TNS       0.0 ps, hold WNS    16.2 ps TNS       0.0 ps,    10 slew and   0 capacitance misses
   eco: after hold repair      fast setup WNS    28.7 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     5 slew and   0 capacitance misses
   eco: legalization moved 1257 of 3483 repaired cells over 2 um, 319 over 10 um, 0 over 50 um, at most 21.6 um
   eco: 3038 instances new (0 delay cells), 445 resized, 0 moved, 6433 nets to route again, 0 of them clock nets

``flow-15``'s round read -104.8 ps and 1,599 slew misses at SS before
repair, added 3,083 cells and resized 467. The round's global route gave
973,192 um of wire without overflow, and its detailed route
counted 27,513, 5,500, 4,471, 162, 41, 26, 26, 5, 5, 4, 4 and 4
violations and ended at its iteration 12 with 4, all M6 metal spacing
between VDD and signal nets at x 82.7 to 83.0 um, y 16.6 to 21.3 um, over
the line memory ``u_combine/u_line_data2`` (``5_4_eco_1_drc.rpt``), the
kind that design review finding 46 records; none is a short. The round
took 1 h 40 min after its extraction, 1 h 7 min of it in the detailed route.

.. code-block:: text

   eco: 4 violations left by the detailed route (iteration 12)
   eco: after repair, func     slow setup WNS  -130.1 ps TNS   -4384.9 ps, hold WNS    15.0 ps TNS       0.0 ps,   562 slew and   0 capacitance misses
   eco: after repair, func     fast setup WNS    28.8 ps TNS       0.0 ps, hold WNS   -17.3 ps TNS   -1341.2 ps,    64 slew and   0 capacitance misses

against ``flow-15``'s -122.0 ps, 532 slew misses at SS and hold -4.7 ps
at FF after its round.

Swap stage
----------

.. code-block:: text

   swap: round  1, 117 failing paths, 206 cells swapped,  0 undone for hold, setup WNS   -77.8 ps
   swap: round  2,  44 failing paths,  70 cells swapped,  0 undone for hold, setup WNS   -72.5 ps
   swap: round  7,  15 failing paths,   2 cells swapped,  0 undone for hold, setup WNS   -72.5 ps
   swap: slew round 1,  549 pins over the limit at SS, 129 drivers swapped,  0 undone for hold,  384 pins over after
   swap: after, func      slow setup WNS   -72.5 ps TNS    -383.9 ps, hold WNS    15.0 ps TNS       0.0 ps
   swap: after, func      fast setup WNS    28.8 ps TNS       0.0 ps, hold WNS   -17.3 ps TNS   -1341.1 ps
   swap: 478 cells swapped to SLVT, 0 kept for hold
   swap: 17319 of 102911 instances SLVT (16.83%) after

The swaps took setup at SS from -130.1 to -72.5 ps in two rounds, and
the next five left it there (``flow-17``: -122.0 to -45.1 ps). The swap
stage does not repair hold, so hold at FF stays at -17.3 ps in the flow's
reading; on ``flow-17`` sign-off read hold at FF 6.0 ps better than the
flow did (+1.3 against -4.7 ps). The reported run of feef360 read
-71.6 ps in sign-off, near this stage's reading.

Sign-off
--------

``make signoff RECORD=1`` (``build/norma_wcb``, 12 sign-off jobs) wrote
the run's figures to ``runs/signoff.csv`` and gave:

.. code-block:: text

   SIGNOFF FAIL norma_wcb (not signed off): 24 passed; failed: clocks, record; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Clocks and record failed only on their ``signoff/pending`` rows, which
were written before the run and had nothing under them: clock-pin slew
read 43.9 ps at TT, within its 45 ps limit, and the record was written by
the run itself. Both rows are removed, and the slack, routing and
electrical rows now give the figures below. ``signoff run --only
slack,routing,electrical,clocks`` with the new list read slack,
electrical and routing open under their rows; it was stopped before
clocks ended, and the whole sign-off has not run again with the list.

=========================  ===========================  ===========================
Reading                    ``flow-17``                  ``flow-22``
=========================  ===========================  ===========================
Func setup at SS           -45.1 ps, 6 endpoints,       -72.5 ps, 12 endpoints,
                           TNS -141 ps                  TNS -384 ps
Hold at FF                 +1.3 ps                      -11.6 ps, 44 endpoints
Slew misses (70 ps)        367 SS, 87 TT, 51 FF         384 SS, 83 TT, 61 FF
Route violations           3 (M6 over u_line_data2)     4 (M6 over u_line_data2)
LVS                        pass                         pass, no short
Clock-pin slew at TT       49.8 ps                      43.9 ps
Port-register skew         37.8 ps                      45.7 ps
Wire                       799,898 um                   799,086 um
Power on the workload      96.39 mW                     96.38 mW
=========================  ===========================  ===========================

The worst setup path runs from ``u_combine/flush_state_q[0]`` to the
clock-gate enable ``u_combine/_26188__copy_4/ENA``, and the hold misses
are on the write data of ``u_combine/u_line_data2``, which the swap stage
does not repair. Every slack rests on the typical-only memory views, so
slacks through the memories are estimates.

Of the project's checks, the outline, four-state, aging derate and
threshold-voltage checks pass (SLVT 16.70% of 103,691). The clock slew
check fails at 96.8 ps at SS (``clkbuf_clone_44/A``, 31 pins over) and
the clock wire check at 1,112.7 um of trunk wire off M6 and M7, both
worse than their listed figures; ``signoff/pending`` gives them.

Where the run stands
--------------------

The committed flow, run from an empty folder, ends its ECO route with no
short and signs off at -72.5 ps at SS, 27.4 ps worse than ``flow-17``.
``flow-17`` took ``flow-15``'s stages, and ``flow-15``'s global route
(955,619 um) already differs from this run's (955,664 um), so the
committed flow does not rebuild it; ``runs/signoff.csv`` now holds this
run's figures.

The picture of the final database is ``runs/flow-22.png``
(``scripts/layout_picture.py``).
