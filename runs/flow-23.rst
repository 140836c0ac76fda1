Twenty-third pass: clock wires held through the ECO route, repairs after legalization
=====================================================================================

Run ``flow-23`` lays out the repaired design with the ECO stage of commit
a6df678 (comments as at 885e671) on twelve threads, in ``build/norma_wcb``.
The stages up to the route stage are those of run ``flow-22``: their
inputs did not change, so their stamps held and the stage rules kept their
results; the ECO, swap and final stages ran again.

Cause
-----

Two readings on ``flow-22``'s databases, with OpenSTA on the route stage's
extraction and on the ECO round's, gave the causes that this run mends:

- The ECO round's full route removed the clock wires too, and routed
  among the repaired cells they came out slower: the clock arrival at SS
  of every register moved by 14.2 ps on average with a spread of 7.7 ps,
  from 0.6 to 46.7 ps, and the write clock of ``u_line_data2`` by 40.7 ps.
  Hold at FF on that memory's write data fell from +10.4 ps on the route
  stage's extraction to -17.3 ps, and the launch of the worst setup path
  moved 22 ps later than its capture. ``clkbuf_clone_44``, whose input
  read 96.8 ps of slew at sign-off, read 52.8 ps on the route stage's
  wires.
- The repairs timed each new cell where they put it, and legalization
  then moved 319 of them more than 10 um. The timing never saw those
  moves, since moving a cell does not mark its nets' estimate stale.

Changes: commit 3ef7cb7 keeps the clock wires through the full route (a
clock net that the route stage's own violations name is routed again)
and repairs in two passes; a6df678 estimates again the nets of the cells
that legalization moved, so that the second pass reads the legal
placement. The full round's setup margin is 15 ps (was 5).

ECO round
---------

.. code-block:: text

   eco: before repair          slow setup WNS  -107.2 ps TNS   -3272.8 ps, hold WNS    19.4 ps TNS       0.0 ps,  1543 slew and   0 capacitance misses
   eco: before repair          fast setup WNS    28.7 ps TNS       0.0 ps, hold WNS    -6.6 ps TNS    -212.6 ps,   186 slew and   0 capacitance misses
   eco: pass 1, after setup repair, func slow setup WNS     1.8 ps TNS       0.0 ps, hold WNS    16.2 ps TNS       0.0 ps,    10 slew and   0 capacitance misses
   eco: pass 1, legalization moved 1258 of 3503 repaired cells over 2 um, 322 over 10 um, 0 over 50 um, at most 21.6 um
   eco: pass 1, 6060 nets of moved cells estimated again
   eco: pass 1, after legalization slow setup WNS   -31.2 ps TNS    -171.3 ps, hold WNS    21.6 ps TNS       0.0 ps,    82 slew and   0 capacitance misses
   eco: pass 2, after setup repair, func slow setup WNS     1.8 ps TNS       0.0 ps, hold WNS    21.6 ps TNS       0.0 ps,    10 slew and   0 capacitance misses
   eco: pass 2, legalization moved 180 of 230 repaired cells over 2 um, 125 over 10 um, 0 over 50 um, at most 26.0 um
   eco: pass 2, after legalization slow setup WNS    -8.0 ps TNS     -13.9 ps, hold WNS    21.6 ps TNS       0.0 ps,    90 slew and   0 capacitance misses
   eco: pass 2, after legalization fast setup WNS    28.7 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     5 slew and   0 capacitance misses
   eco: 3199 instances new (0 delay cells), 509 resized, 0 moved, 6687 nets to route again, 0 of them clock nets
   eco: 2707 clock nets held with their wires, 3 named by 39 nets in the violations of .../5_route_drc.rpt
   eco: full route, wires and guides of 95830 routed nets removed, 2707 clock nets keep their wires

The first legalization cost 33 ps of setup at SS and 72 slew misses; the
round of ``flow-22``, whose legalization moved 319 cells as far, could
not see such a loss; the second pass repaired
them, and its own 230 cells, legalized, left -8.0 ps and 90 slew misses,
which no pass repaired. The repairs took about 6 minutes in all, pin
access 7 minutes, the global route 4 minutes (932,123 um, no overflow)
and the detailed route 61 minutes. The detailed route counted 31,891,
3,212, 1,976, 113, 23, 13, 13, 3, 3, 3, 3 and 3 violations after its
successive iterations and ended at iteration 12 with 3, all M6 metal spacing between VDD and
signal nets at x 82.7 to 83.0 um over ``u_combine/u_line_data2``
(``5_4_eco_1_drc.rpt``), the kind of design review finding 46; none is a
short.

.. code-block:: text

   eco: 3 violations left by the detailed route (iteration 12)
   eco: after repair, func     slow setup WNS  -164.0 ps TNS   -1575.5 ps, hold WNS    25.4 ps TNS       0.0 ps,   624 slew and   0 capacitance misses
   eco: after repair, func     fast setup WNS    29.0 ps TNS       0.0 ps, hold WNS     3.6 ps TNS       0.0 ps,    69 slew and   0 capacitance misses

Against ``flow-22``'s round (-130.1 ps, TNS -4,385 ps, hold at FF
-17.3 ps), setup TNS is a third and hold at FF is met in the flow's
reading, but the worst path is worse. On the round's extraction the
register clock arrivals at SS moved from the route stage's by 16.3 ps on
average with a spread of 2.0 ps (7.2 to 23.2 ps), so the held wires kept
the skew; the common rise is read here as the coupling of the new signal
wires laid beside the held trunk wires, since the trunk rule's double
spacing is drawn only on nets that the router routes (not traced). The
worst path, ``u_combine/gen_key_select[1].select_q`` to
``u_combine/s1_hit_q[26]`` at -164.0 ps, runs through
``u_combine/_20039_`` (AND4x1, 13.0 fF, 146.6 ps of output slew, 97.8 ps)
and ``u_combine/_20044_`` (AND5x2, 16.5 fF, 104.7 ps, 92.2 ps). The next
endpoints are ``s1_hit_q[25]`` (-115.1 ps), ``s1_hit_q[9]`` (-91.3 ps),
``flush_vec_q[26]`` (-77.5 ps) and the entry gate copies' enables (-36
to -52 ps).

