Sixth pass: buffered gate-copy enables, slew targets by span and an ECO routed again in full
=============================================================================================

Run ``flow-6`` takes the frozen RTL from synthesis to sign-off in
``build/norma_wcb`` on eight threads, by one ``make signoff RECORD=1``
started on a clean checkout at commit 2c5bfb8. Its ECO stage read
``flow/eco.tcl`` of commit 58c585a, which was committed while the run was
in detailed routing and changes no input of an earlier stage, so every
stage's stamp matches commit 58c585a. It carries three changes from
``flow-5``, each at the cause that ``flow-5`` showed:

- the tree step buffers the enable and test-enable nets of the clock-gate
  copies (a design repair after the tree is held in place), whose
  unbuffered nets gave ``flow-5``'s 7,424 slew misses and its worst setup
  path;
- each tree cell is sized against a slew target that falls with the span
  of its net, since long clock nets routed up to 2.37 times slower than
  the placement estimate;
- the ECO stage routes the repaired block again from a fresh global route,
  where ``flow-5``'s incremental route did not converge.

The flow's SDC also times the ``scan_out`` ports at ten functional cycles,
as it already timed the test inputs, since each port is an AND of its
chain's end with ``scan_enable`` and is constant in functional mode.

Synthesis to placement
----------------------

Synthesis, floorplan and placement repeat ``flow-5`` exactly: the same
netlist, 12,607 scan flip-flops, and the same placement repairs (14,207,
9,613 and 3,096 buffers). Synthesis to the end of global routing took
44 minutes.

Tree step
---------

Trial ``tree-6`` ran the new tree step on the placed database of
``flow-5`` on four threads, before the ``scan_out`` change to the flow's
SDC, and the tree step of ``flow-6`` gave the same figures but for two hold
buffers (6,365 in the trial). The tree step took 15 min 38 s (9 min 6 s in ``flow-5``):

.. code-block:: text

   post_cts: 66 leaf regions, 1210 copies of 132 clock gates (0 unused), 7 leaf buffers added, 479 removed, 25 dummy loads removed
   post_cts: slew round 0 changed 282 tree cells
   post_cts: core_clk sinks behind a gate, 10279, arrival 268.2 to 307.7 ps, mean 293.2 ps
   post_cts: core_clk pass 3 target 307.5 ps, latest path 299.7 ps below the port buffer, 18 pads, 18 delay cells added, 0 removed
   repair_design -verbose -cap_margin 10 -slew_margin 15
   [INFO RSZ-0034] Found 2558 slew violations.
   [INFO RSZ-0038] Inserted 5211 buffers in 2335 nets.
   [INFO RSZ-0032] Inserted 6367 hold buffers.

Read after the step with placement parasitics and the sign-off SDC
in an OpenROAD session for each corner (estimates, on the typical-only
memory views; misses counted by ``report_check_types -violators``):

==============================  ==============  ==============
After the tree step             ``flow-5``      ``flow-6``
==============================  ==============  ==============
func setup WNS at SS            +1.4 ps         -8.0 ps (TNS -24.4 ps)
func hold WNS at SS             +21.0 ps        +10.4 ps
func setup, hold WNS at FF      +30.2, +11.0    +30.0, +10.2
Slew and capacitance misses SS  3,976           46
Slew and capacitance misses FF  2,813           15
Hold buffers                    6,549           6,367
==============================  ==============  ==============

The six setup misses are enables of clock-gate copies of the combine
groups and the egress entries. The flow's setup repair had closed them
(+1.1 ps at its end); they open in the hold repair and the legalization
that follow it, which moved cells up to 18.4 um. The ECO stage repairs them on the routed
wires.

