Second pass: chain order, M6 capacity, routing and sign-off
==========================================================

Run ``flow-2`` starts from the placed database of run ``flow-1`` (the
frozen RTL of commit a6be5f9 with scan; synthesis, floorplan and placement
are unchanged, so their stamps held) and takes it through the clock tree,
global and detailed routing, the ECO, the final stage and the GDS, with
``make`` targets in ``build/norma_wcb`` on eight threads.

Clock tree with the chains ordered by the tree
----------------------------------------------

In ``flow-1`` most hold buffers sat on shift paths. Tracing the chains of
its clock-tree database through buffers (``flow/scan_order.tcl``) found
11,234 buffers that fed nothing but a chain's next scan input, of 11,501
hold buffers. The chains had been stitched by location before the tree
existed, so consecutive flip-flops sat on leaf nets up to 100 ps apart.

``flow/scan_order.tcl`` now runs in the tree step once the tree is balanced
and held, ahead of timing repair. It orders each run of every chain again:
the flip-flops of one leaf net stay together, and the leaf groups go in
falling windows of 30 ps of clock arrival at SS. On the repaired ``flow-1``
database, with its chain buffers removed, the shift paths with a hold miss
fell from 3,609 at FF (windows of 20 ps by flip-flop, leaf nets ignored) to
1,323 (leaf groups in 30 ps windows). The chain wire, by Manhattan distance
from each driver to its scan input, grew from 20.5 mm to 43.0 mm.

The last legalization failed once more with the default displacement, and
then passed with the tree held and the hold buffers allowed to move up to
108 um across and 108 um up; the tree was not freed. Figures of the tree
step (``4_1_cts.log``) and of its database, read with placement parasitics
and the sign-off SDCs, one corner a session, so they are estimates:

==========================================  ================  ================
Figure                                      flow-1            flow-2
==========================================  ================  ================
Hold endpoints before repair                9,294             4,815
Hold buffers inserted                       11,501            6,491
Hold after repair (flow SDC, margin 10 ps)  -96.8 ps          +10.0 ps
Instances after the tree step               112,961           104,809
Clock-pin slew, worst at SS                 49.4 ps           39.3 ps
core_clk sinks at SS, min/mean/max          395/471/516 ps    395/470/516 ps
Run time of the tree step                   13 min 1 s        11 min 39 s
==========================================  ================  ================

======  ======  ===============  ===============
Mode    Corner  Setup WNS (ps)   Hold WNS (ps)
======  ======  ===============  ===============
func    SS      -56.6 (TNS -616) +18.0
func    FF      +30.2            +10.9
shift   SS      +4,764.2         +18.0
shift   FF      +4,866.5         +11.7
======  ======  ===============  ===============

The setup misses are port paths. The worst is a pass-through input whose
stage-1 register is clocked 89 ps before the SDC's port latency, so hold
repair put nine BUFx2_ASAP7_75t_L on it, and legalization moved them along
the south fence rows to 7 to 8 fF loads:

.. code-block:: text

                      532.8  532.8   clock network delay (propagated)
                      425.0  957.8 ^ input external delay
     1    7.8   52.6   43.7 1104.7 ^ hold51740/Y (BUFx2_ASAP7_75t_L)
     ...
                      443.4 1386.4   clock network delay (propagated)
                             -56.6   slack (VIOLATED)

The balance pads did not settle: the core_clk passes added 776, 388, 400
and 282 pad cells while the latest path below the port buffer rose from
411.7 to 523.8 ps against a target of 446.2 ps, since legalization moves the
pads apart and slows them.

Global routing
--------------

The overflow of ``flow-1`` lay almost all in routing cells with a capacity
of 6 over the memories (1,281 of 1,818 overflowing cells in run ``grt-d``),
where M1 to M4 are blocked and M6 is the only horizontal layer. The
platform reduces every layer by 0.25, which leaves 6 of the 8.9 M6 tracks
of a 0.57 um cell, and the west-to-east combine buses cross the memory
columns there. Global routes of the ``flow-1`` clock-tree database, with
global-route repair left out and stopped once their trend was clear:

=====  ============================================  ======================================
Run    Change                                        Overflowing cells
=====  ============================================  ======================================
grt-d  no rule, as for signals (``flow-1``)          2,378 after 5 iterations, 1,818 after 10
grt-e  rule 0.064 um wide and apart, M6 region        6,054 after 5, 5,050 after 15
       adjustment 0 over the macros
grt-f  no rule, the same region adjustment            2,568 after 5
grt-i  rule 0.032 um wide, 0.064 um apart, M6         2,557 after 5, with cells reading
       layer adjustment 0                             "capacity:17 usage:406" under five
                                                      trunk nets