Swap stage
----------

.. code-block:: text

   swap: round  1,  68 failing paths, 119 cells swapped,  0 undone for hold, setup WNS  -143.9 ps
   swap: round  2,  30 failing paths,  40 cells swapped,  0 undone for hold, setup WNS  -134.9 ps
   swap: slew round 1,  620 pins over the limit at SS, 158 drivers swapped,  0 undone for hold,  478 pins over after
   swap: after, func      slow setup WNS  -134.9 ps TNS    -394.9 ps, hold WNS    25.4 ps TNS       0.0 ps
   swap: after, func      fast setup WNS    29.0 ps TNS       0.0 ps, hold WNS     3.6 ps TNS       0.0 ps
   swap: 324 cells swapped to SLVT, 0 kept for hold
   swap: 17246 of 103072 instances SLVT (16.73%) after

The worst path's cells were SLVT already, so the swaps leave it at
-134.9 ps.

Passes beyond the second (trial ``flow-24``)
--------------------------------------------

Commit 1acbd57 let the passes go on until a legalization left setup, hold
and slew as repaired, at most four. Trial ``flow-24`` ran it on a copy of
this run's folder (route stage kept, ECO again):

.. code-block:: text

   eco: pass 3, legalization moved 140 of 171 repaired cells over 2 um, 109 over 10 um, 0 over 50 um, at most 28.2 um
   eco: pass 3, after legalization slow setup WNS   -20.5 ps TNS     -20.5 ps, hold WNS    21.6 ps TNS       0.0 ps,   124 slew and   0 capacitance misses
   eco: pass 4, legalization moved 163 of 190 repaired cells over 2 um, 115 over 10 um, 0 over 50 um, at most 27.7 um
   eco: pass 4, after legalization slow setup WNS   -43.9 ps TNS     -98.0 ps, hold WNS    21.6 ps TNS       0.0 ps,   120 slew and   0 capacitance misses

Passes 1 and 2 repeated this run's exactly. The rows around the failing
paths are full, so each pass's cells land as far from their places as
the last pass's, and the legal placement after pass 4 reads worse than
after pass 2. The trial was stopped before its route, and commit b306f0a
returns to two passes.

Legalization with the signal cells free (trial ``flow-24``, second round)
-------------------------------------------------------------------------

Commit bb81e43 let every cell that touches no clock net move in the
round's legalizations, since the full round routes every signal wire
again; registers, clock gates, tree buffers and the memories stayed
locked. A second ECO round of trial ``flow-24`` ran it on the same route
stage:

.. code-block:: text

   eco: pass 1, legalization moved 626 of 3503 repaired cells over 2 um, 72 over 10 um, 0 over 50 um, at most 20.9 um
   eco: pass 1, legalization moved 9643 of 84603 other movable cells, at most 13.2 um
   eco: pass 1, after legalization slow setup WNS    -6.5 ps TNS      -6.5 ps, hold WNS    25.6 ps TNS       0.0 ps,    81 slew and   0 capacitance misses
   eco: pass 2, legalization moved 178 of 282 repaired cells over 2 um, 17 over 10 um, 0 over 50 um, at most 18.4 um
   eco: pass 2, after legalization slow setup WNS   -39.1 ps TNS     -39.1 ps, hold WNS    25.6 ps TNS       0.0 ps,    35 slew and   0 capacitance misses
   eco: after repair, func     slow setup WNS   -83.4 ps TNS   -2429.1 ps, hold WNS    27.7 ps TNS       0.0 ps,   862 slew and   0 capacitance misses
   eco: after repair, func     fast setup WNS    29.0 ps TNS       0.0 ps, hold WNS     0.2 ps TNS       0.0 ps,    75 slew and   0 capacitance misses

