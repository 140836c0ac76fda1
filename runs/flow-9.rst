Ninth pass: the second ECO round's global route
===============================================

Run ``flow-9`` resumed ``flow-8``'s folder (``build/norma_wcb``) at the ECO
stage, by ``make signoff RECORD=1`` on eight threads at commit 5a8cb50, and
was stopped after its ECO stage, before the final stage, once the ECO's
own report showed that it had lost the setup it was meant to gain. It is
not recorded. Its synthesis, floorplan, placement, tree step and route are
``flow-8``'s. The trials named below ran from scripts in the uncommitted ``build/``
folder, which are not part of the project; their commands and figures are
given here. It carries two changes to ``flow/eco.tcl``:

- the second round (``ECO_ROUTE=guides``) routes its changed nets in an
  incremental global route within the capacity that the kept nets leave,
  instead of without a capacity limit (``-infinite_cap``);
- setup is repaired to 15 ps instead of 5 ps in both rounds.

Cause: the second round's global route
--------------------------------------

``flow-8``'s last 8 detailed-route violations (design review finding 46)
were M6 spacing violations between signal nets of ``u_csr`` and
``u_owner`` and the VSS landings of the memory grid's via stacks (0.51 um
wide) at x = 21.7 and 34.7 um, y 81 to 88 um, over ``u_table_way1``. The
route stayed at 8 from iteration 16 to its limit of 30.

That round's incremental global route ran with ``-infinite_cap``. Its
congestion report counted the demand of the 2,007 rerouted nets only,
against a capacity of about 1.2e9 tracks, so the changed nets took their
shortest paths whatever the kept nets filled.

A session that loads ``flow-8``'s first-round database and runs an empty
incremental global route (``build/lead7/grt_inc_test.tcl``, not kept)
printed ``have_routes 1`` and a total wire length of 933,548 um. That is
the global route of all 103,822 nets, loaded from the database's guides.
The resources it reported are the capacity left after those routes (M6
386,978 against 651,479 in the first round's own global route). So the
incremental router knows what the kept nets fill, and with the limit it
routes the changed nets around it.

Trial ``eco-9a``: the second round with the limit
-------------------------------------------------

``eco-9a`` is the second round of 5a8cb50 on a copy of ``flow-8``'s
first-round database (``5_4_eco_1.odb``, its extraction), on six threads:

.. code-block:: text

   eco: after setup repair, func slow setup WNS     0.7 ps TNS       0.0 ps, ...
   eco: 1041 instances new (0 delay cells), 125 resized, 0 moved, 2244 nets to route again, 0 of them clock nets
   [INFO GRT-0009] rerouting 2030 nets.
   [INFO GRT-0018] Total wirelength: 29979 um
   eco: 0 violations left by the detailed route (iteration 30)
   eco: after repair, func     slow setup WNS   -56.2 ps TNS    -582.0 ps, hold WNS    25.3 ps TNS       0.0 ps,    95 slew and   0 capacitance misses
   eco: after repair, func     fast setup WNS    28.3 ps TNS       0.0 ps, hold WNS     5.0 ps TNS       0.0 ps,    13 slew and   0 capacitance misses

The detailed route ran 28,883, 4,804, 3,831, 120, 5, 2, 2 and 0 violations.
So the limit cleared the violations over the table memory, but its route
did not hold the timing:

=============================  =======================  ====================
Second round on the same DB    ``flow-8`` (no limit)    ``eco-9a`` (limit)
=============================  =======================  ====================
New cells, rerouted nets       1,040, 2,007             1,041, 2,030
Global wire of those nets      24,418 um                29,979 um
Detailed-route violations      8                        0
Func setup at SS after route   -10.9 ps (sign-off)      -56.2 ps (ECO)
Slew misses at SS after route  52 (sign-off)            95 (ECO)
=============================  =======================  ====================

The changed nets' global wire is 23% longer with the limit. OpenSTA on
``eco-9a``'s extraction with the func SDC (``build/lead4/sta_spef.tcl``)
gives -56.2 ps at ``u_combine/s1_hit_q[7]``. On that path the new buffer
``u_combine/wire66103`` (BUFx4f) drives 18.4 fF, with 99.7 ps of slew and
29.7 ps of wire delay at the next buffer. The third worst group,
``u_passthrough/out_ctrl[11..15]`` at -25.5 ps, comes from ``core_rst_n``
through ``wire64957`` (BUFx12f, 23.6 fF, 99.0 ps and 32.7 ps). The ECO's
repairs estimate a changed net from its placement (``estimate_parasitics
-placement``), so a long way round is a delay that the repair never saw.

Trial ``eco-9r``: how far setup repair gets
-------------------------------------------

``eco-9r`` ran only the repairs of the second round on the same database
(``build/lead7/rep_test.tcl``, one thread), with a 15 ps margin, and
counted func endpoints at SS below each slack:

=====================  ====  ====  =====  =====  =====  =====
Endpoints below        0 ps  5 ps  10 ps  15 ps  20 ps  30 ps
=====================  ====  ====  =====  =====  =====  =====
Before setup repair    52    73    84     94     116    148
After setup repair     0     1     1      1      12     62
=====================  ====  ====  =====  =====  =====  =====

The one endpoint under the margin is the output ``in_ready``, at +0.7 ps,
on a path from the input ``core_rst_n`` that the repair does not improve.
The repair stops on it (RSZ-0062) but reaches the margin on every other
endpoint. So the stop at ``in_ready`` does not hold back the register
paths, and the margin does what it says.

Run ``flow-9``
--------------

=================================  ==========================  ====================================
ECO round                          1 (full)                    2 (guides, with the limit)
=================================  ==========================  ====================================
Slew misses repaired               1,505 (1,912 buffers)       526 (585 buffers)
Setup endpoints repaired           102                         83
Hold buffers                       1,127                       878
New cells, nets routed again       3,045, 6,316                1,466, 3,061
Func setup at SS after repair      +1.0 ps (in_ready)          +0.9 ps (in_ready)
Detailed route                     25,192 ... 11, 11, 0        28,581, 4,855, 3,735, 87, 9, 6, 6, 0
Route time                         29 min 9 s                  58 min 48 s
Func setup at SS after route       -54.7 ps (TNS -249.4)       -49.7 ps (TNS -671.3)
Hold at FF after route             -13.1 ps                    +5.9 ps
Slew misses at SS / FF             163 / 29                    126 / 30
=================================  ==========================  ====================================

The figures after each route are the ECO's own report, read on the
extraction of that round with the func SDC held as sign-off reads it
(``after repair, func``). Both routes ended clean. The first round's full
route moved setup from +1.0 to -54.7 ps, against -40.1 ps on ``flow-8``
with a 5 ps margin: a larger margin before a full route buys nothing,
since every wire is new. The second round with the limit lost 50.6 ps in
its route, as ``eco-9a`` did.

The run was stopped when its final stage had begun, and the databases of
both rounds were kept.

Trial ``flow-9 so``: sign-off of the second round
-------------------------------------------------

The second round's database went through the final stage and the whole
``signoff`` run in a copy of the folder (``build/flow9_eco``, six
threads, ``build/lead7/finish_trial.sh``), not recorded:

.. code-block:: text

   SIGNOFF FAIL norma_wcb (not signed off): 26 passed; failed: record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Only the record check fails, because the run was not recorded and its
setup lies more than 2% of the period from ``flow-8``'s. Routing (0
violations, 0 shorts, 0 opens), drc and lvs pass.

