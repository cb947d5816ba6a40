# Corydon-NLE ORFS design configuration

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
# Hook scripts find the ones they source here
export CORYDON_FLOW = $(FLOW_DIR)

export DESIGN_NAME = corydon_nle
export DESIGN_NICKNAME = corydon_nle
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/, \
  nle_pkg.sv nle_sync.sv nle_clock_gate.sv \
  nle_sram_dec.sv nle_sram_err.sv nle_sram_acc.sv nle_sram_sched.sv \
  nle_regport.sv nle_regmap.sv nle_result.sv nle_ingress.sv nle_history.sv \
  nle_booth_mul.sv nle_lane.sv nle_sum.sv nle_sequencer.sv corydon_nle.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/corydon_nle_func.sdc
# The flow unsets SDC_FILE after synthesis, and the clock tree step reads the
# constraints again under this name.
export CORYDON_SDC = $(PROJECT_DIR)/constraints/corydon_nle_func.sdc

# Macros
MACROS = fakeram7_256x32 fakeram_256x128 fakeregfile_128x64 fakeram7_64x28
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Threshold voltages
# LVT comes first, so it gives the flops, clock buffers and the synthesized
# logic. SLVT is loaded for the repair steps only (the flow's make call bars
# it during synthesis).
export ASAP7_USE_VT = LVT SLVT

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 889
export ADDER_MAP_FILE =
# No state machine recoding, so the registers keep the RTL's encoding
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_names.tcl
export SYNTH_HIERARCHICAL = 0

# Timing corners for every OpenROAD step
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The die is sized from the synthesized area by the floorplan hook.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
# Hold at global route read 14.9 ps where sign-off read 4.6 ps at FF on the
# routed layout (runs r04, r05), so hold is repaired to 12 ps.
export HOLD_SLACK_MARGIN = 12
# Extracted slews came out up to 10% above the placement estimate (run r05),
# so slew and capacitance are repaired to 80% of their limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# Signals on M2 to M7, supplies above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# Routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl
export GDS_ALLOW_EMPTY = fake.*