=====  ============================================  ======================================

A region adjustment cannot raise a capacity above the layer's, so
``grt-e`` and ``grt-f`` changed nothing over the memories. With the whole
M6 layer at full capacity (``grt-i``) the cells over the memories read 9,
but the router counted each trunk net with a rule at about 80 tracks. The
flow therefore gives M6 its full capacity (``flow/pre_route.tcl``), keeps
the trunk nets on M6 and M7 at global routing without the rule, and gives
the rule to the detailed router (``flow/pre_detail_route.tcl``).

With those settings the ``flow-2`` clock-tree database routed globally with
no overflow after 14 of the 30 overflow iterations (456 cells after 5, 152
after 10, none at the end), in 4 min 3 s after 4 min 55 s of pin access,
with 1,020,601 um of wire on 101,855 nets and 2,348 trunk and 1,013 leaf
clock nets:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              524058        289511           55.24%             0 /  0 /  0
   M3              748971        415136           55.43%             0 /  0 /  0
   M4              581888        276777           47.57%             0 /  0 /  0
   M5              586111        227251           38.77%             0 /  0 /  0
   M6              650698        190884           29.34%             0 /  0 /  0
   M7              423891         58078           13.70%             0 /  0 /  0

The stock repair after global routing then spent 23 minutes in
``repair_design`` (3,829 buffers on 1,334 slew misses, 429 cells resized)
and failed to legalize them (DPL-0036). Global routing now runs without
repair (``SKIP_INCREMENTAL_REPAIR = 1`` in ``flow/route.mk``), and the ECO
stage repairs slew, setup and hold on the extracted wires; the run above
was repeated so, with the same routing result, in 9 min 46 s.

Detailed routing
----------------

The detailed route of the global-route database ran on eight threads with
the trunk rule assigned (``flow/pre_detail_route.tcl``) and a limit of 30
iterations (``flow/route.mk``):

=========  ============  =================  ==========
Iteration  Violations    Run time           Peak memory
=========  ============  =================  ==========
0          59,941        30 min 14 s        14.7 GB
1          21,862        41 min 55 s        16.4 GB
2          about 19,900  stopped at 80%     --
=========  ============  =================  ==========

Iteration 2 was stopped, because the router could not reach its end
within this pass. The violations after iteration 1, by layer:

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    673      0    435      0    118      0     84      0
   EOL                  0    682      0    507      0    595      0    150      0     65      0     12
   Metal Spacing       31    381      0   1024      0    411      0    222      0    979      0    117
   Recheck             10    383      0    291      0     45      0      0      0      0      0      0
   Short                0   1483     94   2592     20   1027     23    203      6    337      1     19
   eolKeepOut           0   2997      0   1574      0   3060      0    800      0    371      0     38

The routed database of this pass comes from a second detailed route of the
same global-route database, on six threads with the iteration limit set to
1 on the command line (``DETAILED_ROUTE_END_ITERATION=1``), which ran
beside the first; its iteration 0 ended with the same 59,941 violations.
The committed limit stays at 30.

ECO, final stage and GDS
------------------------

The ECO stage ran with ``ECO_STEPS`` empty, so it only extracted the routed
wires (``flow/eco_extract.tcl``) and kept the routed database. Read with
that extraction and the flow's SDC, the routed database had setup WNS
-832.2 ps (TNS -40,075 ps) and hold WNS -94.3 ps before any repair. The
repairs of ``flow/eco.tcl`` (slew, setup and hold on the extracted wires,
then an incremental detailed route) were not run in this pass, since the
detailed route took the time they need. The final stage (fill, final
report and ``do-gds``) took 3 min 14 s for the report and 10 s for the GDS
merge; ``6_final.gds`` is 165 MB with the memories as empty cells
(``GDS_ALLOW_EMPTY``). ``final.png`` is the final layout with its filler
cells.

Sign-off
--------

``signoff run signoff/norma_wcb.toml -j 10 --record`` on the final database,
its GDS and the synthesized netlist took 24 minutes and ended
``SIGNOFF FAIL``. Of its fails, sixteen checks failed only on rows of the
old ``signoff/pending`` under which nothing failed any more (gatesim, size,
equiv, structure, crossings, placement, macros, grid, antenna, power,
corners, parasitics, sdc, constrained, exceptions, record); the pending
list now holds only what fails. It wrote ``runs/signoff.csv``. The same
run repeated with that list (``signoff run signoff/norma_wcb.toml -j 10``,
22 minutes) ended ``SIGNOFF OPEN``: 21 checks passed, record among them
(17 figures within 2% of the first run), and rtl, routing, ir, drc, lvs,
slack, clocks and electrical are open; frozen, antenna (the kit has no
antenna rules), rebuilt, levels and faults had nothing to judge. Passed in
both runs:
lock, design, bench (16 of 16), coverage (99.75% of lines, 99.74% of
branches), mutants (29 of 30, 19 of 20 in control logic) and goals. What
fails, with the figures of that run:

