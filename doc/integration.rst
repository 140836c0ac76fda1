Integrating Norma-WCB
=====================

Norma-WCB is hardened flat as one macro, ``norma_wcb``, on ASAP7. It takes
write beats on its west edge and sends MAC-tagged lines out of its east edge,
with its control port and key sideband on the west edge and a 528-bit NoC
read-return bus crossing it from south to north. This page tells you what
the top level needs in order to place it, clock it, feed it power, reset and
test it, and time it. Ports and behaviour are specified in
``doc/interface.rst``, and the implementation in ``doc/plan.rst``.

The block is **not signed off**. The latest finished layout is run
``flow-23`` (``runs/flow-23.rst``), the ECO stage of commit 885e671 on the
committed flow's route stage. Its sign-off reads func setup -134.9 ps at
SS on 9 endpoints (+21.6 ps at TT, +30.4 ps at FF), hold +9.7 ps at FF
(met at every corner), 3 M6 spacing violations, 478 slew misses at SS and
clock-pin slew 35.8 ps at TT. Its mean clock arrival at the port
registers is 309.8 ps (``core_clk``) and 268.7 ps (``cfg_clk``) at SS,
231.8 and 191.8 ps at TT, and 191.7 and 151.4 ps at FF, with
port-register skew 29.1 ps. Its IR drop is 1.38% (9.64 mV) and its power
96.39 mW on the workload. Its views were written and read back by ``make
views``, but they are views of a layout that misses setup, so release 1.0
stays the hand-off.

Every other layout and timing figure on this page is from run ``flow-6``
(``runs/flow-6.rst``), release 1.0, and from the views that ``make
views`` wrote from its final database. That route is clean, but it
misses setup by 20.6 ps and the data slew limit on 468 pins at SS. The
figures that change with the next database are collected under
`Run figures`_.

Outline and pins
----------------

The macro is |die| with its origin at the lower left corner. Pins lie on the
die edge, 0.192 um deep. Every signal pin is a single rectangle on one layer:

=====  =====  =====  ==========  ==========================================================
Edge   Pins   Layer  Pitch (um)  Ports, in order from south to north or from west to east
=====  =====  =====  ==========  ==========================================================
West   480    M4     0.144       ``scan_in``, ``test_mode``, ``scan_enable``, ingress with
                                 ``core_rst_n`` between ``in_valid`` and ``in_ready``,
                                 ``core_clk``, ``cfg_clk``, ``cfg_rst_n``, AXI4-Lite, key
East   431    M4     0.192       ``scan_out``, egress
South  528    M5     0.336       ``noc_rr_in_data[0]`` to ``[511]``, ``noc_rr_in_ctrl[0]`` to ``[15]``
North  528    M5     0.336       ``noc_rr_out_data[0]`` to ``[511]``, ``noc_rr_out_ctrl[0]`` to ``[15]``
=====  =====  =====  ==========  ==========================================================

The plan allows M6 on the west and east edges where M4 is full, but both
edges fit on M4 at these pitches. Within a group the bits of a bus go up in
bit order, and the groups are 1 um apart. The exact place of every pin is
in the LEF abstract.

============================================  ======  ===================
Group                                         Edge    Span (um)
============================================  ======  ===================
``scan_in``, ``test_mode``, ``scan_enable``   west    y 41.96 to 44.41
ingress and ``core_rst_n``                    west    y 45.56 to 77.68
``core_clk``, ``cfg_clk``, ``cfg_rst_n``      west    y 78.83 to 79.12
AXI4-Lite                                     west    y 80.27 to 95.39
``key_load``, ``key_value``                   west    y 96.54 to 114.97
``scan_out``                                  east    y 17.77 to 20.65
egress                                        east    y 21.85 to 101.34
pass-through in                               south   x 10.188 to 187.260
pass-through out                              north   x 10.188 to 187.260
============================================  ======  ===================

Pass-through bit i leaves the north edge at the x at which it enters the
south edge. The bits run from west to east in the neighbours' order: data
bits 0 to 511 from x = 10.188 um, then control bits 0 to 15 up to
x = 187.260 um, every 0.336 um. The south neighbour's ``noc_rr_*_data[i]``
must therefore line up with ``noc_rr_in_data[i]``, and the north
neighbour's with ``noc_rr_out_data[i]``, so that the bus crosses the top
without a jog.

Signals inside the block use M1 to M7, and the abstract obstructs those
layers over the whole outline. M8 and M9 carry only the supply grid, whose
straps are pins of the abstract.

