# DBA engine build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8
# Detailed routing takes most of a run, and one peaks at about 28 GB, so one runs at a time (the
# routing lock) with most of the machine's threads.
ROUTE_CORES ?= 14
REPAIR_CORES ?= 14
REPAIR_HOLD_MARGIN ?= 10
# Hold round after the post-route repair, whose routing of every net leaves hold below its margin
BASE_HOLD_MARGIN ?= 10
BASE_HOLD_SETUP_MARGIN ?= 30
DRT_LOCK ?= $(WORK)/drt.lock
FLOW_VARIANT ?= base
OPENROAD ?= openroad
SIGNOFF ?= signoff

WORK := $(CURDIR)/build/flow
STAMPS := $(WORK)/stamps/$(FLOW_VARIANT)
RESULTS := $(WORK)/results/asap7/dba_engine/$(FLOW_VARIANT)
REPORTS := $(WORK)/reports/asap7/dba_engine/$(FLOW_VARIANT)
LOGS := $(WORK)/logs/asap7/dba_engine/$(FLOW_VARIANT)

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 and DFFLQx4 have no scan
# twin, and the RVT buffers serve only as the SDC's board driver.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R

ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(if $(VERILOG_FILES),VERILOG_FILES='$(VERILOG_FILES)')

# Stage hashes: a stage reruns when the content of its inputs changes, whatever their dates. Each
# hash chains the one before, and config.mk counts without its include lines, so that a stage's
# settings file reruns that stage and the ones after it only.
RTL_FILES := $(or $(VERILOG_FILES),$(shell python3 scripts/design_files.py files 2>/dev/null))
chain_hash = $(shell (echo $(1); grep -hv '^include' $(2) /dev/null) | sha256sum | cut -c1-16)
SYNTH_HASH := $(call chain_hash,synth,$(RTL_FILES) flow/config.mk flow/synth.mk constraints/func.sdc \
  constraints/common.sdc)
FLOORPLAN_HASH := $(call chain_hash,$(SYNTH_HASH),flow/floorplan.mk flow/floorplan_pre.tcl flow/sdc_strict.tcl \
  flow/scan_swap.tcl flow/outline.tcl flow/pins.tcl flow/pin_edges.tcl flow/floorplan_post.tcl \
  flow/macro_place.tcl flow/macro_check.tcl flow/tapcell.tcl flow/pdn.tcl flow/supply_check.tcl)
GPL_HASH := $(call chain_hash,$(FLOORPLAN_HASH),flow/place.mk flow/scan_stitch.tcl scripts/scan_netlist.tcl)
PLACE_HASH := $(call chain_hash,$(GPL_HASH),flow/resize_pre.tcl flow/fence_release.tcl flow/scan_enable_tree.tcl \
  flow/place_post.tcl)
CTS_HASH := $(call chain_hash,$(PLACE_HASH),flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl flow/cts_probe.tcl \
  flow/clock_leaves.tcl flow/scan_reorder.tcl)
GRT_HASH := $(call chain_hash,$(CTS_HASH),flow/route.mk flow/route_pre.tcl flow/route_post.tcl)
ROUTE_HASH := $(call chain_hash,$(GRT_HASH) detail,)
REPAIR_HASH := $(call chain_hash,$(ROUTE_HASH) $(REPAIR_HOLD_MARGIN),flow/route_repair.tcl flow/tree_balance.tcl eco/common.tcl \
  eco/extract.tcl eco/route_changed.tcl eco/wire_diff.py flow/route_pre.tcl)
HOLD_HASH := $(call chain_hash,$(REPAIR_HASH) $(BASE_HOLD_MARGIN) $(BASE_HOLD_SETUP_MARGIN) clock-free,eco/common.tcl \
  eco/extract.tcl eco/repair.tcl eco/route_changed.tcl eco/wire_diff.py flow/route_pre.tcl)
SWAP_HASH := $(call chain_hash,$(HOLD_HASH),flow/slew_swap.tcl eco/extract.tcl eco/common.tcl)
FINAL_HASH := $(call chain_hash,$(SWAP_HASH),flow/final.mk flow/final_pre.tcl)

