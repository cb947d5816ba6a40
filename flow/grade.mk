# Speed-grade flow targets

# A grade starts from the routed database of release 1.0 and swaps the
# threshold voltage of cells on its late paths, so that outline, pins,
# placement and wires stay those of the release.
GRADE_ECO_INPUTS := $(BASE_RESULTS)/5_route.odb \
  $(addprefix $(FLOW_DIR)/,grade_eco.tcl grade_eco_session.tcl vt_swap.tcl eco_extract.tcl via_resistance.tcl) \
  $(abspath $(FLOW_DIR)/..)/constraints/corydon_nle_$(GRADE).tcl \
  $(abspath $(FLOW_DIR)/..)/constraints/corydon_nle_func.sdc \
  $(abspath $(FLOW_DIR)/..)/constraints/corydon_nle_shift.sdc
GRADE_STAMP := $(FLOW_RESULTS)/grade_eco.inputs

# The stages up to the routed ECO are those of release 1.0
synth floorplan place cts grt route:
	$(MAKE) --no-print-directory GRADE= $@

# Grade ECO, run again when the content of an input changes
eco:
	$(MAKE) --no-print-directory GRADE= eco
	mkdir -p $(FLOW_RESULTS) $(FLOW_WORK)/logs/asap7/corydon_nle/$(FLOW_VARIANT) $(FLOW_WORK)/reports/asap7/corydon_nle/$(FLOW_VARIANT)
	cat $(abspath $(FLOW_DIR)/..)/constraints/corydon_nle_$(GRADE).tcl $(abspath $(FLOW_DIR)/..)/constraints/corydon_nle_func.sdc \
	  >$(FLOW_WORK)/corydon_nle_$(GRADE)_func.sdc
	@sha256sum $(GRADE_ECO_INPUTS) | sed 's|$(abspath $(FLOW_DIR)/..)/||' >$(GRADE_STAMP).new; \
	if [ -f $(FLOW_RESULTS)/5_route.odb ] && cmp -s $(GRADE_STAMP).new $(GRADE_STAMP); then \
	  echo "eco: the $(GRADE) ECO inputs are unchanged, 5_route.odb is kept"; rm $(GRADE_STAMP).new; \
	else \
	  rm -f $(GRADE_STAMP) $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/6_*; \
	  cp $(BASE_RESULTS)/1_2_yosys.v $(BASE_RESULTS)/4_cts.odb $(FLOW_RESULTS)/ \
	  && ECO_ODB=$(BASE_RESULTS)/5_route.odb ECO_SPEF=$(FLOW_RESULTS)/5_0_base.spef \
	     RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules CORYDON_FLOW=$(FLOW_DIR) \
	     openroad -exit -no_init -threads $(FLOW_CORES) $(FLOW_DIR)/eco_extract.tcl \
	     >$(FLOW_WORK)/logs/asap7/corydon_nle/$(FLOW_VARIANT)/5_0_extract.log \
	  && BASE_ODB=$(BASE_RESULTS)/5_route.odb SPEF=$(FLOW_RESULTS)/5_0_base.spef OUT=$(FLOW_RESULTS) \
	     GRADE=$(GRADE) THREADS=$(FLOW_CORES) openroad -exit -no_init $(FLOW_DIR)/grade_eco.tcl \
	     | tee $(FLOW_WORK)/logs/asap7/corydon_nle/$(FLOW_VARIANT)/5_4_grade_eco.log \
	  && test -f $(FLOW_RESULTS)/5_route.odb && mv $(GRADE_STAMP).new $(GRADE_STAMP); \
	fi
	@test -f $(GRADE_STAMP) || { echo "eco: FAIL the $(GRADE) ECO did not finish"; exit 1; }

# Fill, final report and GDS of the grade
final: eco
	@if [ -f $(FLOW_RESULTS)/6_final.gds ] && [ -f $(FLOW_RESULTS)/6_final.odb ] \
	    && cmp -s $(GRADE_STAMP) $(FLOW_RESULTS)/6_final.inputs; then \
	  echo "final: the $(GRADE) layout is up to date"; \
	else \
	  $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-finish \
	  && $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-gds \
	  && cp $(GRADE_STAMP) $(FLOW_RESULTS)/6_final.inputs; \
	fi
