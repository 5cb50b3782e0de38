# ORFS gcd at two corners

include $(FLOW_HOME)/designs/asap7/gcd/config.mk

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
