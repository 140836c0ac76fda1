Eighth pass: trunk clones kept off the macros
=============================================

Run ``flow-8`` takes the frozen RTL from synthesis to sign-off in
``build/norma_wcb`` on eight threads, by ``make signoff RECORD=1`` on a
clean checkout at commit d6ad4c6. It resumed at the tree step from the
stamps of ``flow-7``, whose synthesis, floorplan and placement it shares.
It carries one change from ``flow-7``, at the cause that ``flow-7``'s
detailed-route markers showed (design review finding 45):

- a trunk clone's trial points over a macro or within 2.5 um of one are
  passed over, and a split whose point lies over a macro takes the place of
  its load nearest that point (``flow/post_cts.tcl``).

The ECO stage runs in two rounds, as committed since ``flow-7``
(``ECO_ROUNDS = full guides``, ``flow/flow.mk``), with slew repaired 15%
below the limit.


Cause: the markers of ``flow-7``
--------------------------------

The detailed route of ``flow-7`` wrote its markers after iterations 5, 10
and 15 (``5_route_drc.rpt-5.rpt`` and so on, the router's default report
step) before it was stopped. Binned in 10 um squares, they stand in one
place:

=========  ==========  ===============================  =============
Iteration  Violations  In x 20 to 40 um, y 20 to 30 um  Touching VSS
                                                        or VDD
=========  ==========  ===============================  =============
5          162         121 (all M5 to M7, V5)           55
10         119         105                              35
15         34          33                               20
=========  ==========  ===============================  =============

The square lies over ``u_owner/u_table_way0`` (x 19.06 to 35.78 um, y 5.11
to 47.11 um) and its east halo. The nets in the markers are signal nets of
``u_combine``, the leaf nets of the combine groups' gate copies, a clone's
net and the supply straps. ``flow-6``'s markers after iteration 5 had 6 of
27 there.

The clock cells placed in x 18 to 40 um, y 20 to 32 um, read on each
global-route database:

=================  ============  ===========  ===========
Cells in the box   ``flow-6``    ``flow-7``   ``flow-8``
=================  ============  ===========  ===========
Clock buffers      7             15           6
of which clones    1             7            1
Clock-gate copies  5             19           5
=================  ============  ===========  ===========

On ``flow-7`` every one of them stood at x = 37.91 um, the first site
column east of the memory's halo. The clones of the level buffers there
had been aimed 5 um west of them, over the memory, where the test for a
nearby trunk cell found none; the legalizer then stacked them in that
column. Upper-tree cell pairs within 1.5 um: 20 on ``flow-6``, 42 on
``flow-7``, 19 on ``flow-8``.


Tree step
---------

The tree step took 12 min 2 s (``Took 722 seconds: source
flow/post_cts.tcl``), on the same placement as ``flow-7``:

.. code-block:: text

   post_cts: 66 leaf regions, 1210 copies of 132 clock gates (0 unused), 7 leaf buffers added, 479 removed, 25 dummy loads removed
   post_cts: slew round 7 changed 15 tree cells
   post_cts: core_clk sinks behind a buffer, 2115, arrival 259.1 to 297.3 ps, mean 281.2 ps
   post_cts: core_clk sinks behind a gate, 10279, arrival 266.2 to 308.3 ps, mean 288.7 ps
   [INFO RSZ-0038] Inserted 5238 buffers in 2330 nets.
   [INFO RSZ-0032] Inserted 6563 hold buffers.

No tree cell was left over its slew target (no ``slew over its target``
line). Read after the step with placement parasitics and the sign-off SDC
in an OpenROAD session for each corner (estimates, on the typical-only
memory views; misses counted by ``report_check_types -violators``):

==============================  ==============  ==============  ==============
After the tree step             ``flow-6``      ``flow-7``      ``flow-8``
==============================  ==============  ==============  ==============
func setup WNS at SS            -8.0 ps         -4.3 ps         -4.3 ps
                                                (TNS -8.5 ps)   (TNS -7.4 ps)
func hold WNS at SS             +10.4 ps        +18.2 ps        +25.8 ps
func setup, hold WNS at FF      +30.0, +10.2    +30.2, +11.0    +30.2, +10.9
Slew and capacitance misses SS  46              26              29
Slew and capacitance misses FF  15              14              14
Hold buffers                    6,367           6,557           6,563
==============================  ==============  ==============  ==============

