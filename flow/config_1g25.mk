# Corydon-NLE 1.25 GHz grade configuration

# The grade takes release 1.0 as built by flow/config.mk and runs only the
# finishing stages under this file, on the swapped database of flow/grade_eco.tcl.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export ABC_CLOCK_PERIOD_IN_PS = 800
export SDC_FILE = $(PROJECT_DIR)/build/flow/1g25/corydon_nle_1g25_func.sdc
export CORYDON_SDC = $(SDC_FILE)
