MAC engine alone at aged SS
===========================

The MAC engine (``wcb_mac_engine``) computes two Ascon-p rounds a cycle, and its
state loop is the deepest logic of the block. Before the outline is sized, the
engine was synthesized and placed on its own at the slow corner with the aging
derate, to choose between two rounds a cycle and the fallback engine with two
interleaved lines at one round a cycle each. The run ends at detailed placement
(stage 3_5), and timing is read with placement parasitics and ideal clocks.

Decision
--------

Two rounds a cycle is the engine of record. Its worst state-register path meets
with 318.4 ps of slack (34% of the period) with LVT and SLVT cells, and with
244.6 ps with LVT cells alone. The two-interleaved-lines engine is not needed.

Settings
--------

========================  ==============================================================
Setting                   Value
========================  ==============================================================
Tools                     OpenROAD-flow-scripts, OpenROAD 26Q2, Yosys 0.69 with slang
Corner                    ``CORNER = WC`` (SS, 0.63 V, 100 C) for synthesis and timing
Threshold voltages        ``ASAP7_USE_VT = LVT SLVT`` (LVT first); a second run with LVT alone
Adders                    ``ADDER_MAP_FILE`` empty
Cells left out            ``DONT_USE_CELLS`` on the command line: the platform's list and ``DFFHQx4_ASAP7*``
Tile                      ``CORE_UTILIZATION = 52``, aspect ratio 1, ``PLACE_DENSITY = 0.70``
Clock                     943 ps, setup uncertainty 28 ps, hold 8 ps, ideal
Derates                   cells late 1.10 and early 0.95, nets late 1.05 and early 0.95
Slew                      ``set_max_transition 70``
Ports                     471.5 ps in and out, driver ``BUFx4_ASAP7_75t_L``, load 5 fF
Threads                   ``NUM_CORES = 4``
========================  ==============================================================

The tile comes out at 52.2 um square, and placement repair for the 70 ps slew
limit brings it to 62% utilization. The port driver is the LVT twin of the
specification's ``BUFx4_ASAP7_75t_R``, because the RVT library is not loaded in
this run. The merge chain (``chain_in`` and ``drain_sel`` to ``chain_out``) and the
free flag (``line_load`` and ``eng_accept`` to ``eng_free``) are combinational
feedthroughs. With both ends at half a cycle they have no time left at all, so
they carry false paths here and are budgeted at the top, where the chain passes
every engine.

Results
-------

The worst state-register path of the engine of record (LVT and SLVT) runs
through the S-box and the linear layer of both rounds:

.. code-block:: text

   Startpoint: state[27]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
   Endpoint: state[227]$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by core_clk)
        2   56.4   94.9   94.9 v state[27]$_SDFF_PP0_/QN (DFFHQNx3_ASAP7_75t_L)
        1   14.5   43.6  186.6 ^ _11317_/Y (XOR2x2_ASAP7_75t_L)
        7   31.8   48.4  332.8 v _11330_/Y (XNOR2x2_ASAP7_75t_SL)
        3   36.5   57.8  431.4 v _12577_/Y (XNOR2x2_ASAP7_75t_L)
        1   36.1   38.1  574.2 ^ _12815_/Y (AO32x1_ASAP7_75t_SL)
                          893.3   data required time
                         -575.0   data arrival time
                          318.4   slack (MET)
   wns max 0.0
   tns max 0.0

The path has 12 cells after the flip-flop, three of them buffers. The worst
path of the whole engine (83.3 ps) is an input: ``scan_unlock`` at half a cycle
fans out to the clear of all 966 registers. At the top this signal comes from a
register in ``wcb_key``. No pin breaks the slew or capacitance limits.

=====================================  ==========  =========  =========  =========  ===========  ===========  ========
RTL                                    Vt          Synth      Synth      Placed     Cell area    Worst        WNS, TNS
                                                   cells      um2        instances  um2 (util)   reg path ps  ps
=====================================  ==========  =========  =========  =========  ===========  ===========  ========
Block XORed at the round input         LVT SLVT    10,980     1,445      15,093     1,761 (64%)  92.9         0, 0
Block XORed at the round input         LVT         11,403     1,476      15,154     1,764 (63%)  17.7         0, 0
Block XORed after the rounds (record)  LVT SLVT    9,194      1,209      12,066     1,418 (62%)  318.4        0, 0
Block XORed after the rounds (record)  LVT         9,553      1,227      12,076     1,411 (60%)  244.6        0, 0
=====================================  ==========  =========  =========  =========  ===========  ===========  ========

Each engine has 966 flip-flops and one clock gate. The placed engine of record
holds 2,947 buffers and 443 tap cells, and 24% of its instances are SLVT.
A denser tile (``CORE_UTILIZATION = 62``, 74% after repair) moved the worst
slack by less than 25 ps in either RTL.

Cause and fix
-------------

In the first RTL, block B2 or B3 was XORed into the state at the input of the
first round, selected by the registers ``absorb_b2`` and ``absorb_b3``. Each
select drives 256 AND-OR gates, so its buffer tree (about 145 ps after
clock-to-output) stood at the head of both rounds, and it set the worst path
(``absorb_b2`` to ``state[19]``, 92.9 ps, and 17.7 ps with LVT alone). The
state-to-state paths had 250 ps.

