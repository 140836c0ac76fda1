Twelfth pass: the fix stage on the global router's guides
=========================================================

Run ``flow-12`` resumed ``flow-10``'s folder (``build/norma_wcb``) after its
ECO stage, by ``make signoff RECORD=1`` on eight threads at commit 60c1011,
with the fix stage (``flow/eco_fix.tcl``) in two passes between the ECO and
the final stage. Its synthesis, floorplan, placement, tree step, route and
ECO stage are ``flow-8``'s and ``flow-10``'s: the fix stage's stamp holds
the ECO stage's, which no commit since cce6603 changed. The trials named
below ran from scripts in the uncommitted ``build/`` folder, which are not
part of the project, on copies of ``flow-10``'s second-round database;
their settings and figures are given here.

Cause
-----

On ``flow-11`` the fix stage drew each changed net's guide itself, one
rectangle a layer over its pins' span, and the detailed route of its 212
nets stalled in its first guides tiles iteration, on one worker, in four
attempts (``runs/flow-11.rst``). The one difference from the global
router's guides left untested there was their shape: a chain of routing
cells along a tree against one rectangle over the whole span.

Trial ``fix-g``: the global router's guides
-------------------------------------------

The same repairs as ``flow-11`` (86 new cells, 16 resized), with the
incremental global router started before them and ended after, so that its
callbacks take in the changed nets; the 9 nets that keep their pins (the 5
named by ``flow-10``'s violations and the 4 still over the slew limit) go
on its list by name (``grt::add_net_to_route``, the command under
``set_nets_to_route``). The 5 named nets keep the drawn guide over their
memory. Eight threads, the route limited to 15 iterations:

.. code-block:: text

   [INFO GRT-0009] rerouting 165 nets.
   [INFO GRT-0018] Total wirelength: 1951 um
   fix: trial G, 207 touched nets with global-route guides, 0 without:

   route: 1186 ... 102 27 18 18 ... 11 11 10 10 10 (15 iterations)
   fix: 10 violations left by the detailed route

The guides tiles iterations ran through; the first took 10 min 14 s on
one thread (CPU time 10 min 36 s), the later ones seconds. The 10 left
are shorts (8 on M2, one each on M3 and M4), each between a changed net
and a kept net beside a new or resized cell, for example
``u_owner/_0314_`` against ``u_owner/net67212`` (the new cell
``u_owner/hold67214``) and ``s0_addr[48]`` against
``u_ingress/net67234``. Kept nets have no guides in the fix stage, and
the router did not move them in the last 10 iterations. A probe on the
trial's database, listing the kept signal nets with an M1 or M2 wire or
a V1 or V2 via within 0.05 um of a pin of 4 of the new cells, found the
kept partner of each of their shorts among about 6 such nets a cell.

Trial ``fix-w``: the named nets alone
-------------------------------------

The 5 nets that ``flow-10``'s violations name, routed again with no
repair, their guides taking in the memory under their markers
(``u_table_way1``), six threads:

.. code-block:: text

   route: 160 13 4 0
   fix: 0 violations left by the detailed route

So the memory-wide guide clears the M6 spacing violations over the table
memory that ``cl-10`` left at 4 shorts. Without repairs its slack and slew
stay as ``flow-10``'s (func setup -0.9 ps at SS, 36 slew misses at SS in
its own extraction).

The stage of ``flow-12``
------------------------

Commits 482862c and 60c1011 make the stage:

- route the changed nets and the nets still over the slew limit on the
  incremental global router's guides, and the named nets on the drawn
  guide over their memory;
- route again every kept signal net with an M1 or M2 wire or a V1 or V2
  via within 0.05 um of a changed cell's pin, within its guides of the
  last round's global route;
- end each pass's detailed route by iteration 12, leaving what remains to
  the next pass, which routes the nets that its violations name again;
- run two passes by default (``FIX_PASSES ?= 2``).

Pass 1
~~~~~~

.. code-block:: text

   fix: after hold repair, func slow setup WNS     0.7 ps TNS       0.0 ps, hold WNS    26.1 ps TNS       0.0 ps,    14 slew and   0 capacitance misses
   fix: 271 kept signal nets over the changed cells' pins, to be routed again
   fix: 86 instances new, 16 resized, 0 moved; 483 nets to route again, 0 of them with the trunk rule
   route: 2248 173 111 28 18 18 4 4 4 4 2 2 (12 iterations)
   fix: 2 violations left by the detailed route
   fix: after route, func      slow setup WNS     0.7 ps TNS       0.0 ps, hold WNS    26.1 ps TNS       0.0 ps,    16 slew and   0 capacitance misses

