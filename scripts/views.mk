# Hand-off views

FLOW_VARIANT ?= base
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
VIEW_THREADS ?= 3

# Routed results of the variant, and where its views and their check go
VIEW_RESULTS ?= $(CURDIR)/build/flow/results/asap7/dba_engine/$(FLOW_VARIANT)
VIEWS ?= $(CURDIR)/build/views/$(FLOW_VARIANT)
VIEW_CHECK ?= $(CURDIR)/build/view_check/$(FLOW_VARIANT)
VIEW_DB := $(VIEW_RESULTS)/6_final.odb

# The func SDC and the timing models follow the revision's core_clk period
view_period_base := 1300
view_period_eco := 1250
VIEW_PERIOD = $(or $(view_period_$(FLOW_VARIANT)),$(error No core_clk period is set for FLOW_VARIANT=$(FLOW_VARIANT)))

VIEW_TOOL = FLOW_HOME=$(FLOW_HOME) DBA_DB=$(VIEW_DB) DBA_THREADS=$(VIEW_THREADS) \
  DBA_SPEF=$(VIEWS)/dba_engine.spef CORE_PERIOD_PS=$(VIEW_PERIOD) $(OPENROAD) -exit -no_splash
VIEW_SDC_INPUTS := constraints/common.sdc scripts/view_timing.tcl

VIEW_FILES := $(addprefix $(VIEWS)/,dba_engine.gds dba_engine.lef dba_engine.v dba_engine_pg.v dba_engine.spef \
  dba_engine_func.sdc dba_engine_shift.sdc dba_engine_ss.lib dba_engine_tt.lib dba_engine_ff.lib)

.PHONY: views views-gds views-lef views-verilog views-spef views-sdc views-liberty view-check view-check-cases \
  clean-views

views: $(VIEW_FILES)
views-gds: $(VIEWS)/dba_engine.gds
views-lef views-verilog: $(VIEWS)/dba_engine.lef
views-spef: $(VIEWS)/dba_engine.spef
views-sdc: $(VIEWS)/dba_engine_func.sdc $(VIEWS)/dba_engine_shift.sdc
views-liberty: $(VIEWS)/dba_engine_ss.lib $(VIEWS)/dba_engine_tt.lib $(VIEWS)/dba_engine_ff.lib

$(VIEWS)/dba_engine.gds: $(VIEW_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS)
	cp $< $@.part && mv $@.part $@

# The abstract and both netlists come from one session
$(VIEWS)/dba_engine.lef $(VIEWS)/dba_engine.v $(VIEWS)/dba_engine_pg.v &: $(VIEW_DB) scripts/views_layout.tcl
	rm -rf $(VIEWS)/layout.part && mkdir -p $(VIEWS)/layout.part
	DBA_VIEWS=$(VIEWS)/layout.part $(VIEW_TOOL) scripts/views_layout.tcl
	mv $(VIEWS)/layout.part/* $(VIEWS)/ && rmdir $(VIEWS)/layout.part

# ASAP7 has one set of extraction rules, so one SPEF serves every corner
$(VIEWS)/dba_engine.spef: $(VIEW_DB) scripts/views_spef.tcl
	@mkdir -p $(VIEWS)
	DBA_SPEF_OUT=$@.part $(VIEW_TOOL) scripts/views_spef.tcl
	mv $@.part $@

$(VIEWS)/dba_engine_%.sdc: $(VIEW_DB) $(VIEWS)/dba_engine.spef constraints/%.sdc $(VIEW_SDC_INPUTS) scripts/views_sdc.tcl
	DBA_MODE=$* DBA_SDC=$@.part $(VIEW_TOOL) scripts/views_sdc.tcl
	mv $@.part $@

$(VIEWS)/dba_engine_%.lib: $(VIEW_DB) $(VIEWS)/dba_engine.spef constraints/func.sdc $(VIEW_SDC_INPUTS) \
  scripts/views_liberty.tcl
	DBA_CORNER=$* DBA_LIBERTY=$@.part $(VIEW_TOOL) scripts/views_liberty.tcl
	mv $@.part $@

# Flat port timing at one corner, with and without the SDC's derates
$(VIEW_CHECK)/flat_%_sdc.txt $(VIEW_CHECK)/flat_%_none.txt: $(VIEW_DB) $(VIEWS)/dba_engine.spef constraints/func.sdc \
  $(VIEW_SDC_INPUTS) scripts/view_flat.tcl
	@mkdir -p $(VIEW_CHECK)
	DBA_CORNER=$* DBA_TABLE_DIR=$(VIEW_CHECK) $(VIEW_TOOL) scripts/view_flat.tcl

VIEW_CHECK_INPUTS := $(addprefix $(VIEWS)/,dba_engine.lef dba_engine_ss.lib dba_engine_ff.lib) \
  $(addprefix $(VIEW_CHECK)/,flat_ss_sdc.txt flat_ss_none.txt flat_ff_sdc.txt flat_ff_none.txt)

view-check: $(VIEW_CHECK_INPUTS)
	CORE_PERIOD_PS=$(VIEW_PERIOD) FLOW_HOME=$(FLOW_HOME) python3 scripts/view_check.py --database $(VIEW_DB) \
	  --views $(VIEWS) --flat $(VIEW_CHECK) --work $(VIEW_CHECK)/views --report $(VIEW_CHECK)/view_check.txt

view-check-cases: $(VIEW_CHECK_INPUTS)
	CORE_PERIOD_PS=$(VIEW_PERIOD) FLOW_HOME=$(FLOW_HOME) scripts/view_check_cases.sh $(VIEW_DB) $(VIEWS) $(VIEW_CHECK)

clean-views:
	rm -rf $(VIEWS) $(VIEW_CHECK)
