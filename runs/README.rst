Runs
====

Each run that decided something has a record beside this table. Timing is at
SS with the aging derate, read with placement parasitics and ideal clocks, and
rests on the typical-only macro views, so every slack here is an estimate.
Global-route overflow is from a global route of the placed database, which is
not kept.

============  ========================  ==========  ==========  =========  ===========  ======  ================
Run           Stage reached             WNS (ps)    TNS (ps)    Hold (ps)  Overflow     DRC     Cell area (um2)
============  ========================  ==========  ==========  =========  ===========  ======  ================
engine-alone  detailed placement        +318.4      0           --         --           --      1,418
place-1       global placement          -347.5      -9,089      +2.5       --           --      --
place-2       global placement          -56.1       -217        +2.6       0            --      11,309
place-4       global placement          -44.5       -792        +2.5       --           --      --
place-5       global placement          -22.8       -75.7       +2.5       --           --      --
cts-1         clock tree                +0.2        --          -326       --           --      --
cts-8         clock tree                -0.4        -0.4        +10.0      --           --      --
route-0       detailed route, killed    --          --          --         0            29,161  --
flow-1 gp     global placement          diverged    --          --         --           --      --
flow-1        clock tree                -71.3       -900        -96.5      --           --      --
flow-1 grt    global route, stopped     --          --          --         6,844 cells  --      --
flow-2        clock tree                -56.6       -616        +10.9      --           --      --
flow-2 grt    global route              --          --          --         0            --      --
flow-2 drt    detailed route, 2 iter.   --          --          --         --           21,862  --
flow-3 scr    placement, screens        --          --          --         --           --      --
flow-3        clock tree                -64.5       -238        +10.5      --           --      --
flow-3 grt    global route              --          --          --         0            --      --
flow-3 drt    detailed route, 3 iter.   --          --          --         --           16,827  --
flow-3 so     sign-off                  -224.8      -6,990      -41.7      --           388     13,751
flow-4 grt    global route              --          --          --         0            --      --
flow-4 drt    detailed route, stopped   --          --          --         --           51,963  --
cts-25        clock tree                -6.4        -55         +10.0      --           --      --
fp-5a grt     global route, calibrated  +1.5        --          +10.0      0            --      --
fp-5b grt     global route, calibrated  +0.9        --          +10.0      0            --      --
tree-5        clock tree                +0.6        0           +16.1      --           --      13,342
flow-5        clock tree                +1.4        0           +21.0      --           --      --
flow-5 grt    global route, calibrated  --          --          --         0            --      --
flow-5 drt    detailed route, 7 iter.   --          --          --         --           0       --
flow-5 so     sign-off, no ECO repair   -130.1      -9,310      -19.7      --           0       13,209
tree-6        clock tree                -8.0        -24.4       +10.4      --           --      --
flow-6        clock tree                -8.0        -24.4       +10.4      --           --      --
flow-6 grt    global route, calibrated  --          --          --         0            --      --
flow-6 drt    detailed route, 10 iter.  --          --          --         --           0       --
eco-6a        ECO route, stopped        --          --          --         --           6,503   --
eco-6b        ECO route, stopped        --          --          --         0            24,561  --
flow-6 eco    ECO route, 9 iter.        --          --          --         0            0       --
flow-6 so     sign-off                  -20.6       -200        -0.6       --           0       13,781
tree-6b       clock tree                -5.9        -61.6       +23.6      --           --      --
flow-7a grt   global route, calibrated  --          --          --         0            --      --
flow-7a drt   detailed route, stopped   --          --          --         --           215     --
eco-6d        ECO round 2, stopped      --          --          --         --           2,739   --
eco-6e        ECO round 2, guides       -3.4        -3.4        +10.5      --           0       --
eco-6e so     sign-off, not recorded    -3.4        -3.4        +6.0       --           0       13,841
flow-7        clock tree                -4.3        -8.5        +18.2      --           --      --
flow-7 grt    global route, calibrated  --          --          --         0            --      --
flow-7 drt    detailed route, stopped   --          --          --         --           25      --
tree-7c       clock tree                --          --          --         --           --      --
flow-8        clock tree                -4.3        -7.4        +25.8      --           --      --
flow-8 grt    global route, calibrated  --          --          --         0            --      --
flow-8 drt    detailed route, 9 iter.   --          --          --         --           0       --
flow-8 eco1   ECO round 1, full         -40.1       -587        -1.0       0            0       --
flow-8r1 so   sign-off, not recorded    -40.1       -675        +6.6       --           0       --
eco-8g        ECO guides only, stopped  --          --          --         --           379     --
flow-8 eco2   ECO round 2, guides       -30.8       -121        +4.7       --           8       --
flow-8 so     sign-off                  -10.9       -58.4       +8.3       --           8       14,069
eco-9r        ECO repairs only          +0.7        0           --         --           --      --
eco-9a        ECO round 2, with limit   -56.2       -582        +5.0       --           0       --
flow-9 eco1   ECO round 1, full         -54.7       -249        -13.1      0            0       --
flow-9 eco2   ECO round 2, with limit   -49.7       -671        +5.9       --           0       --
flow-9 so     sign-off, not recorded    -49.7       -844        +6.9       --           0       14,101
cl-8          named nets, stopped       --          --          --         --           7       --
flow-10 eco1  ECO round 1, full         -40.1       -522        -1.0       0            0       --
flow-10 eco2  ECO round 2, guides       -0.9        -1.0        +4.6       --           5       --
flow-10 so    sign-off                  -0.9        -1.0        +8.2       --           5       14,070
cl-10         named nets, new guides    --          --          --         --           4       --
flow-11 fix   fix stage, stopped        +0.7        0           +10.0      --           47      --
fix-b         fix stage, no widening    +0.7        0           +10.0      --           50      --
fix-c         fix-b, M1 at pins only    +0.7        0           +10.0      --           59      --
fix-g         fix stage, GRT guides     +0.7        0           +10.0      --           10      --
fix-w         named nets, no repair     -0.9        -1.0        --         --           0       --
flow-12 fix1  fix pass 1                +0.7        0           +10.0      --           2       --
flow-12 fix2  fix pass 2                +0.7        0           +10.0      --           0       --
flow-12 so    sign-off                  +0.7        0           +10.8      --           0       14,079
fix-g2        fix pass 2 on fix-g       +0.7        0           +10.0      --           1       --
fix-g3        fix pass 3, stopped       --          --          --         --           1,561   --
flow-13 drt   detailed route, 7 iter.   --          --          --         --           0       --
flow-13 eco1  ECO round 1, full         -44.3       -778        -24.5      0            0       --
fix-t         fix stage, new settings   +0.8        0           +10.0      --           --      --
flow-13 eco2  ECO round 2, guides       -16.2       -55.6       +7.1       --           14      --
flow-13 fx1a  fix pass 1, DRT-1231      +0.8        0           +10.0      --           --      --
fixm fx1a     variant pass 1, DRT-1231  +0.8        0           +10.0      --           --      --
flow-13 fix1  fix pass 1, 2nd attempt   -4.0        -6.9        +10.0      --           4       --
fixm fix1     variant pass 1            -40.8       -263        +9.5       --           72      --
tree-13       clock tree, global route  --          --          --         --           --      --
tree-13b      clock tree, global route  --          --          --         --           --      --
flow-14 drt   detailed route, 12 iter.  --          --          --         --           0       --
flow-14 eco1  ECO round 1, full         -92.7       -990        -18.6      0            0       --
flow-14 eco2  ECO round 2, guides       -11.6       -20.2       +8.9       --           5       --
flow-15       clock tree                +1.9        0           +10.0      --           --      --
flow-15 grt   global route              --          --          --         0            --      --
flow-15 drt   detailed route, 30 iter.  --          --          --         --           9       --
flow-15 eco1  ECO round 1, full         -122.0      -2,468      -4.7       --           3       --
flow-15 so    sign-off, round 1 only    -122.0      -2,468      +1.3       --           3       14,159.0
flow-16       clock tree, scaled est.   +1.9        --          +10.0      --           --      --
flow-16 grt   global route              --          --          --         0            --      --
flow-16 drt   detailed route, 12 iter.  -99.1       -2,206      -21.3      --           2       --
flow-16 eco1  ECO round 1, stopped      --          --          --         68 edges     1,007   --
flow-17 swap  swap stage                -45.1       -141        -4.7       --           3       --
flow-17 so    sign-off, swaps           -45.1       -141        +1.3       --           3       14,159
flow-18 fix1  fix pass 1, stopped       --          --          --         --           1,841   --
flow-19 fix1  setup-only fix, stopped   --          --          --         --           --      --
flow-20 grt   global route              --          --          --         0            --      --
flow-20 drt   detailed route, 12 iter.  --          --          --         --           11      --
flow-21 grt   global route              --          --          --         0            --      --
flow-21 drt   detailed route, 5 iter.   -65.1       -1,049      -27.5      --           2,366   --
flow-21 eco1  ECO round 1, stopped      --          --          --         0            --      --
flow-22 grt   global route              --          --          --         0            --      --
flow-22 drt   detailed route, 5 iter.   -107.2      -3,273      -6.6       --           34      --
flow-22 eco1  ECO round 1, full         -130.1      -4,385      -17.3      0            4       --
flow-22 swap  swap stage                -72.5       -384        -17.3      --           4       --
flow-22 so    sign-off                  -72.5       -384        -11.6      --           4       14,156
flow-23 eco1  ECO round 1, full         -164.0      -1,576      +3.6       0            3       --
flow-23 swap  swap stage                -134.9      -395        +3.6       --           3       --
flow-23 so    sign-off                  -134.9      -395        +9.7       --           3       14,169
============  ========================  ==========  ==========  =========  ===========  ======  ================

