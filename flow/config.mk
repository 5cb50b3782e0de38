# DBA engine, ORFS settings

export DESIGN_NAME = dba_engine
export DESIGN_NICKNAME = dba_engine
export PLATFORM = asap7

DBA_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DBA_ROOT
export DBA_FLOW = $(DBA_ROOT)/flow

# Sources
export VERILOG_FILES ?= $(shell python3 $(DBA_ROOT)/scripts/design_files.py files)
export VERILOG_INCLUDE_DIRS ?= $(shell python3 $(DBA_ROOT)/scripts/design_files.py inc)
export SDC_FILE = $(DBA_ROOT)/constraints/func.sdc
export DBA_SDC_FILE = $(SDC_FILE)

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Libraries and corners
# LVT comes first, so flops, ties and clock buffers are LVT. The RVT buffers are read only for the
# board driver that the SDC names, and DONT_USE_CELLS keeps them out of the netlist.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
                        $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz

# Stages
include $(DBA_FLOW)/synth.mk
include $(DBA_FLOW)/floorplan.mk
include $(DBA_FLOW)/place.mk
include $(DBA_FLOW)/cts.mk
include $(DBA_FLOW)/route.mk
include $(DBA_FLOW)/final.mk
