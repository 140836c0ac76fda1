# Hand-off views from the final database

VIEWS_DIR = $(FLOW_WORK)/views
VIEWS_WORK = $(FLOW_WORK)/views_work
VIEWS_RESULTS = $(FLOW_WORK)/results/asap7/norma_wcb/base
VIEWS_ODB = $(FLOW_WORK)/final.odb
VIEWS_GDS = $(FLOW_WORK)/final.gds
VIEWS_SPEF = $(VIEWS_RESULTS)/6_final.spef
VIEWS_CORNERS = SS TT FF
VIEWS_THREADS ?= 2
VIEWS_MODEL_LIMIT_PS ?= 5
VIEWS_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_STA = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_PYTHON = openroad -python -no_splash -exit

# Libraries of one corner as sign-off reads them
# The SEQ libraries are the nominal copies without the ICG conditions.
views_libraries = $(sort $(filter-out %_SEQ_LVT_$(1)_nldm_220123.lib %_SEQ_SLVT_$(1)_nldm_220123.lib, \
	$(wildcard $(VIEWS_LIB_DIR)/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib* $(VIEWS_LIB_DIR)/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*))) \
	$(VIEWS_LIB_DIR)/asap7sc7p5t_INVBUF_RVT_$(1)_nldm_220122.lib.gz \
	$(VIEWS_WORK)/liberty/$(1)/nominal/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib \
	$(VIEWS_WORK)/liberty/$(1)/nominal/asap7sc7p5t_SEQ_SLVT_$(1)_nldm_220123.lib \
	$(VIEWS_LIB_DIR)/fakeram_256x64.lib $(VIEWS_LIB_DIR)/fakeregfile_64x64.lib

VIEWS_SDC = $(addprefix $(VIEWS_DIR)/sdc/constraints/,func.sdc shift.sdc environment.sdc)
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/norma_wcb_$(corner).spef)
VIEWS_FILES = $(VIEWS_DIR)/gds/norma_wcb.gds $(VIEWS_DIR)/lef/norma_wcb.lef \
	$(VIEWS_DIR)/netlist/norma_wcb.v $(VIEWS_DIR)/netlist/norma_wcb_physical.v $(VIEWS_SPEFS) $(VIEWS_SDC) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/liberty/norma_wcb_$(corner).lib) \
	$(VIEWS_DIR)/liberty/comparison.rst $(VIEWS_DIR)/clock_wire/summary.txt
VIEWS_READ_BACKS = $(addprefix $(VIEWS_WORK)/read_back/,lef.log netlist.log sdc_func_SS.log sdc_shift_FF.log)

.PHONY: views views-bad
.SECONDARY: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/liberty/$(corner)/done $(VIEWS_WORK)/env/model_$(corner).sdc \
	$(VIEWS_WORK)/compare/block_$(corner).tsv $(VIEWS_WORK)/compare/model_$(corner).tsv)

views: $(VIEWS_FILES) $(VIEWS_READ_BACKS)
	(cd $(VIEWS_DIR) && find . -type f ! -name manifest.tsv -printf '%s\t%P\n' | sort -k2) > $(VIEWS_DIR)/manifest.tsv
	@echo "views: every view written and read back in $(VIEWS_DIR)"

# Copy the GDS and the parasitics
# ASAP7 has one extraction rule set, so the SPEF of every corner is the final
# stage's own extraction, which matches the one that sign-off makes.
$(VIEWS_DIR)/gds/norma_wcb.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

$(VIEWS_DIR)/spef/norma_wcb_%.spef: $(VIEWS_SPEF)
	@mkdir -p $(@D)
	cp $< $@.tmp
	mv $@.tmp $@