The worst path came out 81 ps better than this run's, but setup TNS,
the slew misses and hold at FF came out worse, and the route ended with 2
M2 shorts, each between a signal net and a held clock wire
(``clknet_leaf_616_core_clk``, ``u_combine/_14500__copy_1``): a moved
cell's pin can land under a clock wire that the round keeps. The trial
was stopped after its ECO round, and commit 9bbf44e locks every routed
cell again.

Sign-off
--------

``make signoff RECORD=1`` on twelve sign-off jobs (``build/norma_wcb``,
checkout at c9f7500, whose flow files equal 885e671's, so that no stage
was rebuilt) wrote the run's figures to ``runs/signoff.csv`` and gave:

.. code-block:: text

   SIGNOFF OPEN norma_wcb (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack, routing and electrical are open under their ``signoff/pending``
rows and no other sign-off check fails; the two project checks that fail
(below) have rows there too.

=====================================  ==========================================
Item                                   Result
=====================================  ==========================================
Func setup at SS                       -134.9 ps on 9 of 27,953 endpoints, TNS -394.9 ps
                                       (``u_combine/gen_key_select[1].select_q`` to
                                       ``u_combine/s1_hit_q[26]``)
Func setup at TT, FF                   +21.6 ps, +30.4 ps
Hold at FF, TT, SS (func and shift)    +9.7 ps, +18.1 ps, +25.5 ps: met
Detailed route                         3 M6 spacing violations between VDD and signal
                                       nets at x 82.850 um over ``u_line_data2``
LVS, DRC                               pass (no short, no marker)
Slew over 70 ps                        478 pins at SS (worst 182.4 ps at
                                       ``u_combine/wire67224/A``), 116 at TT, 57 at FF
Clock-pin slew at TT                   35.8 ps (clocks passes)
Port-register skew                     29.1 ps
Cell area, wire                        14,169.2 um2, 800,699 um
Power, static IR drop                  96.39 mW, 1.38% (9.64 mV)
=====================================  ==========================================

A first ``make signoff RECORD=1 SIGNOFF_CORES=4``, run beside trial
``flow-24``'s ECO round on twelve threads with the machine oversubscribed,
read the same figures but failed ``rtl``: 1,244 of 12,852 registers'
next states and 68 memory inputs different from the RTL, 42 registers of
the RTL without a partner, after about 50 minutes. ``equiv``, which
proves the final netlist against the synthesized one, passed in that
run; ``signoff run --only rtl`` on the same layout then passed 7 of 7
items in 328 s, and so did the recorded run (7 of 40,510 points on
random cycles, as on ``flow-22``). The failure came with the loaded
machine; its cause inside the check was not traced.

The project's checks beside it:

- pass: scan shift, four-state, outline (utilization 70.71%), SLVT
  16.61% of 103,852 instances;
- ``check-clock-slew`` fails: 61.0 ps at SS (``u_combine/_26190__copy_19/CLK``),
  25 pins over 45 ps at SS, 12 at TT and 9 at FF (56.7 ps at
  ``clkbuf_clone_44/A``), against 96.8 ps on 31 pins on ``flow-22``;
- ``clock-wire-report`` fails: 1,476.7 um of trunk wire off M6 and M7 on
  475 of 1,074 trunk nets, against 1,112.7 um on ``flow-22``, since the
  held trunk wires are those of the route stage, which ends at iteration 5;
- ``check-aging-derate`` passes in the recorded run (1.1000 on all 228
  late cell arcs in func and 233 in shift). In the first run it had
  failed in func on 31 arcs of the ``cfg_clk`` path from
  ``u_owner/log_rd_q``, with ratios of 0.66 to 1.94, because the check's
  underated report took the other edge through some gates; commit
  4197a4f holds each pin's edge, and its bad inputs still fail it.

Against ``flow-22``, hold now meets at every corner, the route has one
violation fewer, clock-tree slew, clock-pin slew and port skew are lower,
and setup TNS is about the same (-394.9 against -383.9 ps) over fewer
endpoints (9 against 12), but the worst setup path is 62 ps worse and
trunk wire off M6 and M7 is 364 um more.
