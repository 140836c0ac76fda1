Tenth pass: the second ECO round without the limit, repaired to 25 ps
=====================================================================

Run ``flow-10`` resumed ``flow-8``'s folder (``build/norma_wcb``, route
stage and earlier as built for ``flow-8``) at the ECO stage, by ``make
signoff RECORD=1`` on eight threads at commit cce6603. It was stopped when
its ECO stage had ended and its final stage had begun, and a second ``make
signoff RECORD=1`` at commit ae6bffe, whose flow inputs are cce6603's,
resumed it at the final stage and ran its sign-off, which is recorded in
``runs/signoff.csv``. Against ``flow-8`` it carries two changes to
``flow/eco.tcl`` (design review finding 47):

- setup is repaired to 5 ps in a full round, as on ``flow-8``, and to
  25 ps in a guides round;
- the guides round's changed nets are routed globally without a capacity
  limit, as on ``flow-8`` (``flow-9``'s limit is taken off again).

Round 1
-------

The first round repeats ``flow-8``'s exactly, as its inputs are the same:
its detailed route ran 25,299, 4,442, 3,429, 82, 21, 19, 19 and 0
violations, and its report reads func setup at SS +1.0 ps after the
repair and -40.1 ps (TNS -522.0 ps) after the route, with 158 slew misses
at SS and hold -1.0 ps at FF.

Round 2
-------

.. code-block:: text

   eco: after setup repair, func slow setup WNS     0.7 ps TNS       0.0 ps, hold WNS    21.3 ps TNS       0.0 ps,     6 slew and   0 capacitance misses
   eco: after hold repair      fast setup WNS    28.1 ps TNS       0.0 ps, hold WNS    10.0 ps TNS       0.0 ps,     0 slew and   0 capacitance misses
   eco: 1046 instances new (0 delay cells), 148 resized, 0 moved, 2297 nets to route again, 0 of them clock nets
   [INFO GRT-0009] rerouting 2058 nets.
   [INFO GRT-0018] Total wirelength: 25281 um

With the 25 ps margin the round adds 1,046 cells and resizes 148, against
1,040 and 93 on ``flow-8`` with 5 ps, and routes 2,297 nets again (2,175).
The changed nets' global wire is 25,281 um on 2,058 nets, 12.3 um a net,
as on ``flow-8`` (12.2 um) and not ``eco-9a`` with the limit (14.8 um).
The worst func endpoint after the repair is again ``in_ready`` at +0.7 ps.

Its detailed route ran:

.. code-block:: text

   30010 5360 4313 210 63 47 47 15 15 12 12 10 10 7 7 7 6 6 6 5 5 5 5 5 8 8 5 5 5 5

and the round's report after its route reads:

.. code-block:: text

   eco: 5 violations left by the detailed route (iteration 30)
   eco: after repair, func     slow setup WNS    -0.9 ps TNS      -1.0 ps, hold WNS    24.7 ps TNS       0.0 ps,    35 slew and   0 capacitance misses
   eco: after repair, func     fast setup WNS    28.1 ps TNS       0.0 ps, hold WNS     4.6 ps TNS       0.0 ps,    13 slew and   0 capacitance misses

These are OpenSTA's figures in the ECO session on its own extraction, with
the aged late derate at both corners (so hold at FF reads about 12 ps
below sign-off's), not sign-off's.

=============================  =====================  =====================
Second round, after its route  ``flow-8`` (5 ps)      ``flow-10`` (25 ps)
=============================  =====================  =====================
Func setup at SS (ECO)         --                     -0.9 ps (TNS -1.0)
Func setup at SS (sign-off)    -10.9 ps (TNS -58.4)   -0.9 ps (TNS -1.0)
Slew misses at SS / FF (ECO)   52 / 8 (test pins      35 / 13
                               free)
Detailed-route violations      8                      5
=============================  =====================  =====================

``flow-8``'s ECO report read setup with the test pins free only, so its
func figure after the route is sign-off's. The 25 ps margin holds func
setup within 1 ps of zero through the route, against a loss of 16 ps from
5 ps on ``flow-8``. The 5 violations left are the same kind as
``flow-8``'s 8: M6 spacing between the memory grid's VSS stack landings
at x = 21.7 and 34.7 um, y 84.8 to 92.4 um, over ``u_table_way1``, and
nets of ``u_csr``, ``u_owner`` and ``u_passthrough`` (design review
finding 46). The route stayed at 5 from iteration 19 on, with one rise
to 8.

Sign-off
--------

``signoff run`` at commit ae6bffe (database built at cce6603's flow
inputs), recorded:

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 1428 s
           fail rules/Metal_Spacing/M6: 5 in .../routing/violations.txt: VSS and u_csr/net49565 at 34.700 86.365 um, VSS and u_csr/net50103 at 34.700 90.941 um, VSS and u_csr/net55899 at 34.700 84.829 um and 2 more
   OPEN  electrical   7 of 13 items passed, 479 s
           fail slew/func/SS: 35 pins over; worst u_combine/_25555__copy_4/SE 0.08651 ns (at most 0.07), u_combine/_25555__copy_5/SE 0.08598 ns (at most 0.07)
   OPEN  slack        35 of 36 items passed, 486 s
           fail setup/func/SS: -0.0009 ns (at least 0), u_combine/gen_key_select[1].select_q$_DFF_P_/QN to u_combine/s1_hit_q[16]$_DFFE_PN_/D; 2 of 27568 endpoints miss, by 0.000961 ns in all
   SIGNOFF FAIL norma_wcb (not signed off): 25 passed; failed: routing; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========  ======  ====================  =================  ===================  ==========
Mode       Corner  Register setup        Output setup       Hold                 Slew misses
                                         (``in_ready``)
=========  ======  ====================  =================  ===================  ==========
func       SS      -0.9 ps (TNS -1.0)    +0.7 ps            +24.7 ps             35
func       TT      +135.5 ps             +20.5 ps           +16.4 ps             12
func       FF      +185.7 ps             +29.6 ps           +8.2 ps              13
shift      SS      +4,690.5 ps           +4,845.3 ps        +24.7 ps             35
shift      TT      +4,808.0 ps           +4,888.0 ps        +16.4 ps             12
shift      FF      +4,852.0 ps           +4,908.4 ps        +8.2 ps              13
=========  ======  ====================  =================  ===================  ==========

Every TNS other than func setup at SS is 0. The other figures:

- routing: 5 M6 spacing violations, 0 shorts, 0 opens; drc and lvs pass;
- port-register skew 27.6 ps at SS, 24.7 ps at TT, 22.7 ps at FF (limit
  47.15 ps); clock-pin slew at TT 38.3 ps;
- IR drop 1.40% on VSS, 1.34% on VDD;
- worst data slew 86.5 ps at SS, at the scan enable of the clock-gate copy
  ``u_combine/_25555__copy_4``, whose net from ``wire66426`` has 72.9 um
  of wire to 7 loads; the other misses are long single wires (62 um from
  ``u_combine/_17469_``, 53 um from ``u_combine/_20672_``) and scan
  connections in ``u_passthrough`` from a flip-flop's QN to the next SI;
- cell area 14,070.0 um2 in 103,500 cells, wire 766,659 um, power
  96.53 mW.

The project's checks on the same database (``make signoff``'s ``checks``):

- clock slew FAIL: worst 49.9 ps at SS on
  ``u_combine/gen_group[1].gen_entry[7].open_bit_q/CLK``, 9 of 17,893 pins
  over 45 ps, the rest at clone and trunk buffer inputs
  (``clkbuf_clone_97/A`` 49.1 ps, ``clkbuf_clone_60/A`` 49.0 ps);
- clock wire layers FAIL: 1,096.1 um of trunk wire off M6 and M7 outside
  pin access, on 388 of 1,027 trunk nets;
- Vt mix PASS, SLVT 16.65% of 103,500 instances;
- outline PASS, utilization 70.30%;
- four-state PASS on the synthesized and final netlists; aging derate and
  scan shift ran in the same ``checks`` target.

Cells by class (``make cell-classes``): synthesized 65,440 (10,339.6 um2),
scan 46 (4.8), placement repair 19,678 (1,798.2), tree 7,684 (1,083.4),
hold 6,563 (483.4), ECO 4,089 (360.5); total 103,500 (14,070.0 um2).

The picture is ``runs/flow-10.png`` (``scripts/layout_picture.py``).