The tree step also cloned its way up the trunk. With the lower targets of
long nets, a BUFx24_ASAP7_75t_L over its target was split and its clone
placed at the centre of the loads that it took, which lengthened the net
above it, whose driver was then split in turn. Read on the tree-step
database of ``flow-6``, the chain reached the port: ``clkbuf_port_core_clk``
is a BUFx24_ASAP7_75t_L with a clone, ``clkbuf_clone_119``, 160 um east
of the ``core_clk`` port on the port's own net, and 120 clones of
BUFx24_ASAP7_75t_L stand above the leaf drivers. On the routed database before
the ECO, ``make check-clock-slew``'s script (func, SS) reads 183.2 ps at
``clkbuf_clone_119/A`` and 136.3 ps at the port, with 5 of 18,087 tree
pins over 45 ps; the clock wire report reads 1,127.6 um of trunk wire off
M6 and M7 on 428 of 1,125 trunk nets. After release 1.0,
``flow/post_cts.tcl`` places a trunk net's clone beside its driver and
leaves the port buffers and trunk repeaters to their own sizing (trial
``tree-6b``, below); ``flow-6`` was not rebuilt with it.

Routing
-------

Global routing with the calibrated capacities converged with no overflow
after 6 extra iterations, with 925,671 um of wire (916,619 um in
``flow-5``). The detailed route ended with no violation after 10
iterations, in 1 h 34 min; it shared the machine with the ECO trials below
for most of that time:

=========  ==================  ==================
Iteration  ``flow-5``          ``flow-6``
=========  ==================  ==================
0          27,374              27,921
1          4,128               4,589
2          3,050               3,310
3          88                  97
4          25                  28
5          25                  27
6          0                   27
7                              2
8                              2
9                              0
=========  ==================  ==================

ECO trials on the route of ``flow-5``
-------------------------------------

Two trials ran the ECO stage on a copy of ``flow-5``'s routed database
(4,247 new cells and 316 resized, 7,522 nets touched, as in
``flow-5``), each with every wire removed before the detailed route:

- ``eco-6a`` kept the guides of the incremental global route, which runs
  without a capacity limit. The detailed route fell from 39,573 violations
  after iteration 0 to 8,329 after iteration 1 and 6,503 at 90% of
  iteration 2, against 27,374, 4,128 and 3,050 in the route stage; it was
  stopped there.
- ``eco-6b`` routed the repaired block globally again from scratch, with
  the route stage's capacities and clock layers (0 overflow, 928,730 um).
  Its detailed route had 24,561 violations after iteration 0, in line with
  the route stage. It was stopped in iteration 1 to free the threads for
  ``flow-6``.

The ECO stage of ``flow-6`` is ``eco-6b``'s (commit 58c585a).

ECO stage
---------

The stage read the extraction of the routed database into both corners,
held the clock nets, and repaired slew and capacitance with the test pins
free, setup in functional mode (``test_mode`` and ``scan_enable`` held low,
as sign-off reads it) to a 5 ps margin, and hold with the test pins free:

.. code-block:: text

   eco: before repair          slow setup WNS   -67.2 ps TNS   -1269.4 ps, hold WNS     9.2 ps TNS       0.0 ps,  1268 slew and   0 capacitance misses
   eco: before repair          fast setup WNS    28.4 ps TNS       0.0 ps, hold WNS   -12.5 ps TNS    -218.6 ps,   206 slew and   0 capacitance misses
   eco: after repair_design    slow setup WNS   -68.0 ps TNS   -1742.1 ps, hold WNS     9.2 ps TNS       0.0 ps,    23 slew and   0 capacitance misses
   eco: after setup repair, func slow setup WNS     1.3 ps TNS       0.0 ps, hold WNS     9.2 ps TNS       0.0 ps,    23 slew and   0 capacitance misses
   eco: after hold repair      slow setup WNS   -29.1 ps TNS    -110.5 ps, hold WNS    23.5 ps TNS       0.0 ps,    23 slew and   0 capacitance misses
   eco: after hold repair      fast setup WNS    28.4 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     8 slew and   0 capacitance misses
   eco: 910 instances new (0 delay cells), 87 resized, 0 moved, 2034 nets to route again, 0 of them clock nets

Before repair, the routed wires give 1,268 slew misses at SS, against 7,424
on ``flow-5``. The setup figures after the hold repair are read with the
test pins free again; in functional mode setup ended at +1.3 ps, short of
the 5 ps margin. The global route of the repaired block had no overflow
(929,372 um).

The detailed route of the repaired block ended with no violation after 9
iterations (24,746, 3,978, 3,095, 84, 25, 24, 24, 8, 0) in 27 min 41 s, and
the whole ECO stage took about 45 minutes. Extracted again, the new wires
read differently from the ones that the repairs were made on:

.. code-block:: text

   eco: 0 violations left by the detailed route (iteration 30)
   eco: after repair           slow setup WNS   -26.5 ps TNS    -706.4 ps, hold WNS    17.2 ps TNS       0.0 ps,   468 slew and   0 capacitance misses
   eco: after repair           fast setup WNS    28.3 ps TNS       0.0 ps, hold WNS    -7.0 ps TNS     -54.7 ps,    62 slew and   0 capacitance misses

A full route draws every net anew, so the repairs, sized on the old
wires, meet new ones: 468 slew misses at SS against the 23 that the
repairs left, and FF hold at -7.0 ps against +10.0 ps. A second, small
round on the new wires, routed incrementally, is the next change to the
stage. Trial ``eco-6c`` ran the stage again on a copy of ``flow-6``'s
repaired database and its extraction with ``ECO_ROUTE=incremental``. It
stopped at once in ``repair_design`` with ``[ERROR EST-0104] inconsistent
parasitics state``, after ``global_route -start_incremental`` on a database
whose guides came from the ECO's own global route; the same sequence had
run on the route stage's database of ``flow-5``. It stopped the same way
three times: with the SPEF that the ECO stage wrote, with a fresh
extraction by ``flow/eco_extract.tcl``, and with the incremental start
moved ahead of the parasitics. The cause was not found, so no second round
exists.

Sign-off
--------

``signoff run signoff/norma_wcb.toml -D flow=norma_wcb -j 8 --record``,
called by ``make signoff RECORD=1``, gives **SIGNOFF OPEN**: 26 checks
pass and slack and electrical are open in ``signoff/pending``. Routing (0
violations, 0 shorts, 0 of 101,563 nets open), drc (258 rules, no marker),
lvs, ir, clocks, equiv, rtl, gatesim and the port-buffer item pass.

======  ======  ===========================================  ===========================================
Mode    Corner  Setup WNS (register, output)                 Hold WNS (register, output)
======  ======  ===========================================  ===========================================
func    SS      -20.6 ps (15 endpoints, -200.2 ps), +1.1 ps  +13.3 ps, +42.3 ps
func    TT      +144.5 ps, +20.8 ps                          +13.2 ps, +27.8 ps
func    FF      +199.5 ps, +29.8 ps                          -0.6 ps (1 endpoint), +13.3 ps
shift   SS      +4,742.3 ps, +4,822.2 ps                     +13.3 ps, +42.3 ps
shift   TT      +4,819.8 ps, +4,872.6 ps                     +13.2 ps, +27.8 ps
shift   FF      +4,851.4 ps, +4,896.7 ps                     -0.6 ps (1 endpoint), +13.3 ps
======  ======  ===========================================  ===========================================

- The setup misses at SS run from ``core_reset_n$_DFF_P_`` to the enables
  of the clock-gate copies of the combine groups (worst
  ``u_combine/gen_group[1].u_clock_gate/u_icg_copy_29/ENA``).
- The hold miss at FF is ``u_owner/s1_addr_q[13]`` into an address pin of
  ``u_owner/u_table_way0``, on the typical-only memory view, so it is an
  estimate.
- Electrical: 468 slew misses at SS, 76 at TT and 62 at FF, against 7,424,
  3,599 and 3,255 on ``flow-5``. The worst are the ``core_clk`` port net,
  228.1 ps at ``clkbuf_clone_119/A`` and 169.8 ps at
  ``clkbuf_port_core_clk/A`` (finding 40 of ``doc/design_review.rst``).
  No capacitance limit is missed.
- Clocks: port-register skew 43.6 ps at SS, 40.1 ps at TT and 37.3 ps at
  FF (limit 47.15 ps), and 44.7 ps of clock-pin slew at TT (limit 45).
  Both are closer to their limits than on ``flow-5`` (36.9 ps and
  35.2 ps).
- IR drop 1.46% (10.2 mV) on VSS and 1.15% on VDD; power 96.3 mW on the
  workload (macros 51.3 mW); utilization 69.56%.

``signoff run ... --release`` on the same database is recorded in
``runs/release-1.0.rst``.

The project's own checks
------------------------