Clocks
------

============  ========  ===================================================
Clock         Period    At the block's pin
============  ========  ===================================================
``core_clk``  943 ps    Every port except the AXI4-Lite ports and ``cfg_rst_n``.
``cfg_clk``   1886 ps   ``core_clk`` divided by 2, rising edges aligned with ``core_clk``.
============  ========  ===================================================

``cfg_clk`` must be made from ``core_clk`` by the chip's clock controller,
and its rising edges must reach the block's ``cfg_clk`` pin at the same time
as a rising edge of ``core_clk`` reaches the ``core_clk`` pin. The block has
no synchronizer between the two. A path from a ``cfg_clk`` register to a
``core_clk`` register, or back, is timed as a single ``core_clk`` cycle with
28 ps of setup and 8 ps of hold uncertainty. The block was timed with no
offset between the two pins and leaves no margin for one beyond that
uncertainty, so you must hold the rising edges at the two pins within 8 ps
of each other at every corner, or time the crossing paths flat with your
offset. The ``cfg_clk`` tree inside the block is built to the insertion
delay of the ``core_clk`` tree.

The clock reaches the block's registers well after the pin, so you must
deliver ``core_clk`` and ``cfg_clk`` to the block early by the insertion
delay below. The Liberty models carry these delays in their arcs, so a top
timed with them sees the right figures, but its own tree must be balanced
to them.

======  ==================  ==================  ================================  ================================
Corner  ``core_clk``        ``cfg_clk``         Every register, ``core_clk``      Every register, ``cfg_clk``
======  ==================  ==================  ================================  ================================
SS      |ins_core_ss|       |ins_cfg_ss|        |port_core_ss|                    |port_cfg_ss|
TT      |ins_core_tt|       |ins_cfg_tt|        |port_core_tt|                    |port_cfg_tt|
FF      |ins_core_ff|       |ins_cfg_ff|        |port_core_ff|                    |port_cfg_ff|
======  ==================  ==================  ================================  ================================

The first two columns are the insertion delay as sign-off measures it: the
mean clock arrival at the registers on port paths (func mode, propagated
clocks, extracted wires), from which the port budgets count. At SS those
registers lie within |port_skew_ss| of their mean, inside the sign-off
limit of 47.15 ps. The last two columns give the range and mean of the
late clock arrival at every register clock pin, with the aged derate at
SS, read in an OpenSTA session on the final database and its SPEF.

Port budgets
------------

The block leaves each port the budget below. A budget is counted from the
mean clock arrival at the block's registers, so an input budget of 380 ps
means that the data must be at the block's pin no later than 380 ps after
the clock edge reaches the block's registers. An output budget is the time
that the top may take from the pin to its own capturing register, counted
in the same way. Minimum delays are zero, so data may change at that same
edge. The block was closed with every input
driven by a ``BUFx4_ASAP7_75t_R`` and every output loaded by 5 fF.

=================  ==========================================================  ============  ========  ==========  ===========
Interface          Ports                                                       Edge          Clock     Input (ps)  Output (ps)
=================  ==========================================================  ============  ========  ==========  ===========
Ingress            ``in_*``                                                    west          core_clk  380         380
Egress             ``out_*``                                                   east          core_clk  470         470
Pass-through       ``noc_rr_in_*``, ``noc_rr_out_*``                           south, north  core_clk  425         425
Key sideband       ``key_load``, ``key_value``                                 west          core_clk  470         --
Reset, test, scan  ``core_rst_n``, ``test_mode``, ``scan_enable``, ``scan_*``  west, east    core_clk  470         470
Control            ``axil_*``                                                  west          cfg_clk   940         940
Control reset      ``cfg_rst_n``                                               west          cfg_clk   470         --
=================  ==========================================================  ============  ========  ==========  ===========

In scan shift every port has 2.5 ns in and out of the 10 ns shift period.

``core_rst_n`` reaches ``in_ready`` through one gate, so the two budgets
leave 943 - 28 - 470 - 380 = 65 ps for that path. The model carries it as a
combinational arc of |reset_ready_ss| at SS. ``cfg_rst_n`` reaches
``axil_arready`` in the same way, where the budgets leave
1886 - 28 - 470 - 940 = 448 ps and the model gives |cfg_ready_ss| at SS. No
other input reaches an output without a register.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and synchronous, each to
its own clock at the pin. Each clears only its own domain.