Cells by the stage that added them, on the final layout of each full run
(``make cell-classes``, ``scripts/cell_classes.py``). A cell counts in the
class of the first stage database that holds it, with its final area; the
scan swap keeps the flip-flops' names, so its 919 um2 lies in the
synthesized row. The tree-step database of ``flow-3`` was overwritten by a
later tree step, so only its totals and hold buffers are given:

==================  ========================  ========================  ========================  ========================  ========================  ========================
Class               flow-3                    flow-5                    flow-6                    flow-8                    flow-10                   flow-12
==================  ========================  ========================  ========================  ========================  ========================  ========================
Synthesized         --                        65,440, 10,329.3 um2      65,440, 10,336.3 um2      65,440, 10,339.6 um2      65,440, 10,339.6 um2      65,440, 10,339.6 um2
Scan                --                        46, 4.1 um2               46, 4.5 um2               46, 4.8 um2               46, 4.8 um2               46, 4.8 um2
Placement repair    --                        19,687, 1,789.2 um2       19,677, 1,795.4 um2       19,678, 1,797.8 um2       19,678, 1,798.2 um2       19,678, 1,798.2 um2
Tree                --                        2,722, 605.5 um2          7,755, 1,095.2 um2        7,684, 1,083.4 um2        7,684, 1,083.4 um2        7,684, 1,083.4 um2
Hold                6,833                     6,549, 481.2 um2          6,367, 469.1 um2          6,563, 483.4 um2          6,563, 483.4 um2          6,563, 483.4 um2
ECO                 0                         0                         910, 80.2 um2             4,083, 359.6 um2          4,089, 360.5 um2          4,195, 369.5 um2
Total               102,082, 13,750.7 um2     94,444, 13,209.2 um2      100,195, 13,780.7 um2     103,494, 14,068.6 um2     103,500, 14,070.0 um2     103,606, 14,079.1 um2
==================  ========================  ========================  ========================  ========================  ========================  ========================