# A stamp is stale when its database is gone
stale = $(if $(wildcard $(RESULTS)/$(1)),,force)

.PHONY: all synth floorplan gpl place stage-hashes stage-record record-check record-check-cases route-hold hold-buffers clock-power clock-power-cases gate-activity footprint-lef footprint-check footprint-cases route-repair slew-swap place-check check-cases flow-checks early bench ci \
  cts grt route final gds target-check signoff-base xreset xreset-cases scan-sim scan-sim-cases signoff force clean-flow

all: place

force:

synth: $(STAMPS)/synth-$(SYNTH_HASH)
$(STAMPS)/synth-$(SYNTH_HASH): $(call stale,1_synth.odb)
	@echo "== synthesis ($(SYNTH_HASH))"
	@test -n "$(RTL_FILES)" || { echo "No RTL: design.json lists no files"; exit 1; }
	rm -f $(STAMPS)/synth-* $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	DBA_DB=$(RESULTS)/1_synth.odb $(OPENROAD) -exit -no_splash scripts/cell_report.tcl \
	  | tee $(REPORTS)/synth_cells.txt
	mkdir -p $(STAMPS) && touch $@

floorplan: $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
$(STAMPS)/floorplan-$(FLOORPLAN_HASH): $(call stale,2_floorplan.odb) | $(STAMPS)/synth-$(SYNTH_HASH)
	@echo "== floorplan ($(FLOORPLAN_HASH))"
	rm -f $(STAMPS)/floorplan-* $(RESULTS)/2_*
	$(ORFS) do-floorplan
	mkdir -p $(STAMPS) && touch $@

gpl: $(STAMPS)/gpl-$(GPL_HASH)
$(STAMPS)/gpl-$(GPL_HASH): $(call stale,3_3_place_gp.odb) | $(STAMPS)/floorplan-$(FLOORPLAN_HASH)
	@echo "== global placement and scan ($(GPL_HASH))"
	rm -f $(STAMPS)/gpl-* $(RESULTS)/3_*
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mkdir -p $(STAMPS) && touch $@

place: $(STAMPS)/place-$(PLACE_HASH)
$(STAMPS)/place-$(PLACE_HASH): $(call stale,3_place.odb) | $(STAMPS)/gpl-$(GPL_HASH)
	@echo "== repair and detailed placement ($(PLACE_HASH))"
	rm -f $(STAMPS)/place-* $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	DBA_DB=$(RESULTS)/3_place.odb $(OPENROAD) -exit -no_splash scripts/cell_report.tcl \
	  | tee $(REPORTS)/place_cells.txt
	mkdir -p $(STAMPS) && touch $@

# Checks on a placed database: DB=... picks another one
DB ?= $(if $(wildcard $(STAMPS)/place-$(PLACE_HASH)),$(RESULTS)/3_place.odb,$(RESULTS)/3_3_place_gp.odb)

place-check: gpl
	DBA_DB=$(DB) DBA_SETTINGS=flow/config.mk $(OPENROAD) -exit -no_splash scripts/place_check.tcl \
	  | tee $(REPORTS)/place_check.txt

check-cases: gpl
	scripts/run_cases.sh $(DB)

# Footprint against release 1.0: the abstract of a placed or routed database, its outline and every pin
FOOTPRINT_RECORD := signoff/footprint-1.0.json
FOOTPRINT_LEF := $(WORK)/footprint/$(FLOW_VARIANT)/dba_engine.lef

footprint-lef: gpl
	mkdir -p $(dir $(FOOTPRINT_LEF))
	DBA_DB=$(DB) DBA_LEF=$(FOOTPRINT_LEF) $(OPENROAD) -exit -no_splash scripts/footprint_lef.tcl

# A miss that signoff/pending lists under footprint-check stays open, as in scripts/signoff_all.sh
footprint-check: footprint-lef
	python3 scripts/footprint_check.py $(FOOTPRINT_RECORD) $(FOOTPRINT_LEF) | tee $(REPORTS)/footprint_check.txt; \
	  status=$${PIPESTATUS[0]}; \
	  if [ $$status -ne 0 ] && grep -q '^footprint-check ' signoff/pending; then \
	    echo "footprint-check OPEN (listed in signoff/pending)"; \
	  else exit $$status; fi

