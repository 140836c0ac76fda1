Norma-WCB implementation plan
=============================

Norma-WCB is the host-side write combiner of the confidential-computing
accelerator, one per trusted-device port. It takes decrypted DMA write beats
from the IDE block on its west edge, checks each beat against an attested
ownership table, merges the beats that pass into 64-byte lines, computes a
64-bit keyed MAC over each released line and sends the line east in two beats.
A 528-bit NoC read-return bus crosses the block from south to north through two
register stages. The ports and registers are specified in ``doc/interface.rst``.
This page is the specification of the implementation: units, pipeline,
memories, clocks, timing budgets, floorplan, power and test.

The block is hardened flat as one level, ``norma_wcb``, on ASAP7 at 1.06 GHz
(943 ps) under the 10-year aging grade.

Units
-----

======================  ================================================================  ============
Unit                    Function                                                          Cells
======================  ================================================================  ============
``wcb_ingress``         S0 register, 2-entry skid buffer, malformed check, fence hold     2,161
``wcb_owner``           Table lookup and verdict, commands, reset sweep, drop log         4,696
``wcb_combine``         32-line CAM, allocation, mask update, releases, line memories     14,215
``wcb_dispatch``        Reads a released line into the next engine                        543
``wcb_mac_engine``      Keyed sponge on Ascon-p, two rounds a cycle, own line buffer      9,180 each
``wcb_egress``          End of the merge chain, two-line queue, beat serializer           4,466
``wcb_passthrough``     Two register stages, 528 bits                                     2,147
``wcb_csr``             AXI4-Lite slave, registers, counters                              3,399
``wcb_key``             Key register and the scan unlock flag                             702
======================  ================================================================  ============

The cell counts are from the synthesis of run ``synth-4`` (``runs/placement.rst``),
with 69,079 cells in all. Wrappers
(``wcb_table_ram``, ``wcb_line_ram``, ``wcb_clock_gate``) hold the memories and
the clock gate cell.

Ingress pipeline
----------------

A beat moves through five stages after it is taken at the port:

#. S0 registers the beat. The set index ``in_addr[19:12]`` is presented to both
   table memories, and the line address ``in_addr[51:6]`` is compared with all
   open lines.
#. S1 holds the table words. The two tag compares, the domain compare, the
   sub-page bit select and the parity check are done in this cycle, and the
   verdict is registered at S2.
#. S2 takes the line that the beat hit, or opens the lowest free line. The mask
   word of the line is read.
#. S3 writes the two line-data memories of the beat's quarter with byte masks,
   and writes the new mask word.
#. S4 releases the line when the new mask is all ones.

S0, S1 and S2 stall together. S3 and S4 never stall, so a stall puts a bubble
into S3. A stall is caused by a table access of a command or the reset sweep,
by a partial release that reads the mask memory, by an S2 beat that needs a
line when none is free, and by a fence in S2.

Line selection
~~~~~~~~~~~~~~

Each beat in S1 and S2 carries a registered 32-bit hit vector. The S0 compare
sees the open lines at the start of the cycle. When the S2 beat opens line k in
a cycle, every beat in S0 and S1 with the same line address gets bit k set in
the vector that it registers at the end of that cycle, whether it moves or is
held. A beat therefore sees every line opened after its own compare, however
the pipeline stalls.

A release closes the line's CAM entry in the cycle that it is decided. Beats
that already hold the line keep it and write it. A beat held in S0 compares
again in every cycle, so it does not take a line that closed while it waited.
There is no match against older beats by address, because such a match can
steer a younger beat into a line that has already closed. The hit vector is
at most one-hot, and an assertion checks it.

A closed line is read for dispatch only when no beat in S1, S2 or S3 holds it.
No beat can join a closed line, so this wait ends.

Mask update
~~~~~~~~~~~

The S2 beat reads the line's mask word in every cycle that it waits in S2. At
S3 the new mask is the word that was read, ORed with the beat's byte enables
in its quarter. When the beat ahead wrote the same line's mask at the edge that
ended S2, its new mask is used in place of the word read, because the memory
does not return a word written at the same edge. An opening beat starts from
zero and writes the whole word, so stale bits of the previous line are cleared.

Releases
~~~~~~~~

