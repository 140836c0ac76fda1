Fifteenth pass: the repaired RTL and the memories' aging derate, laid out from an empty folder
===============================================================================================

Run ``flow-15`` is one ``make signoff RECORD=1`` in an empty
``build/norma_wcb`` on twelve threads, started at commit b548bd4. That
commit repairs four faults of the RTL and gives the memories the aging
derate at SS; the commits after it up to the record change documents,
the bench and the aging check's bad input, none of which is an input of
a flow stage, so every stage's stamp holds b548bd4's inputs.

Repairs
-------

==========================  =====================================================  ==========================================
Unit                        Fault                                                  Repair
==========================  =====================================================  ==========================================
``wcb_combine``             The age of the oldest line was counted modulo 2^16,    ``now_q`` and the stamps are 17 bits, and
                            so a line at TIMEOUT 65535 never timed out and a       each entry marks itself expired at its
                            line open for 65,536 cycles or more read as young.     second rollover of ``now_q[15:0]``.
``wcb_csr``                 The AXI4-Lite readies were registered with the         They are registered with the port's core
                            retimed core reset, so they could rise for one         reset as well.
                            ``cfg_clk`` cycle into a core reset.
``wcb_egress``              A test-mode capture edge loaded the engine merge       The line bits load on the entry's own push;
                            chain into both queue entries.                         the tag bits have gates of their own.
``wcb_passthrough``         A core reset cleared the control stages, dropping      No stage has a reset.
                            read returns of other requesters.
``environment.sdc``         The memories carried 1.10 late at SS, since a          1.155 late at SS (1.10 x 1.05), 1.10 at TT
                            lib-cell derate replaces the global 1.10 rather than   and FF.
                            multiplying it.
==========================  =====================================================  ==========================================

Each RTL repair has a directed bench test that fails with only that
repair undone (the file of commit 886acda, or the one connection in
``norma_wcb.sv``) and passes on the repaired RTL:

.. code-block:: text

   BENCH FAIL cycle 66169 test timeout_age: partial line 0437b7d54407, its beat taken at cycle 568, had not left 65600 cycles later with TIMEOUT 65535
   BENCH FAIL cycle 1365 test reset_readies: AXI readies aw 0 w 0 ar 1 at the cfg_clk edge 2 core cycles after the first edge that sampled core_rst_n low (a cfg_clk edge), before the table sweep ended
   BENCH FAIL cycle 799 test testmode_queue: egress beats 0 and 1 after the capture edge (address 10dedf5510000 last 0, address 10dedf55100a0 last 1) are not the two halves of one line
   BENCH FAIL cycle 2 test passthrough_reset: pass-through across a core reset: noc_rr_out_ctrl 0000 (data word 0 24a9044558ca0d6a) 2 cycles after core_rst_n fell in cycle 0 (cfg_rst_n 0), expected the input of two cycles before, dabd

The last fails at the power-up reset, where both resets are low; with
its check armed after bring-up it fails at the mid-traffic reset too (1
cycle after ``core_rst_n`` fell with ``cfg_rst_n`` high). The aging
check, run on this run's placed database with placement parasitics,
fails on the constraints of commit 886acda and passes on the repaired
ones:

.. code-block:: text

   max macro arc to u_owner/u_table_way0/u_macro/rd_out[5]: 239.8000 ps against 218.0001 ps underated, ratio 1.1000, expected 1.155
   check_aging_derate: FAIL func slow: 1 arcs do not carry the expected derate
   ...
   max   macro       1    1.1550    1.1550     1.155
   check_aging_derate: PASS func slow: late cell derate 1.1000 on 74 arcs, early cell 0.9500, nets 1.0501 and 0.9500

``signoff run --only lock,design,bench,coverage,mutants`` passes on the
repaired RTL: 16 bench items, coverage, and 28 of 30 mutants killed
(the two survivors of ``flow-12``'s sign-off, in ``eng_free`` and
``rel_held``).

Through the global route
------------------------

Synthesis gives 70,212 cells (12,220.0 um2), 406 more than ``flow-12``'s
69,806: the 17-bit stamps, the rollover bits and the two tag clock
gates. The stages up to the global route took 36 minutes, the tree step
13 min 33 s of it. The tree step's repair ends at +1.9 ps setup
(``in_ready``) and +10.0 ps hold on the placement estimate, with 5,461
design-repair buffers in 2,463 nets and 6,638 hold buffers; ``core_clk``
sinks arrive at 261.5 to 292.4 ps behind a buffer and 267.0 to 309.7 ps
behind a gate. The global route has 955,619 um of wire (``flow-14``:
924,393 um) and no overflow; its busiest layers are M2 (63.4%) and M3
(63.3%).

