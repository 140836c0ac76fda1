Fourteenth pass: the whole flow from an empty folder with the new ECO and fix defaults
=======================================================================================

Run ``flow-14`` is one ``make signoff RECORD=1`` in an empty
``build/norma_wcb`` at commit 70181ae, on eight threads, on a machine whose
build folder held nothing: the machine of ``flow-13`` was replaced before
that run's second fix pass ended, and its databases went with it
(``runs/flow-13.rst``). Two defaults differ from ``flow-13``, each with the
reason that ``flow-13`` gave:

- the ECO rounds end their detailed route at iteration 12
  (``ECO_DETAILED_ROUTE_END_ITERATION``, 30 before): ``flow-13``'s second
  round gained seven violations in its last 19 iterations, about an hour,
  and the fix stage routes every net that a violation names again;
- the fix stage puts a buffer beside the driver of each net that its
  repairs leave over the slew limit (``FIX_DRIVER_BUFFERS=1``), at the 10%
  slew target as before: on ``flow-12`` the two worst slew misses sat on
  nets whose drivers have no larger size, and ``flow-13`` tried the
  buffers only together with a 20% target.

Every stage up to the ECO has ``flow-13``'s inputs.

Through the global route
------------------------

Synthesis took 4 min 29 s (Yosys), the tree step 22 min 37 s and the
global route 16 min 3 s, with the CI run of commit a59d381 beside them
for the first 25 minutes. The tree step printed ``flow-13``'s lines: slew
rounds 282, 81, 10, 5, 9, 13, 2 and 15 cells; ``core_clk`` sinks behind a
buffer at 259.1 to 297.3 ps and behind a gate at 266.2 to 308.3 ps;
5,238 design-repair buffers in 2,330 nets; 6,563 hold buffers. The global
route has 924,393 um of wire, against 924,428 um on ``flow-13`` and
924,429 um on ``flow-8``, so on this machine the layouts part by 35 um of
global-route wire before the detailed route.

To tell a difference of machines from one of runs, the global route ran
a second time (``make grt FLOW_WORK=build/grtrep``, eight threads) on a
copy of the folder through the tree step, beside the detailed route of
the run. It wrote 924,393 um of wire and a database whose SHA-1 prefix in
the flow's log (``b4960b25060fe62a3d8a``) is the run's own, so on one
machine the global route repeats bit for bit, and the 35 um lie between
machines (design review finding 50). The tree-step databases of
``flow-8`` and ``flow-13`` are gone, so whether the parting starts at the
tree step or at the global route is not known.

Detailed route
--------------

=========  ==========  ===========  ===========  ==========================
Iteration  ``flow-8``  ``flow-13``  ``flow-14``  ``flow-14`` minutes
=========  ==========  ===========  ===========  ==========================
0          27,512      28,275       27,577       33
1          4,469       4,498        4,413        38
2          3,333       3,356        3,244        33
3          75          93           110          17
4          42          18           9            2
5          34          18           9            3
6          1           0            2            11
7          1                        2            0
8          0                        1            3
9                                   1            0
10                                  1            0
11                                  0            2
=========  ==========  ===========  ===========  ==========================

The route ended clean after 12 iterations. The stage took 2 h 34 min 42 s
(``detailed_route`` 9,202 s, 68,225 s of CPU, peak 15.7 GB), against
1 h 7 min 32 s (4,004 s of ``detailed_route``) on ``flow-13``'s machine;
the second global route above ran beside its iterations 1 and 2 for
17 minutes. The first three iterations alone took 1 h 44 min, more than
``flow-13``'s whole stage, so the longer route comes from a slower
machine more than from the five more iterations.

ECO stage
---------

Round 1 (full route), on the route stage's extraction, from 07:21 to
08:53 (1 h 32 min, of which 55 min 6 s of detailed route):

.. code-block:: text

   eco: before repair          slow setup WNS   -48.3 ps TNS    -589.8 ps, hold WNS    18.6 ps TNS       0.0 ps,  1142 slew and   0 capacitance misses
   eco: before repair          fast setup WNS    28.5 ps TNS       0.0 ps, hold WNS    -8.9 ps TNS    -407.5 ps,   137 slew and   0 capacitance misses
   eco: after setup repair, func slow setup WNS     1.1 ps TNS       0.0 ps, hold WNS    18.6 ps TNS       0.0 ps,     4 slew and   0 capacitance misses
   eco: after hold repair      fast setup WNS    28.4 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     0 slew and   0 capacitance misses
   eco: 2983 instances new (0 delay cells), 339 resized, 0 moved, 6180 nets to route again, 0 of them clock nets
   eco: 0 violations left by the detailed route (iteration 12)
   eco: after repair, func     slow setup WNS   -92.7 ps TNS    -989.6 ps, hold WNS    11.6 ps TNS       0.0 ps,   156 slew and   0 capacitance misses
   eco: after repair, func     fast setup WNS    28.3 ps TNS       0.0 ps, hold WNS   -18.6 ps TNS   -2365.8 ps,    14 slew and   0 capacitance misses