At most one line closes per cycle. A closed line is pushed into a 32-entry
release queue with a flag that says whether it was full. Lines are read out of
the queue in order, and that order is the egress order. A full line is
dispatched with an all-ones mask and no mask read. Any other line reads its
mask once, after its last writer, which stops S0 to S2 for that cycle. The open
lines are kept in allocation order, so the oldest open line is always known
for a capacity or timeout release.

Commands and revocation
~~~~~~~~~~~~~~~~~~~~~~~

The control side raises a request level with the command's operands, the core
side executes it and raises an acknowledge level, and each side drops its level
when it sees the other. A revocation clears the table entry, drops the beats of
the page in S1 and S2 as revoked, closes every open line of the page while S0
to S2 hold, and completes when every line released up to then has left
egress. A release counter and an egress counter give that moment, because
lines leave in release order. A table write writes the new entry first, marks
the beats of the old and the new page that read the table before it, and then
flushes both pages in the same way.

MAC engines
-----------

Each engine holds one line and a 320-bit Ascon state and computes two rounds a
cycle. A line arrives in two halves on the line read bus. The engine absorbs
the first block in the cycle after the first half, and each 12-round
permutation takes 6 cycles, so the tag is ready 19 cycles after the first half
and is handed to egress in the 20th. The engine accepts the next line's first
half in that same cycle. The period of an engine is therefore 20 cycles, and
ENGINES engines sustain 64 * ENGINES / 20 = 3.2 * ENGINES bytes a cycle. With 5
engines this is 16 B/cycle, which is one ingress beat a cycle.

The engine outputs are merged by a one-hot AND-OR chain that runs through the
engine tiles to the egress queue, so each tile boundary carries one 694-bit
bus. Dispatch is round-robin, so engines finish in dispatch order, and egress
drains them in the same order.

Memories
--------

=================================  ====================  ============  ==================================
Instance                           Macro                 Size (um)     Use
=================================  ====================  ============  ==================================
``u_owner/u_table_way0``           fakeram_256x64        16.72 x 42.0  Way 0, 256 sets
``u_owner/u_table_way1``           fakeram_256x64        16.72 x 42.0  Way 1, 256 sets
``u_combine/u_line_data0`` to 3    fakeregfile_64x64     8.36 x 28.0   Word w of a line in memory w mod 4
``u_combine/u_line_mask``          fakeregfile_64x64     8.36 x 28.0   Byte mask of each line
=================================  ====================  ============  ==================================

Each macro sits behind a wrapper with the project's own simulation model in
``rtl/models``. The platform's fakeregfile model has the wrong ports and its
fakeram model ORs writes. The macros have typical timing views only, so their
timing carries a 10% derate both ways, with the 5% aging on top late at SS
(1.155), and every figure that rests on them is an estimate.

Clocks
------

``core_clk`` clocks every register but the control registers of ``wcb_csr``,
which are on ``cfg_clk``. ``cfg_clk`` is ``core_clk`` divided by 2 outside the
block with rising edges aligned, so the two are timed together, and a path
between them is a single-cycle ``core_clk`` path. The ``cfg_clk`` tree is built
to the insertion delay of the ``core_clk`` tree. Clock gates (``wcb_clock_gate``,
an ICG whose test enable is ``scan_enable``) gate each engine, each group of 8
CAM entries, each egress queue entry and the control register bank. Synthesis
adds clock gates for the remaining registers with enables, 132 in all, and
the four CAM group gates each feed the gates of their 8 entries.

Tree structure
~~~~~~~~~~~~~~

The tree reaches gated and free registers through the same number of
levels, and the clock gates sit at the leaf level beside their registers.
Each clock has one tree:

==================  ============================================================
Level               Content
==================  ============================================================
Port                BUFx12f_ASAP7_75t_L beside the clock port on the west edge
Trunk               BUFx12f_ASAP7_75t_L repeaters every 60 um to the root
Root and branches   H-tree from the centre of the clock's sinks, 6 levels
                    for ``core_clk`` and 1 for ``cfg_clk``
Leaf region         the net of one of the 66 last branch buffers of
                    ``core_clk``, about 360 um2 of core each
Leaf driver         cluster buffer (BUFx12f_ASAP7_75t_L), or a copy of a
                    clock gate (ICGx5_ASAP7_75t_L), at most 20 registers
                    each
==================  ============================================================

