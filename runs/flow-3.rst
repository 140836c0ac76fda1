Third pass: register names, supply grid, clock estimate and scan ends
====================================================================

Run ``flow-3`` takes the frozen RTL of commit a6be5f9 through the whole flow
again from synthesis, with ``make`` targets in ``build/flow3`` on eight
threads. It carries the changes that the sign-off run of ``flow-2`` called
for: register names kept through synthesis, a stronger grid at the line
memories, a clock-wire estimate that matches the trunk rule, and scan_out
held low outside shift.

Synthesis and the rtl check
---------------------------

The ``rtl`` check of ``flow-2`` left 1,567 of 12,665 registers unmatched.
The frontend reads five register arrays (``age_q``, ``rel_q``, ``skid_q``,
``log_q``, ``drop_count``) as memories, and ``memory_share`` and
``opt_mem_widen`` merged their words, so ``age_q[2][0]`` came out as
``age_q[0][10]``. FSM extraction recoded ``pair`` and the owner's reason
registers. ``flow/synth.tcl`` now maps those memories to word registers
before the first ``synth`` call and turns FSM extraction off. Compared with
the RTL's register bits as Yosys reads them, the bits without a flip-flop
of the same name fell from 401 to 59, all of them registers that
``opt_merge`` folded into an equal copy or constants. The netlist has 69,813
cells (74 more) and 12,736 flip-flops.

Supply grid
-----------

A line memory draws about 8 mW on the workload and reaches the M9 straps
through the stacks under one crossing of each supply, which read 3.36% of
drop in ``flow-2``. The M9 straps are now 1.2 um wide and the memory
stacks take up to ten cuts a level (``flow/pdn.tcl``). The sign-off drop
check run on the ``flow-2`` layout with only the grid built again read
1.82% on VDD and 1.95% on VSS, worst at standard cells on the south rows.
On ``flow-3`` itself it read 1.73% (12.1 mV).

The ten-cut stacks made their landings on M5 to M7 about 1.1 um long, which
broke the M7 width limit of 640 nm (M7.W.2, 60 markers) and the floorplan
check's 1 um bound on supply wires off M1, M2, M8 and M9 (792 on M5 and
792 on M6, ``check-floorplan`` in CI). The flow now takes at most five cuts
a level, with landings of 0.51 um. The drop check on the ``flow-3`` layout
with that grid built again reads 2.03% (14.2 mV) on VSS at
``u_line_data3``, just over the limit, so the drop at the line memories
still needs a better answer than more cuts.

Placement screens, tried and dropped
------------------------------------

In ``flow-2`` the channel between the table ways and the west line-memory
column held 92 to 96% cell area after the tree step and most of the
detailed-route violations. Partial blockages over it made the global placer
give the pass-through fences a negative target density and diverge
(GPL-0307). Fixed decap cells over 25% of the channel's sites and 15% of
the channel between the ways, removed before detailed placement, pushed the
combine unit's centre 17 um east and the engines against the east edge:
placement repair then found 6,589 slew misses and added 18,189 buffers
(106,631 instances), against 1,584 and 3,379 without them. The screens were
not kept.

Clock tree
----------

``flow/pre_cts.tcl`` estimates the trunk wires at 12.2 ohm/um, the mean of
M6 and M7 at the rule's 0.032 um width, where ``flow-2`` had half that.
Read with the extracted ``flow-2`` route, its ``core_clk`` sinks spread from
420 to 745 ps at SS against 395 to 516 ps estimated, and the trunk wires
from the port buffer and the root had 35 to 38 ps of wire delay and 115 ps
of slew.

The tree step took 15 min 11 s. Scan order moved 12,509 flip-flops and
removed 386 chain buffers, hold repair found 4,863 endpoints and inserted
6,833 hold buffers (6,491 in ``flow-2``), and the last legalization passed
at the default displacement. The step ends with 106,040 instances. Read with
placement parasitics and the sign-off SDC at SS (estimates):