The slew rounds still changed 15 cells in their last round (round 7).


Routing
-------

Global routing with the calibrated capacities had no overflow, with
924,429 um of wire (``flow-7``: 922,941 um; ``flow-6``: 925,671 um). The
detailed route ended with no violation after nine iterations, in 67 min 52 s
of ``detailed_route`` on eight threads (1 h 8 min 43 s for the stage, peak
memory 18.1 GB), with 758,150 um of wire and 1,059,674 vias:

=========  ==========  ==========  ==========
Iteration  ``flow-6``  ``flow-7``  ``flow-8``
=========  ==========  ==========  ==========
0          27,921      28,441      27,512
1          4,589       4,548       4,469
2          3,310       3,726       3,333
3          97          287         75
4          28          171         42
5          27          162         34
6          27          161         1
7          2           156         1
8          2           146         0
9          0           144
=========  ==========  ==========  ==========

(``flow-7`` went on to 25 after iteration 19 and was stopped.) The 34
markers after iteration 5 are spread over the block: 12 in x 20 to 40 um,
y 20 to 30 um (M5 to M7), the rest on M3 and M6 in ones and twos.


ECO stage
---------

Each round's own report lines (``flow/eco.tcl``; OpenSTA on the round's
extraction of the database before it, aged SS and fresh FF, the func SDC
with ``test_mode`` and ``scan_enable`` free except where it says
functional mode; estimates, on the typical-only memory views):

.. code-block:: text

   round 1 (full), on the route stage's extraction
   eco: before repair          slow setup WNS   -45.1 ps TNS    -547.4 ps, hold WNS    19.4 ps TNS       0.0 ps,  1137 slew and   0 capacitance misses
   eco: before repair          fast setup WNS    28.5 ps TNS       0.0 ps, hold WNS    -8.9 ps TNS    -497.6 ps,   185 slew and   0 capacitance misses
   eco: after repair_design    slow setup WNS   -62.3 ps TNS   -2260.0 ps, hold WNS    19.4 ps TNS       0.0 ps,     7 slew and   0 capacitance misses
   eco: after setup repair, func slow setup WNS     1.0 ps TNS       0.0 ps, hold WNS    19.4 ps TNS       0.0 ps,     7 slew and   0 capacitance misses
   eco: after hold repair      fast setup WNS    28.4 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     2 slew and   0 capacitance misses
   eco: 3043 instances new (0 delay cells), 335 resized, 0 moved, 6291 nets to route again, 0 of them clock nets
   eco: 0 violations left by the detailed route (iteration 30)
   eco: after repair           slow setup WNS   -40.1 ps TNS    -587.4 ps, hold WNS    21.3 ps TNS       0.0 ps,   158 slew and   0 capacitance misses
   eco: after repair           fast setup WNS    28.1 ps TNS       0.0 ps, hold WNS    -1.0 ps TNS      -1.3 ps,    15 slew and   0 capacitance misses

   round 2 (guides), on round 1's extraction
   eco: functional mode        slow setup WNS   -40.1 ps TNS    -542.5 ps, hold WNS    21.3 ps TNS       0.0 ps,     6 slew and   0 capacitance misses
   eco: after repair_design    slow setup WNS   -40.1 ps TNS    -607.9 ps, hold WNS    21.3 ps TNS       0.0 ps,     6 slew and   0 capacitance misses
   eco: after setup repair, func slow setup WNS     0.7 ps TNS       0.0 ps, hold WNS    21.3 ps TNS       0.0 ps,     6 slew and   0 capacitance misses
   eco: after hold repair      fast setup WNS    28.1 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     0 slew and   0 capacitance misses
   eco: 1040 instances new (0 delay cells), 93 resized, 0 moved, 2175 nets to route again, 0 of them clock nets

Round 1's full route (global route 933,548 um, no overflow) took its
detailed route from 25,299 violations to 0 in eight iterations (25,299,
4,442, 3,429, 82, 21, 19, 19, 0) in 33 min 7 s. As on ``flow-6``, the
full route undid much of the setup repair: func setup at SS went from
+1.0 ps after the repairs to -40.1 ps on the new wires, and slew misses
from 7 to 158. In both rounds the setup repair stopped short of its 5 ps
margin with ``RSZ-0062`` (unable to repair all setup violations), its
worst endpoint the output port ``in_ready`` at +0.7 ps in round 2.