The tree class of ``flow-6`` includes the 5,211 buffers that the tree
step's design repair puts on the clock-gate copies' enable nets and
elsewhere.

Records:

- ``engine_alone.rst``: the MAC engine alone at aged SS, which decided two
  rounds a cycle.
- ``placement.rst``: the first placements of the whole block, which decided
  the engine count, the reset retiming and the position of the reset pin.
- Run ``place-5`` is the CI flow on commit b7e446b from a clean checkout:
  69,456 synthesized cells, 86,558 placed instances, 17.6% SLVT, 51.95%
  utilization at floorplan. Its remaining misses are the port-reset paths of
  ``place-4``, shortened by the dispatch and combine changes.
- ``cts.rst``: the stock clock tree, whose skew and unbalanced ``cfg_clk``
  tree leave hold open, and runs ``cts-2`` to ``cts-8`` of the project's own
  tree on the unscanned placed database. Hold of ``cts-8`` is at FF +9.2 ps.
- ``flow-1.rst``: the first pass with scan and the project's tree on the
  frozen RTL. Placement needed a target density of 0.67, the tree step needed
  inclusive fences to legalize 11,501 hold buffers, and global routing with
  the 0.16 um trunk rule did not converge. Its clock-tree figures are read
  with placement parasitics and so are estimates. Its slacks are those of the
  functional mode at SS with the sign-off SDC (hold at FF -41.9 ps).
