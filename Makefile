# Norma-WCB

SIGNOFF_CONFIG = signoff/norma_wcb.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci recorded-guard lock model model-test unit function function-full early check-placed signoff

all: place

include flow/flow.mk
include flow/checks.mk
include flow/views.mk

# CI: function with coverage, model tests, unit benches and the flow through global placement
ci: lock model-test unit recorded-guard function-full place check-floorplan check-placed early
	@echo "ci: every step passed"

lock:
	signoff lock

# Stage rules must stop in a folder that holds a run of record
recorded-guard:
	tests/flow/recorded_guard.sh

# Murphi models, outside CI
model:
	model/murphi/run.sh

# Python reference model
model-test:
	python3 -m pytest model/tests -q

# Unit benches of the units
unit:
	tests/unit/run_engine_tb.sh
	tests/unit/run_core_tb.sh
	tests/unit/run_csr_tb.sh

# Bench, design rules and mutants on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(SIGNOFF_CORES)

# Coverage as well
function-full:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function_full -j $(SIGNOFF_CORES)

# Constraints and taps on the placed database
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_WORK)/placed.odb --out build/signoff/early -j $(SIGNOFF_CORES)

# Unconstrained endpoints, unmatched constraints, macros and supplies
check-placed: place
	DB=$(FLOW_WORK)/placed.odb SDC=constraints/func.sdc OUT=build/check_placed \
		openroad -no_init -no_splash -exit -threads 4 scripts/check_placed.tcl

# Whole sign-off on the final layout, with the project's own checks and the
# views built beside it (three jobs at most), since all read only the final
# database and its parasitics
# RECORD=1 adds the run to runs/signoff.csv and marks the folder as a run of
# record, which the stage rules then refuse to rebuild.
SIGNOFF_FLOW = $(patsubst build/%,%,$(FLOW_WORK))
SIGNOFF_ARGS = -D flow=$(SIGNOFF_FLOW) -j $(SIGNOFF_CORES) $(if $(RECORD),--record)

# The sub-make is named through SIGNOFF_MAKE, not written as $$(MAKE), since
# make runs a recipe line that names $$(MAKE) even under -n, and this line
# also starts sign-off and marks the folder as recorded.
SIGNOFF_MAKE = $(MAKE)

signoff: final
	status=0; signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) & signoff_pid=$$!; \
	$(SIGNOFF_MAKE) --no-print-directory -k -j 3 checks views || status=1; \
	wait $$signoff_pid || status=1; \
	if [ -n "$(RECORD)" ]; then git rev-parse HEAD >$(FLOW_WORK)/recorded; fi; \
	exit $$status