Trial ``eco-8g``: one round from the kept guides
------------------------------------------------

To learn whether the first, full round is needed, trial ``eco-8g`` ran
the ECO stage once with ``ECO_ROUTE=guides`` on a copy of the route
stage's database and extraction, on six threads beside ``flow-8``. It made
round 1's repairs exactly (3,043 new instances, 6,291 nets to route
again), and its detailed route fell slowly: 35,075, 6,962, 5,454, 864,
602, 470, 415 and 379 violations after iterations 0 to 7, against 82 after
iteration 3 in round 1's full route. It was stopped in iteration 8, to give
``flow-8``'s second round the machine. So a round that touches about 6,000
nets needs its own global route, as on ``flow-5`` (finding 42), and the
guides round serves the smaller second round.

Round 2's route from the kept guides did not end clean: 29,503, 5,029,
4,241, 213, 72, 63, 63, 17, 17, 12, 12, 11, 11, 9, 9, 9, 8, 16, 8, 8, 8,
8, 8, 8, 15, 9, 9, 8, 8, 8 violations after iterations 0 to 29, so the
stage's limit of 30 iterations ended it with 8 (``eco: 8 violations left
by the detailed route (iteration 30)``). It shared the machine with
``eco-8g`` up to iteration 3. Its own reading after the route:

.. code-block:: text

   eco: after repair           slow setup WNS   -30.8 ps TNS    -120.7 ps, hold WNS    24.4 ps TNS       0.0 ps,    52 slew and   0 capacitance misses
   eco: after repair           fast setup WNS    28.2 ps TNS       0.0 ps, hold WNS     4.7 ps TNS       0.0 ps,     8 slew and   0 capacitance misses

The second round of ``eco-6e`` on ``flow-6`` had touched 1,569 nets and
ended clean after eight iterations; this one touched 2,175 and stalled at
8 from iteration 16 on.


Sign-off of round 1's database (``flow-8r1``)
---------------------------------------------

While round 2 routed, round 1's clean database (``5_4_eco_1.odb``) went
through the final stage (``do-finish do-gds``, four threads) in a copy of
the folder, ``build/flow8r1``, and ``signoff run signoff/norma_wcb.toml -D
flow=flow8r1 --out build/signoff/flow8r1 -j 6`` ran on it, not recorded:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 311 s
           fail slew/func/SS: 158 pins over; worst u_combine/_23890_/C 0.1437 ns (at most 0.07), u_combine/_23889_/Y 0.1424 ns (at most 0.07)
           fail slew/func/TT: 18 pins over; worst u_combine/_23890_/C 0.09586 ns (at most 0.07), u_combine/_23889_/Y 0.09368 ns (at most 0.07)
           fail slew/func/FF: 15 pins over; worst u_combine/gen_group[0].u_clock_gate/u_icg_copy_16/SE 0.07609 ns (at most 0.07), u_combine/s2_hit_line_q[1]$_SDFFE_PN0N_/SE 0.07566 ns (at most 0.07)
   OPEN  slack        35 of 36 items passed, 315 s
           fail setup/func/SS: -0.04012 ns (at least 0), u_dispatch/disp_line[1]$_DFFE_PP_/QN to u_dispatch/line_addr[26]$_DFFE_PP_/D; 65 of 27568 endpoints miss, by 0.675 ns in all
   FAIL  record       16 of 17 items passed, 0 s
           fail setup_slack_ns: -0.04012, recorded as -0.020556 (within 0.0189)
   SIGNOFF FAIL norma_wcb (not signed off): 26 passed; failed: record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The record item fails because this unrecorded database is worse than the
recorded ``flow-6``. Everything else passes, the clocks among them:

==============================  ==================  ==================
Sign-off item                   ``flow-6``          ``flow-8r1``
==============================  ==================  ==================
func setup WNS at SS            -20.6 ps (15)       -40.1 ps (65)
func setup WNS at TT, FF        +20.8, +29.8 ps     +20.5, +29.6 ps
                                                    (outputs)
hold WNS at SS, TT, FF          +13.3, +13.2,       +21.3, +12.5,
                                -0.6 ps             +6.6 ps