# Copy the constraints of each mode as sign-off reads them
$(VIEWS_DIR)/sdc/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Write the raw abstract and both netlists
$(VIEWS_WORK)/norma_wcb_raw.lef $(VIEWS_WORK)/instances.txt $(VIEWS_DIR)/netlist/norma_wcb.v \
		$(VIEWS_DIR)/netlist/norma_wcb_physical.v &: $(VIEWS_ODB) scripts/views/write_views.tcl
	@mkdir -p $(VIEWS_WORK) $(VIEWS_DIR)/netlist
	DB=$(VIEWS_ODB) OUT=$(VIEWS_DIR) WORK=$(VIEWS_WORK) $(VIEWS_OPENROAD) scripts/views/write_views.tcl \
		> $(VIEWS_WORK)/write_views.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/write_views.log; rm -f $(VIEWS_DIR)/netlist/*.v $(VIEWS_WORK)/instances.txt; exit 1; }
	@grep '^write_views:' $(VIEWS_WORK)/write_views.log

# Give the abstract its supply pins and obstructions, and check its pins
$(VIEWS_DIR)/lef/norma_wcb.lef: $(VIEWS_WORK)/norma_wcb_raw.lef $(VIEWS_ODB) scripts/views/abstract_lef.py doc/plan.rst
	@mkdir -p $(@D)
	$(VIEWS_PYTHON) scripts/views/abstract_lef.py --db $(VIEWS_ODB) --raw $< --plan doc/plan.rst --out $@.tmp
	mv $@.tmp $@

# Derate the corner libraries and the parasitics for the models
$(VIEWS_WORK)/liberty/%/done: scripts/views/derate_liberty.py
	@mkdir -p $(@D)
	python3 scripts/views/derate_liberty.py --corner $* --out $(@D) > $(@D)/derate.log
	@touch $@

$(VIEWS_WORK)/late.spef: $(VIEWS_SPEF) scripts/views/scale_spef.py
	@mkdir -p $(@D)
	python3 scripts/views/scale_spef.py --factor 1.05 --out $@.tmp $<
	mv $@.tmp $@

$(VIEWS_WORK)/early.spef: $(VIEWS_SPEF) scripts/views/scale_spef.py
	@mkdir -p $(@D)
	python3 scripts/views/scale_spef.py --factor 0.95 --out $@.tmp $<
	mv $@.tmp $@

# Time each corner as sign-off does and write the model environment
$(VIEWS_WORK)/env/model_%.sdc: $(VIEWS_WORK)/liberty/%/done $(VIEWS_ODB) $(VIEWS_SPEF) \
		scripts/views/port_environment.tcl constraints/func.sdc constraints/environment.sdc
	@mkdir -p $(@D)
	CORNER=$* DB=$(VIEWS_ODB) SPEF=$(VIEWS_SPEF) LIBERTY=$(VIEWS_WORK)/liberty/$* OUT=$(@D) \
		$(VIEWS_OPENROAD) scripts/views/port_environment.tcl > $(@D)/$*.log 2>&1 \
		|| { tail -20 $(@D)/$*.log; rm -f $@; exit 1; }
	@grep '^port_environment' $(@D)/$*.log

# Write the timing model of each corner in a session of its own
$(VIEWS_DIR)/liberty/norma_wcb_%.lib: $(VIEWS_WORK)/env/model_%.sdc $(VIEWS_WORK)/late.spef $(VIEWS_WORK)/early.spef \
		scripts/views/timing_model.tcl
	@mkdir -p $(@D)
	CORNER=$* LIBERTY=$(VIEWS_WORK)/liberty/$* DB=$(VIEWS_ODB) SPEF_LATE=$(VIEWS_WORK)/late.spef \
		SPEF_EARLY=$(VIEWS_WORK)/early.spef SDC=$< OUT=$@.tmp \
		$(VIEWS_OPENROAD) scripts/views/timing_model.tcl > $(VIEWS_WORK)/model_$*.log 2>&1 \
		|| { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	cp $< $(@D)/norma_wcb_$*.sdc
	mv $@.tmp $@
	@grep '^timing_model' $(VIEWS_WORK)/model_$*.log

# Time the ports of the block flat, from the netlist and SPEF views
$(VIEWS_WORK)/compare/block_%.tsv: $(VIEWS_WORK)/env/model_%.sdc $(VIEWS_DIR)/netlist/norma_wcb.v \
		$(VIEWS_DIR)/spef/norma_wcb_%.spef scripts/views/port_timing.tcl
	@mkdir -p $(@D)
	CORNER=$* SUBJECT=block LIBERTY_FILES="$(call views_libraries,$*)" NETLIST=$(VIEWS_DIR)/netlist/norma_wcb.v \
		TOP=norma_wcb SPEF=$(VIEWS_DIR)/spef/norma_wcb_$*.spef \
		SDC_FILES="$< $(VIEWS_WORK)/env/derate_$*.sdc" OUT=$@.tmp \
		$(VIEWS_STA) scripts/views/port_timing.tcl > $(@D)/block_$*.log 2>&1 || { tail -20 $(@D)/block_$*.log; exit 1; }
	mv $@.tmp $@
	@grep '^port_timing.*\(read\|wrote\)' $(@D)/block_$*.log

# Read each model back and time its ports in the same way
$(VIEWS_WORK)/compare/norma_wcb_top.v: $(VIEWS_DIR)/netlist/norma_wcb.v scripts/views/model_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/views/model_wrapper.py --netlist $< --out $@

$(VIEWS_WORK)/compare/model_%.tsv: $(VIEWS_DIR)/liberty/norma_wcb_%.lib $(VIEWS_WORK)/compare/norma_wcb_top.v \
		scripts/views/port_timing.tcl
	CORNER=$* SUBJECT=model LIBERTY_FILES=$< NETLIST=$(VIEWS_WORK)/compare/norma_wcb_top.v TOP=norma_wcb_top \
		SPEF= SDC_FILES=$(VIEWS_WORK)/env/model_$*.sdc OUT=$@.tmp \
		$(VIEWS_STA) scripts/views/port_timing.tcl > $(@D)/model_$*.log 2>&1 || { tail -20 $(@D)/model_$*.log; exit 1; }
	mv $@.tmp $@
	@grep '^port_timing.*wrote' $(@D)/model_$*.log

# Compare the models with the block
VIEWS_TABLES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/compare/block_$(corner).tsv $(VIEWS_WORK)/compare/model_$(corner).tsv)

$(VIEWS_DIR)/liberty/comparison.rst: $(VIEWS_TABLES) scripts/views/compare_models.py
	python3 scripts/views/compare_models.py --limit-ps $(VIEWS_MODEL_LIMIT_PS) --out $@.tmp \
		$(foreach corner,$(VIEWS_CORNERS),--corner $(corner):$(VIEWS_WORK)/compare/block_$(corner).tsv:$(VIEWS_WORK)/compare/model_$(corner).tsv)
	mv $@.tmp $@

# Read the abstract and the physical netlist back in OpenROAD
$(VIEWS_WORK)/read_back/lef.log: $(VIEWS_DIR)/lef/norma_wcb.lef $(VIEWS_WORK)/compare/norma_wcb_top.v \
		scripts/views/read_back_lef.tcl
	@mkdir -p $(@D)
	SUBJECT=abstract LEF=$< NETLIST=$(VIEWS_WORK)/compare/norma_wcb_top.v \
		$(VIEWS_OPENROAD) scripts/views/read_back_lef.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep '^read_back_lef' $@

$(VIEWS_WORK)/read_back/netlist.log: $(VIEWS_DIR)/netlist/norma_wcb_physical.v scripts/views/read_back_lef.tcl
	@mkdir -p $(@D)
	SUBJECT=netlist NETLIST=$< EXPECTED_INSTANCES=$$(cat $(VIEWS_WORK)/instances.txt) \
		$(VIEWS_OPENROAD) scripts/views/read_back_lef.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep '^read_back_lef' $@

# Read each mode's constraints back in OpenSTA
# The stem is MODE_CORNER: func at the slow corner, shift at the fast one.
$(VIEWS_WORK)/read_back/sdc_%.log: $(VIEWS_DIR)/netlist/norma_wcb.v $(VIEWS_SDC) $(VIEWS_SPEFS) \
		$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/liberty/$(corner)/done) scripts/views/read_back_sdc.tcl
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
		LIBERTY_FILES="$(abspath $(call views_libraries,$(word 2,$(subst _, ,$*))))" \
		NETLIST=$(abspath $(VIEWS_DIR)/netlist/norma_wcb.v) \
		SPEF=$(abspath $(VIEWS_DIR)/spef/norma_wcb_$(word 2,$(subst _, ,$*)).spef) SDC_ROOT=$(VIEWS_DIR)/sdc \
		$(VIEWS_STA) scripts/views/read_back_sdc.tcl > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
	@grep '^read_back_sdc' $@

# Ship the clock wire report
# The report is copied whatever its verdict, which its summary states.
$(VIEWS_DIR)/clock_wire/summary.txt: $(VIEWS_ODB) scripts/clock_wire_report.py
	@mkdir -p $(@D) $(VIEWS_WORK)
	-$(MAKE) --no-print-directory clock-wire-report FLOW_WORK=$(FLOW_WORK) CHECKS_WORK=$(VIEWS_WORK)/checks \
		> $(VIEWS_WORK)/clock_wire.log 2>&1
	@tail -3 $(VIEWS_WORK)/clock_wire.log
	cp $(VIEWS_WORK)/checks/clock_wire/* $(@D)/

# Bad views, each of which must fail its check, and a clock crossing case that must pass
views-bad: $(VIEWS_WORK)/norma_wcb_raw.lef $(VIEWS_WORK)/compare/block_SS.tsv $(VIEWS_WORK)/compare/model_SS.tsv \
		$(VIEWS_WORK)/liberty/TT/done tests/cases/views_crossing.v tests/cases/views_crossing.sdc
	tests/views/views_bad.sh $(VIEWS_ODB) $(VIEWS_WORK)/norma_wcb_raw.lef $(VIEWS_WORK)/compare $(VIEWS_WORK)/bad \
		TT $(VIEWS_MODEL_LIMIT_PS) $(call views_libraries,TT)