==========================  ==================  ==================
Figure                      flow-2              flow-3
==========================  ==================  ==================
func setup WNS at SS        -56.6 ps (TNS -616)  -64.5 ps (TNS -238)
func hold WNS at SS         +18.0 ps            +10.5 ps
core_clk sinks at SS        395 to 516 ps       370 to 586 ps
==========================  ==================  ==================

The worst setup paths are again pass-through inputs into stage 1
(``stage1_data[81]``, -64.5 ps). The balance pads still do not settle, and
with the higher wire estimate they overshoot further:

.. code-block:: text

   post_cts: core_clk pass 0 target 458.3 ps, latest path 420.1 ps below the port buffer, 283 pads, 896 delay cells added, 0 removed
   post_cts: core_clk pass 1 target 458.3 ps, latest path 504.2 ps below the port buffer, 311 pads, 392 delay cells added, 18 removed
   post_cts: core_clk pass 2 target 458.3 ps, latest path 532.2 ps below the port buffer, 312 pads, 407 delay cells added, 24 removed
   post_cts: core_clk pass 3 target 458.3 ps, latest path 541.5 ps below the port buffer, 262 pads, 264 delay cells added, 21 removed

Each pad is planned at 17 ps a BUFx2_ASAP7_75t_L, but legalization spreads
a chain, and at the new wire estimate each spread cell costs more, so a
padded branch comes out later than the target and the pass that follows
cannot pull it back. The pad plan needs the measured delay of a legalized
chain, which is the next change to the tree step.

Global routing
--------------

Global routing converged with no overflow after 9 of the 30 overflow
iterations, with 958,045 um of wire on 103,044 nets (1,020,601 um in
``flow-2``), in 9 min 36 s:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              524157        289060           55.15%             0 /  0 /  0
   M3              749690        399168           53.24%             0 /  0 /  0
   M4              581928        262354           45.08%             0 /  0 /  0
   M5              581237        187437           32.25%             0 /  0 /  0
   M6              650510        182055           27.99%             0 /  0 /  0
   M7              417220         39353            9.43%             0 /  0 /  0

The density after the tree step, by 10 um bins, is the same as in
``flow-2``: the bins at x 40 to 50 um between y 10 and 60 um hold 83 to 95%
cell area. In the region x 38 to 50 um, y 30 to 60 um this is 126 um2 of
combine flip-flops, 109 um2 of combine logic, 34 um2 of clock buffers and
31 um2 of hold buffers, which is the CAM that the placer packs beside the
owner's outputs.

A variant ``flow-4`` set the line-memory band from 0.2 W to 0.45 W in place
of 0.42 W, which moved the west column 3.0 um and the east column 5.9 um
east. Its global route needed 7 iterations and 925,897 um of wire, but the
same bins still held 83 to 95%, since the CAM stays beside the table ways
and does not follow the column.

Detailed routing
----------------

The detailed route ran on eight threads with the iteration limit set to 2
on the command line (``DETAILED_ROUTE_END_ITERATION=2``, iterations 0 to 2),
because the committed limit of 30 does not fit a pass; the route stage's
stamp does not record the limit. It took 1 h 52 min at 16.3 GB:

=========  =================  =================  ==========
Iteration  flow-2             flow-3             Run time
=========  =================  =================  ==========
0          59,941             54,580             33 min 54 s
1          21,862             18,601             40 min 34 s
2          stopped            16,827             37 min 11 s
=========  =================  =================  ==========

The ``flow-4`` variant reached 51,963 after iteration 0 and was stopped
then. Of the 16,827 violations, 6,257 lie within x 30 to 70 um and y 30 to
70 um, and the densest 10 um bins are those at y 30 to 50 um from x 40 to
70 um, around the gap between ``u_line_data0`` and ``u_line_mask``, where
the traffic across the west column passes:

.. code-block:: text

          30   40   50   60   70   80     (x, um)
     50  652  586  245  255  184   61
     40  179 1577 1202 1107  463  403
     30   11  368  941  491  135  285
   (y, um)

