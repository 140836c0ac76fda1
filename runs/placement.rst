First placements of norma_wcb
=============================

The whole block was synthesized and placed with the flow of ``flow/`` at
943 ps, with the derates of ``constraints/environment.sdc``. Timing was read on
``3_4_place_resized.odb`` with placement parasitics and ideal clocks by an
OpenSTA script that loads the SS libraries and ``constraints/func.sdc``.

Engine count
------------

The first synthesis with five engines gave 78,254 cells, and with four 69,079
(``reports/synth_stat.txt`` of each run). Four engines place at 85,694
instances, which is the count nearest the planned 50,000, so ``ENGINES = 4``.
Each engine is about 9,180 cells, and the ingress pipeline units come to
about 21,000, twice their estimate, mostly the CAM entries, their compare and
the line address multiplexer of ``wcb_combine``.

Run place-1
-----------

The worst paths ran from ``core_rst_n``:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: out_valid (output port clocked by core_clk)
                      470.0  470.0 v input external delay
                             792.5   data arrival time
                             445.0   data required time
                             -347.5  slack (VIOLATED)

``out_valid`` was gated by the port reset through logic, but the two port
budgets (470 ps in and 470 ps out) add up to more than the 915 ps left after
uncertainty, so no implementation can meet that path. The reset tree to the
13,000 registers had 445 ps as well. A third path ran from the ``key_load``
port through the key multiplexer into every engine state register
(-121.6 ps), because the engines took the next key value instead of the key
register.

Fixes:

- ``out_valid`` comes from a register ANDed with the retimed reset, and the
  specification says that a beat taken at the edge that first samples the
  reset was offered before it.
- The core reset is retimed by one register for every unit behind a
  handshake, so the reset tree has a whole cycle. The key register and the
  pass-through take the port reset, because they have no handshake.
- The engines take the key register.

Run place-2
-----------

WNS -56.1 ps, TNS -217 ps, 22 failing endpoints, global route without
overflow (M2 50.8%, M3 46.3%, M4 33.6%, M5 25.1%, M6 20.3%, M7 2.6%). The worst
path was ``core_rst_n`` to ``in_ready``, which must stay combinational, since
``in_ready`` is low in every cycle of a core reset. Its budgets leave 65 ps.
The reset pin sat 33 um from ``in_ready``, and the input buffer drove that
wire:

.. code-block:: text

     2   19.1   32.3   42.1  514.2 v input982/Y (BUFx8_ASAP7_75t_L)
     1    0.7    9.5   28.4  542.6 v _03_/Y (AND2x4_ASAP7_75t_SL)
     1    5.3   28.5   34.3  576.9 v output1901/Y (BUFx2_ASAP7_75t_L)
                             -42.4   slack (VIOLATED)

The pin of ``core_rst_n`` now sits beside ``in_ready`` (``flow/pins.tcl``).

Run place-4
-----------

WNS -44.5 ps and TNS -792 ps, within 5% of the period. The failing endpoints
are the pass-through control registers, reached from the reset port through
a chain of repair buffers, and ``in_ready`` (-30.3 ps). Both are port-reset
paths that placement repair does not time. Timing repair after the clock tree
is expected to close them, and that is not shown yet. The placed database
passes ``scripts/check_placed.tcl`` and ``scripts/check_floorplan.py``.

Before this run the repair buffers of placement had no supply connection
(32,696 floating supply pins reported by ``scripts/check_placed.tcl``), since
the stock flow connects supplies at detailed placement. ``flow/post_resize.tcl``
now runs ``global_connect`` after placement repair.

=====================  =========  =========  =========
Figure                 place-1    place-2    place-4
=====================  =========  =========  =========
WNS (ps)               -347.5     -56.1      -44.5
TNS (ps)               -9,089     -217       -792
Placed instances       87,160     90,154     85,694
SLVT share             --         --         20.2%
=====================  =========  =========  =========

Not run: clock tree, routing, parasitic extraction, hold at FF, IR drop and
the decks.