Slew misses SS, TT, FF          468, 76, 62         158, 18, 15
Worst slew at SS                228.1 ps (port      143.7 ps (data pin
                                net clone)          u_combine/_23890_/C)
Port-register skew SS, TT, FF   43.6, 40.1, 37.3    32.8, 28.8, 26.0
Clock-pin slew at TT            44.7 ps             40.9 ps
IR drop VSS, VDD                1.46%, 1.15%        1.42%, 1.35%
Routing, drc, lvs               pass                pass
==============================  ==================  ==================

The project's checks on ``build/flow8r1`` (``make -k check-clock-slew
clock-wire-report check-vt-mix check-outline check-aging-derate
FLOW_WORK=build/flow8r1``):

- check-clock-slew fails: worst 55.4 ps at ``u_owner/_7771__copy_1/CLK``
  at SS, 32 of 17,893 tree pins over 45 ps at SS and 12 at FF and TT
  (``flow-6``: 228.1 ps, 20 over at SS). The worst pins are gate-copy
  clock inputs in ``u_combine`` and ``u_owner`` and the inputs of three
  clones.
- clock-wire-report fails: 875.0 um of trunk wire off M6 and M7 outside
  pin access on 358 of 1,027 trunk nets (``flow-6``: 1,025.1 um on 404).
- check-vt-mix passes: SLVT 16.68% of 102,454 instances.
- check-aging-derate passes in func and shift.
- check-outline did not run there, since the trial folder has no
  floorplan database; it passed on ``flow-8`` itself (below).


Sign-off
--------

``make signoff RECORD=1`` ran the final stage on round 2's database and
then the whole ``signoff`` run with ``--record`` (figures in
``runs/signoff.csv``), the project's checks and the views:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 987 s
           fail rules/Metal_Spacing/M6: 8 in .../routing/violations.txt: VSS and u_csr/net50106 at 34.700 87.794 um, VSS and u_csr/net50109 at 34.700 80.989 um, VSS and u_csr/net51197 at 21.740 87.133 um and 5 more
   OPEN  electrical   7 of 13 items passed, 294 s
           fail slew/func/SS: 52 pins over; worst u_combine/_25555__copy_4/SE 0.09114 ns (at most 0.07), u_combine/_25555__copy_5/SE 0.0908 ns (at most 0.07)
           fail slew/func/TT: 5 pins over; worst u_combine/_25555__copy_4/SE 0.0842 ns (at most 0.07), u_combine/_25555__copy_5/SE 0.08382 ns (at most 0.07)
           fail slew/func/FF: 8 pins over; worst u_combine/_25555__copy_4/SE 0.08191 ns (at most 0.07), u_combine/_25555__copy_5/SE 0.0815 ns (at most 0.07)
   OPEN  slack        35 of 36 items passed, 300 s
           fail setup/func/SS: -0.010886 ns (at least 0), u_combine/gen_key_select[0].select_q$_DFF_P_/QN to u_combine/s1_hit_q[7]$_DFFE_PN_/D; 10 of 27568 endpoints miss, by 0.0584 ns in all
   SIGNOFF FAIL norma_wcb (not signed off): 25 passed; failed: routing; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

======  ======  ==========================================  ==========================================
Mode    Corner  Setup WNS (register, output)                Hold WNS (register, output)
======  ======  ==========================================  ==========================================
func    SS      -10.9 ps (10 endpoints, TNS -58.4 ps),      +24.4 ps, +42.5 ps
                +0.9 ps
func    TT      +135.8 ps, +20.7 ps                         +16.6 ps, +29.7 ps
func    FF      +189.2 ps, +29.7 ps                         +8.3 ps, +22.5 ps
shift   SS      +4,687.6 ps, +4,845.0 ps                    as func
shift   TT      +4,805.4 ps, +4,887.8 ps                    as func
shift   FF      +4,851.6 ps, +4,908.3 ps                    as func
======  ======  ==========================================  ==========================================

The hold rows of shift are read from the same items as func in
``build/signoff/norma_wcb/report.json`` and were not copied one by one
here. Every slack rests on the typical-only memory views, so the slacks
through the memories are estimates.

Other sign-off figures: port-register skew 26.9 ps at SS, 24.0 at TT and
22.0 at FF (limit 47.15 ps); clock-pin slew 38.5 ps at TT (limit 45); IR
drop 1.40% on VSS and 1.36% on VDD; the drc deck and lvs pass; cell area
14,069 um2, wire 766,783 um, power 96.53 mW on the workload.

