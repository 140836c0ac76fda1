Thirteenth pass: the whole flow again from a clean checkout
===========================================================

Run ``flow-13`` is ``make eco`` and then ``make signoff RECORD=1`` in an
empty ``build/norma_wcb``, on eight threads, on a machine whose build
folder held nothing from earlier runs. ``make eco`` started at commit
3054e4a; commit 4f1440b, made while it ran, changed only the fix stage
(``flow/eco_fix.tcl`` and the fix stamp's words in ``flow/flow.mk``), so
every stage up to the ECO has the inputs of runs ``flow-8`` (synthesis to
route) and ``flow-10`` and ``flow-12`` (ECO). Its purpose is to show that
the committed files rebuild the layout of record, and to give the fix
stage's variant (below) the same ECO database.

Through the global route
------------------------

Synthesis, floorplan, placement, the tree step and the global route repeat
``flow-8``: the tree step printed the same lines (slew rounds 282, 81, 10,
5, 9, 13, 2 and 15 cells; ``core_clk`` sinks behind a buffer at 259.1 to
297.3 ps, behind a gate at 266.2 to 308.3 ps; 5,238 design-repair buffers
in 2,330 nets; 6,563 hold buffers), and the global route has 924,428 um
of wire, where ``flow-8``'s record gives 924,429 um.

The detailed route does not repeat
----------------------------------

With the same database, settings and thread count, the detailed route
counted other violations from its first iteration on, and ended two
iterations earlier:

=========  ==========  ===========
Iteration  ``flow-8``  ``flow-13``
=========  ==========  ===========
0          27,512      28,275
1          4,469       4,498
2          3,333       3,356
3          75          93
4          42          18
5          34          18
6          1           0
7          1
8          0
=========  ==========  ===========

It took 1 h 7 min 32 s for the stage (``detailed_route`` 4,004 s, peak
15.4 GB). So ``flow-8``'s routed database, on which ``flow-10`` and
``flow-12`` were built, is not reproduced bit for bit, and every figure
after the route differs from theirs. The cause was not found; the
machine is another one of the same kind, and the inputs and the thread
count are the same.

ECO stage
---------

Round 1 (full route), on the route stage's extraction:

.. code-block:: text

   eco: before repair          slow setup WNS   -48.5 ps TNS    -523.2 ps, hold WNS    17.1 ps TNS       0.0 ps,  1149 slew and   0 capacitance misses
   eco: before repair          fast setup WNS    28.5 ps TNS       0.0 ps, hold WNS    -8.9 ps TNS    -564.8 ps,   137 slew and   0 capacitance misses
   eco: after setup repair, func slow setup WNS     1.1 ps TNS       0.0 ps, hold WNS    17.1 ps TNS       0.0 ps,     3 slew and   0 capacitance misses
   eco: after hold repair      fast setup WNS    28.4 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     0 slew and   0 capacitance misses
   eco: 3029 instances new (0 delay cells), 350 resized, 0 moved, 6313 nets to route again, 0 of them clock nets
   eco: 0 violations left by the detailed route (iteration 30)
   eco: after repair, func     slow setup WNS   -44.3 ps TNS    -777.9 ps, hold WNS     2.7 ps TNS       0.0 ps,   226 slew and   0 capacitance misses
   eco: after repair, func     fast setup WNS    28.2 ps TNS       0.0 ps, hold WNS   -24.5 ps TNS   -4265.9 ps,    37 slew and   0 capacitance misses

Against ``flow-8``'s first round (1,040 new cells and 93 resized; -40.1 ps
and 158 slew misses at SS after its route, hold -1.0 ps at FF) the round
starts from a route with more slew misses and leaves hold at -24.5 ps at
FF after its full route.

Round 2 (guides), on round 1's extraction:

.. code-block:: text

   eco: after setup repair, func slow setup WNS     0.8 ps TNS       0.0 ps, hold WNS     2.7 ps TNS       0.0 ps,    13 slew and   0 capacitance misses
   eco: after hold repair      fast setup WNS    28.2 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     6 slew and   0 capacitance misses
   eco: 2137 instances new (0 delay cells), 170 resized, 0 moved, 4489 nets to route again, 0 of them clock nets