- ``flow-2.rst``: the second pass, from the placement of ``flow-1``. The
  scan chains are ordered by the built tree, which halves the hold buffers
  and meets hold after the tree; M6 gets its whole capacity and the trunk
  rule moves to the detailed router, so global routing converges; the
  detailed route is stopped after two iterations, and the final stage, the
  GDS and the whole ``signoff`` run follow. Its clock-tree row is func at SS
  (setup) and FF (hold) with the sign-off SDC and placement parasitics; its
  detailed-route row is the router's own count.
- ``flow-3.rst``: the third pass from synthesis, with register names kept,
  1.2 um M9 straps, the trunk wire estimate at the rule's width and the
  scan_out gates. Placement screens in the channel west of the line-memory
  column (``flow-3 scr``) pushed the design east and were dropped. The
  detailed route is stopped after three iterations and the whole ``signoff``
  run follows; its ``so`` row is the sign-off's own figures (setup at SS,
  hold at SS, the deck's markers beyond the stock blocks'). ``flow-4`` moved
  the line-memory band east and was stopped after its first routing
  iteration; ``cts-25`` is the tree step with 25 ps pads on the placement
  of ``flow-3``. The clock-tree rows are func at SS with the sign-off SDC
  and placement parasitics; the detailed-route rows are the router's count.
- ``floorplan-5.rst``: the global route calibrated on the failed route of
  ``flow-3`` (capacities 0.5, 0.5, 0.4, 0.3, 0.0, 0.25 on M2 to M7) and
  two floorplans judged with it, ``fp-5a`` with the line memories facing
  east and the rows cut before their pins, ``fp-5b`` with one site of
  padding per cell as well, which ``flow-5`` takes. Their clock-tree
  figures are the tree step's own repair report.
- ``tree-5.rst``: the tree by structure (every register on one H-tree, clock
  gates copied into the leaf clusters, trunk repeaters) on the placement of
  ``flow-3``, read with placement parasitics and the sign-off SDC at SS.
- ``grid-5.rst``: the memory supply stacks with fixed five-cut V5 vias and
  the ``scan_out`` buffers, judged by sign-off's ir, drc and electrical
  checks on the grid rebuilt under the layout of ``flow-3``.
- ``eco-5.rst``: the ECO stage on a copy of the route of ``flow-3``, whose
  detailed route was stopped in its first iteration.
- ``views-flow-3.rst``: the hand-off views built from ``flow-3`` and the
  comparison of the Liberty models with flat timing.
- ``clock-wire-5.rst``: the cause of the trunk wire off M6 and M7 on
  ``flow-3``, and a trunk pass tried on a clip, not in the flow.
- ``flow-5.rst``: the fifth pass from synthesis with all of these, whose
  detailed route ends with no violation. Its ECO route did not converge, so
  it was finished with no ECO repair, and its whole ``signoff`` run is
  SIGNOFF OPEN with slack and electrical open; the ``so`` row gives setup
  at SS and the worst hold, at FF.