# The bad cases edit an abstract written from the record, so that they judge the check alone
footprint-cases:
	mkdir -p $(WORK)/footprint/cases
	python3 scripts/footprint_record_lef.py $(FOOTPRINT_RECORD) $(WORK)/footprint/cases/record.lef
	scripts/footprint_cases.sh $(FOOTPRINT_RECORD) $(WORK)/footprint/cases/record.lef $(WORK)/footprint/cases

flow-checks: gpl
	FLOW_HOME=$(FLOW_HOME) DBA_DB=$(DB) $(OPENROAD) -exit -no_splash scripts/check_sdc.tcl | tee $(REPORTS)/sdc_check.txt

# Each sign-off run empties its folder, so each has its own
early: gpl
	$(SIGNOFF) run signoff/dba_engine.toml --early $(DB) --out build/signoff/early

bench:
	$(SIGNOFF) run signoff/dba_engine.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

ci: bench record-check record-check-cases gpl flow-checks place-check check-cases footprint-check footprint-cases early \
  xreset-cases scan-sim-cases

cts: $(STAMPS)/cts-$(CTS_HASH)
$(STAMPS)/cts-$(CTS_HASH): $(call stale,4_cts.odb) | $(STAMPS)/place-$(PLACE_HASH)
	@echo "== clock tree ($(CTS_HASH))"
	rm -f $(STAMPS)/cts-* $(RESULTS)/4_*
	$(ORFS) do-cts
	mkdir -p $(STAMPS) && touch $@

grt: $(STAMPS)/grt-$(GRT_HASH)
$(STAMPS)/grt-$(GRT_HASH): $(call stale,5_1_grt.odb) | $(STAMPS)/cts-$(CTS_HASH)
	@echo "== global routing and repair ($(GRT_HASH))"
	rm -f $(STAMPS)/grt-* $(RESULTS)/5_*
	$(ORFS) do-5_1_grt
	mkdir -p $(STAMPS) && touch $@

route: $(STAMPS)/route-$(ROUTE_HASH)
$(STAMPS)/route-$(ROUTE_HASH): $(call stale,5_route.odb) | $(STAMPS)/grt-$(GRT_HASH)
	@echo "== detailed routing ($(ROUTE_HASH))"
	rm -f $(STAMPS)/route-* $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route.* $(RESULTS)/5_4_* $(RESULTS)/5_5_*
	mkdir -p $(dir $(DRT_LOCK))
	flock $(DRT_LOCK) $(ORFS) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	mkdir -p $(STAMPS) && touch $@

# Post-route repair: the last slew, clock slew and hold misses on extracted parasitics
# (flow/route_repair.tcl), then only the changed nets routed beside the held wires of the routed
# database, a rule check around them, and fill (eco/route_changed.tcl, with the clock tree free)
route-repair: $(STAMPS)/repair-$(REPAIR_HASH)
$(STAMPS)/repair-$(REPAIR_HASH): $(call stale,5_4_route_repair.odb) | $(STAMPS)/route-$(ROUTE_HASH)
	@echo "== post-route repair ($(REPAIR_HASH))"
	rm -f $(STAMPS)/repair-* $(RESULTS)/5_4_*
	rm -rf $(REPORTS)/route_repair
	mkdir -p $(dir $(DRT_LOCK)) $(REPORTS)/route_repair
	DBA_REPAIR_INPUT=5_2_route.odb DBA_REPAIR_REPAIRED=$(RESULTS)/5_4_repair_repaired.odb \
	  DBA_REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) \
	  $(ORFS) NUM_CORES=$(REPAIR_CORES) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl \
	  RUN_LOG_NAME_STEM=5_4_route_repair
	ECO_INPUT=$(RESULTS)/5_2_route.odb ECO_REPAIRED=$(RESULTS)/5_4_repair_repaired.odb \
	  ECO_OUTPUT=$(RESULTS)/5_4_route_repair.odb ECO_CLOCK_CHANGES=route ECO_THREADS=$(REPAIR_CORES) \
	  ECO_REPORTS=$(REPORTS)/route_repair \
	  flock $(DRT_LOCK) $(ORFS) NUM_CORES=$(REPAIR_CORES) run RUN_SCRIPT=$(CURDIR)/eco/route_changed.tcl \
	  RUN_LOG_NAME_STEM=5_4_repair_route
	mkdir -p $(STAMPS) && touch $@