The violations are end-of-line keep-outs (6,188), shorts (4,309) and
spacing (3,304), mostly on M2 to M4. The gap in the west column and the
channel beside it need more room than the band change of ``flow-4`` gives,
for example by taking the mask memory out of the west column.

Scan ends and the key test
--------------------------

Each chain now reaches ``scan_out`` through an AND gate on
``scan_enable``. The four-state run of ``flow-2`` found ``scan_out`` of 13
chains unknown after reset, because they end on flip-flops without reset.

The key test of ``make scan-shift`` failed on ``flow-2`` on eight
``u_ingress/skid_q[1]`` bits. The cause was the testbench: it never set the
ingress inputs idle between its two runs, and a skid entry takes the
ingress bus in every ready cycle, so the first reset edge of the second run
stored the first run's last beat. With one key used twice the same 93 bits
differed, and with the inputs idle none did. The testbench now starts both
runs from idle inputs and also fails when a beat is taken in a different
cycle. On the ``flow-2`` final netlist it then passed (720 of 1,472
key-derived flip-flops differ before the shift, every stream matches, 1,549
s).

Final stage, ECO and sign-off
-----------------------------

The ECO stage ran with ``ECO_STEPS`` empty, so it only extracted the routed
wires and kept the routed database. Read with that extraction and the
flow's SDC, the routed database had setup WNS -231.1 ps (TNS -7,390 ps),
hold WNS -47.9 ps and 7,411 slew misses at SS, against -832.2 ps (TNS
-40,075 ps), -94.3 ps and 9,050 in ``flow-2``. The final stage took about
four minutes and wrote a 161 MB GDS.

``signoff run signoff/norma_wcb.toml -D flow=flow3 -j 10 --record`` took 21
minutes and ended SIGNOFF FAIL only because ``rtl`` and ``ir`` now pass
under their old pending rows. It wrote ``runs/signoff.csv``. The run
repeated with those rows removed, ``signoff run signoff/norma_wcb.toml -D
flow=flow3 -j 10``, took 20 minutes and ended SIGNOFF OPEN: 23 checks
passed, record among them (17 figures within 2% of the first run), and
routing, drc, lvs, slack, clocks and electrical are open. What fails, with the figures of the
first run (the second gave the same figures):

============  ======================================================================
Check         Figure
============  ======================================================================
slack         func setup -224.8 ps at SS (174 of 26,243 endpoints, -6.99 ns in all),
              +14.4 ps at TT, +29.1 ps at FF; hold -41.7 ps at SS, -25.8 ps at TT,
              -35.8 ps at FF (548 endpoints), the same in shift; shift setup
              +4,615.4 ps at SS
clocks        port register skew 71.8 ps at SS (limit 47.15 ps, 315 of 2,273 over),
              clock-pin slew 94.2 ps at TT (89 of 12,737 pins over 45 ps)
electrical    slew over 70 ps on 7,411 pins at SS (worst 688.5 ps), 16 scan_out
              ports driven by their AND gates with no buffer between
routing       15,953 router violations and 3,504 shorts
lvs           520 shorts
drc           388 markers in 16 rules beyond the stock blocks' markers, 60 of
              them M7.W.2 (M7 wider than 640 nm) at the line memories' supply stacks
============  ======================================================================

Passed or no longer failing against ``flow-2``: ``rtl`` (the final netlist
now matches the RTL; 9 of 40,210 compare points rest on the random runs),
``ir`` (1.73%, 12.1 mV), and every check that passed before: lock, design,
bench (16 of 16), coverage (99.75% of lines, 99.74% of branches), mutants
(29 of 30, 19 of 20 in control logic), goals, gatesim (24 of 24), equiv,
structure, crossings, placement, macros, grid, power (96.7 mW), corners,
parasitics, sdc, constrained and exceptions. Other figures: 102,082 placed
cells of 13,750.7 um2, 69.43% utilization, 797,522 um of signal wire with
1,148,589 vias, 69,806 synthesized cells.