- ``flow-6.rst``: the sixth pass from synthesis, one ``make signoff
  RECORD=1`` on a clean checkout, with the tree step's design repair of the
  gate copies' enable nets, slew targets by span, and an ECO stage that
  routes the repaired block again in full; the trials ``tree-6`` (its tree
  step on the placement of ``flow-5``, the same figures), ``eco-6a`` and
  ``eco-6b`` (ECO routes on the route of ``flow-5``; the DRC column gives
  the last count read, and ``eco-6b``'s overflow is that of its global
  route) and ``tree-6b`` (trunk clones beside their drivers). Its whole
  ``signoff`` run is SIGNOFF OPEN with slack and electrical open; the
  ``so`` row gives setup at SS and the worst hold, at FF.
- ``release-1.0.rst``: release 1.0, made from ``flow-6``, with the verdict
  of ``signoff --release``.
- ``flow-7.rst``: the seventh pass, with trunk clones placed apart from
  their drivers and an ECO stage in two rounds; the stopped run
  ``flow-7a`` (clones one row above their drivers, whose detailed route
  stalled), the trials ``eco-6d`` and ``eco-6e`` (a second ECO round on
  ``flow-6``'s repaired database, routed incrementally and from the kept
  guides; their timing rows are OpenSTA on the extraction with the func
  SDC, setup at SS and hold at FF), the sign-off of ``eco-6e`` (not
  recorded; its hold is the worst, at FF), and ``tree-7c`` (clones at
  their loads' centre with the port buffers left alone, judged by its
  stuck trunk slew only). ``flow-7`` was stopped in its detailed route (25 violations after
  iteration 19); trial ``drt-7d`` (its detailed route with the trunk rule
  off the clone nets, 172 violations after iteration 3 against 287) is in
  the record.
- ``flow-8.rst``: the eighth pass, one ``make signoff RECORD=1`` that
  resumed at the tree step with trunk clones kept off the macros, after
  ``flow-7``'s markers showed clock cells stacked beside a table memory;
  its detailed route ends clean after nine iterations, its ECO's first
  round ends clean and its second, from the kept guides, ends with 8
  violations. Its ``eco1`` and ``eco2`` rows are the ECO's own readings
  after each round's route (setup at SS with the test pins free, hold at
  FF); ``flow-8r1`` is the sign-off of round 1's database in a copy of the
  folder, not recorded; ``eco-8g`` is one guides round on the route
  stage's database, stopped. The whole ``signoff`` run is SIGNOFF FAIL,
  with routing failed and slack and electrical open; its ``so`` row gives
  setup at SS and the worst hold, at FF.
- ``flow-9.rst``: the ninth pass, resumed at the ECO stage with the second
  round's changed nets routed globally within the capacity that the kept
  nets leave and setup repaired to 15 ps; both rounds' routes end clean,
  but setup falls to -49.7 ps at SS after the second. It was stopped after
  its ECO stage, and ``flow-9 so`` is the sign-off of its second round's
  database in a copy of the folder, not recorded (routing, drc and lvs
  pass; slack and electrical open). ``eco-9a`` is that second round on
  ``flow-8``'s first-round database, ``eco-9r`` the repairs alone there
  (func setup at SS after the repair), and ``cl-8`` a detailed route of
  only the nets that ``flow-8``'s last violations name, stopped. The
  ``eco`` rows of ``flow-9`` and ``eco-9a`` are the ECO's own readings
  after the route with the test pins held low (func), hold at FF.
- ``flow-10.rst``: the tenth pass, resumed at the ECO stage at commit
  cce6603, with the second round routed without the limit again and
  repaired to 25 ps. Its first round repeats ``flow-8``'s; it was stopped
  when its final stage had begun and resumed there by a second ``make
  signoff RECORD=1`` at ae6bffe, whose flow inputs are cce6603's. Its
  ``eco`` rows are the ECO's func readings after each route, hold at FF;
  its ``so`` row is the recorded sign-off (SIGNOFF FAIL: routing fails on
  5 violations, slack open at -0.9 ps on 2 endpoints, electrical open on
  35 slew misses at SS).