==============  ====================================  ===============
Corner (func)   Setup WNS (TNS)                       Hold WNS
==============  ====================================  ===============
SS              -49.7 ps (-843.8 ps, 38 endpoints)    +25.9 ps
TT              +104.2 ps                             +14.9 ps
FF              +157.6 ps                             +6.9 ps
==============  ====================================  ===============

The worst path runs from ``u_combine/gen_key_select[0].select_q`` to
``u_combine/s1_hit_q[23]``; the output ``in_ready`` reads +1.2 ps. Shift
setup is +4,689.1 ps at SS. Slew misses: 126 at SS, 40 at TT and 30 at
FF, worst 143.6 ps at ``u_combine/place38535/A``. Port-register skew
32.5 ps at SS, 29.4 at TT, 27.4 at FF; clock-pin slew 38.6 ps at TT. IR
drop 1.40% on VSS and 1.35% on VDD. Cell area 14,101 um2, wire 772,039
um, power 96.70 mW.

The project's checks on the same copy (``make -k check-clock-slew
clock-wire-report check-vt-mix check-outline check-aging-derate
FLOW_WORK=build/flow9_eco``; four-state and scan shift were not run on
it):

.. code-block:: text

   check_clock_slew: FAIL func slow: worst 60.0 ps at clkbuf_clone_60/A, limit 45 ps, 10 of 17893 pins over
   clock_wire_report: FAIL 1027 trunk and 1499 leaf nets, 1027.4 um of trunk wire off M6/M7 outside pin access on 391 nets
   check_vt_mix: PASS SLVT 16.57% of 103,922 instances (17,225), limit 28%, LVT 86,697, RVT 0
   check_outline: PASS die 197.478 x 123.390 um, aspect 1.6004:1, north and south long, utilization 70.43% (+18.43 points), standard cells 72.41% of the rows
   check_aging_derate: PASS func slow: late cell derate 1.1000 on 210 arcs, early cell 0.9500, nets 1.0500 and 0.9500

The outline check read ``flow-8``'s floorplan database, which ``flow-9``
shares, through a link in the copy. The worst clock pin moves from 50.3 ps
on ``flow-8`` to 60.0 ps at the input of a trunk clone; each ECO route
draws the trunk nets again, so this figure moves from run to run on the
same tree. The cell count by class was not
made for this copy, which holds no earlier stage's database.

What follows
------------

Commit cce6603 routes a guides round's changed nets without the limit
again, and repairs setup to 5 ps after a full route and 25 ps after a
guides route (``flow-8``'s second round lost 16 ps in its route from a
5 ps repair). ``flow-8``'s last 8 violations come back with it (finding
46).

Trial ``cl-8``: routing the named nets again
--------------------------------------------

``cl-8`` took ``flow-8``'s final database and cleared the wires of the 7
signal nets that its 8 violations name. It took the guides off every other
net and ran the detailed router, every other wire kept
(``build/lead7/cleanup_test.tcl``, six threads). The router ran 97, 34,
22, 22, 7, 7, 7 and 7 violations in 35 minutes, and it was stopped. Within
their own guides these nets find no legal track past the stacks, so such a
pass would have to give them new guides. That has not been tried.

Picture
-------

``flow-9.png`` is the final layout of ``flow-9 so`` (``make``'s recipe for
``runs/final.png``, ``scripts/layout_picture.py``, run by hand on
``build/flow9_eco/final.odb``): units in colour, memories in dark blue,
clock trunks on M6 and M7 in red and trunk wire below M6 in orange.

.. image:: flow-9.png