``flow/pre_cts.tcl`` takes every gated register off its gate and hangs it on
the clock port's net, so that the tree builder clusters gated and free
registers alike into one H-tree. ``flow/post_cts.tcl`` then groups the
registers of each leaf region again. Free registers go into clusters for the
cluster buffers, and the registers behind one gate go into clusters of
their own, each driven by a copy of that gate placed at its centre and
clocked by the leaf region's net. An entry gate behind a group gate is
driven by a copy of the group gate clocked one branch level higher, at the
centre of the region, so its registers are also reached through the same
number of levels. The first copy of a gate is the gate itself with its own
output net. The other copies take the gate's instance and net names with
``_copy_`` and a number, and keep its enable and test enable, so every
gate of synthesis keeps its instance name. The trunk and branch nets
drive no register, so every net above the leaf drivers, the nets into the
gate copies included, is a trunk net.

The leaf regions themselves still differ. Before the pads the sinks of
``core_clk`` spread over about 50 ps at SS, from the arrival at the branch
nets and from the load of each leaf driver, and a gate copy is about 10 ps
slower than a cluster buffer. A branch that arrives more than half a pad
early gets balance pads of BUFx2_ASAP7_75t_L, planned at 25 ps a cell. The
``cfg_clk`` tree is small and arrives early, so a chain of
BUFx2_ASAP7_75t_L behind its port buffer brings its mean arrival to that of
``core_clk``.

Each tree cell is sized against a slew target at SS that falls with the
span of its net, since routed clock wires came out slower than the
placement estimate the longer the net. On run flow-5 the routed slew was
at most 1.19 times the estimate on nets under 25 um of wire, but 2.37
times on the one H-tree net of 175 um, which read 90.8 ps against the
45 ps limit. The targets are 37 ps for a net whose pins span under 25 um,
33 ps under 75 um and 26 ps beyond. A BUFx24_ASAP7_75t_L or a gate copy
still over its target is split by location: on a leaf net the clone takes
the loads on one side and stands at their centre, and on a trunk net it
stands at least 5 um from its driver towards those loads, further by 3 um
steps while another trunk cell stands within 2 um, or at the loads' centre
if that is nearer, so that the net above gains a load and little wire.
Trial points over a macro or within 2.5 um of one are passed over, and a
split whose point lies over a macro stands at its load nearest that point,
since the legalizer would stack such cells in the first site column beside
the macro. The port buffers and trunk repeaters keep the sizes and spacing given
above. Clones placed at their loads' centre on trunk nets climbed the trunk
in run flow-6, up to a clone of the port buffer 160 um from the port;
clones one row above their drivers put two trunk-rule via stacks 0.27 um
apart and stalled the detailed route of run flow-7a on M6; in run flow-7
clones aimed over u_owner/u_table_way0 were stacked in one column beside
it, where its route stalled. With the macro test, the detailed route of
run flow-8 ended with no violation after nine iterations.

The gate copies share the enable and test-enable nets of their original,
which then reach every leaf cluster of the gate. Once the tree is held in
place, a design repair buffers those nets, aiming 15% under the slew limit
and 10% under the capacitance limit, before timing repair; unbuffered, they
gave flow-5's 7,424 slew misses and its worst setup path.

The memories hang on the register tree. Their clock pins are taken off the
clock before the tree is built, and each gets its own BUFx16f_ASAP7_75t_L
on the leaf region's net of the nearest cluster buffer, so a memory is
clocked through the same levels as the registers beside it.

Wires
~~~~~

Every clock net above the leaf drivers is routed on M6 and M7, and only leaf
nets use lower layers, except at pin access. The trunk nets carry a rule of
double spacing (0.064 um) at the minimum width of 0.032 um. A double width
cannot be drawn on these layers: their width table (LEF58_WIDTHTABLE) lists
0.032 um and then 0.16 um, and rules M6.W.3 and M7.W.3 of the flow's
KLayout deck forbid an even multiple of the minimum width. The 0.16 um
width kept global routing from converging (run flow-1). The global router
keeps the trunk nets on M6 and M7 without the rule, because it counts a net
with the rule at about 80 tracks of a routing cell; the detailed router is
given the rule (``flow/clock_nets.tcl``). The tree is built and balanced
with trunk wires estimated at the minimum width's resistance of M6 and M7
(12.2 ohm/um). In run flow-2 an estimate of half that gave routed
``core_clk`` latencies from 420 to 745 ps at SS against 395 to 516 ps
estimated.

