# Release 1.2 ECO flow targets

# The ECO of a grade starts from that grade's released routed database and
# changes it by the scripts in flow/eco1 (see run.sh). Synthesis of the
# patched RTL is shared by both grades and runs in build/flow/eco1.
ECO_SYNTH_WORK := $(abspath $(FLOW_DIR)/..)/build/flow/eco1
ECO_NETLIST := $(ECO_SYNTH_WORK)/results/asap7/corydon_nle/eco1/1_2_yosys.v
ECO_STAMP_FILE := $(abspath $(FLOW_DIR)/..)/build/eco1/src.inputs

# The stages of the released level
floorplan place cts grt route:
	$(MAKE) --no-print-directory ECO= $@

# Synthesis of the patched RTL with the release's settings
synth:
	$(MAKE) --no-print-directory -C $(abspath $(FLOW_DIR)/..) eco-src
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_DIR)/config_eco1.mk \
	  WORK_HOME=$(ECO_SYNTH_WORK) FLOW_VARIANT=eco1 NUM_CORES=$(FLOW_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE_SYNTH)" $(ECO_NETLIST)

# The ECO stages, each run again when the content of an input changes
eco: synth
	$(MAKE) --no-print-directory ECO= final
	FLOW_CORES=$(FLOW_CORES) flow/eco1/run.sh $(GRADE)

# Fill, final report and GDS
final: eco
	@sha256sum $(FLOW_RESULTS)/5_route.odb | sed 's| .*||' >$(FLOW_RESULTS)/6_final.inputs.new; \
	if [ -f $(FLOW_RESULTS)/6_final.gds ] && [ -f $(FLOW_RESULTS)/6_final.odb ] \
	    && cmp -s $(FLOW_RESULTS)/6_final.inputs.new $(FLOW_RESULTS)/6_final.inputs; then \
	  echo "final: the $(FLOW_VARIANT) layout is up to date"; rm $(FLOW_RESULTS)/6_final.inputs.new; \
	else \
	  rm -f $(FLOW_RESULTS)/6_final.inputs; \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-finish \
	  && $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-gds \
	  && mv $(FLOW_RESULTS)/6_final.inputs.new $(FLOW_RESULTS)/6_final.inputs; \
	fi
	@test -f $(FLOW_RESULTS)/6_final.inputs || { echo "final: FAIL the $(FLOW_VARIANT) layout was not finished"; exit 1; }
