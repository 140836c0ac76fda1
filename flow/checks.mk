# Project sign-off checks on the final layout

FLOW_WORK ?= build/norma_wcb
FLOW_RESULTS ?= $(FLOW_WORK)/results/asap7/norma_wcb/base
CHECKS_WORK ?= build/checks
FINAL_ODB ?= $(FLOW_WORK)/final.odb
FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SYNTH_NETLIST ?= $(FLOW_WORK)/synth.v
FLOORPLAN_ODB ?= $(FLOW_WORK)/floorplan.odb
CHECK_THREADS ?= 3
CHECK_MODES ?= func shift
CHECK_CORNERS ?= slow fast typical

OPENROAD_TCL = openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)
OPENROAD_PYTHON = openroad -python -no_splash -exit
CHECK_LINES = grep -E '^(check_[a-z_]+|clock_wire_report):|^ +[0-9.]+ ps |^  (side|max|min) '

.PHONY: checks check-clock-slew clock-wire-report check-vt-mix check-outline check-aging-derate four-state \
	checks-bad bad-clock-slew bad-clock-wire bad-vt-mix bad-outline bad-aging-derate bad-four-state

checks: check-clock-slew clock-wire-report check-vt-mix check-outline check-aging-derate four-state scan-shift
	@echo "checks: every project check passed"

# Clock-tree slew, one session for each mode and corner
check-clock-slew:
	@mkdir -p $(CHECKS_WORK)/clock_slew
	@status=0; \
	for mode in $(CHECK_MODES); do \
	    for corner in $(CHECK_CORNERS); do \
	        log=$(CHECKS_WORK)/clock_slew/$${mode}_$${corner}.log; \
	        DB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) MODE=$$mode CORNER=$$corner OUT=$(CHECKS_WORK)/clock_slew \
	            $(OPENROAD_TCL) scripts/check_clock_slew.tcl >$$log 2>&1 || status=1; \
	        $(CHECK_LINES) $$log || status=1; \
	    done; \
	done; \
	exit $$status

# Per-layer clock wire report
clock-wire-report:
	$(OPENROAD_PYTHON) scripts/clock_wire_report.py --db $(FINAL_ODB) \
		--sdc constraints/func.sdc --out $(CHECKS_WORK)/clock_wire

check-vt-mix:
	$(OPENROAD_PYTHON) scripts/check_vt_mix.py --db $(FINAL_ODB) --out $(CHECKS_WORK)/vt_mix.tsv

check-outline:
	$(OPENROAD_PYTHON) scripts/check_outline.py --db $(FINAL_ODB) --floorplan $(FLOORPLAN_ODB) --plan doc/plan.rst

# Aging derate of the slow corner in each mode
check-aging-derate:
	@mkdir -p $(CHECKS_WORK)/aging_derate
	@status=0; \
	for mode in $(CHECK_MODES); do \
	    log=$(CHECKS_WORK)/aging_derate/$$mode.log; \
	    DB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) MODE=$$mode OUT=$(CHECKS_WORK)/aging_derate \
	        $(OPENROAD_TCL) scripts/check_aging_derate.tcl >$$log 2>&1 || status=1; \
	    $(CHECK_LINES) $$log || status=1; \
	done; \
	exit $$status

# Four-state Icarus run on the synthesized and the final netlist
four-state:
	tb/four_state/run.sh $(SYNTH_NETLIST) $(CHECKS_WORK)/four_state/synth
	tb/four_state/run.sh $(FINAL_NETLIST) $(CHECKS_WORK)/four_state/final

# Bad-input runs, each of which must see its check fail
checks-bad: bad-clock-slew bad-clock-wire bad-vt-mix bad-outline bad-aging-derate bad-four-state \
	check-floorplan-bad scan-shift-bad
	@echo "checks-bad: every check failed on its bad input"

bad-clock-slew:
	THREADS=$(CHECK_THREADS) tests/checks/clock_slew_bad.sh $(FINAL_ODB) $(FINAL_SPEF)

bad-clock-wire:
	tests/checks/clock_wire_bad.sh $(FINAL_ODB)

bad-vt-mix:
	tests/checks/vt_mix_bad.sh $(FINAL_ODB)

bad-outline:
	tests/checks/outline_bad.sh $(FINAL_ODB)

bad-aging-derate:
	THREADS=$(CHECK_THREADS) tests/checks/aging_derate_bad.sh $(FINAL_ODB)

# An unknown register output, and scan_out without its gate on scan_enable
bad-four-state:
	tests/checks/four_state_bad.sh $(SYNTH_NETLIST)
	tests/scan/four_state_bad.sh $(FINAL_NETLIST) $(CHECKS_WORK)/bad/four_state_scan
