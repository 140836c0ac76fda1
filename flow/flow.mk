# Implementation flow on OpenROAD-flow-scripts

include flow/sources.mk

PYTHON_EXE ?= python3

# Run variants
# A run that differs from the committed settings names a variant file,
# flow/variants/NAME.mk, with VARIANT=NAME. It builds in build/NAME, and
# flow/config.mk reads the file after its own settings.
VARIANT ?=
ifneq ($(VARIANT),)
FLOW_VARIANT_FILE := $(CURDIR)/flow/variants/$(VARIANT).mk
ifeq ($(wildcard $(FLOW_VARIANT_FILE)),)
$(error flow.mk: no variant file flow/variants/$(VARIANT).mk)
endif
include $(FLOW_VARIANT_FILE)
export FLOW_VARIANT_FILE
FLOW_WORK ?= build/$(VARIANT)
endif

FLOW_WORK ?= build/norma_wcb
FLOW_STAMPS = $(FLOW_WORK)/stamps
export STAMP_WORK = $(FLOW_WORK)
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/norma_wcb/base
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/norma_wcb/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/norma_wcb/base
VERILOG_FILES ?= $(FLOW_RTL_FILES)
FLOW_SDC = constraints/flow.sdc constraints/func.sdc constraints/environment.sdc
FLOW_SETTINGS = flow/config.mk flow/sources.mk $(if $(VARIANT),flow/variants/$(VARIANT).mk)

# Exclude cells on the command line
# The platform's config.mk overwrites DONT_USE_CELLS. DFFHQx4 has no scan
# twin, and the RVT cells are loaded only to drive the ports in the SDC. The
# scan flip-flops stay out of resizing, because repair_design in timing-driven
# placement takes far too long when it may size them.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	VERILOG_FILES="$(abspath $(VERILOG_FILES))" \
	DONT_USE_CELLS="$(FLOW_DONT_USE)"

.PHONY: synth floorplan place cts grt route eco swap final cell-classes check-floorplan check-floorplan-bad scan-shift scan-shift-bad FORCE

synth: $(FLOW_STAMPS)/synth.done
floorplan: $(FLOW_STAMPS)/floorplan.done
place: $(FLOW_STAMPS)/place.done
cts: $(FLOW_STAMPS)/cts.done
grt: $(FLOW_STAMPS)/grt.done
route: $(FLOW_STAMPS)/route.done
eco: $(FLOW_STAMPS)/eco.done
swap: $(FLOW_STAMPS)/swap.done
final: $(FLOW_STAMPS)/final.done

# Repairs of the ECO stage, in order (flow/eco.tcl)
# A run that is short of time may name fewer. The stamp then differs from a
# full run's, so a later run repeats the stage.
export ECO_STEPS ?= design setup hold

# Last iteration of the ECO's detailed route
# Empty, flow/eco.tcl takes DETAILED_ROUTE_END_ITERATION (30) as the route
# does. A full round's route ends clean in fewer than ten iterations, and a
# route that has not converged by iteration 12 loses few violations after it.
# The rounds therefore end at iteration 12.
export ECO_DETAILED_ROUTE_END_ITERATION ?= 12

# ECO rounds and how each routes (flow/eco.tcl)
# A full round removes every signal wire and routes the signal nets again
# from a fresh global route; the clock nets keep their wires. An incremental round routes only the nets that its repairs
# touched. A guides round routes the touched nets globally and then the whole
# block in detail from the kept guides. A single full round is run, because a
# second round on the full route's extraction runs for hours and ends far from
# clean.
ECO_ROUNDS ?= full
# Setup target of the swap stage in ps (flow/eco_swap.tcl)
export SWAP_SETUP_MARGIN ?= 3

# Settings given on the command line
# These reach the stages without passing through a committed file, so each
# stamp holds them as words and a changed value redoes the stage.
FLOW_KNOBS = cores=$(NUM_CORES) route_end=$(DETAILED_ROUTE_END_ITERATION)