The project's checks on ``build/norma_wcb``:

- check-clock-slew fails: worst 50.3 ps at SS on
  ``u_combine/gen_group[1].gen_entry[7].open_bit_q$_SDFFE_PN0P_/CLK``, 10
  of 17,893 tree pins over 45 ps at SS, 3 at FF, 2 at TT (worst 47.5 and
  46.6 ps at ``clkbuf_clone_60/A``).
- clock-wire-report fails: 1,079.6 um of trunk wire off M6 and M7 outside
  pin access on 385 of 1,027 trunk nets.
- check-vt-mix passes (SLVT 16.61% of 103,494 instances), check-outline
  passes (utilization 70.29%), check-aging-derate passes in func and shift,
  four-state passes on the synthesized and the final netlist, and the scan
  shift passes (7,414 cycles, 0 failures, 1,444 s).
- ``make views`` wrote and read back every view; the Liberty comparison
  passes with its largest difference -2.43 ps (FF clock to output at
  ``out_data[15]``, limit 5 ps).

The 8 routing markers are M6 spacing between ``VSS`` and signal nets of
``u_csr`` at x 21.7 and 34.7 um, y 81 to 88 um: over
``u_owner/u_table_way1`` (x 19.06 to 35.78 um, y 76.27 to 118.27 um), beside
the supply shapes of its grid. ``flow-6``'s worst bin after iteration 5 was
the same square, and ``flow-7``'s markers stood at the same places over
``u_table_way0``. Signal wires on M6 over the two table memories, beside
their wide supply shapes, are where the detailed router finishes last
(design review finding 46).


The final layout of ``flow-8`` is ``runs/flow-8.png``, drawn by
``scripts/layout_picture.py`` (``dump`` on ``build/norma_wcb/final.odb``,
then ``draw``), in the colours of ``runs/final.png``: several clock trunks
(red, M6 and M7) cross both table memories (the two tall blocks in the
west), so trunk wires with the double-spacing rule share M6 over the
memories with the signal wires and the supply shapes there. This was read
on the picture only; the M6 use over the memories was not counted.


Against ``flow-6``
------------------

==============================  ==================  ==================
Sign-off                        ``flow-6``          ``flow-8``
==============================  ==================  ==================
Verdict                         SIGNOFF OPEN        SIGNOFF FAIL
Routing violations              0                   8 (M6 spacing)
func setup WNS at SS            -20.6 ps (15)       -10.9 ps (10)
func setup TNS at SS            -200.2 ps           -58.4 ps
hold WNS at FF                  -0.6 ps             +8.3 ps
Slew misses SS, TT, FF          468, 76, 62         52, 5, 8
Worst data-pin slew at SS       --                  91.1 ps
Worst tree-pin slew at SS       228.1 ps            50.3 ps
(check-clock-slew)
Port-register skew SS           43.6 ps             26.9 ps
Clock-pin slew at TT            44.7 ps             38.5 ps
Trunk wire off M6 and M7        1,025.1 um, 404     1,079.6 um, 385
                                nets                nets
IR drop VSS                     1.46%               1.40%
Cell area                       13,781 um2          14,069 um2
==============================  ==================  ==================

``flow-6`` stays the release (release 1.0), since ``flow-8``'s route is
not clean.


What failed or went unchecked
-----------------------------

- The ECO's second round ended with 8 routing violations at its 30
  iteration limit; no ECO stage of its own ran on the routed database
  after it.
- The ECO's setup repair stops short of its 5 ps margin in every round
  (RSZ-0062), with the output port ``in_ready`` (+0.7 ps) its worst
  endpoint; whether that stop keeps it from the register paths that the
  route then pushes below zero was not read.
- ``eco-8g`` was stopped in iteration 8 and not timed.
- ``flow-8r1`` and ``eco-8g`` shared the machine with ``flow-8``, so the
  stage times of round 2 are not its times alone.
- The 5 um clone step of commit d6ad4c6 and the macro test were judged by
  this one run; no trial compared them with the clones of ``flow-6`` on
  the same placement.
- Every slack in this record rests on the typical-only memory views, so
  the slacks through the memories are estimates.