The trunk repeaters are spaced for the 45 ps clock slew limit at SS. The
port buffer alone drove the 113 um to the ``core_clk`` root with 44 ps at
the root's input. With one repeater every 60 um the trunk pins see about
23 ps. Repeaters every 30 um gave 15 ps but cost 23 ps of insertion each.

Figures
~~~~~~~

Run ``tree-5`` built this tree on the placed database of ``flow-3``. The
figures are read with placement parasitics, the sign-off SDC and the
typical-only memory views, so they are estimates. Latency is the earliest
early arrival and the latest late arrival at a register. Port skew is the
largest distance of a port register's clock arrival from the mean arrival
of the port registers of its clock, which the specification limits to 5%
of the period (47.15 ps for ``core_clk``). ``make check-clock-slew`` holds
every tree pin, clock-gate copies and memory clock pins included, to 45 ps
at SS, TT and FF in both modes.

==============================  ==============  ==============  ==============
Figure at SS (FF where named)   flow-3          cts-25          tree-5
==============================  ==============  ==============  ==============
``core_clk`` latency            370 to 586 ps   366 to 479 ps   244 to 336 ps
``core_clk`` late arrival       not read        444 to 479 ps   299 to 336 ps
``cfg_clk`` latency             not read        379 to 471 ps   240 to 319 ps
Port skew, ``core_clk``         not read        21.7 ps         17.4 ps
Port skew, ``core_clk`` at FF   not read        not read        11.9 ps
Worst tree-pin slew             not read        44.4 ps         40.0 ps
Gate copies                     none            none            1,306
Balance pad cells               1,959           909             910
Hold buffers                    6,833           9,748           6,423
Setup WNS, TNS                  -64.5, -238 ps  -6.4, -55 ps    +0.6, 0 ps
Hold WNS                        +10.5 ps        +10.0 ps        +16.1 ps
Setup and hold WNS at FF        +29.6, +11.1    +29.6, +11.3    +29.6, +11.0
Instances after the tree step   106,040         102,008         98,428
Cell area after the tree step   not read        13,576 um2      13,342 um2
==============================  ==============  ==============  ==============

Before routing the port skew leaves 30 ps to the limit. Routed, the tree
of run ``flow-12`` (the tree step of ``flow-8``, with trunk clones kept
off the macros) reads at sign-off 27.7 ps of port skew for ``core_clk``
at SS, 24.7 ps at TT and 22.7 ps at FF, and 38.3 ps of clock-pin slew at
TT. ``make check-clock-slew`` reads 49.9 ps at SS on 9 tree pins over the
45 ps limit, at the inputs of trunk clones on two M6 and M7 trunk nets of
78 and 79 um and at one register clock pin; that miss stands open in
``signoff/pending``.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) with cell delays derated late by 1.10 and
early by 0.95 (5% on-chip variation plus 5% aging) and net delays by 5%, with
28 ps of setup uncertainty. Hold is checked at FF (fresh, 5% both ways) and at
SS (aged) with 8 ps of uncertainty. The maximum transition is 70 ps on data
and 45 ps on clock pins.

=================================================  =========================================
Path                                               Budget at SS
=================================================  =========================================
Register to register, ``core_clk``                  943 - 28 = 915 ps
Ingress port to S0                                 943 - 28 - 380 = 535 ps
Egress register to port                            943 - 28 - 470 = 445 ps
Pass-through port to stage 1, stage 2 to port      943 - 28 - 425 = 490 ps
Key sideband to the key register                   943 - 28 - 470 = 445 ps
AXI4-Lite port to register, register to port       1886 - 28 - 940 = 918 ps
Table read, compares and verdict (S1)              915 ps less the macro's 240 ps clock to output
=================================================  =========================================

Floorplan
---------

The outline was sized from the last synthesis before RTL freeze (commit
4eacf41). The cells took 9,744 um2 and the macros 2,575 um2, so 52% starting
utilization needed a core of 23,690 um2. At 1.6:1 with north and south long
and a margin of 1.08 um (four rows) this gives a die of 197.478 x 123.390 um
and a core from (1.08, 1.08) to (196.398, 122.310). ``flow/floorplan.tcl``
computes these numbers from the netlist, and ``flow/config.mk`` has fixed
them as DIE_AREA and CORE_AREA since RTL freeze. The frozen RTL synthesizes
to 9,648 um2 of cells, so it starts at 51.62%.