# Guard a recorded run
# A folder that holds a run of record has a file named recorded, and a
# stage that would rebuild in it stops instead of overwriting its results.
FLOW_GUARD = @if [ -f $(FLOW_WORK)/recorded ]; then \
	echo "flow.mk: $(FLOW_WORK) holds a recorded run ($$(cat $(FLOW_WORK)/recorded)); its stage $@ would be rebuilt" >&2; exit 1; fi

# Stage inputs
# Each .in stamp holds a hash of the stage's input files and is rewritten
# only when that hash changes. Synthesis passes on a hash of its netlist, so
# a change that leaves the netlist alone stops there.
$(FLOW_STAMPS)/synth.in: FORCE
	@scripts/stamp.sh $@ $(VERILOG_FILES) $(FLOW_SDC) $(FLOW_SETTINGS) flow/synth.tcl -- $(FLOW_DONT_USE)

$(FLOW_STAMPS)/floorplan.in: $(FLOW_STAMPS)/synth.done FORCE
	@scripts/stamp.sh $@ $(FLOW_STAMPS)/synth.out $(FLOW_SETTINGS) $(FLOW_SDC) \
		flow/floorplan.tcl flow/pins.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl \
		flow/scan_swap.tcl -- $(FLOW_DONT_USE) $(FLOW_KNOBS)

$(FLOW_STAMPS)/place.in: $(FLOW_STAMPS)/floorplan.done FORCE
	@scripts/stamp.sh $@ $(FLOW_STAMPS)/floorplan.in flow/post_resize.tcl flow/scan_stitch.tcl -- $(FLOW_KNOBS)

$(FLOW_STAMPS)/cts.in: $(FLOW_STAMPS)/place.done FORCE
	@scripts/stamp.sh $@ $(FLOW_STAMPS)/place.in flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/scan_order.tcl -- $(FLOW_KNOBS)

$(FLOW_STAMPS)/grt.in: $(FLOW_STAMPS)/cts.done FORCE
	@scripts/stamp.sh $@ $(FLOW_STAMPS)/cts.in flow/route.mk flow/pre_route.tcl flow/clock_nets.tcl -- $(FLOW_KNOBS)

$(FLOW_STAMPS)/route.in: $(FLOW_STAMPS)/grt.done FORCE
	@scripts/stamp.sh $@ $(FLOW_STAMPS)/grt.in flow/pre_detail_route.tcl -- $(FLOW_KNOBS)

$(FLOW_STAMPS)/eco.in: $(FLOW_STAMPS)/route.done FORCE
	@scripts/stamp.sh $@ $(FLOW_STAMPS)/route.in flow/eco_extract.tcl flow/eco.tcl -- $(ECO_STEPS) eco_rounds=$(ECO_ROUNDS) eco_route_end=$(ECO_DETAILED_ROUTE_END_ITERATION) $(FLOW_KNOBS)

$(FLOW_STAMPS)/swap.in: $(FLOW_STAMPS)/eco.done FORCE
	@scripts/stamp.sh $@ $(FLOW_STAMPS)/eco.in flow/eco_extract.tcl flow/eco_swap.tcl -- swap_setup_margin=$(SWAP_SETUP_MARGIN) $(FLOW_KNOBS)

$(FLOW_STAMPS)/final.in: $(FLOW_STAMPS)/swap.done FORCE
	@scripts/stamp.sh $@ $(FLOW_STAMPS)/swap.in flow/final_rc.tcl -- $(FLOW_KNOBS)

# Stages
$(FLOW_STAMPS)/synth.done: $(FLOW_STAMPS)/synth.in
	$(FLOW_GUARD)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@scripts/stamp.sh $(FLOW_STAMPS)/synth.out $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc
	ln -sfn results/asap7/norma_wcb/base/1_2_yosys.v $(FLOW_WORK)/synth.v
	touch $@

