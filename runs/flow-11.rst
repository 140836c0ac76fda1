Eleventh pass: the fix stage after the ECO
==========================================

Run ``flow-11`` resumed ``flow-10``'s folder (``build/norma_wcb``) after its
ECO stage, by ``make signoff RECORD=1`` on eight threads, with the new fix
stage (``flow/eco_fix.tcl``) between the ECO and the final stage. Its
synthesis, floorplan, placement, tree step, route and ECO stage are
``flow-8``'s and ``flow-10``'s: the fix stage's stamp holds the ECO stage's,
which no commit since cce6603 changed. Of four attempts at the fix
stage, three were stopped and one ended with a router error (below), so ``flow-11`` has
no sign-off and is not recorded; ``flow-10`` stays the latest recorded
run. The trials named below ran from scripts in the uncommitted ``build/``
folder, which are not part of the project; their settings and figures are
given here.

Cause
-----

``flow-10``'s sign-off (``runs/flow-10.rst``) fails on three things, each
small:

- routing: 5 M6 spacing violations between the memory grid's VSS stack
  landings (0.51 um wide, at x = 21.7 and 34.7 um) and five two-pin nets of
  ``u_csr``, ``u_owner`` and ``u_passthrough`` that cross ``u_table_way1``
  (8.36 x 28.0 um) from x = 14 to 41 um. Over the memory, M1 to M4 are
  blocked and M8 and M9 carry the grid, so a net crosses the stack columns
  only on M6, between the stacks;
- slack: func setup -0.9 ps at SS on 2 endpoints;
- electrical: 35 slew misses at SS. OpenSTA on the second round's database
  and extraction, with ``repair_design`` at a 10% slew margin, left 14 of
  them on 4 nets, whose routed wire is several times the span of their
  pins: 62 um of wire over a 16 um span from ``u_combine/_17469_``
  (OA211x2), 53 um over 17 um from ``u_combine/_20672_`` (XNOR2x2); the
  other two are the scan-enable net of 27 gate copies from ``wire52684``
  (BUFx16f) and one net from ``u_combine/_21390_``. ``repair_design`` sizes and buffers
  against its own estimate of a new wire, so it does not see these
  detours.

Every other wire of the block is clean and meets its targets, so routing
the block again, as each ECO round does, would trade these few misses for
new ones (the second round's route moved func setup by up to 16 ps on
``flow-8``).

Fix: a stage that routes only what it changes
---------------------------------------------

The fix stage runs on the last ECO round's database and extraction. It
repairs slew (10% margin), capacitance, setup (10 ps margin, func mode)
and hold as the ECO does, legalizes the new cells with every routed cell
locked, and then removes the wires of three sets of nets:

- the nets whose pins the repairs changed or moved;
- the signal nets still over the slew limit after the repairs;
- the signal nets that the last route's violations name.

Each of these nets gets a guide drawn by the script: its pins' span and
3 um on M1 to M7, with the violation's layer left out 0.6 um around each
of its markers; at e665448 a net named by a violation over a memory
takes in that memory too. Every other net loses its guides and keeps its wires, and
the detailed router routes the removed nets with those wires in place.
The incremental global router is not used for these guides, because on
trial ``cl-8`` it took in none of the nets whose wires had been removed
(``runs/flow-9.rst``). ``FIX_PASSES`` (2 on this run; the committed
default is now 0, see below) bounds the passes; pass 2 reads
pass 1's database, extracted in a session of its own, and keeps it if
nothing is left to fix.

Trial ``cl-10``: the named nets alone
-------------------------------------

On a copy of ``flow-10``'s second-round database (``5_4_eco_2.odb``), six
threads, the 5 named nets routed again within guides of their pins' span
and 3 um, with M6 left out 0.6 um around each marker:

.. code-block:: text

   cleanup: u_csr/net55899 2 pins, box 13.723 81.346 41.43 89.913, 10 guides
   ...
   [INFO DRT-0199]   Number of violations = 154.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 7.
   ...
   cleanup: 4 violations after the route of 5 nets

The 4 left are M6 shorts between the rerouted nets and kept nets at the
stack columns (x 21.3 to 22.2 and 34.3 to 35.3 um, y 85.1 to 95.3 um):
held to a few microns of the memory's height, the nets find no free M6
track between the stacks. So a net named by a violation over a memory
takes in the whole memory in its guide.

Attempts
--------