The run was stopped in iteration 27 of this route, before
the stage ended. Commit 99baa3d makes each ECO round and fix pass leave a
stamp when it ends (``eco_N.done``, ``fix_N.done``, holding the stage's
input stamp), and a stage started again keeps the leading rounds whose
stamp matches and whose database is there. Round 1 had ended (its
``5_4_eco_1.odb`` written at 17:17 by the same stage command, with the
stage's input stamp unchanged since), so its stamp was written once by
hand from ``eco.in``, and ``make eco`` then kept round 1 and ran round 2
again from its extraction. Round 2's repairs printed the same lines as
before, and its detailed route counted the same violations in each of
the 28 iterations that both runs reached:

.. code-block:: text

   33268 6646 5063 690 350 214 134 94 94 25 25 21 21 17 17 17 16 44 44 15 15 14 14 14 14 22 20 20 14 14 14

   eco: 14 violations left by the detailed route (iteration 30)
   eco: after repair, func     slow setup WNS   -16.2 ps TNS     -55.6 ps, hold WNS    22.9 ps TNS       0.0 ps,    26 slew and   0 capacitance misses
   eco: after repair, func     fast setup WNS    28.2 ps TNS       0.0 ps, hold WNS     7.1 ps TNS       0.0 ps,     5 slew and   0 capacitance misses

The route took 2 h 25 min 28 s on eight threads (peak 18.2 GB), against
1 h 7 min for the whole block's first route. From iteration 11 (21
violations) to 30 (14) it gained seven violations in about an hour, and
the fix stage's first pass routes every net that a violation names
again, so a lower limit for this round's route
(``ECO_DETAILED_ROUTE_END_ITERATION``) would save most of that hour. It
is not changed here, since it is in the ECO stage's stamp and a change
would rebuild this run's ECO.

Trial ``fix-t``: the fix stage's new settings on round 1's database
-------------------------------------------------------------------

To run the code of ``FIX_SLEW_MARGIN`` and ``FIX_DRIVER_BUFFERS`` before a
full pass, the committed ``flow/eco_fix.tcl`` ran on a copy of round 1's
database and extraction (``5_4_eco_1``) with ``FIX_SLEW_MARGIN=20`` and
``FIX_DRIVER_BUFFERS=1``, six threads. That database still holds round
1's misses (func setup -44.3 ps at SS, hold -24.5 ps at FF, 226 slew
misses at SS), so the repairs are far larger than a fix pass meets after
round 2, and the trial says nothing about the settings' effect on the
final figures:

.. code-block:: text

   fix: after hold repair, func slow setup WNS     0.8 ps TNS       0.0 ps, hold WNS    26.4 ps TNS       0.0 ps,     9 slew and   0 capacitance misses
   fix: after hold repair, func fast setup WNS    28.2 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     6 slew and   0 capacitance misses
   fix: 2 signal nets still over the slew limit after the repairs, to be routed again
   fix: u_combine/_04341_ gets a BUFx4f_ASAP7_75t_L beside its driver u_combine/_20317_ (setup slack 170.0 ps)
   fix: u_combine/net42350 gets a BUFx4f_ASAP7_75t_L beside its driver u_combine/place42352 (setup slack 282.6 ps)
   fix: 2 driver buffers inserted
   fix: after driver buffers   slow setup WNS   -22.9 ps TNS     -45.1 ps, hold WNS    26.4 ps TNS       0.0 ps,     6 slew and   0 capacitance misses
   fix: 3523 instances new, 230 resized, 0 moved; 13059 nets to route again, 0 of them with the trunk rule

(the ``after driver buffers`` line is read with the test pins free, so
its setup differs from the func line above it). The buffers went in and
the stage went on through its global route and was stopped while its
detailed router read the design, since a route of 13,059 nets decides nothing for a
fix pass after round 2. The 6 pins still over at SS after the buffers
were not listed.

Fix stage: a stop at a pin without an access point
--------------------------------------------------

``make signoff RECORD=1`` (defaults) and, on a copy of the folder after
the ECO stage, ``make final FLOW_WORK=build/fixm FIX_SLEW_MARGIN=20
FIX_DRIVER_BUFFERS=1`` started side by side at commit 99baa3d. The
repairs of the first fix pass read:

.. code-block:: text

   fix: before repair, func    slow setup WNS   -16.2 ps TNS     -55.6 ps, hold WNS    22.9 ps TNS       0.0 ps,    26 slew and   0 capacitance misses
   fix: 14 violations in the last route, on 14 signal nets
   fix: after hold repair, func slow setup WNS     0.8 ps TNS       0.0 ps, hold WNS    24.1 ps TNS       0.0 ps,    11 slew and   0 capacitance misses
   fix: after hold repair, func fast setup WNS    28.2 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     5 slew and   0 capacitance misses
   fix: 4 signal nets still over the slew limit after the repairs, to be routed again
   fix: 108 instances new, 28 resized, 0 moved; 620 nets to route again, 0 of them with the trunk rule

and, with ``FIX_SLEW_MARGIN=20`` and ``FIX_DRIVER_BUFFERS=1``, 7 slew
misses at SS after the repairs, 1 net still over, one driver buffer
(``u_combine/_04341_``, driver setup slack 160.1 ps), and 1,639 new
cells and 6,873 nets to route. Both detailed routes stopped in their first
iteration, at 70%, on the same pin:

.. code-block:: text

   [ERROR DRT-1231] Pin u_combine/flush_vec_q\[12\]$_SDFF_PP0_/SE does not have access point
   Error: eco_fix.tcl, 651 DRT-1231