The round's detailed route counted 24,870, 4,355, 3,147, 102, 4, 1, 1
and 0 violations, clean at its eighth iteration, well inside the new
limit of 12. Against ``flow-13``'s first round (3,029 new cells and 350
resized; -44.3 ps and 226 slew misses at SS, hold -24.5 ps at FF after its
route) it made 2,983 cells and 339 resizes and left fewer slew misses and
less hold at FF, but a worse setup slack at SS (-92.7 ps). The figures of
the two rounds differ from the first repair on, since the routes they
start from differ (the global-route wire above).

The run was stopped in iteration 2 of round 2's
detailed route. The build folder was kept, round 1's stamp
(``eco_1.done``) matched the stage's input stamp, and ``make signoff
RECORD=1`` started again at commit 5a16393 kept round 1 and ran round 2
from its extraction. Before that, a ``make -n signoff RECORD=1`` written
to list the remaining steps ran the sign-off recipe, since that recipe
line named ``$(MAKE)``: it started a sign-off on the unfinished folder,
which ended at once with nothing written to ``runs/signoff.csv``, and
marked the folder as recorded. The mark was removed by hand before the
restart, and commit 062bc55 names the sub-make through a variable so
that ``make -n signoff`` only prints.

Round 2 (guides), on round 1's extraction; both starts printed the same
lines up to the route:

.. code-block:: text

   eco: after setup repair, func slow setup WNS     1.3 ps TNS       0.0 ps, hold WNS    11.6 ps TNS       0.0 ps,    13 slew and   0 capacitance misses
   eco: after hold repair      fast setup WNS    28.5 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     6 slew and   0 capacitance misses
   eco: 1558 instances new (0 delay cells), 160 resized, 0 moved, 3300 nets to route again, 0 of them clock nets
   eco: route from the guides, wires of 102012 more nets removed, every guide kept

The round's detailed route, started again at 14:33, ended at 18:13 with 5
violations at its limit (``detailed_route`` 13,166 s, 3 h 29 min of it in
the iterations, peak 19.2 GB):

=========  ============  ===========  ============  ==========
Iteration  Kind          Violations   Minutes       CPU min.
=========  ============  ===========  ============  ==========
0          optimization  31,234       28            220
1          optimization  5,743        36            283
2          optimization  4,889        28            216
3          optimization  319          19            143
4          optimization  66           3             19
5          guides tiles  62           19            27
6          guides tiles  61           15            20
7          guides tiles  61           17            24
8          stubborn      10           31            230
9          guides tiles  10           1             3
10         guides tiles  10           2             3
11         stubborn      5            9             58
12         guides tiles  5            1             1
=========  ============  ===========  ============  ==========

.. code-block:: text

   eco: 5 violations left by the detailed route (iteration 12)
   eco: after repair, func     slow setup WNS   -11.6 ps TNS     -20.2 ps, hold WNS    24.5 ps TNS       0.0 ps,    30 slew and   0 capacitance misses
   eco: after repair, func     fast setup WNS    28.3 ps TNS       0.0 ps, hold WNS     8.9 ps TNS       0.0 ps,     2 slew and   0 capacitance misses

Against ``flow-13``'s round 2 (14 violations after 30 iterations, func
setup -16.2 ps at SS, 26 slew misses, hold +7.1 ps at FF) the round ends
with fewer violations at the lower limit and similar slack. Its route
took four times round 1's, which removed every wire too but started from
a global route: the first iteration on the kept guides counts 31,234
violations against round 1's 24,870, and iterations 5 to 7, with 61 or 62
violations left, each ran 15 to 19 minutes with about as much CPU time as
elapsed time, that is, on one worker, as trials ``fix-b`` and ``fix-c``
stalled in their guides tiles iterations (design review finding 49). The
5 violations left are M6 metal spacing markers at x 21.5 to 35.0 um,
y 84.0 to 91.7 um (``5_4_eco_2_drc.rpt``), the kind with which
``flow-8``'s second round ended over the table memory; the fix stage's
first pass names 4 signal nets for them. On this machine round 2
alone takes longer than a full route of the block, so a second ``full``
round in place of ``guides`` would likely save time; it is not tried
here, since ``ECO_ROUNDS`` is in the ECO stage's stamp.