Both violations left lie in one dense spot of ``u_combine`` at x 56.8 to
57.6 um, y 39.7 to 40.9 um (M4 shorts of ``u_combine/_03993_`` with
``net66107`` and of ``u_combine/_03878_`` with ``net67150``), where the
rows are full of the CAM's compare cells (OR4, OR5, XNOR2) and clock-gate
copies; ``fix-g`` left one of its shorts at the same place.

Pass 2
~~~~~~

Pass 2 read pass 1's database, extracted again in a session of its own:

.. code-block:: text

   fix: before repair, func    slow setup WNS     0.7 ps TNS       0.0 ps, hold WNS    26.1 ps TNS       0.0 ps,    16 slew and   0 capacitance misses
   fix: 2 violations in the last route, on 4 signal nets
   fix: after hold repair, func slow setup WNS     0.7 ps TNS       0.0 ps, hold WNS    26.1 ps TNS       0.0 ps,     5 slew and   0 capacitance misses
   fix: 43 kept signal nets over the changed cells' pins, to be routed again
   fix: 20 instances new, 2 resized, 0 moved; 83 nets to route again, 0 of them with the trunk rule
   route: 496 35 35 2 2 0 (6 iterations)
   fix: 0 violations left by the detailed route
   fix: after route, func      slow setup WNS     0.7 ps TNS       0.0 ps, hold WNS    26.1 ps TNS       0.0 ps,    17 slew and   0 capacitance misses

Pass 1 took about 1 h and pass 2 about 35 min, with its extraction. These are
OpenSTA's figures in the stage's session on its own extraction, with the
aged late derate at both corners (so hold at FF reads about 12 ps below
sign-off's there), not sign-off's.

Sign-off
--------

``signoff run`` was recorded twice on this database. The first, at commit
60c1011, ended SIGNOFF FAIL with 26 items passed: slack failed only on the
pending row ``norma_wcb:slack``, which sign-off asked to remove since
nothing failed under it, and electrical was open. Commit a94b863 removed
the row and rewrote the electrical one, and ``make signoff RECORD=1`` at
a94b863 ended SIGNOFF OPEN, 27 items passed and electrical open.

The build folder of this run, with its logs, was lost with the machine
before the sign-off lines were copied here, so the figures below were
read from the run's ``report.json`` while it stood, and the tool's own
lines are not quoted; ``runs/signoff.csv`` holds the recorded figures.

=========  ======  ====================  =================  ==========  ==========
Mode       Corner  Register setup        Output setup       Hold        Slew misses
                                         (``in_ready``)
=========  ======  ====================  =================  ==========  ==========
func       SS      +4.3 ps               +0.7 ps            +26.1 ps    17
func       TT      +135.7 ps             +20.5 ps           +18.3 ps    0
func       FF      +185.8 ps             +29.6 ps           +10.8 ps    0
shift      SS      +4,690.4 ps           not read           +26.1 ps    17
shift      TT      +4,808.0 ps           not read           +18.3 ps    0
shift      FF      +4,852.3 ps           not read           +10.8 ps    0
=========  ======  ====================  =================  ==========  ==========

Every TNS is 0. The worst register setup path at SS is
``u_dispatch/disp_line[0]`` to ``line_addr[42]``. The other figures:

- routing: 0 violations, 0 shorts; drc 0 markers; lvs passes;
- port-register skew 27.7 ps at SS, 24.7 ps at TT, 22.7 ps at FF on
  ``core_clk`` (``cfg_clk`` 15.3, 11.3 and 9.2 ps; limit 47.15 ps);
  clock-pin slew at TT 38.3 ps;
- electrical: 17 pins over the 70 ps slew limit at SS in each mode, worst
  91.9 ps at ``u_combine/wire63246/A`` and 85.4 ps at
  ``u_combine/_20676_/A``; none at TT or FF (worst 66.6 and 67.4 ps);
  capacitance passes;
- IR drop 1.40% on VSS (9.77 mV), 1.35% on VDD;
- utilization 70.82% as sign-off reads it; cell area 14,079.1 um2 in
  103,606 cells; wire 767,108 um; power 96.55 mW;
- function: coverage 99.75% and 99.74%; mutants 29 of 30 and 19 of 20
  killed.

The project's checks on the same database (``make signoff``'s ``checks``):