Diagnosis, from the databases before the route (a copy of the pass that
writes its database before the detailed route, folder ``pa_t``) and the
router's source: the pin's cell was not changed and its neighbours are
the same as in the ECO's second round. The SE pin of the SDFHx1 has an M2
strip from x 95.737 to 96.755 um; its preferred access point is on the
M1 leg at x 96.741 um. The scan enable net ``net52676``, a kept net, has
an M2 wire along the strip that ends at x 95.760 um, on the strip. In its
incremental mode the router finds a kept net's pins from the ends of its
wire in each worker's box, and it stops when a pin so found has none of
its access points in the box (read in its source, ``initNets_searchRepair``
and ``initNet_term_helper``). 95.760 um is 24 times 3.99 um, the edge of a
box if the first iteration's boxes are 7 global-routing cells of 0.57 um
from the origin; that size is assumed here, not read from the log. In the
ECO's second round every wire had been removed, so the first iteration
did not look for pins from wires, and the later iterations use other box
offsets. The access points that odb holds do not predict the case: on
the second round's database the wire ends of 97,269 nets lie on their
pins' shapes away from the preferred access point, so that test would
route nearly every net again.

Fix (commit 4104108): a pass whose route stops with DRT-1231 runs again
(``FIX_ACCESS_RETRIES``, 3), with the named pin added to
``5_5_fix_N_access.txt``; the pass routes the net of each listed pin again
on a guide drawn over its pins' span, as it does a net that a violation
names. A pin in the list that the database does not hold stops the pass
(tried on a list naming ``u_combine/nothere/SE``). The first attempt of
each pass is spent on finding the pin, about 20 minutes.

Fix stage, second attempt
-------------------------

With the pin listed, both first passes ran again from the start (about
20 minutes each spent on the first attempt) and routed ``net52676`` again
on a drawn guide:

.. code-block:: text

   fix: net52676 routed again, since its pin u_combine/flush_vec_q\[12\]$_SDFF_PP0_/SE had no access point in an earlier attempt
   fix: 108 instances new, 28 resized, 0 moved; 621 nets to route again, 0 of them with the trunk rule

Both routes then ran through their first iteration. Violations after each
iteration (the pass ends its route at iteration 12):

===========================================  =========================================================================
Pass 1                                       Iterations 0 to 12
===========================================  =========================================================================
defaults                                     3,373 336 234 63 26 23 23 9 9 7 7 4 4
``FIX_SLEW_MARGIN=20 FIX_DRIVER_BUFFERS=1``  26,575 2,956 1,986 764 557 466 389 341 285 213 149 96 72
===========================================  =========================================================================

.. code-block:: text

   defaults:
   fix: after route, func      slow setup WNS    -4.0 ps TNS      -6.9 ps, hold WNS    24.1 ps TNS       0.0 ps,    35 slew and   0 capacitance misses
   fix: after route, func      fast setup WNS    28.2 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     5 slew and   0 capacitance misses
   FIX_SLEW_MARGIN=20 FIX_DRIVER_BUFFERS=1:
   fix: after route, func      slow setup WNS   -40.8 ps TNS    -263.3 ps, hold WNS    24.2 ps TNS       0.0 ps,    98 slew and   0 capacitance misses
   fix: after route, func      fast setup WNS    28.2 ps TNS       0.0 ps, hold WNS     9.5 ps TNS       0.0 ps,     7 slew and   0 capacitance misses

The variant's 20% slew target put in 1,639 cells against 108, so its
route moved the wires of 6,874 nets against 621, and that route left 72
violations, 98 slew misses at SS and -40.8 ps of func setup at SS, where
the defaults leave 4, 35 and -4.0 ps. The variant was stopped there, in
its second pass's extraction, and the defaults stay. So a wider slew
target fails the aim of design review finding 48 on this database: the
buffers that it adds before the route cost more in moved wires than they
gain.

Not run yet
-----------

The second fix pass (5 named or detoured nets, 34 new cells and 24
resized, 255 nets routed again) counted 1,678, 247, 141 and 49
violations in its first four iterations and was still routing when this
record was written; its first pass is kept by its stamp
(``stamps/fix_1.done``), so ``make signoff RECORD=1`` on the folder goes
on from the second pass. The final stage, sign-off and the project's
checks have not run on ``flow-13``, so it gives no figure of the final
layout, and ``flow-12`` stays the latest recorded run.

The run ended there: the machine was replaced before the second pass
finished, and its build folder, with every database of the run, went
with it. The second pass's end, the final stage and sign-off of
``flow-13`` were never run. Run ``flow-14`` (``runs/flow-14.rst``) builds
the flow again from an empty folder with two changed defaults that this
record gives reasons for: the ECO rounds end their detailed route at
iteration 12, and the fix stage puts driver buffers in at the 10% slew
target.