$(FLOW_STAMPS)/floorplan.done: $(FLOW_STAMPS)/floorplan.in
	$(FLOW_GUARD)
	$(ORFS) do-floorplan
	ln -sfn results/asap7/norma_wcb/base/2_floorplan.odb $(FLOW_WORK)/floorplan.odb
	touch $@

$(FLOW_STAMPS)/place.done: $(FLOW_STAMPS)/place.in
	$(FLOW_GUARD)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized
	ln -sfn results/asap7/norma_wcb/base/3_4_place_resized.odb $(FLOW_WORK)/placed.odb
	touch $@

$(FLOW_STAMPS)/cts.done: $(FLOW_STAMPS)/cts.in
	$(FLOW_GUARD)
	$(ORFS) do-3_5_place_dp do-3_place do-3_place.sdc do-cts
	ln -sfn results/asap7/norma_wcb/base/4_cts.odb $(FLOW_WORK)/cts.odb
	touch $@

$(FLOW_STAMPS)/grt.done: $(FLOW_STAMPS)/grt.in
	$(FLOW_GUARD)
	$(ORFS) do-5_1_grt
	ln -sfn results/asap7/norma_wcb/base/5_1_grt.odb $(FLOW_WORK)/grt.odb
	touch $@

$(FLOW_STAMPS)/route.done: $(FLOW_STAMPS)/route.in
	$(FLOW_GUARD)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route_noeco.odb
	ln -sfn results/asap7/norma_wcb/base/5_route_noeco.odb $(FLOW_WORK)/routed.odb
	touch $@

# The ECO reads the routed database and writes 5_route.odb for the final stage
# Round N reads the database that round N-1 wrote (the routed one first),
# extracts it in a session of its own and writes 5_4_eco_N.odb; the last
# round's database becomes 5_route.odb.
# A round that ends writes eco_N.done with the content of eco.in. A stage
# started again after a stop keeps each leading round whose eco_N.done
# matches eco.in and whose database is there, and redoes the rest, so a stop
# in round 2 costs round 2 only.
$(FLOW_STAMPS)/eco.done: $(FLOW_STAMPS)/eco.in
	$(FLOW_GUARD)
	rm -f $(FLOW_RESULTS)/5_route.odb
	in=5_route_noeco; n=0; keep=1; \
	for route in $(ECO_ROUNDS); do \
		n=$$((n + 1)); out=5_4_eco_$$n; \
		if [ $$keep = 1 ] && cmp -s $< $(FLOW_STAMPS)/eco_$$n.done && [ -f $(FLOW_RESULTS)/$$out.odb ]; then \
			echo "flow.mk: ECO round $$n kept ($$out.odb, stamp eco_$$n.done matches)"; \
			in=$$out; continue; \
		fi; \
		keep=0; rm -f $(FLOW_STAMPS)/eco_$$n.done $(FLOW_RESULTS)/$$out.odb $(FLOW_RESULTS)/$$in.spef; \
		ECO_IN=$$in $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$$n || exit 1; \
		ECO_IN=$$in ECO_OUT=$$out ECO_ROUTE=$$route ECO_LOG=5_4_eco_$$n \
			$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$$n || exit 1; \
		test -f $(FLOW_RESULTS)/$$out.odb || exit 1; \
		cp $< $(FLOW_STAMPS)/eco_$$n.done; \
		in=$$out; \
	done; \
	test $$n -gt 0 && cp $(FLOW_RESULTS)/$$in.odb $(FLOW_RESULTS)/5_route.odb
	test -f $(FLOW_RESULTS)/5_route.odb
	touch $@