============  ======================================================================
Check         Figure
============  ======================================================================
slack         func setup -868.1 ps at SS (454 of 26,279 endpoints, -42.47 ns in all),
              -513.6 ps at TT, -365.9 ps at FF; hold -87.4 ps at SS, -78.0 ps at TT,
              -81.9 ps at FF (1,011 endpoints) in func, the same in shift; shift
              setup +4,713.9 ps at SS
clocks        port register skew 115 ps at SS (limit 47 ps, 676 of 2,284 over),
              clock-pin slew 152.9 ps at TT (57 of 12,755 pins over 45 ps)
electrical    slew over 70 ps on 9,050 pins at SS (worst 707 ps), one capacitance miss
routing       20,650 router violations and shorts
lvs           730 shorts
drc           750 markers in 19 rules beyond the stock blocks' markers
ir            3.36% on VDD and 3.12% on VSS at u_combine/u_line_data3 (limit 2%)
rtl           1,567 of 12,665 registers and 64 macro inputs not matched, 24 differ
============  ======================================================================

Other figures of the run: 100,851 placed cells of 13,652.6 um2, 69.02%
utilization, 854,627 um of signal wire with 1,181,804 vias, 97.3 mW on the
workload (51.4 mW of it in the memories, an estimate on their typical
views), 69,732 synthesized cells. Gate-level simulation passed all 24 runs
on the synthesized and the final netlist.

The worst setup path is the pass-through input of ``flow-2``'s clock tree,
whose nine hold buffers were legalized far apart; the worst hold path ends
on the scan input of ``u_ingress/skid_q[0][25]``. The slew misses are on
wires that no repair has seen since global routing, and the routing,
``lvs`` and ``drc`` misses come from the detailed route stopped after two
iterations; the deck's first markers of each rule lie in the channel west
of the line-memory column (x 35 to 48 um, y 57 to 62 um). Where all of
them lie was not counted. The ``rtl`` misses are registers that
synthesis merged or encoded anew: ``pair[2]`` of each engine is one
flip-flop with ``constant_odd[3]``, and ``s1_table_reason_q`` has bits 1 to
4 in the netlist for the RTL's three. Their cause in the proof was not
worked out further in this pass.

Project checks
--------------

Run on ``final.odb``, ``6_final.spef`` and ``6_final.v`` of ``flow-2``:

=======================  ======  =================================================================
Target                   Result  Figure
=======================  ======  =================================================================
check-vt-mix             pass    SLVT 15.93% of 100,851 instances (16,067), LVT 84,784
check-outline            pass    197.478 x 123.390 um, 1.6004:1; 68.53% of the core, 69.10% of the rows
check-aging-derate       pass    late cell derate 1.10 at SS in func (239 arcs) and shift (221)
check-clock-slew         fail    worst 168.4 ps at SS (func and shift) at ``clkbuf_balance_767/A``,
                                 254 of 20,309 tree pins over 45 ps; 161.0 ps at FF
clock-wire-report        fail    3,113 um of trunk wire off M6 and M7 outside pin access on 996 of
                                 2,343 trunk nets; 80% of the trunk wire is on M6 and M7
four-state               fail    the synthesized netlist passes; on the final netlist scan_out of
                                 13 of 16 chains is unknown after reset, since those chains end on
                                 flip-flops without reset
scan-shift               fail    the 16 chains trace as ``scan_chains.json`` says, and the flush and
                                 contents tests pass; eight bits, each a ``u_ingress/skid_q[1]``
                                 flip-flop outside the key-derived segments, differ between the two
                                 keys after the same traffic (27 min 27 s on one thread)
=======================  ======  =================================================================

Open items
----------

- Run the detailed route to its end (the committed limit of 30 iterations),
  or relieve the channel west of the line-memory column first.
- Run the ECO's repairs: slew on the routed wires, then setup and hold.
- Settle the balance pads: they did not converge, and the tree's port
  registers are 115 ps from the mean at SS.
- End each chain on a flip-flop with a reset, or hold scan_out low outside
  shift, so that the four-state run on the final netlist is clean.
- Find why eight ``u_ingress/skid_q[1]`` bits differ between the keys in the
  shift simulation.
- Work out the ``rtl`` mismatch of the merged and encoded registers; the
  sign-off command's notes suggest keeping the flip-flops' names through
  synthesis.