==============  =====================  ===============================================
Reset           Minimum length         What follows its release
==============  =====================  ===============================================
``core_rst_n``  2 ``core_clk`` cycles  The ownership table is swept invalid in 256
                                       cycles. ``in_ready`` and ``out_valid`` stay low
                                       until the sweep ends.
``cfg_rst_n``   2 ``cfg_clk`` cycles   CTRL, TIMEOUT and the command operands hold
                                       their reset values. A running command is
                                       completed by the core side.
==============  =====================  ===============================================

At power-up you can assert both resets together for at least two
``cfg_clk`` cycles and release them. The AXI4-Lite ready outputs stay low
while either reset is low and until the sweep has ended, so a write that
the top issues early is held, not lost. Note that ``in_ready`` follows ``core_rst_n`` through one
gate in the same cycle, while the core registers take the reset one cycle
after the pin through a retiming register. Each reset may also be applied
alone in mid-traffic, with the outcome that ``doc/interface.rst`` gives.

Key sideband and test mode
--------------------------

``key_load`` loads ``key_value`` into the key register at a rising edge of
``core_clk``. A line takes the key held when it is dispatched to an engine,
which can be any time after its release while egress is held. Along egress
order a line never carries an older key than the line before it. The key
cannot be read back through any port or register. ``core_rst_n`` clears it,
so the key manager must load it again after every core reset.