Detailed route
--------------

=========  ===========  ===========  ==========================
Iteration  ``flow-14``  ``flow-15``  ``flow-15`` minutes
=========  ===========  ===========  ==========================
0          27,577       31,711       12
1          4,413        5,628        13
2          3,244        4,378        12
3          110          273          7
4          9            64           2
5          9            42           8
6          2            42           6
7          2            15           12
8          1            15           2
9          1            13           8
10         1            13           2
11 to 15   0            11 to 10     --
16 to 29                9            --
=========  ===========  ===========  ==========================

The route ended at its limit of 30 iterations with 9 violations; the
stage took 2 h 19 min (``detailed_route`` 2 h 14 min, peak 17.1 GB),
against 2 h 35 min for ``flow-14``'s on eight threads. The last 14
iterations changed nothing, and took about 1 h 15 min.

The first five iterations took 44 minutes on twelve threads, against
2 h 3 min for ``flow-14``'s on eight. From iteration 5 on, the last
violations are M6 metal spacing markers between signal wires and the
0.51 um M6 landings of the memory grid's supply stacks over the line
memory ``u_combine/u_line_data2`` (x 76.6 to 83.0 um, y 18.1 to 27.5 um,
``5_route_drc.rpt-10.rpt``), the kind that design review finding 46
records over the table memories (all 9 at the end, ``5_route_drc.rpt``). The stubborn-tiles iterations (7, 9)
run on about ten threads for 8 to 12 minutes, and the guides-tiles ones
on about one thread, for 6 to 8 minutes (5, 6) or 2 (8, 10).

ECO stage
---------

Round 1 (full route) read the route stage's extraction. Its readings
before the round's route:

.. code-block:: text

   eco: before repair          slow setup WNS  -104.8 ps TNS   -3574.9 ps, hold WNS    18.4 ps TNS       0.0 ps,  1599 slew and   0 capacitance misses
   eco: before repair          fast setup WNS    28.9 ps TNS       0.0 ps, hold WNS    -7.2 ps TNS    -216.4 ps,   187 slew and   0 capacitance misses
   eco: after setup repair, func slow setup WNS     2.0 ps TNS       0.0 ps, hold WNS    15.8 ps TNS       0.0 ps,     9 slew and   0 capacitance misses
   eco: after hold repair      fast setup WNS    28.9 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     3 slew and   0 capacitance misses
   eco: 3083 instances new (0 delay cells), 467 resized, 0 moved, 6581 nets to route again, 0 of them clock nets

Against ``flow-14``'s first round (-48.3 ps and 1,142 slew misses at SS
before repair; 2,983 new cells and 339 resized) the routed layout starts
56.5 ps further behind at SS and the repairs still reach +2.0 ps. The
memories' late derate adds about 11 ps to a memory read (218 ps), but
the worst paths (below) start from registers and clock-gate enables, not
from memory reads, so the derate is not what sets the 56.5 ps.

The round's detailed route counted 27,612, 5,360, 4,471, 221, 20, 17,
17, 5, 5, 3, 3 and 3 violations and ended at its limit of 12 iterations
with 3 (the first five took about 44 minutes); the round ended at 07:09,
44 minutes after the stage started:

.. code-block:: text

   eco: 3 violations left by the detailed route (iteration 12)
   eco: after repair, func     slow setup WNS  -122.0 ps TNS   -2467.8 ps, hold WNS    22.7 ps TNS       0.0 ps,   532 slew and   0 capacitance misses
   eco: after repair, func     fast setup WNS    29.1 ps TNS       0.0 ps, hold WNS    -4.7 ps TNS    -114.2 ps,    55 slew and   0 capacitance misses

As on ``flow-14`` (-92.7 ps, 156 slew misses, hold -18.6 ps at FF), the
full route takes back what the repairs gained, here further at SS and
less at FF. Its worst paths are read below.

Round 2 (guides) read round 1's extraction:

.. code-block:: text

   eco: after setup repair, func slow setup WNS     2.3 ps TNS       0.0 ps, hold WNS    22.7 ps TNS       0.0 ps,    16 slew and   0 capacitance misses
   eco: after hold repair      fast setup WNS    29.1 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     0 slew and   0 capacitance misses
   eco: 1760 instances new (0 delay cells), 306 resized, 0 moved, 3886 nets to route again, 0 of them clock nets
   eco: route from the guides, wires of 102982 more nets removed, every guide kept

