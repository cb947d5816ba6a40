# Corydon-NLE physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_CORES ?= 8
FLOW_CONFIG := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))config.mk)
FLOW_WORK := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)/build/flow/base
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/corydon_nle/base

# The platform list is replaced here because the platform file overwrites the
# design's own. DFFHQx4 has no scan twin and SDFH is placed by the scan swap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* SDF* DFFHQx4* DFFLQ* DHL* DLL*
FLOW_DONT_USE_SYNTH := $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=base \
  NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place cts grt route eco final flow-clean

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

flow-clean:
	rm -rf $(FLOW_WORK)