# Hold round on the repaired database at the base period, as a scripted ECO: hold cells go where hold
# on the routed wires is under BASE_HOLD_MARGIN, and only the changed nets are routed, every other wire
# held (eco/repair.tcl, eco/route_changed.tcl). The clock cells are kept; a clock wire over a new cell's
# pins may be released and routed again, as in the post-route repair.
route-hold: $(STAMPS)/hold-$(HOLD_HASH)
$(STAMPS)/hold-$(HOLD_HASH): $(call stale,5_4_route_hold.odb) | $(STAMPS)/repair-$(REPAIR_HASH)
	@echo "== hold round ($(HOLD_HASH))"
	rm -f $(STAMPS)/hold-* $(RESULTS)/5_4_hold_* $(RESULTS)/5_4_route_hold.*
	rm -rf $(REPORTS)/hold_round
	mkdir -p $(dir $(DRT_LOCK)) $(REPORTS)/hold_round
	ECO_INPUT=$(RESULTS)/5_4_route_repair.odb ECO_REPAIRED=$(RESULTS)/5_4_hold_repaired.odb ECO_REPAIRS=hold \
	  ECO_SETUP_MARGIN=$(BASE_HOLD_SETUP_MARGIN) ECO_HOLD_MARGIN=$(BASE_HOLD_MARGIN) ECO_THREADS=$(REPAIR_CORES) \
	  ECO_REPORTS=$(REPORTS)/hold_round $(ORFS) NUM_CORES=$(REPAIR_CORES) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl \
	  RUN_LOG_NAME_STEM=5_4_hold_repair
	ECO_INPUT=$(RESULTS)/5_4_route_repair.odb ECO_REPAIRED=$(RESULTS)/5_4_hold_repaired.odb \
	  ECO_OUTPUT=$(RESULTS)/5_4_route_hold.odb ECO_CLOCK_CHANGES=route ECO_THREADS=$(REPAIR_CORES) \
	  ECO_REPORTS=$(REPORTS)/hold_round \
	  flock $(DRT_LOCK) $(ORFS) NUM_CORES=$(REPAIR_CORES) run RUN_SCRIPT=$(CURDIR)/eco/route_changed.tcl \
	  RUN_LOG_NAME_STEM=5_4_hold_route
	mkdir -p $(STAMPS) && touch $@

# Slew swap on the repaired database: the LVT drivers of nets still near a slew limit on the extracted
# wires become their SLVT twins, which keep footprint, pins and wires (flow/slew_swap.tcl)
slew-swap: $(STAMPS)/swap-$(SWAP_HASH)
$(STAMPS)/swap-$(SWAP_HASH): $(call stale,5_5_slew_swap.odb) | $(STAMPS)/hold-$(HOLD_HASH)
	@echo "== slew swap ($(SWAP_HASH))"
	rm -f $(STAMPS)/swap-* $(RESULTS)/5_5_*
	DBA_SWAP_INPUT=5_4_route_hold.odb DBA_SWAP_SDC=5_4_route_hold.sdc DBA_SWAP_OUTPUT=$(RESULTS)/5_5_slew_swap.odb \
	  $(ORFS) NUM_CORES=$(REPAIR_CORES) run RUN_SCRIPT=$(CURDIR)/flow/slew_swap.tcl RUN_LOG_NAME_STEM=5_5_slew_swap
	cp $(RESULTS)/5_5_slew_swap.odb $(RESULTS)/5_route.odb
	mkdir -p $(STAMPS) && touch $@