Its detailed route counted 44,614, 14,378, 12,177, 5,486, 4,242 and
3,581 violations in its first six iterations, 12 to 15 minutes each,
against ``flow-14``'s 31,234, 5,743, 4,889, 319, 66 and 62: more changed
nets (3,886 against 3,300), and thousands of violations where
``flow-14`` had tens. The run went on past the record above: the route
counted 3,298, 3,113, 2,852, 2,438, 2,086, 1,731 and 1,485 in its
iterations 6 to 12, and the round ended at 11:29:

.. code-block:: text

   eco: 1485 violations left by the detailed route (iteration 12)
   eco: after repair, func     slow setup WNS  -117.4 ps TNS   -2545.7 ps, hold WNS    24.6 ps TNS       0.0 ps,   385 slew and   0 capacitance misses
   eco: after repair, func     fast setup WNS    29.0 ps TNS       0.0 ps, hold WNS     7.4 ps TNS       0.0 ps,    43 slew and   0 capacitance misses

Worst paths on the routed databases
-----------------------------------

After the run stopped, OpenSTA read three of its databases in a flow
session (``make``'s ``$(ORFS) run`` with a probe script outside the
repository) with the flow's SDC, first on the placement estimate of the
same database and then on the extraction that the next stage read. Func
setup at SS:

=====================  ==========  ==========  ==========================================
Database               Estimate    Extraction  Worst endpoint on the extraction
=====================  ==========  ==========  ==========================================
``5_route_noeco``      -45.4 ps    -104.8 ps   ``u_combine/_26188__copy_4/ENA``
``5_4_eco_1``          -31.7 ps    -122.0 ps   ``u_combine/s1_hit_q[26]``
``5_4_eco_2``          -29.2 ps    -117.4 ps   ``u_dispatch/line_addr[15]``
=====================  ==========  ==========  ==========================================

The estimate's worst endpoints are in ``cfg_clk``'s group
(``u_csr/axil_rdata``, launched from ``core_clk``); on the extraction the
``core_clk`` group is far worse. Of its 40 worst endpoints on the route
stage's database, 29 are enable pins of clock-gate copies in
``u_combine`` (the entry gates ``_26188_``, ``_26193_``, ``_26199_``,
``_26204_``, ``_26169_`` and the group gate of ``gen_group[3]``), one is a
gate copy in ``u_ingress``, 6 are ``u_combine/s1_hit_q``, 2
``u_dispatch/line_addr`` and one each ``oldest_expired_q`` and
``flush_vec_q``. After the ECO rounds the gate enables give way to
``s1_hit_q`` (12 of 40 after round 1) and ``u_dispatch/line_addr`` (18 of
40 after round 2).

The worst path of the route stage's database, from
``u_dispatch/disp_steal`` to ``u_combine/_26188__copy_4/ENA``, a copy of an
entry gate clocked by a copy of its group's gate:

=====================================  ===========  ==========
Part                                   Estimate     Extraction
=====================================  ===========  ==========
Launch clock at ``disp_steal``         381.0 ps     327.4 ps
Capture clock at the copy's ``CLK``    277.4 ps     229.2 ps
Data path                              801.7 ps     909.3 ps
Clock reconvergence pessimism          35.7 ps      28.1 ps
Setup of the gate                      39.8 ps      40.3 ps
Slack                                  +5.6 ps      -104.8 ps
=====================================  ===========  ==========

The gate copy's clock runs about 100 ps ahead of the launching register on
both, so the path has about 840 ps, and the data path takes 107.6 ps more on
the extraction. It leaves ``u_dispatch`` (x about 90 um) for the enable
logic of ``u_combine`` (x 8 to 48 um) and reaches gate copies over x 8 to
122 um through a chain of eight buffers on nets of 26 to 34 um span, each
4 to 5 pins: the chain takes 283 ps on the estimate and 347 ps on the
extraction, and the two-pin net of 18.8 um span out of
``u_dispatch/wire51827`` drives 3.8 fF on the estimate and 11.3 fF on the
extraction. The worst path of round 2's database, from
``u_dispatch/disp_line[2]`` through the entry select of ``u_combine`` to
``u_dispatch/line_addr[15]``, takes 857.6 ps of data on the estimate and
948.8 ps on the extraction, spread over all of its 23 stages.

Wire capacitance, extraction over estimate:

==============================================  =======  =============
Nets                                            Nets     Ratio
==============================================  =======  =============
every 20th signal net of the route stage's      2,405    0.95
database, under 2 um span
the same, 2 to 5 um                             865      1.03
the same, 5 to 10 um                            587      1.08
the same, 10 to 20 um                           492      1.13
the same, 20 to 40 um                           420      1.17
the same, over 40 um                            98       1.19
nets on the paths of the 300 worst setup        783      1.38
endpoints at SS, round 2's database
the same, 2 to 8 fF on the estimate             358      1.41
==============================================  =======  =============

On the same sample the extracted resistance of nets over 20 um is 0.8 to
0.9 times the estimate's, and 1.3 to 3.5 times it on short nets, whose
vias dominate. The routed wires of the nets on the failing paths carry
about 1.4 times the estimate's capacitance, and each repair builds its new
nets on the estimate, so each route takes back what the repairs gained
there. The global route's guides with the platform's layer values
(``estimate_parasitics -global_routing`` on ``5_1_grt.odb`` and its
``route.guide``) read +0.8 ps, further from the extraction than the
placement estimate.

The fix stage therefore estimates the nets that its repairs make or change
at 1.35 times the platform's signal wire capacitance per micron (commit
05075cd, ``FIX_WIRE_CAP_SCALE``); the ECO stage's estimate is unchanged,
so that this run's ECO rounds stand.

Fix stage on round 2's database
-------------------------------

Four attempts of the fix stage's first pass read round 2's database; each
was stopped before its pass ended.

#. At 11:30, in the same ``make signoff RECORD=1``: its repairs (509 new
   cells, 155 resized) gave 3,005 nets to route again, 1,267 of them kept
   nets over the changed cells' pins, and the route stopped with DRT-1231
   at ``u_combine/gen_group[2].gen_entry[2].stamp_q[15]$_DFFE_PP_/D`` at
   40% of its first iteration. The retry that adds the pin's net was
   under way when the machine's runs stopped at 11:50.
#. ``make signoff RECORD=1`` again at 15:24, on the same folder and
   stamps: the same repairs and nets; stopped at 15:50 in the route's
   first iteration so that the next attempt could carry the wire estimate
   of the section above.
#. Commit 05075cd (the repairs' new nets at 1.35 times the signal wire
   capacitance): repair_design took func setup at SS to -164.8 ps with 3
   slew misses, the setup repair to +2.3 ps, and with 718 new cells and
   261 resized (1,878 kept nets over their pins) 3,966 nets were to be
   routed again. After a DRT-1231 stop at the same pin and the retry, the
   route counted 44,213, 14,211, 11,678 and 10,345 violations in its first
   four iterations (1 h 20 min) and was stopped, since it repeated round
   2's pattern.
#. Commit 0254319 with ``FIX_REPAIRS=0``: no repair, and only the 654
   nets that round 2's violations name routed again on drawn guides
   (8,041 of them, 107 widened to a memory), every other net kept. After
   the same DRT-1231 stop and retry the route counted 19,767, 5,456 and
   4,516 violations in its first three iterations, three times round 2's
   1,485, and was stopped at 18:00.

Round 2's route over the whole block and each attempt to repair or route
again within it pile violations into the same rows, so round 2's
database has no route to sign off.

Round 1 alone, and the database signed off
------------------------------------------

At 18:00 ``make signoff RECORD=1 ECO_ROUNDS=full FIX_PASSES=1
FIX_REPAIRS=0`` ran the ECO stage again with round 1 only, from the
route stage's database on twelve threads. It repeated round 1's figures
exactly: 3,083 new cells and 467 resized, the route's violations 27,612,
5,360, 4,471, 221, 20, 17, 17, 5, 5, 3, 3 and 3, and func setup
-122.0 ps at SS (TNS -2,467.8 ps) with 532 slew misses, hold -4.7 ps at
FF in the flow's view. Its single route-only fix pass was to route the 3
nets named by the violations; it stopped twice with DRT-1231 (at
``u_owner/log_q[3][15]$_DFFE_PP_/SI`` and at
``gen_engine[3].u_engine/_12388_/A``), and with those nets added its
detailed route counted 3,135 and 3,077 violations in its first two
iterations, on 4 nets, and was stopped at 19:37.

``make signoff RECORD=1 ECO_ROUNDS=full FIX_PASSES=0 FIX_REPAIRS=0`` then
took round 1's database, with its 3 route violations and its timing as
routed, through the final stage to sign-off. This is the layout of the
repaired design that this run records.

Sign-off
--------