Trial ``ecof``: the fix stage straight after round 1
----------------------------------------------------

Since round 2 routes the whole block again, a trial asked whether the fix
stage alone can take round 1's database to a clean route: a copy of the
folder after round 1, the committed fix stage with ``flow-14``'s
settings, seven threads, beside round 2 (script outside the repository,
not part of the flow). Its first pass:

.. code-block:: text

   fix: before repair, func    slow setup WNS   -92.7 ps TNS    -989.6 ps, hold WNS    11.6 ps TNS       0.0 ps,   156 slew and   0 capacitance misses
   fix: after hold repair, func slow setup WNS     1.0 ps TNS       0.0 ps, hold WNS    27.4 ps TNS       0.0 ps,    19 slew and   0 capacitance misses
   fix: 6 driver buffers inserted
   fix: after driver buffers   fast setup WNS    28.3 ps TNS       0.0 ps, hold WNS    -2.7 ps TNS      -2.7 ps,     6 slew and   0 capacitance misses
   fix: 1159 instances new, 93 resized, 0 moved; 4242 nets to route again, 0 of them with the trunk rule

The six driver buffers took hold at FF from +10.0 to -2.7 ps after the
pass's hold repair, and the last pass has no later hold repair, so a
buffer could leave a hold miss for sign-off (design review finding 52).
Commit f808a11 repairs hold again after the buffers; the trial's second
attempt read it and printed

.. code-block:: text

   fix: after hold repair of the driver buffers fast setup WNS    28.3 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     6 slew and   0 capacitance misses
   fix: after hold repair of the driver buffers, func slow setup WNS     1.0 ps TNS       0.0 ps, hold WNS    27.4 ps TNS       0.0 ps,     6 slew and   0 capacitance misses

with setup unchanged. The pass's route of 4,242 nets counted 14,190 and
3,217 violations in its first two iterations (about an hour) and stopped
in the third with DRT-1231 at ``u_csr/drop_count[5][18]``'s SE pin; the
second attempt, with that pin's net routed again, counted 14,151 and
3,346 and stopped the same way at ``u_owner/_4540_/A``. The third attempt
was stopped by hand at 19:14 to leave the machine to the run. The trial
decides nothing on the question it asked: after one ECO round the fix
stage has about eight times the nets to route that it has after round 2
(4,242 against 492, below), and two of its
attempts stopped at pins without access points before they ended.

Fix stage
---------

The stage read ``flow/eco_fix.tcl`` of commit f808a11 (the hold repair
after the driver buffers), committed before the stage started, so its
stamp matches that commit. Pass 1:

.. code-block:: text

   fix: 5 violations in the last route, on 4 signal nets
   fix: after hold repair, func slow setup WNS     1.3 ps TNS       0.0 ps, hold WNS    24.5 ps TNS       0.0 ps,    10 slew and   0 capacitance misses
   fix: after hold repair, func fast setup WNS    28.5 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     2 slew and   0 capacitance misses
   fix: 4 signal nets still over the slew limit after the repairs, to be routed again
   fix: 4 driver buffers inserted
   fix: after hold repair of the driver buffers, func slow setup WNS     1.3 ps TNS       0.0 ps, hold WNS    24.5 ps TNS       0.0 ps,     3 slew and   0 capacitance misses
   fix: after hold repair of the driver buffers, func fast setup WNS    28.5 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     2 slew and   0 capacitance misses
   fix: 68 instances new, 41 resized, 0 moved; 492 nets to route again, 0 of them with the trunk rule

Here the four buffers left hold as it was. The first attempt's route
stopped with DRT-1231 at the D pin of ``u_combine/rel_q[14][0]``; the
stage ran the pass again with that net routed again (493 nets), as
commit 4104108 provides.

The second attempt's route of 493 nets counted 2,697 violations in its
first iteration (about 30 minutes, with a CI run of commit 062c0da
beside it), against 2,248 in ``flow-12``'s first pass.

End of the run
--------------

The run was stopped in the first fix pass's detailed route, with the
second pass, the final stage, sign-off and the project's checks still to
run, and the build folder did not survive the stop, so ``flow-14`` has no
sign-off figure. Commit b548bd4 then changed the RTL and the constraints,
so no later run could have resumed it; ``flow-15`` lays out the repaired
design from an empty folder.