final: $(STAMPS)/final-$(FINAL_HASH)
$(STAMPS)/final-$(FINAL_HASH): $(call stale,6_final.gds) | $(STAMPS)/swap-$(SWAP_HASH)
	@echo "== fill, final report and GDS ($(FINAL_HASH))"
	rm -f $(STAMPS)/final-* $(RESULTS)/6_*
	$(ORFS) do-finish do-gds
	mkdir -p $(STAMPS) && touch $@

gds: final

# Scan shift simulation of a placed or routed database and its bad inputs
scan-sim: gpl
	scripts/scan_sim.sh $(DB)

scan-sim-cases: gpl
	scripts/scan_sim_cases.sh $(DB)

# Four-state reset simulation and its bad inputs
xreset:
	scripts/xreset_sim.sh

xreset-cases:
	scripts/xreset_cases.sh

# Checks on a database after the tree: TARGET_DB=... picks another one
TARGET_DB ?= $(RESULTS)/6_final.odb
target-check:
	FLOW_HOME=$(FLOW_HOME) DBA_DB=$(TARGET_DB) $(OPENROAD) -exit -no_splash scripts/target_check.tcl \
	  | tee $(REPORTS)/target_check.txt

# Rebuild both revisions to GDS, then run sign-off and the project's own checks on each. The ECO
# revision's checks read its period and the base's chain report, whose chains the ECO keeps.
signoff: final eco
	scripts/signoff_all.sh $(RESULTS)/6_final.odb
	CORE_PERIOD_PS=$(ECO_PERIOD_PS) DBA_SCAN_REPORT=$(REPORTS)/scan_chains.txt DBA_CLOCK_BASE=$(RESULTS)/6_final.odb \
	  scripts/signoff_all.sh \
	  $(ECO_DESIGN)/eco/6_final.odb signoff/dba_engine_eco.toml build/signoff/eco build/signoff/own-eco

# Stage hashes of the two revisions' final layouts. runs/stage_hashes.txt holds those of the layouts
# whose figures runs/signoff.csv records, and the record check compares them with this checkout's flow.
STAGE_RECORD := runs/stage_hashes.txt
stage-hashes:
	@printf 'base %s\neco %s\n' $(FINAL_HASH) $(ECO_FINAL_HASH)

stage-record:
	{ echo "# Stage hashes of the final layouts whose figures runs/signoff.csv records"; \
	  echo "# Written by make stage-record; checked by make record-check"; \
	  $(MAKE) -s --no-print-directory stage-hashes; } > $(STAGE_RECORD)

record-check:
	scripts/record_check.sh $(STAGE_RECORD)

record-check-cases:
	scripts/record_check_cases.sh

signoff-base: final
	scripts/signoff_all.sh $(RESULTS)/6_final.odb

clean-flow:
	rm -rf $(WORK)

# Clock-network power of the workload, estimated on a database before or after routing from the
# gates' enable duty (signoff/gate_activity.csv, written by make gate-activity)
CLOCK_POWER_DB ?= $(RESULTS)/4_cts.odb
clock-power:
	DBA_DB=$(CLOCK_POWER_DB) DBA_ACTIVITY=signoff/gate_activity.csv $(OPENROAD) -exit -no_splash \
	  scripts/clock_power.tcl | tee $(REPORTS)/clock_power.txt

clock-power-cases:
	CLOCK_POWER_CASES=$(WORK)/clock_power_cases scripts/clock_power_cases.sh $(CLOCK_POWER_DB)

gate-activity:
	python3 scripts/gate_activity.py

# Hold buffers by endpoint class in a database after the tree: HOLD_DB=... picks another one
HOLD_DB ?= $(RESULTS)/6_final.odb
HOLD_STAGES ?= tree=$(RESULTS)/4_cts.odb global-route=$(RESULTS)/5_1_grt.odb post-route=$(RESULTS)/5_4_route_repair.odb \
  hold-round=$(RESULTS)/5_4_route_hold.odb
hold-buffers:
	DBA_DB=$(HOLD_DB) DBA_STAGES='$(HOLD_STAGES)' $(OPENROAD) -exit -no_splash scripts/hold_buffers.tcl \
	  | tee $(REPORTS)/hold_buffers.txt

# ECO revision and hand-off views
include eco/eco.mk
include scripts/views.mk
