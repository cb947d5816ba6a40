# Corydon-NLE physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BASE_WORK := $(abspath $(FLOW_DIR)/..)/build/flow/base
BASE_RESULTS := $(BASE_WORK)/results/asap7/corydon_nle/base

# Release 1.0 builds in build/flow/base, a speed grade in build/flow/GRADE
# and the release 1.2 ECO of either in build/flow/eco1 or GRADE_eco1
ifneq ($(ECO),)
FLOW_VARIANT := $(if $(GRADE),$(GRADE)_)$(ECO)
FLOW_CONFIG := $(FLOW_DIR)/config_$(FLOW_VARIANT).mk
else ifeq ($(GRADE),)
FLOW_VARIANT := base
FLOW_CONFIG := $(FLOW_DIR)/config.mk
else
FLOW_VARIANT := $(GRADE)
FLOW_CONFIG := $(FLOW_DIR)/config_$(GRADE).mk
endif
FLOW_WORK := $(abspath $(FLOW_DIR)/..)/build/flow/$(FLOW_VARIANT)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/corydon_nle/$(FLOW_VARIANT)

# The platform list is replaced here because the platform file overwrites the
# design's own. DFFHQx4 has no scan twin and SDFH is placed by the scan swap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4* DFFLQ* DHL* DLL*
FLOW_DONT_USE_SYNTH := $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place cts grt route eco final flow-clean

ifneq ($(ECO),)
include $(FLOW_DIR)/eco1.mk
else ifeq ($(GRADE),)

# Synthesis maps to LVT alone, then the netlist is loaded with both flavours
synth:
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE_SYNTH)" $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" place

cts: place
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" cts

grt: cts
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" grt

route: grt
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" route

# Routed ECO, written over 5_route.odb (see flow/eco.tcl)
# It runs again only when the routed database or the script is newer than
# its own copy, 5_4_eco.odb.
ECO_SCRIPT := $(dir $(FLOW_CONFIG))eco.tcl
eco: route
	@if [ ! -f $(FLOW_RESULTS)/5_4_eco.odb ] || [ $(FLOW_RESULTS)/5_3_fillcell.odb -nt $(FLOW_RESULTS)/5_4_eco.odb ] \
	    || [ $(ECO_SCRIPT) -nt $(FLOW_RESULTS)/5_4_eco.odb ]; then \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco run \
	    && cp $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_4_eco.odb; \
	else \
	  echo "eco: 5_4_eco.odb is up to date"; \
	fi

final: eco
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" finish

else
include $(FLOW_DIR)/grade.mk
endif

flow-clean:
	rm -rf $(FLOW_WORK)