The data flow runs west to east and the pass-through crosses it south to
north:

======================  =================  ======================================================
Region                  Place              Content
======================  =================  ======================================================
Ingress and ownership   west fifth         S0 to S2, the two table ways, CSR and key
Combine                 0.2 W to 0.42 W    CAM, line control, the five line memories
MAC                     0.42 W to 0.86 W   the four engines
Egress                  0.86 W to W        end of the merge chain, queue, output registers
Pass-through            south and north    stage 1 along the south edge, stage 2 along the north
======================  =================  ======================================================

The two table ways are stacked in one column 17.98 um from the west edge with
their pins facing west, and way 0 is mirrored so that both read buses face the
28 um channel between them, where the tag compare sits. The five line
memories stand in two columns at x = 53.24 and 74.74 um, mirrored (MY) so
that their pins face east, toward the engines that load the 320-bit read
bus. With the pins facing west (run flow-3) that bus turned back east through
the gaps of the west column, which it shared with the write bus, and the
detailed route failed there. The west column's read bus now leaves through
the 57 um gap in the middle of the east column, and only the beat's write
bus crosses the west column. The rows are cut back 4 um in front of each
memory's pin edge, so that the pins escape on free M3 and M5 tracks. Every
macro keeps 4 um from the north and south core edges, so that the four rows
of a pass-through stage run unbroken. The pass-through registers are held
in fences along the south and north edges. The other regions are not
fenced, and the placer is left to keep them in order. Global placement pads
every cell by one site on each side at a target density of 0.74, which
leaves room beside the combine logic for the tree and hold buffers that the
tree step adds (run floorplan-5).

Global routing is judged with reduced capacities on the layers that carry
cell pins and pin escape (0.5 on M2 and M3, 0.4 on M4, 0.3 on M5, none on
M6, 0.25 on M7). On the placement of run flow-3 these put overflow in 9 of
the 10 bins of 10 um where its detailed route failed, where the platform's
values showed none.

==========  =====  ========  ===========
Edge        Pins   Layers    Pitch (um)
==========  =====  ========  ===========
West        480    M4, M6    0.144
East        431    M4, M6    0.192
South       528    M5        0.336
North       528    M5        0.336
==========  =====  ========  ===========

Pass-through bit i leaves the north edge at the x at which it enters the south
edge. ``core_rst_n`` sits beside ``in_ready``, because ``in_ready`` is gated by
it through one gate, and the two port budgets leave 65 ps for that path.

Power
-----

The grid has M1 and M2 rails and M8 and M9 straps joined by via stacks, and
reaches the macros through M9 crossings. Signals are routed on M1 to M7. The
static IR drop budget is 2% of the supply on each rail at the typical corner,
with 3 mW for each fakeram_256x64 and 2 mW for each fakeregfile_64x64.

The M9 straps are 1.2 um wide at a pitch of 6.48 um, so every line memory
lies under at least one VDD and one VSS strap. Where a strap crosses a
memory's M4 supply pins, a stack of the kit's fixed vias joins the two with
five cuts on every level from V4 to V8. Five cuts keep the M7 landings at
0.49 um, under that layer's 640 nm width limit. The kit's generate rule for
V5 fits one cut to a 24 nm M5 wire, so a stack of generated vias had a
single V5 cut, which was over half of its resistance.

The drop at a line memory is set by its pins and stacks. On the workload a
line memory draws about 8 mW from its Liberty view, which is 0.6 mA for each
of its 19 VSS and 18 VDD pins at 0.7 V. A pin is 0.096 um wide on M4, about
5 ohm per um, and a stack is about 9.5 ohm. With the current taken at the
middle of each pin, as the sign-off check takes it, a pin whose only
crossing lies d um from its middle drops about 0.6 mA x (9.5 + 5 d) ohm,
and a second crossing about halves that. A strap that covers the end of a
pin only in part gets no stack, because the fixed-via array's M4 enclosure
is as wide as the strap.

The drop therefore depends on u, the distance from the middle of a column
of line memories to the nearest M9 strap. That strap's net has one crossing
at u. The other net has two crossings 3.24 um to either side while u is
under 0.24 um, and one at 3.24 - u beyond that.

==============  ==================  ==================
u (um)          Nearest net (mV)    Other net (mV)
==============  ==================  ==================
0 to 0.24       5.6 to 6.3          about 8
0.5             7.2                 13.9
1.0             8.7                 12.4
1.62            10.5                10.5
==============  ==================  ==================

