# Synthesis settings

# The stock adder map and ABC's generic pass give slow adders on ASAP7, so both are off. Flops map
# to DFFHQNx* from the LVT library only; DFFHQx4 is kept out by DONT_USE_CELLS on make's command
# line, because the platform overwrites the variable and DFFHQx4 has no scan twin.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1250
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