- ``flow-11.rst``: the fix stage after ``flow-10``'s ECO, which repairs the
  last misses and routes only the nets that it changes, the nets still
  over the slew limit and the nets that the last violations name, with
  every other wire kept, within guides that it draws. ``cl-10`` is the
  named nets alone on ``flow-10``'s second-round database, and ``fix-b``
  the stage without the memory in any guide there, stopped in the same
  iteration at 50, and ``fix-c`` ``fix-b`` with M1 guides only at the
  pins, stopped there at 59. Of four attempts three were stopped and one
  ended with a router error, the last in its route's third iteration at
  47 violations, so ``flow-11`` has no sign-off; its ``fix`` row is the stage's func
  reading after its repairs and before its route (hold at FF) and the
  route's count when it was stopped.
- ``flow-12.rst``: the fix stage on the incremental global router's
  guides, with the kept nets over the changed cells' pins routed again and
  two passes, one ``make signoff RECORD=1`` that resumed ``flow-10``'s
  folder after its ECO stage at commit 60c1011, signed off again at
  a94b863 once the stale slack row was removed. Pass 1's route ends at 2
  shorts, pass 2's clean. Its ``fix`` rows are the stage's func readings
  after each route (setup at SS, hold at FF, which reads about 12 ps below
  sign-off's there); its ``so`` row is the recorded sign-off, SIGNOFF OPEN
  with only electrical open (17 slew misses at SS), output setup at SS
  +0.7 ps (register setup +4.3 ps) and hold at FF. ``fix-g`` is the stage
  on the global router's guides on ``flow-10``'s second-round database,
  15 iterations; ``fix-w`` the named nets alone with guides over their
  memory, no repair (its slack is ``flow-10``'s); ``fix-g2`` a second pass
  on ``fix-g``; ``fix-g3`` a third pass with the nets near each marker,
  stopped in its first iteration.
- ``flow-13.rst``: the whole flow again in an empty folder at commit
  3054e4a (the fix stage at 4f1440b), which repeats ``flow-8`` through
  the global route; its detailed route counts other violations from the
  first iteration and ends clean after seven, so the ECO stage that
  follows differs from ``flow-10``'s. Its ``eco1`` row is the ECO's func
  reading after the first round's route (setup at SS, hold at FF); the
  record says where the run stood when it was written. ``fix-t`` is the
  fix stage with ``FIX_SLEW_MARGIN=20`` and ``FIX_DRIVER_BUFFERS=1`` on a
  copy of its first ECO round's database, stopped before its detailed
  route; its row is the stage's func reading after its repairs (setup at
  SS, hold at FF). Its ``eco2`` row is the second round's func reading after
  its route, which ended at 14 violations after 30 iterations; ``fx1a``
  is the first attempt of the first fix pass (its func reading after the
  repairs), which stopped in its route's first iteration with DRT-1231,
  and ``fixm fx1a`` the same with ``FIX_SLEW_MARGIN=20`` and
  ``FIX_DRIVER_BUFFERS=1`` on a copy of the folder, stopped at the same
  pin. The ``fix1`` rows are the first pass's func readings after its
  route on the second attempt, with the defaults and with the variant;
  the variant was stopped after it, and the second pass with the
  defaults was still routing when the record was written.
- ``tree-13.rst``: two tree steps with slew targets from the ratios of
  routed to estimated slew, judged by the slew at every clock pin at SS on
  the global router's estimate: ``tree-13`` 7 pins over 45 ps (worst
  45.8 ps) against 14 (50.9 ps) on ``flow-13``'s tree, ``tree-13b`` (leaf
  target 1 ps lower) 18 (53.1 ps); neither goes into the flow.
- ``flow-14.rst``: the whole flow again in an empty folder at commit
  70181ae, with the ECO rounds' detailed route ended at iteration 12 and
  the fix stage's driver buffers on. Its ``drt`` row is the route, clean
  after 12 iterations; its ``eco1`` and ``eco2`` rows are the ECO's func
  readings after each round's route (setup at SS, hold at FF). The run
  was stopped in the first fix pass, and its folder was lost, so it has
  no sign-off figure. Trial ``ecof`` (the fix stage straight after round
  1) decided nothing and has no row.