# The swap stage reads the last ECO round's database, extracts it and writes
# 5_4_swap.odb with threshold-voltage swaps alone (flow/eco_swap.tcl), so
# every wire stays and the SPEF of its input serves its output.
ECO_LAST = 5_4_eco_$(words $(ECO_ROUNDS))
$(FLOW_STAMPS)/swap.done: $(FLOW_STAMPS)/swap.in
	$(FLOW_GUARD)
	rm -f $(FLOW_RESULTS)/5_4_swap.odb $(FLOW_RESULTS)/5_4_swap.spef $(FLOW_RESULTS)/$(ECO_LAST).spef
	ECO_IN=$(ECO_LAST) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_swap_extract
	SWAP_IN=$(ECO_LAST) SWAP_OUT=5_4_swap $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_swap
	test -f $(FLOW_RESULTS)/5_4_swap.odb
	cp $(FLOW_RESULTS)/$(ECO_LAST).spef $(FLOW_RESULTS)/5_4_swap.spef
	cp $(FLOW_REPORTS)/$(ECO_LAST)_drc.rpt $(FLOW_REPORTS)/5_4_swap_drc.rpt
	cp $(FLOW_RESULTS)/5_4_swap.odb $(FLOW_RESULTS)/5_route.odb
	touch $@

$(FLOW_STAMPS)/final.done: $(FLOW_STAMPS)/final.in
	$(FLOW_GUARD)
	$(ORFS) do-finish do-gds
	test -f $(FLOW_RESULTS)/6_final.gds
	ln -sfn results/asap7/norma_wcb/base/6_final.odb $(FLOW_WORK)/final.odb
	ln -sfn results/asap7/norma_wcb/base/6_final.gds $(FLOW_WORK)/final.gds
	touch $@

# Cell count and area by class on the final layout
cell-classes: $(FLOW_STAMPS)/final.done
	openroad -python -no_splash -exit scripts/cell_classes.py --flow $(FLOW_WORK) --out $(FLOW_WORK)/cell_classes.txt

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_STAMPS)/place.done
	openroad -python -no_splash -exit scripts/check_floorplan.py --expect-scan \
		--floorplan $(FLOW_WORK)/floorplan.odb --placed $(FLOW_WORK)/placed.odb --config flow/config.mk

# The scan items must fail on a cut chain and on a missing segment gate
check-floorplan-bad: $(FLOW_STAMPS)/place.done
	tests/scan/check_floorplan_bad.sh $(FLOW_WORK)/floorplan.odb $(FLOW_WORK)/placed.odb build/check_floorplan_bad

# Shift every chain of the final netlist
scan-shift: $(FLOW_STAMPS)/final.done
	$(PYTHON_EXE) scripts/scan_shift.py --netlist $(FLOW_RESULTS)/6_final.v \
		--chains $(FLOW_RESULTS)/scan_chains.json --out build/scan_shift

# The shift must fail on a broken chain and on a missing segment gate
scan-shift-bad: $(FLOW_STAMPS)/final.done
	tests/scan/scan_shift_bad.sh $(FLOW_RESULTS)/6_final.v $(FLOW_RESULTS)/scan_chains.json build/scan_shift_bad

# Picture of the placed design
FLOW_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeregfile_64x64.lef)

runs/placed.png: $(FLOW_STAMPS)/place.done scripts/layout_image.py
	ODB=$(FLOW_WORK)/placed.odb DEF=$(FLOW_WORK)/placed.def openroad -no_splash -exit scripts/write_def.tcl
	$(PYTHON_EXE) scripts/layout_image.py $(FLOW_WORK)/placed.def $@ $(FLOW_LEFS)

# Picture of the final layout
# Cells are coloured by unit, without fill and taps, and the clock trunks
# are drawn over them (red on M6 and M7, orange below).
runs/final.png: $(FLOW_STAMPS)/final.done scripts/layout_picture.py
	openroad -python -no_splash -exit scripts/layout_picture.py dump $(FLOW_WORK)/final.odb $(FLOW_WORK)/final_picture.txt
	$(PYTHON_EXE) scripts/layout_picture.py draw $(FLOW_WORK)/final_picture.txt $@