- clock slew FAIL: worst 49.9 ps at SS, 9 pins over 45 ps (47.5 ps at
  FF, 5 pins), as on ``flow-10``, since the fix stage leaves every clock
  net as routed;
- clock wire layers FAIL: 1,096.1 um of trunk wire off M6 and M7 outside
  pin access, on 388 of 1,027 trunk nets, as on ``flow-10``;
- Vt mix PASS, SLVT 16.65% of 103,606 instances (17,248);
- outline PASS, utilization 70.33%;
- four-state PASS; aging derate PASS; the scan-shift check's line was not
  read before the build folder was lost, so its result on this run is not
  given here.

Cells by class (``scripts/cell_classes.py``): synthesized 65,440
(10,339.6 um2), scan 46 (4.8), placement repair 19,678 (1,798.2), tree
7,684 (1,083.4), hold 6,563 (483.4), ECO and fix 4,195 (369.5); total
103,606 (14,079.1 um2).

The picture is ``runs/flow-12.png`` (``scripts/layout_picture.py``).

Trial ``fix-g2``: a second pass on ``fix-g``
--------------------------------------------

The committed stage run as a second pass on ``fix-g``'s database and its
in-session extraction, six threads: its repairs took the slew misses at SS
from 23 to 5 (19 new cells, 2 resized), 41 kept nets over their pins were
added, and the 97 nets routed again ran

.. code-block:: text

   route: 569 55 38 4 4 1 1 1 1 1 ... (1 left)
   fix: after route, func      slow setup WNS     0.7 ps TNS       0.0 ps, hold WNS    26.1 ps TNS       0.0 ps,    17 slew and   0 capacitance misses

with the one short left at the same spot (M2, ``u_combine/_03934_``
against ``u_combine/_03993_``), and the slew misses back at 17 after the
route. A probe on its database and extraction lists them: 4 pins on two
nets of ``u_combine`` whose span is 16 and 17 um, driven by an OA211x2
(``_17469_``, 92.4 ps at the input of the buffer ``wire63246`` at the far
end) and an XNOR2x2 (``_20672_``, 85.4 ps), and 12 pins between 70.9 and
73.1 ps on the scan-chain nets of ``u_passthrough`` that the pass had
buffered (``wire67249``, ``load_slew67247``, ``wire67251``,
``wire67253``), and ``axil_rdata[11]`` at 70.03 ps. So the repairs'
estimate of the wires that they add reads about 10% under the routed
wires, the margin that the stage allows, and the two long nets are left
over the limit by each pass.

Trial ``fix-g3`` ran a third pass on ``fix-g2``'s database, with every
signal net within 1 um of a marker on M1 to M5 routed again too (126
nets, 176 in all, 146 of them on drawn guides). It was stopped in its
first iteration (1,561 violations) when pass 2 of ``flow-12`` had ended
clean, so it decides nothing.

Open
----

- electrical: 17 slew pins at SS. Two nets of ``u_combine`` (16 and
  17 um span, from the OA211x2 ``_17469_`` and the XNOR2x2 ``_20672_``)
  stay over the limit through both passes: repair_design judges a net by
  its own estimate of the wire along its pins' tree, on which these nets
  pass, so it neither buffers nor resizes them, and their routed wire in
  the dense CAM rows reads over the limit again. The rest are nets that a
  pass buffered 10% under the limit on that estimate and that read 70 to
  73 ps once routed, so the estimate reads 10 to 16% under the routed
  wire. Three repairs on routed wires (the ECO of ``flow-8``, the ECO of
  ``flow-10`` and this fix stage) have missed the item, which stands in
  ``signoff/pending``. Ideas not yet run: a buffer at the driver of each
  net that the repairs leave over the limit, and a slew margin in the fix
  stage that covers the measured estimate gap.
- clock slew and clock wire layers: as on ``flow-10``, in
  ``signoff/pending``.
- the fix stage's first guides tiles iteration runs on one thread for 10
  to 12 minutes in pass 1.