``make signoff RECORD=1 ECO_ROUNDS=full FIX_PASSES=0 FIX_REPAIRS=0`` at
commit 7a799f1 (the folder's ``recorded`` file; the stage inputs are those
of b548bd4 with the fix stage's settings above) ended:

.. code-block:: text

   SIGNOFF FAIL norma_wcb (not signed off): 24 passed; failed: routing, slack, clocks; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========  ======  =================  ==========  ====================
Mode       Corner  Setup              Hold        Slew misses (70 ps)
=========  ======  =================  ==========  ====================
func       SS      -122.0 ps          +23.7 ps    532
func       TT      +21.7 ps           +17.6 ps    111
func       FF      +30.5 ps           +1.3 ps     55
shift      SS      +4,717.2 ps        +23.7 ps    532
shift      TT      +4,827.4 ps        +17.6 ps    111
shift      FF      +4,874.1 ps        +1.3 ps     55
=========  ======  =================  ==========  ====================

The items that failed:

- slack: setup at SS, worst ``u_combine/gen_key_select[1].select_q`` to
  ``u_combine/s1_hit_q[26]``, 85 of 27,953 endpoints, 2,468 ps in all;
- routing: 3 M6 spacing violations between VDD and
  ``u_combine/net42877``, ``net65438`` and ``net65718`` at x 82.850 um,
  y 19.7 to 21.3 um, over ``u_line_data2`` (design review finding 46);
- clocks: clock-pin slew 49.8 ps at TT at ``u_combine/s3_line_q[1]/CLK``
  (2 of 12,837 pins over 45 ps); port-register skew passes, 37.8 ps at
  SS on ``core_clk`` (limit 47.15 ps), 31.6 at TT, 28.2 at FF;
- electrical (open on its pending row): worst slew 222.1 ps at SS at
  ``u_combine/load_slew66046/A``.

drc (0 markers judged) and lvs pass; IR drop 1.38% (9.68 mV); 103,736
cells, 14,159.0 um2, utilization 71.16% as sign-off reads it; wire
799,898 um with 1,121,061 vias; power 96.37 mW on the workload; mean
``core_clk`` arrival at the port registers 312.7 ps at SS, 234.4 at TT,
194.1 at FF (``cfg_clk`` 266.5, 190.4, 150.3); coverage 99.76% lines and
99.74% branches; mutants 29 of 30 and 19 of 20, the same two survivors.
``signoff/pending`` was rewritten after the run with rows for slack,
routing and clocks and the run's figures in the others. ``signoff run
--only routing,slack,clocks,electrical`` on the same database with those
rows (commit dda35cc) gives:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 200 s
   OPEN  slack        35 of 36 items passed, 201 s
   OPEN  routing      5 of 6 items passed, 545 s
   OPEN  clocks       14 of 16 items passed, 951 s
   SIGNOFF PARTIAL norma_wcb (not signed off): 0 passed; open: routing, slack, clocks, electrical; not run: ...

The whole run with these rows was not repeated.

The project's own checks on the same database: clock slew FAIL (65.8 ps
at ``clkbuf_clone_44/A`` at SS, 32 of 18,353 tree pins over 45 ps), clock
wire layers FAIL (1,092.0 um of trunk wire off M6 and M7 on 432 of 1,074
trunk nets), aging derate PASS in func and shift, and the scan shift
PASS. ``make views`` wrote and read back the abstract, the netlists and
the SDC (func at SS reads setup -122.0 ps, hold +23.7 ps; shift at FF
hold +1.3 ps), but the comparison of the Liberty models with flat timing
failed with 3 problems, at ``core_rst_n`` (setup; -877.9 ps at TT and
-897.2 ps at FF), so no view of this run is complete and the hand-off
views stay those of release 1.0. The ``core_rst_n`` difference was the
comparison's own: its flat figure counted the launching ``core_clk`` edge
at 943 ps as delay on the path into the ``cfg_clk`` registers
``u_csr/read_ready`` and ``write_ready``. With that taken out (commit
88ac790) the same views compare within 2.6 ps at SS, 3.1 at TT and 3.9
at FF.

The picture is ``runs/flow-15.png`` (``scripts/layout_picture.py``).

Where the run stands
--------------------

The repaired design has a routed, signed-off layout that fails: setup
misses by 122.0 ps at SS, 3 M6 spacing violations remain, and 532 pins
miss the slew limit at SS. The cause read here is that every repair on
the routed wires is taken back by the next route, since the failing
paths' routed wires carry about 1.38 times the placement estimate's
capacitance, while the rounds that route the whole block again do not
converge in the dense rows of ``u_combine``. The next layout needs the
calibrated estimate before routing (the tree step's repair and the ECO
rounds), not only in the fix stage. From an empty folder this run took
3 h 42 min to the end of round 1 on this machine.
