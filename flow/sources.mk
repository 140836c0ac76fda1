# RTL file list for synthesis

# Take the list from design.json where it exists, without the simulation
# models of the memory wrappers, which synthesis replaces by the macros'
# Liberty views.
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DESIGN_JSON := $(FLOW_ROOT)/design.json
ifneq ($(wildcard $(FLOW_DESIGN_JSON)),)
  FLOW_RTL_FILES := $(addprefix $(FLOW_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if f.startswith("rtl/") and not f.startswith("rtl/models/")))' $(FLOW_DESIGN_JSON)))
else
  FLOW_RTL_FILES := $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
endif