- ``flow-15.rst``: the repaired RTL of commit b548bd4 and the memories'
  aging derate at SS, laid out from an empty folder on twelve threads,
  with each repair's failing and passing test. Its ``flow-15`` row is the
  tree step's repair on the placement estimate, its ``drt`` row the route
  (9 M6 spacing violations over ``u_line_data2`` at the limit of 30
  iterations) and its ``eco1`` row the ECO's func reading after the first
  round's route (setup at SS, hold at FF). Round 2 ended with 1,485
  violations, four fix-stage attempts on it and a route-only pass on
  round 1 were stopped, and its ``so`` row is the sign-off of round 1's
  database with ``FIX_PASSES=0`` (SIGNOFF FAIL: slack, routing, clocks;
  electrical open; hold at FF).
- ``flow-16.rst``: the tree step's repairs on a wire estimate scaled by
  1.35 (commit b42bcd9), from ``flow-15``'s placement. Its ``flow-16``
  row is the tree step on the platform's estimate, its ``drt`` row the
  route's extraction as the ECO read it (setup at SS, hold at FF), and
  its ``eco1`` row the stopped first round (global-route overflow and the
  detailed route's violations after iteration 10). It has no sign-off.
- ``flow-17.rst``: ``flow-15``'s stages through its first ECO round with
  the swap stage after them (commit a44395d), which swapped 396 cells from
  LVT to SLVT without routing. Its ``swap`` row is the stage's own reading
  (setup at SS, hold at FF in the flow's view) and its ``so`` row the
  sign-off (SIGNOFF OPEN: slack, routing, clocks and electrical open).
- ``flow-18.rst``: the swap stage before the fix stage, and the fix
  stage's first pass with its full repairs and the trunk rule off on the
  kept trunks (commit ee7e6a5). Its ``fix1`` row is the pass's detailed
  route, stopped in iteration 8 with 1,841 violations after iteration 7.
- ``flow-19.rst``: a fix pass that repairs setup alone after the swaps
  (commits 0755e01 and 8e7825c). It stopped with RSZ-0074 in its first
  repair step, twice, and the option was taken out again.
- ``flow-20.rst``: the committed flow from an empty folder, with the
  route stage ending at iteration 12 (commit 25f07dc) and no fix stage.
  Its ``drt`` row is the route stage's end. Its ECO round did not end in
  the time left, and it has no ECO database or sign-off.
- ``flow-21.rst``: a rule of double spacing on the nets of the worst
  setup paths and M6 blockages at the memory grid's pads (commits 8d994a5
  and f83806b), with the route stage ended at iteration 5. Its ``drt``
  row is the route stage's end and its extraction as the ECO read it
  (setup at SS, hold at FF), and its ``eco1`` row the round's global
  route; the round's detailed route was stopped in iteration 0, and the
  run has no ECO database or sign-off.
- ``flow-22.rst``: the committed flow from an empty folder without the
  spacing rule and blockages (commit da022f4), with the route stage ended
  at iteration 5. Its ``drt`` row is the route stage's end and its
  extraction as the ECO read it, its ``eco1`` row the round's end and its
  ``swap`` row the swap stage's own reading (setup at SS, hold at FF), and
  its ``so`` row the recorded sign-off (SIGNOFF FAIL on two stale pending
  rows; slack, routing and electrical open).

- ``flow-23.rst``: the ECO stage with the clock wires held through its
  route and a second repair pass on the legal placement (commits 3ef7cb7
  and a6df678), on ``flow-22``'s route stage. Its ``eco1`` row is the
  round's end, its ``swap`` row the swap stage's own reading (setup at SS,
  hold at FF), and its ``so`` row the recorded sign-off (SIGNOFF OPEN:
  slack, routing and electrical open under their rows). The same record holds trial ``flow-24``, more repair
  passes on the same route stage, stopped before its route.