``make signoff`` ran them beside the sign-off run:

==================  ======  ==========================================================================
Check               Result  Figure
==================  ======  ==========================================================================
Vt mix              PASS    SLVT 16.75% of 100,195 instances (limit 28%)
Outline             PASS    197.478 x 123.390 um, 1.6004:1, utilization 69.07%
Aging derate        PASS    late cell derate 1.10 on every arc at SS, func and shift
Four-state          PASS    synthesized and final netlists
Scan shift          PASS    every chain shifts on the final netlist; 720 of 1,472 key-derived
                            flip-flops differ between two keys (1,541 s)
Clock slew          FAIL    228.1 ps at ``clkbuf_clone_119/A`` (func and shift, SS); 20 of 18,087
                            tree pins over 45 ps at SS, 4 at TT and FF
Clock wire layers   FAIL    1,025.1 um of trunk wire off M6 and M7 on 404 of 1,125 trunk nets
==================  ======  ==========================================================================

Cells by class
--------------

``make cell-classes`` on the final layout. The tree class now holds the
5,211 buffers of the tree step's design repair besides the tree itself:

==================  ========================  ========================
Class               ``flow-5``                ``flow-6``
==================  ========================  ========================
Synthesized         65,440, 10,329.3 um2      65,440, 10,336.3 um2
Scan                46, 4.1 um2               46, 4.5 um2
Placement repair    19,687, 1,789.2 um2       19,677, 1,795.4 um2
Tree                2,722, 605.5 um2          7,755, 1,095.2 um2
Hold                6,549, 481.2 um2          6,367, 469.1 um2
ECO                 0                         910, 80.2 um2
Total               94,444, 13,209.2 um2      100,195, 13,780.7 um2
==================  ========================  ========================

Trial ``tree-6b``: trunk clones beside their drivers
----------------------------------------------------

Trial ``tree-6b`` ran the tree step with trunk clones beside their
drivers and the port buffers and trunk repeaters left alone (the
``flow/post_cts.tcl`` that follows release 1.0) on the placed database of
``flow-5``, which is the placement of ``flow-6``, on four threads. The upper tree keeps its H-tree: the port buffer and the
trunk repeater stay BUFx12f_ASAP7_75t_L, the root and first level
BUFx16f_ASAP7_75t_L, and the clones of the second level stand beside
their drivers; 95 clones of BUFx24_ASAP7_75t_L stand above the leaf
drivers (120 in ``flow-6``). The slew rounds end with no change in round 6,
where those of ``flow-6`` still changed a cell in round 7.

================================  ==============  =================
After the tree step (estimates)   ``flow-6``      ``tree-6b``
================================  ==============  =================
``core_clk`` sink arrival         262.2 to 307.7  264.2 to 302.9 ps
Balance pad cells                 757             713
Design-repair buffers             5,211           5,166
Hold buffers                      6,367           6,441
func setup WNS, TNS at SS         -8.0, -24.4 ps  -5.9, -61.6 ps
func hold WNS at SS               +10.4 ps        +23.6 ps
func setup, hold WNS at FF        +30.0, +10.2    +30.2, +11.1
Slew and capacitance misses SS    46              35
Slew and capacitance misses FF    15              14
================================  ==============  =================

The setup misses of ``tree-6b`` are pass-through stage registers. The
trial was not routed, so its routed clock slew is not known; it is the tree
step of the next full run.

What failed or went unchecked
-----------------------------

- Slack and electrical stay open (``signoff/pending``): the ECO's full
  route moved the wires after its repairs, and the tree step's cascade of
  trunk clones put the ``core_clk`` port net at 228.1 ps.
- The project's clock slew and clock wire checks fail.
- No second ECO round ran; trial ``eco-6c`` stopped with EST-0104.
- Trial ``tree-6b`` was judged at the tree step only, with placement
  parasitics; its routed clock slew is not known.
- Trials ``eco-6a`` and ``eco-6b`` were stopped before their detailed
  routes ended, so only their first iterations are known.
- The tree-step figures above were read in OpenROAD sessions of their own,
  not by sign-off, and rest on the typical-only memory views.
- The detailed route of ``flow-6`` shared the machine with those trials, so
  its 1 h 34 min is not its time alone.