Place each column with its middle within 0.24 um of a strap, or 1 um or
more from every strap, which keeps the drop at 1.8% or less. In the
``flow-3`` floorplan u is 0.04 um for the west column and 1.14 um for the
east one, and the check reads 7.6 and 8.6 mV at the memories. Turned to MY
and moved to u = 0.69 um, the east memories read 13.5 mV (1.93%).

With 0.4 um straps and two cuts a level the drop at a line memory reached
3.4% (run flow-2), and with a single V5 cut 2.03% (run grid-5).

Test
----

Every flip-flop but the key register and the scan unlock flag is a scan
flip-flop. Sixteen scan chains are stitched by location after global
placement, balanced within one flip-flop, with a lockup latch wherever a chain
passes between ``cfg_clk`` and ``core_clk`` registers. The registers that
hold values computed from the key (the engine states, the egress queue's tags
and ``out_tag``, 1,472 flip-flops) are found by their structural fan-out from
the key register. Each chain takes its share of them as one segment,
closed by an AND gate on the unlock flag (``doc/interface.rst``,
Test mode). The ``cfg_clk`` registers of the CSR lead one chain, which passes
to ``core_clk`` through a DLLx1 lockup latch clocked by ``cfg_clk``.
``flow/scan_swap.tcl`` swaps the flip-flops at the floorplan, and
``flow/scan_stitch.tcl`` stitches the chains and writes their order to
``scan_chains.json`` beside the flow's results. Each chain reaches its
``scan_out`` port through an AND gate on ``scan_enable`` and a buffer
(``scan_out_buffer_N``), so the port is 0 outside shift, as the RTL ties
it, even where the chain ends on a flip-flop without reset. Once the clock tree is
balanced, ``flow/scan_order.tcl`` orders each chain again within its runs
(the ``cfg_clk`` part, the key-derived segment and the plain parts keep
their places): the flip-flops of one leaf net stay together, and the leaf
groups go in falling windows of 30 ps of clock arrival at SS, so that few
shift paths see a later capture clock. It writes ``scan_chains.json`` again.

Repairs on the routed wires
---------------------------

The route stage's detailed route ends at iteration 5: it serves only the
extraction on which the ECO stage repairs, since that stage routes every
signal net again.

The ECO stage (``flow/eco.tcl``) runs one round. It repairs slew,
capacitance, setup (in functional mode, to 15 ps) and hold at aged SS and
fresh FF on the route stage's extraction, with the clock nets held, and
then legalizes the new and resized cells with every other cell locked.
Legalization moves new cells far where the rows are full, so the repairs
run in two passes: the second estimates again the nets of the cells that
the first legalization moved and repairs on that legal placement, with
the first pass's cells locked. Further passes do not converge, since each
pass's cells land as far from their places as the last pass's, and
letting the cells off clock nets move to make room put signal pins under
held clock wires, which the route left as shorts (trial ``flow-24``,
``runs/flow-23.rst``). The round then removes every signal wire, routes the block
globally from scratch and routes the signal nets in detail, up to
iteration 12. The clock nets keep the wires that the route stage drew,
except a net that the route stage left in a violation, so the clock
arrivals on which the repairs were timed stay: with the clock routed
again, run ``flow-22``'s register clock arrivals at SS moved by 14.2 ps
on average with a spread of 7.7 ps (up to 47 ps), and hold at FF fell
from +10.0 ps in the repair to -17.3 ps after the route; with the clock
wires kept, run ``flow-23``'s moved by 16.3 ps with a spread of 2.0 ps,
and hold at FF read +3.6 ps after the route.

The swap stage (``flow/eco_swap.tcl``) follows without routing. It swaps
the slowest LVT cells of the worst path to each failing setup endpoint,
and then the drivers of the nets over the slew limit, to their SLVT twins,
which have the same footprint and pins, and undoes a swap that takes the
hold slack through the cell below zero.

