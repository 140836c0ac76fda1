Seventh pass: trunk clones near their drivers and an ECO in two rounds
======================================================================

Run ``flow-7`` takes the frozen RTL from synthesis to sign-off in
``build/norma_wcb`` on eight threads, by ``make signoff RECORD=1`` on a
clean checkout. It carries three changes from ``flow-6``, each at the cause
that ``flow-6`` or a trial showed:

- the tree step places a trunk net's clone near its driver, at least 5 um
  from it towards its loads and further while another trunk cell stands
  within 2 um, and leaves the port buffers and trunk repeaters to their
  own sizing (design review findings 40 and 44);
- the ECO stage runs in two rounds (``ECO_ROUNDS = full guides``): the
  first repairs on the route stage's extraction and routes the block
  again from a fresh global route, as in ``flow-6``; the second repairs on
  the first round's extraction, routes the nets that it touched globally,
  and routes the whole block in detail from the kept guides (finding 42);
- the ECO repairs slew 15% below the limit, and removes the fillers before
  it reads the parasitics (finding 43).

The run was started three times in the same folder, and the stamps of the
stages whose inputs had not changed let each start resume:

- at commit 328199d (``flow-7a``), with trunk clones one row above their
  drivers; it was stopped in the tenth iteration of its detailed route,
  which had stalled (below);
- at commit 02811f4, with each trunk clone 5 um from its driver; it was
  stopped in global routing, once the tree-step database showed clones of
  clones beside their first clones;
- at commit ae10365 (``flow-7``), which resumed at the tree step, with the
  ECO changes of commit a6105c4 committed while it routed (the ECO stage
  reads ``flow/eco.tcl`` when it starts).


Synthesis to placement
----------------------

Synthesis, floorplan and placement repeat ``flow-6`` exactly: the same
netlist, 12,607 scan flip-flops, and the same placement repairs (14,207,
9,613 and 3,096 buffers). Synthesis to the end of global placement took
about 9 minutes.

Stopped run ``flow-7a``: clones one row above their drivers
------------------------------------------------------------

``make signoff RECORD=1`` first ran at commit 328199d, with the tree step
of trial ``tree-6b`` (``runs/flow-6.rst``), in which a trunk clone stands
one row above its driver. Its tree step gave the figures of ``tree-6b``
(5,166 design-repair buffers, 6,441 hold buffers); all 95 clones had
another tree buffer within 3 um, most of them 0.27 or 0.54 um away. Global
routing had no overflow (926,158 um), and the detailed route stalled:

=========  ==================  ==================
Iteration  ``flow-6``          ``flow-7a``
=========  ==================  ==================
0          27,921              28,595
1          4,589               4,708
2          3,310               3,874
3          97                  387
4          28                  271
5          27                  248
6          27                  242
7          2                   239
8          2                   215
9          0                   215
=========  ==================  ==================

Of the 242 violations after iteration 6, 127 were M6 spacing and 51 M6
shorts, with 15 cut-spacing violations on V5, where ``flow-6`` had 11 M6
spacing violations in its tail. The route was stopped in iteration 10,
before it wrote its markers, so their places were not read. The clones are
the only change from ``flow-6`` before the route, and two trunk-rule via
stacks 0.27 um apart is the cause that they offer; it was not confirmed on
the markers.

The first fix, a clone 5 um from its driver towards its loads, was read on
the tree-step database and not routed: 57 pairs of upper-tree cells stood
within 1.5 um of each other, clones of clones beside their first clones
(20 pairs on ``flow-6``). With the further step the tree step of
``flow-7`` has 42 such pairs.

Tree step
---------

The tree step took 9 min 6 s:

.. code-block:: text

   post_cts: 66 leaf regions, 1210 copies of 132 clock gates (0 unused), 7 leaf buffers added, 479 removed, 25 dummy loads removed
   post_cts: slew round 7 changed 12 tree cells
   post_cts: core_clk sinks behind a buffer, 2115, arrival 261.9 to 297.3 ps, mean 279.4 ps
   post_cts: core_clk sinks behind a gate, 10279, arrival 266.2 to 308.3 ps, mean 287.9 ps
   [INFO RSZ-0038] Inserted 5208 buffers in 2331 nets.
   [INFO RSZ-0032] Inserted 6557 hold buffers.

Read after the step with placement parasitics and the sign-off SDC
in an OpenROAD session for each corner (estimates, on the typical-only
memory views; misses counted by ``report_check_types -violators``):

==============================  ==============  ==============
After the tree step             ``flow-6``      ``flow-7``
==============================  ==============  ==============
func setup WNS at SS            -8.0 ps         -4.3 ps (TNS -8.5 ps)
func hold WNS at SS             +10.4 ps        +18.2 ps
func setup, hold WNS at FF      +30.0, +10.2    +30.2, +11.0
Slew and capacitance misses SS  46              26
Slew and capacitance misses FF  15              14
Hold buffers                    6,367           6,557
==============================  ==============  ==============

