# Corydon-NLE release 1.2 ECO configuration

# Synthesis takes the patched RTL with the release's settings. The later
# stages run on the released routed database (flow/eco1.mk) and only the
# finishing stages run under this file.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/build/eco1/src/rtl/, \
  nle_pkg.sv nle_sync.sv nle_clock_gate.sv \
  nle_sram_dec.sv nle_sram_err.sv nle_sram_acc.sv nle_sram_sched.sv \
  nle_regport.sv nle_regmap.sv nle_result.sv nle_ingress.sv nle_history.sv \
  nle_booth_mul.sv nle_lane.sv nle_sum.sv nle_sequencer.sv corydon_nle.sv)