Two of these misses come from this pass's own changes. The scan_out gates
drive their ports directly, which the port-buffer item rejects, so a buffer
must follow each gate. The ten-cut memory stacks make M7 landings too wide
(see Supply grid).

Project checks
--------------

Run on ``final.odb``, ``6_final.spef`` and ``6_final.v`` of ``flow-3``:

=======================  ======  =================================================================
Target                   Result  Figure
=======================  ======  =================================================================
check-vt-mix             pass    SLVT 15.59% of 102,082 instances (15,916)
check-outline            pass    197.478 x 123.390 um, 1.6004:1; 68.95% of the core, 69.60% of the rows
check-aging-derate       pass    late cell derate 1.10 at SS in func (270 arcs) and shift (255)
four-state               pass    synthesized and final netlists, 12 control outputs known for 800
                                 cycles; with the scan_out gates bypassed it fails on scan_out
check-clock-slew         fail    worst 97.9 ps at SS (func and shift), 177 of 20,673 tree pins over
                                 45 ps; 93.6 ps at FF
clock-wire-report        fail    2,779.7 um of trunk wire off M6 and M7 outside pin access on
                                 1,052 of 2,486 trunk nets
scan-shift               pass    the 16 chains trace, flush and contents pass, and the key test
                                 passes (720 of 1,472 key-derived flip-flops differ before the
                                 shift, every stream and beat cycle matches), 1,559 s on one thread
=======================  ======  =================================================================

A tree step started by ``make checks`` after ``flow/post_cts.tcl`` had
changed overwrote the tree-step and global-route databases of ``flow-3``
and its ``scan_chains.json`` before it was stopped; the routed, extracted
and final databases were not touched. The scan shift therefore ran with a
chain file rebuilt from the final netlist's own chains (flip-flop flags
taken from the stitch), so its comparison of the netlist with the stitch's
chain file was not made on this run.

ECO trial
---------

The ECO repairs ran on a copy of the routed database with ``ECO_STEPS =
design setup`` on two threads. Read with the extraction for untouched nets
and placement estimates for changed ones, repair_design took the slew
misses at SS from 7,411 to 61 and setup from -231.1 to -151.8 ps, and setup
repair to -7.1 ps (TNS -7.1 ps), with 2,952 new and 577 resized cells.
Legalization needed the 108 um range. The incremental global route then
disabled the trunk rule on net after net (GRT-0273, 52 nets), as in
``flow-1``, and had not ended when the trial was stopped, 38 minutes after
it began. No detailed route and no sign-off figure come from this trial. The ECO must take the trunk rule off for its global route.

Tree step with 25 ps pads
-------------------------

Run ``cts-25`` repeated the tree step on the placed database of ``flow-3``
with each pad cell planned at 25 ps. The pads settled, with fewer cells,
and the estimated skew halved, at the cost of more hold buffers (placement
parasitics and the sign-off SDC, estimates):

==================================  ================  ================
Figure                              flow-3 (17 ps)    cts-25 (25 ps)
==================================  ================  ================
Latest path after the last pass     541.5 ps          440.6 ps
Delay cells added                   1,959             909
core_clk sinks at SS                370 to 586 ps     366 to 479 ps
func setup WNS at SS                -64.5 ps          -6.4 ps (TNS -55)
func hold WNS at SS / FF            +10.5 / +11.1 ps  +10.0 / +11.3 ps
Hold endpoints, hold buffers        4,863, 6,833      4,259, 9,748
==================================  ================  ================

``flow/post_cts.tcl`` now plans pads at 25 ps; ``flow-3`` was built with 17.

Open items
----------

- Make room where the west column is crossed (the gap between
  ``u_line_data0`` and ``u_line_mask``, and the channel beside it), then
  route to the end.
- Buffer each scan_out gate's output.
- Bring the line memories' drop under 2% with five cuts a level, for example
  with a VSS strap nearer the middle of each memory.
- Take the trunk rule off for the ECO's incremental global route, and run
  the ECO repairs.
- Build the next pass with the 25 ps pads, and find where the clock-pin
  slew and the port skew grow after routing.