On run ``flow-23`` (``runs/flow-23.rst``) the repairs reached +1.8 ps at
SS and hold +10.0 ps at FF on the legal placement, with -8.0 ps and 90
slew misses left by the second legalization; after the route setup read
-164.0 ps at SS and hold +3.6 ps at FF, and after the swap stage
-134.9 ps. Its sign-off reads setup -134.9 ps at SS on 9 endpoints, hold
met at every corner (+9.7 ps at FF), 3 M6 spacing violations over
``u_line_data2`` and 478 slew misses at SS. Its worst setup path, to
``u_combine/s1_hit_q[26]``, runs through ``u_combine/_20039_`` (AND4x1)
at 146.6 ps of output slew on its routed load, where the estimate on
which the second pass repaired read -8.0 ps at SS at worst; the other
failing paths were not read one by one.

A second ECO round and the fix stage on the routed wires
(``flow/unused/eco_fix.tcl``) are not part of the build (README, Scripts
outside the build).

Sizing
------

ENGINES sets the size of the block and its line rate, and it is set to the
value whose placed count comes nearest 50,000 instances.

=======  =================  ================  ================
ENGINES  Synthesized cells  Placed instances  Line rate
=======  =================  ================  ================
4        69,079             85,694            12.8 B/cycle
5        78,254             not placed        16.0 B/cycle
=======  =================  ================  ================

Four engines are nearest, so ``ENGINES = 4``. Placement adds about 16,600
instances to the synthesized netlist: port buffers, slew repair of the wide
buses and taps. The planned 50,000 rests on estimates that were about 1.4
times low for the engines and twice for the ingress units. The engine alone
meets two rounds a cycle at aged SS with 318 ps to spare
(``runs/engine_alone.rst``), so it is the engine of record.

Verification
------------

The reference model in ``model/`` (Ascon-p, the line MAC and the combine
rules) is tested with pytest and cross-checks the permutation against the
``ascon`` package. Two Murphi models check the protocol before the RTL:
``model/murphi/protocol.m`` the messages between requester, table, buffer,
command handshake and egress, and ``model/murphi/pipeline.m`` the pipeline cycle
by cycle. ``make model`` runs both, each in under two minutes on four threads.

The top-level bench ``tb/norma_wcb_tb.sv`` is written from
``doc/interface.rst`` independently of the RTL. It has its own
scoreboard and MAC model, and its runs are:

==================  ================================================================
Run                 Content
==================  ================================================================
``workload``        Sustained full-line streams, ``FIGURE line_bytes_per_cycle``
``timeout``         Partial lines and timeout, expiry swept over a same-line beat
``capacity``        More than 30 open partial lines
``fence``           Fences between streams
``revoke``          Revocation and table writes in mid-traffic
``drops``           Every drop reason, drop log and counters
``backpressure``    Long egress back-pressure and key changes
``resets``          Each reset alone and both, at minimum length, mid-traffic
``testmode``        Test-mode entry with idle engines
``random``          Mixed random traffic
==================  ================================================================

Four directed tests check rules that the other tests reach only rarely:

=======================  ===========================================================
Test                     Content
=======================  ===========================================================
``timeout_age``          Lines open past 65,535 cycles, at TIMEOUT 65535 and under a
                         TIMEOUT written late
``reset_readies``        AXI4-Lite readies from the first ``cfg_clk`` edge of a core
                         reset to the end of the sweep, with a transfer waiting
``passthrough_reset``    Pass-through through core resets with ``cfg_rst_n`` high
``testmode_queue``       Test-mode entry with lines queued in egress
=======================  ===========================================================

The sign-off tool takes at most twelve runs, so a run can name several tests
(``+test=resets,reset_readies``), which then run in that order. Each directed
test runs after the test of the same subject, so the stimulus of that test is
unchanged.

Pass-through latency, reset gating of the ready and valid outputs and payload
stability are checked in every run. The unit benches in ``tests/unit`` test the
engines, the CSR and the ingress pipeline alone.

The models leave out byte enables within a
quarter, the malformed, parity and sub-page verdicts, the skid buffer, the
reset sweep and more than one outstanding command, and the message model
checks one table set with one byte a line. These are covered by the Python
model and the bench only.

RTL freeze
----------

The RTL was frozen at commit a6be5f9. From then on an RTL change needs a reason
from a report, a review or a failing test, and the outline stays as
``flow/config.mk`` fixes it. Commit b548bd4 is the one change since: the
timeout age of ``wcb_combine`` no longer wraps, the AXI4-Lite readies are
registered with the port's core reset, the egress queue keeps its lines at a
test-mode capture edge, and the pass-through has no reset. Each has a
directed test (Verification). CI runs the bench, the mutants and the coverage
check (90% of lines and branches) at every landing.