The block is now XORed into the output of the last round pair of the previous
permutation (at the end of cycles 6 and 12), so the select tree runs beside the
rounds and the state loop gains one XOR, which synthesis folds into the linear
layer. The key and bytes 0 to 15 are written into the state with the IV when
the first half is loaded. The key comes from ``wcb_key`` as the value of the
next cycle, so the key register and the key port feed only the state's load
multiplexer. The tag, the hand-off cycle and the key boundary at the ports are
unchanged. Synthesis also came out 16% smaller, because the absorb no longer
sits between the state and the S-box.

Both synthesized netlists pass ``tests/unit/run_engine_tb.sh`` with cell models
that Yosys derives from the Liberty files.

Feedthroughs for the top
------------------------

With ports at zero delay, the placed engine gives 121.8 ps from ``chain_in`` to
``chain_out`` and 289.9 ps from ``drain_sel`` to ``chain_out``, which includes the
buffer tree for the 694 selects. A chain from the egress ``drain_sel`` register
through five engines therefore needs about 290 + 4 x 122 ps before the wires
between the tiles, which the top must time.

Not checked
-----------

Clocks are ideal, so skew and the gated branch of the engine are not counted.
Parasitics are estimated from placement, with no global route. The flip-flops
are not yet swapped for scan flip-flops (about 18 ps on ASAP7). Hold is not
judged. The port budgets are those of the engine alone. The margin of 245 ps
with LVT alone covers these, so the engines can be built in LVT and leave the
SLVT share of the block for other paths.

At 12,066 placed instances an engine is far above the 6,600 synthesized cells
that the plan estimated, so five engines alone place about 60,000 instances.
The number of engines must be chosen again with these counts.

Rerunning
---------

The run uses three files under ``build/engine/run/``, which are not committed.
``config.mk``:

.. code-block:: make

   export PLATFORM = asap7
   export DESIGN_NAME = wcb_mac_engine
   export DESIGN_NICKNAME = wcb_mac_engine
   export VERILOG_FILES = $(PROJECT_ROOT)/rtl/wcb_mac_engine.sv $(PROJECT_ROOT)/rtl/wcb_clock_gate.sv
   export SDC_FILE = $(PROJECT_ROOT)/build/engine/run/engine.sdc
   export SYNTH_HDL_FRONTEND = slang
   export CORNER = WC
   export ASAP7_USE_VT ?= LVT SLVT
   export ADDER_MAP_FILE =
   export CORE_UTILIZATION = 52
   export CORE_ASPECT_RATIO = 1
   export CORE_MARGIN = 2
   export PLACE_DENSITY = 0.70

``engine.sdc``:

.. code-block:: tcl

   create_clock -name core_clk -period 943 [get_ports clk]
   set_clock_uncertainty -setup 28 [get_clocks core_clk]
   set_clock_uncertainty -hold 8 [get_clocks core_clk]
   set_timing_derate -late -cell_delay 1.10
   set_timing_derate -early -cell_delay 0.95
   set_timing_derate -late -net_delay 1.05
   set_timing_derate -early -net_delay 0.95
   set_max_transition 70 [current_design]
   set inputs [delete_from_list [all_inputs] [get_ports clk]]
   set_input_delay 471.5 -clock core_clk $inputs
   set_output_delay 471.5 -clock core_clk [all_outputs]
   set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
   set_load 5 [all_outputs]
   set_false_path -from [get_ports {chain_in[*] drain_sel}] -to [get_ports {chain_out[*]}]
   set_false_path -from [get_ports {line_load eng_accept}] -to [get_ports eng_free]

``report.tcl``:

.. code-block:: tcl

   source $::env(SCRIPTS_DIR)/load.tcl
   load_design 3_5_place_dp.odb 3_place.sdc
   estimate_parasitics -placement
   report_checks -path_delay max -fields {slew cap fanout} -digits 1
   report_wns -digits 1
   report_tns -digits 1
   report_checks -path_delay max -from [all_registers -clock_pins] \
     -to [all_registers -data_pins] -fields {fanout} -digits 1
   report_check_types -max_slew -max_capacitance -violators
   report_design_area
   set flavors [dict create]
   foreach inst [get_cells *] {
     regexp {_75t_(\w+)$} [get_property $inst ref_name] - flavor
     dict incr flavors $flavor
   }
   puts "instances [llength [get_cells *]] registers [llength [all_registers]] flavors $flavors"

From the project root, build the engine and read its timing (about two
minutes on 4 threads):

.. code-block:: sh

   orfs() {
     make -C $FLOW_HOME PROJECT_ROOT=$PWD DESIGN_CONFIG=$PWD/build/engine/run/config.mk \
       WORK_HOME=$PWD/build/engine/run/flow NUM_CORES=4 \
       DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" "$@"
   }
   orfs FLOW_VARIANT=record synth floorplan place
   orfs FLOW_VARIANT=record run RUN_SCRIPT=$PWD/build/engine/run/report.tcl RUN_LOG_NAME_STEM=report_3_5

For the LVT run, add ``ASAP7_USE_VT=LVT`` to both commands and use
``FLOW_VARIANT=record_lvt``. The report is
``build/engine/run/flow/logs/asap7/wcb_mac_engine/record/report_3_5.log``.