The slew rounds of the tree step still changed 12 cells in their last
round (round 7).

Routing
-------

Global routing with the calibrated capacities had no overflow, with
922,941 um of wire (926,158 um in ``flow-7a``, 925,671 um in ``flow-6``).
The detailed route, started at 09:31, fell more slowly than ``flow-6``'s
and has stayed on M6:

=========  ==================  ==================  ==================
Iteration  ``flow-6``          ``flow-7a``         ``flow-7``
=========  ==================  ==================  ==================
0          27,921              28,595              28,441
1          4,589               4,708               4,548
2          3,310               3,874               3,726
3          97                  387                 287
4          28                  271                 171
5          27                  248                 162
6          27                  242                 161
7          2                   239                 156
8          2                   215                 146
9          0                   215                 144
10                             stopped             119
11                                                 88
12                                                 87
13                                                 87
14                                                 34
15                                                 34
16                                                 25
17                                                 29
18                                                 25
19                                                 25
=========  ==================  ==================  ==================

After iteration 11, all 88 violations were on M5 to M7: 36 M6 spacing,
23 M6 shorts and 18 M6 end-of-line keep-outs, with 3 V5 cut-spacing
violations. So the clones 5 um and more from their drivers did not give
back ``flow-6``'s route.

The run was stopped after 20 iterations with 25 violations, before the
route ended. It wrote no routed database, so a later ``make signoff``
redoes the route from the global route, whose stamp stands.

Trial ``drt-7d``: the trunk rule off the clone nets
---------------------------------------------------

To test whether the trunk rule on nets driven by clones causes the stall,
trial ``drt-7d`` ran the detailed route of ``flow-7`` again from its
global-route database, on six threads and to iteration 5, with the trunk
rule taken off the 101 nets that a clone drives (a run-time copy of
``flow/pre_detail_route.tcl``; 1,063 trunk nets, 962 of them with the
rule):

=========  ==================  ==================  ==================
Iteration  ``flow-6``          ``flow-7``          ``drt-7d``
=========  ==================  ==================  ==================
0          27,921              28,441              27,267
1          4,589               4,548               4,309
2          3,310               3,726               3,436
3          97                  287                 172
=========  ==================  ==================  ==================

The trial was stopped in iteration 4. After iteration 3 it had 76
violations on M6 (45 spacing, 21 shorts, 10 end-of-line keep-outs),
against 164 in ``flow-7`` and 17 in ``flow-6``. The rule on the clone nets accounts for about half of the M6
violations; the rest do not come from it, so the clones' place or their
other nets matter too.


ECO trials on the repaired database of ``flow-6``
-------------------------------------------------

Two trials ran a second ECO round on a copy of ``flow-6``'s ECO output and
its extraction, on four and six threads, with the fillers removed before
the parasitics were read. Both made the same repairs: 161 slew misses
found, 137 buffers inserted and 17 cells resized by ``repair_design``,
setup in functional mode from -24.6 ps to +1.1 ps at SS, and 541 hold
buffers for FF hold from -7.0 ps to +10.0 ps (745 new cells, 40 resized,
1,569 nets to route again).

- ``eco-6d`` (``ECO_ROUTE=incremental``) routed the 1,443 touched nets
  globally and only those in detail. The detailed route read 6,383
  violations after iteration 0 and 2,739 after iteration 1, about 2,000 of
  them M6 spacing that did not fall, and then stopped with DRT-1231 on two
  pins of nets that it had not touched. It was stopped in its retry.
- ``eco-6e`` (``ECO_ROUTE=guides``) routed the touched nets globally, kept
  every net's guides, removed every wire and routed the block in detail:
  29,115 violations after iteration 0, 4,885 after iteration 1 and 0 at
  the end. Timed in OpenSTA on its extraction with the func SDC (one
  session a corner): setup -3.4 ps at SS (one endpoint) and +29.7 ps at FF,
  hold +17.3 ps at SS and +10.5 ps at FF, 173 slew misses at SS and 5 at
  FF. Sign-off had read -20.6 ps, -0.6 ps and 468 slew misses on the
  database before the round.

Comparing the signal pins of ``eco-6e`` before and after its route, the
ratio of each pin's slew after to before (pins over 50 ps before, 26,806
of them) had a median of 0.998, a 90th percentile of 1.038 and a 99th of
1.096. Of the 150 signal pins over 70 ps after the route, 111 had been
repaired to between 63 and 70 ps, 33 were over 70 ps before it as well,
and 6 were between 56 and 63 ps. The ECO stage therefore repairs slew 15%
below the limit. The 33 pins that repair did not fix are inputs of long-wire
repeaters and enables of clock-gate copies.

Sign-off of trial ``eco-6e``
----------------------------