Each attempt repeated the same repairs on ``flow-10``'s second-round
database:

.. code-block:: text

   fix: before repair, func    slow setup WNS    -0.9 ps TNS      -1.0 ps, hold WNS    24.7 ps TNS       0.0 ps,    35 slew and   0 capacitance misses
   fix: before repair, func    fast setup WNS    28.1 ps TNS       0.0 ps, hold WNS     4.6 ps TNS       0.0 ps,    13 slew and   0 capacitance misses
   fix: after hold repair, func slow setup WNS     0.7 ps TNS       0.0 ps, hold WNS    26.1 ps TNS       0.0 ps,    14 slew and   0 capacitance misses
   fix: after hold repair, func fast setup WNS    28.1 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     9 slew and   0 capacitance misses
   fix: 86 instances new, 16 resized, 0 moved; 208 nets to route again, 0 of them with the trunk rule

========  ========================================  ========================================
Commit    Guides                                    End
========  ========================================  ========================================
016fc04   pins' span and 3 um, 208 nets             stopped in the route's first iteration,
                                                    when ``cl-10`` showed the shorts at the
                                                    stack columns
908d7cc   every memory that the span overlaps       stopped in its repairs, to add the nets
                                                    still over the slew limit
a51579b   as 908d7cc, and the 4 nets still over     route 1,418, 181, 74; stopped in
          the slew limit: 212 nets, 37 widenings    iteration 3 (guides tiles) with
                                                    ``vector<bool>::_M_fill_insert``, a
                                                    length error in the router, at 24 GB
e665448   only a net named by a violation takes in  route 1,384, 147, 47; iteration 3
          the memory under its marker: 212 nets, 5  (guides tiles) reached 60% in 7 min,
          widenings, all to ``u_table_way1``        then one worker ran on one thread for 54
                                                    min at 21 GB with no progress line;
                                                    stopped
========  ========================================  ========================================

Trial ``fix-b`` repeated e665448's stage without any widening (212 nets,
0 widenings) on a copy of the same database, on six threads with the
route limited to 15 iterations. Its route ran 1,379, 149 and 50
violations, and its third iteration (guides tiles) stalled the same way:
60% after 2 min 40 s, then one worker on one thread for about 14
minutes at 21 GB with no progress line, when it was stopped. So the memory-sized guides are not the
cause. A session that ran the stage up to its guides and printed the
largest spans of the 212 nets found no net spanning more than
38.5 x 9.3 um (``u_combine/net37393``, 7 pins) or 30.9 x 23.7 um
(``net67150``, 5 pins), the same order as the guides of ``cl-10``,
whose guides tiles iterations each took about a minute. The cause is not
found. The guides differ from the global router's in two ways: they
cover M1 over the whole span, not only at the pins, and each is one
rectangle a layer over the span, not a chain of routing cells along a
tree. Trial ``fix-c`` tested the first: ``fix-b`` with M1 guides only
0.5 um around each pin, on eight threads. Its route ran 1,415, 170 and 59
violations, and its third iteration reached 40% in 2 min and
then ran one worker on one thread for about 11 minutes with no progress
line, when it was stopped. So M1 is not the cause either; the second
difference is untested.

Open
----

- The detailed route of the fix stage does not yet end: with 212 nets in
  the script's guides, the router's first guides tiles iteration stalls
  on one worker, with or without the memory in the named nets' guides
  (run ``flow-11``, trial ``fix-b``); with the 5 named nets alone and no
  memory in their guides it ends, at 4 shorts (``cl-10``).
- The fix stage's repairs on ``flow-10``'s database, in its own OpenSTA
  readings before any route: func setup WNS at SS from -0.9 ps to +0.7 ps
  (the worst endpoint is then the output ``in_ready``; whether every
  register endpoint reached the 10 ps margin was not read, and the setup
  repair warned RSZ-0062), slew misses at SS from 35 to 14, all on the 4
  nets that are then routed again, and hold at FF from +4.6 ps to
  +10.0 ps (hold at FF reads about 12 ps below sign-off's there).
- Not run: the fix stage's second pass, the final stage and sign-off of
  ``flow-11``.
- Since the stage's route does not end, ``FIX_PASSES`` defaults to 0, so
  that ``make signoff`` passes the last ECO round's database to the final
  stage, as on ``flow-10``; ``FIX_PASSES=2`` runs the stage.