While ``test_mode`` is high the block uses a zero key, so lines hashed in
test mode carry the tag of a zero key. The key register is not in any scan
chain. The registers that hold values computed from the key (the engine
states, the egress queue's tags and ``out_tag``) shift out as zeros until
a capture edge in test mode has cleared them. In functional mode you must
hold ``test_mode`` and ``scan_enable`` low, and every figure on this page
other than the shift budgets assumes that.

Scan
----

The block has 16 scan chains, from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge, with |chain_length| flip-flops each.
One chain starts with the ``cfg_clk`` registers and passes to ``core_clk``
through a lockup latch. Each chain ends in an AND gate on ``scan_enable``,
so ``scan_out`` is 0 outside shift.

To shift the chains:

#. Raise ``test_mode`` with ``scan_enable`` low, and apply at least one rising
   edge of both clocks. This edge clears the key-derived registers.
#. Raise ``scan_enable`` and shift with both clocks at 100 MHz or slower,
   rising edges aligned. A load or unload of every chain takes 788 cycles.
#. For each pattern, lower ``scan_enable`` for one capture edge and raise it
   again to shift.

Lowering ``test_mode`` ends test mode. The shift of every chain of the final
netlist, and the equal streams with two keys, are checked by
``make scan-shift``.

Power
-----

The block has one supply, VDD and VSS at 0.7 V, with M1 and M2 rails under
the rows, M8 straps and M9 straps joined by via stacks. The top connects to
the M9 straps, which are pins of the abstract:

=====  ==========  ==========  ==========  =================================================
Layer  Direction   Width (um)  Pitch (um)  Straps
=====  ==========  ==========  ==========  =================================================
M9     vertical    1.2         6.48        30 VSS from x = 1.70 um, 30 VDD from x = 4.94 um,
                                           from y = 1.04 to 122.35 um
M8     horizontal  0.12        6.48        VDD from y = 2.775 um, VSS from y = 6.015 um,
                                           broken over the memories
=====  ==========  ==========  ==========  =================================================

You must join every M9 strap of each net, for example with M9 straps of the
top at the same x or with bumps over them, and run no other metal on M8 or
M9 over the block. The block was closed to a static drop of 2% of the supply
on each rail, fed at its own M9 pins, and flow-6 measured |ir_drop| at
|power| of workload power. The drops of the two levels add, so the block's
share of the chip's drop budget is 2%, and the top's grid up to the block's
M9 pins must fit in what remains. The memory macros are counted at 3 mW for
each fakeram_256x64 and 2 mW for each fakeregfile_64x64, as the
specification sets, while their Liberty views give about 8 mW for a line
memory on the workload (``doc/plan.rst``).

Views
-----

``make views`` writes the views from the final database into
``build/<flow>/views`` (``FLOW_WORK`` as in ``flow/flow.mk``) and reads each
back in the tool that will use it. It never runs a flow stage, and it takes
about half an hour on two threads (``make -j2 VIEWS_THREADS=1 views``).

==============================================  ================================================================  ==================
File                                            Content                                                           Corner or mode
==============================================  ================================================================  ==================
``gds/norma_wcb.gds``                           final GDS, with fill                                              --
``lef/norma_wcb.lef``                           abstract with pins, M1 to M7 obstructions and M8, M9 supply pins  --
``netlist/norma_wcb.v``                         final netlist without fill, tap and decap cells                   --
``netlist/norma_wcb_physical.v``                final netlist with every cell                                     --
``spef/norma_wcb_SS.spef``, ``_TT``, ``_FF``    extracted parasitics                                              SS, TT, FF
``liberty/norma_wcb_SS.lib``, ``_TT``, ``_FF``  timing models, each with the SDC it was written from              SS, TT, FF in func
``liberty/comparison.rst``                      models against flat timing of the block                           SS, TT, FF
``sdc/constraints/*.sdc``                       ``func.sdc``, ``shift.sdc`` and ``environment.sdc``               func, shift
``clock_wire/``                                 per-layer clock wire report                                       --
``manifest.tsv``                                size of every file                                                --
==============================================  ================================================================  ==================

The corners are those of sign-off:

======  ===========================  ===================================  =================
Corner  Cells                        Derates, late and early              Nets
======  ===========================  ===================================  =================
SS      0.63 V, 100 C, aged          cells 1.10 and 0.95                  1.05 and 0.95
TT      typical, fresh               cells 1.05 and 0.95                  1.05 and 0.95
FF      fast, fresh                  cells 1.05 and 0.95                  1.05 and 0.95
======  ===========================  ===================================  =================

The memories carry 1.10 and 0.90 at TT and FF, because their views are
typical only, and 1.155 (1.10 with the 5% aging on top) and 0.90 at SS. ASAP7 has one set of extraction rules, so the three SPEF files
hold the same extraction, the one that sign-off reads.

Each Liberty model was written by ``write_timing_model`` in an OpenROAD
session with that corner alone, in func mode, from an SDC with no driving
cell, port delay or load, which stands beside the model
(``liberty/norma_wcb_SS.sdc`` and so on). Each input has instead the slew
that the ``BUFx4_ASAP7_75t_R`` driver gives there, so the arcs start at the
pin. ``write_timing_model`` sets the SDC's derates aside, so the session reads
copies of the corner's libraries with the late factor folded into the max
view and the early factor into the min view, and the parasitics with the
net factors folded into their resistance. What the models rest on:

- the final database of run flow-6, whose route is clean but which is not
  signed off (setup, hold and data slew are open);
- the fakeram_256x64 and fakeregfile_64x64 Liberty views, which have one
  typical corner, so every arc through a memory is an estimate at SS and FF;
- func mode only, with ``test_mode`` and ``scan_enable`` held low, so no
  model covers scan shift;
- one clock-to-output arc per output, which is the latest. The earliest
  clock-to-output is up to |earliest_gap_ss| smaller at SS (``in_ready``),
  216.1 ps on ``out_valid`` and 76 to 96 ps on the other outputs, so a hold check at the top
  against a block output must allow for that or use flat timing.

Each model was compared with flat timing of the block from the netlist and
SPEF views at the same corner, with the same input slews and with the
derates in the SDC. The models agree with the block within the differences
below. The table in ``liberty/comparison.rst`` gives every port.

======  ======  ======================================  ===================================
Corner  Arcs    Largest difference, model less block    Earliest clock to output
======  ======  ======================================  ===================================
SS      |arcs|  |diff_ss|                               |earliest_gap_ss| under the model
TT      |arcs|  |diff_tt|                               |earliest_gap_tt| under the model
FF      |arcs|  |diff_ff|                               |earliest_gap_ff| under the model
======  ======  ======================================  ===================================

Setup and hold arcs are within 0.1 ps of flat timing or larger, which is
pessimistic, at every corner. The model's clock-to-output arcs are early
by more than 0.5 ps on 1 output port at SS, 4 at TT and 5 at FF, by up to
2.6 ps (``out_data`` at FF), because the model looks up its output delay at
the load outside the pin only. The wire between the block's output buffer
and the pin stands in the model as the pin's capacitance, which the timer
does not add to the load. The combinational arcs are early by at most
0.5 ps. Each view is read back:

==================================  =========  ========================================================
View                                Tool       Read-back on run flow-6
==================================  =========  ========================================================
LEF abstract                        OpenROAD   links in a top that holds one copy, every pin connected
Physical netlist                    OpenROAD   links with |instances| instances, as the database
Netlist, SPEF, each corner          OpenSTA    flat timing of every port, |unannotated| drivers without
                                               wire, all of them dummy loads of the clock tree
Liberty, each corner                OpenSTA    links in the same top and times every arc
``func.sdc`` at SS                  OpenSTA    setup |func_setup_ss|, hold |func_hold_ss| (sign-off +13.3)
``shift.sdc`` at FF                 OpenSTA    setup |shift_setup_ff|, hold |shift_hold_ff|, as sign-off
==================================  =========  ========================================================

The mode files source ``constraints/environment.sdc`` and the sign-off
helper ``/opt/signoff/sdc.tcl``, which places each port delay at the mean
register arrival. Read them from the ``sdc`` folder of the views with the
installed ``signoff`` command present, set ``TIMING_ROLE`` to ``slow``,
``typical`` or ``fast`` for the corner and ``clock_tree_built`` to 1.

Open items
----------

- The block is not signed off. On flow-23, the latest layout, func setup
  is -134.9 ps at SS, 3 route violations remain and 478 pins miss the
  data slew limit at SS, so its views are not handed off
  (``signoff/pending``, ``runs/flow-23.rst``). On flow-6 func setup is |func_setup_ss| at SS,
  on the enables of clock-gate copies, hold misses by |shift_hold_ff| at FF
  on one memory address pin, and 468 pins miss the data slew limit at SS,
  the worst on the ``core_clk`` port net, since the ECO's full route moved
  the wires after the repairs (``signoff/pending``). Every view must be
  written again from the next database, and the figures under
  `Run figures`_ updated.
- The clock wire report fails: |clock_wire| of trunk wire lies off M6 and M7
  outside pin access.
- 20 clock-tree pins are over the 45 ps slew limit at SS (the project's own
  check), the worst 228.1 ps on the ``core_clk`` port net, where the tree
  step cloned the port buffer 160 um east of the port. The top sees this
  net behind the ``core_clk`` pin: its load at the pin is two
  BUFx24_ASAP7_75t_L inputs and that wire.
- The models rest on typical-only memory views and have no earliest
  clock-to-output arc and no shift mode.

Run figures
-----------

Every figure below is from run flow-6 and its views, and each one appears
in the text above through its name in this list. For a new database, rerun
``make views`` and the sign-off, and replace these figures from the new
``liberty/comparison.rst``, the sign-off report and the run's record. The
pin spans and the supply straps above stay as long as the floorplan does.

.. |die| replace:: 197.478 x 123.390 um
.. |ins_core_ss| replace:: 384.3 ps
.. |ins_core_tt| replace:: 279.5 ps
.. |ins_core_ff| replace:: 227.3 ps
.. |ins_cfg_ss| replace:: 287.1 ps
.. |ins_cfg_tt| replace:: 205.0 ps
.. |ins_cfg_ff| replace:: 161.5 ps
.. |port_core_ss| replace:: 370.0 to 465.0 ps, mean 417.9 ps
.. |port_core_tt| replace:: 254.3 to 338.9 ps, mean 298.9 ps
.. |port_core_ff| replace:: 200.5 to 278.9 ps, mean 242.9 ps
.. |port_cfg_ss| replace:: 304.0 to 332.8 ps, mean 315.0 ps
.. |port_cfg_tt| replace:: 211.4 to 232.8 ps, mean 219.9 ps
.. |port_cfg_ff| replace:: 165.7 to 183.4 ps, mean 173.0 ps
.. |port_skew_ss| replace:: 43.6 ps
.. |reset_ready_ss| replace:: 58.6 ps
.. |cfg_ready_ss| replace:: 148.2 ps
.. |chain_length| replace:: 787 or 788
.. |ir_drop| replace:: 1.46% (10.2 mV)
.. |power| replace:: 96.3 mW
.. |earliest_gap_ss| replace:: 347.4 ps
.. |earliest_gap_tt| replace:: 242.9 ps
.. |earliest_gap_ff| replace:: 201.2 ps
.. |arcs| replace:: 2,904
.. |diff_ss| replace:: +2.2 ps (``in_ready``)
.. |diff_tt| replace:: -2.1 ps (``out_data[15]``)
.. |diff_ff| replace:: -2.6 ps (``out_data[15]``)
.. |instances| replace:: 187,154
.. |unannotated| replace:: 47
.. |func_setup_ss| replace:: -20.6 ps
.. |func_hold_ss| replace:: +13.2 ps
.. |shift_setup_ff| replace:: +4,851.4 ps
.. |shift_hold_ff| replace:: -0.6 ps
.. |clock_wire| replace:: 1,025.1 um on 404 of 1,125 trunk nets