The database of ``eco-6e`` went through the final stage (``do-finish
do-gds``, four threads) in a copy of ``flow-6``'s folder, and ``signoff
run signoff/norma_wcb.toml -D flow=eco6e --out build/signoff/eco6e -j 6``
ran on it, not recorded. It carries ``flow-6``'s tree, with its fault on
the ``core_clk`` port net, and its repairs were made without the 15% slew
margin:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 305 s
           fail slew/func/SS: 173 pins over; worst clkbuf_clone_119/A 0.1813 ns (at most 0.07), clkbuf_port_core_clk/A 0.1354 ns (at most 0.07)
           fail slew/func/TT: 9 pins over; worst clkbuf_clone_119/A 0.1473 ns (at most 0.07), clkbuf_port_core_clk/A 0.08495 ns (at most 0.07)
           fail slew/func/FF: 5 pins over; worst clkbuf_clone_119/A 0.1333 ns (at most 0.07), u_combine/_25539__copy_9/SE 0.07384 ns (at most 0.07)
   OPEN  slack        35 of 36 items passed, 310 s
           fail setup/func/SS: -0.003367 ns (at least 0), u_combine/gen_key_select[1].select_q$_DFF_P_/QN to u_combine/s1_hit_q[16]$_DFFE_PN_/D; 1 of 27567 endpoints miss, by 0.003367 ns in all
   SIGNOFF OPEN norma_wcb (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

======  ======  ==========================================  ==========================================
Mode    Corner  Setup WNS (register, output)                Hold WNS (register, output)
======  ======  ==========================================  ==========================================
func    SS      -3.4 ps (1 endpoint), +0.9 ps               +18.7 ps, +42.5 ps
func    TT      +143.8 ps, +20.6 ps                         +17.8 ps, +29.7 ps
func    FF      +193.2 ps, +29.7 ps                         +6.0 ps, +22.5 ps
shift   SS      +4,702.9 ps, +4,822.3 ps                    +18.7 ps, +42.5 ps
shift   TT      +4,805.2 ps, +4,872.8 ps                    +17.8 ps, +29.7 ps
shift   FF      +4,847.9 ps, +4,897.0 ps                    +6.0 ps, +22.5 ps
======  ======  ==========================================  ==========================================

Routing, drc, lvs, ir, clocks and the rest pass. Port-register skew is
41.9 ps at SS, 35.3 ps at TT and 31.9 ps at FF, and clock-pin slew 44.0 ps
at TT. Against ``flow-6``, the second round took setup at SS from -20.6 to
-3.4 ps (15 endpoints to one), FF hold from -0.6 to +6.0 ps, and slew
misses from 468 to 173 at SS, 76 to 9 at TT and 62 to 5 at FF. Every
slack here rests on the typical-only memory views, so the slacks through
the memories are estimates.

Trial ``tree-7c``: clones at their loads' centre, port buffers left alone
-------------------------------------------------------------------------

Trial ``tree-7c`` ran the tree step on the placement of ``flow-7`` with
every clone at the centre of the loads that it takes, as in ``flow-6``, but
with the port buffers and trunk repeaters left alone (four threads, a
run-time copy of ``flow/post_cts.tcl``). The slew repair then stops at the
trunk repeater: ``post_cts: slew over its target below
clkbuf_trunk_core_clk_1 85.2`` (ps, placement estimate), so the
net above the clones would miss the 45 ps clock limit. It was not routed.
It added 5,230 design-repair buffers and 5,972 hold buffers, with
``core_clk`` sinks arriving from 262.2 to 307.7 ps.


Sign-off
--------

``flow-7`` had not reached the ECO stage when this record was written, so
it has no sign-off figures; the run of record is still ``flow-6``
(``runs/flow-6.rst``), and ``runs/signoff.csv`` has no ``flow-7`` row.


What failed or went unchecked
-----------------------------

- ``flow-7`` has neither an ECO stage nor a sign-off yet; its detailed
  route was stopped with 25 violations after iteration 19.
- No full run has gone through the two-round ECO. The second round was
  judged on ``flow-6``'s repaired database only (``eco-6e``), without the
  15% slew margin, and its sign-off was not recorded.
- The places of the M6 violations in ``flow-7a`` were not read, since its
  route wrote no markers before it was stopped. Those of ``flow-7``,
  written after iterations 5, 10 and 15, were read after this record was
  first written: they stand over ``u_owner/u_table_way0`` beside a column
  of stacked clock cells (design review finding 45, ``runs/flow-8.rst``).
- ``tree-7c`` was judged by its tree-step log only, with placement
  parasitics; it was not timed or routed.
- The 5 um clone spacing of commit 02811f4 was judged on its tree-step
  database only (pair count), and its global route was stopped.
- The trials shared the machine with ``flow-7``, so their times are not
  their times alone.
- Every slack in this record rests on the typical-only memory views, so
  the slacks through the memories are estimates.
