# ECO revision at 1.25 ns

# Rounds and margins
ECO_PERIOD_PS ?= 1250
ECO_SETUP_MARGIN ?= 50
# Hold is the base's at 1.25 ns, since no hold budget follows the period. The base's repair leaves its
# endpoints just above its own 10 ps margin, so a wider margin here would buffer most of them again.
ECO_HOLD_MARGIN ?= 8
ECO_CAP_MARGIN ?= 10

# Slew repair sees its nets through global-route estimates, which read lower than the extracted wires.
# On the layout of run routed-clock-leaves it left 15 of 61 slew misses with no margin, and 7 with 20 %.
ECO_SLEW_MARGIN ?= 20
ECO_SLVT_LIMIT ?= 35
ECO_TOUCH_LIMIT ?= 5
ECO_THREADS ?= 14

# Routing of the round: route_changed routes only the nets that the round changed and keeps every other
# wire (a 7-cell round on the repaired base routed 14 nets clean in 8.6 min, run eco-changed-nets-engine);
# route takes the wires off every signal net and routes them all from their guides, as release 1.0 did.
ECO_ROUTE ?= route_changed
ECO_LOCK ?= $(WORK)/drt.lock
ECO_SIGNOFF_ARGS ?=

# The base's routed database after its post-route repair and fill, and the stamp that the round waits
# for (empty for a database made elsewhere). The base's final stage writes the same cells and wires to
# 6_final.odb, which the ECO sign-off's frozen checks read as the start; starting here lets the round
# run beside the base's final report and sign-off.
ECO_BASE ?= $(RESULTS)/5_4_route_hold.odb
ECO_BASE_STAMP ?= $(STAMPS)/hold-$(HOLD_HASH)

ECO_DESIGN := $(WORK)/results/asap7/dba_engine
ECO_STAMPS := $(WORK)/stamps/eco
ECO_FILES := eco/eco.mk eco/common.tcl eco/extract.tcl eco/repair.tcl eco/route.tcl eco/route_changed.tcl eco/wire_diff.py \
  eco/touched.tcl flow/slew_swap.tcl \
  flow/sdc_strict.tcl \
  flow/route_pre.tcl constraints/func.sdc constraints/common.sdc

# Round hash: it chains the base's repair hash, so a new base reruns the round. The base's path counts
# from the checkout's root, so that every checkout of one commit gives the same hash.
ECO_TIMING_HASH := $(call chain_hash,$(HOLD_HASH) timing $(ECO_ROUTE) $(ECO_PERIOD_PS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) \
  $(ECO_SLEW_MARGIN) $(ECO_CAP_MARGIN) $(ECO_SLVT_LIMIT) $(ECO_TOUCH_LIMIT) \
  $(patsubst $(CURDIR)/%,%,$(abspath $(ECO_BASE))),$(ECO_FILES))
ECO_HOLD_HASH := $(call chain_hash,$(ECO_TIMING_HASH) hold,)
ECO_FINAL_HASH := $(call chain_hash,$(ECO_HOLD_HASH) final,flow/config.mk flow/final.mk flow/final_pre.tcl)

eco_stale = $(if $(wildcard $(ECO_DESIGN)/$(1)),,force)

eco_orfs = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(1) NUM_CORES=$(ECO_THREADS) \
  DONT_USE_CELLS='$(DONT_USE)'

# One round: repair, detailed routing under the machine's routing lock, the slew swap of the base's
# post-route stage on the extracted wires, and the touched count.
# $(1) round, $(2) input database, $(3) repairs
define eco_round
rm -f $(ECO_STAMPS)/$(1)-*
rm -rf $(ECO_DESIGN)/eco_$(1)
mkdir -p $(ECO_DESIGN)/eco_$(1) $(dir $(ECO_LOCK))
ECO_INPUT=$(abspath $(2)) ECO_REPAIRED=$(ECO_DESIGN)/eco_$(1)/5_eco_repaired.odb ECO_REPAIRS='$(3)' \
  ECO_PERIOD_PS=$(ECO_PERIOD_PS) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_SLVT_LIMIT=$(ECO_SLVT_LIMIT) \
  ECO_THREADS=$(ECO_THREADS) ECO_CLOCK_KEEPOUT=1 $(call eco_orfs,eco_$(1)) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=eco_repair
ECO_INPUT=$(abspath $(2)) ECO_REPAIRED=$(ECO_DESIGN)/eco_$(1)/5_eco_repaired.odb \
  ECO_OUTPUT=$(ECO_DESIGN)/eco_$(1)/6_final.odb ECO_PERIOD_PS=$(ECO_PERIOD_PS) ECO_THREADS=$(ECO_THREADS) \
  flock $(ECO_LOCK) $(call eco_orfs,eco_$(1)) run RUN_SCRIPT=$(CURDIR)/eco/$(ECO_ROUTE).tcl RUN_LOG_NAME_STEM=eco_route
DBA_SWAP_INPUT=6_final.odb DBA_SWAP_SDC=6_final.sdc DBA_SWAP_OUTPUT=$(ECO_DESIGN)/eco_$(1)/6_swapped.odb \
  CORE_PERIOD_PS=$(ECO_PERIOD_PS) $(call eco_orfs,eco_$(1)) run RUN_SCRIPT=$(CURDIR)/flow/slew_swap.tcl \
  RUN_LOG_NAME_STEM=eco_slew_swap
mv $(ECO_DESIGN)/eco_$(1)/6_swapped.odb $(ECO_DESIGN)/eco_$(1)/6_final.odb
ECO_START=$(abspath $(2)) ECO_BASE=$(abspath $(ECO_BASE)) ECO_OUTPUT=$(ECO_DESIGN)/eco_$(1)/6_final.odb \
  ECO_TOUCH_LIMIT=$(ECO_TOUCH_LIMIT) ECO_REPORTS=$(WORK)/reports/asap7/dba_engine/eco_$(1) \
  $(OPENROAD) -exit -no_splash eco/touched.tcl 2>&1 | tee $(WORK)/logs/asap7/dba_engine/eco_$(1)/eco_touched.log
mkdir -p $(ECO_STAMPS) && touch $@
endef

.PHONY: eco eco-timing eco-hold eco-equiv eco-signoff eco-cases eco-wire-cases eco-clock-wires

# One round repairs slew and capacitance, then setup at the ECO's period, then hold, and routes the
# changed nets (ECO_ROUTE). The hold round below starts from its result in the same way.
eco-timing: $(ECO_STAMPS)/timing-$(ECO_TIMING_HASH)
$(ECO_STAMPS)/timing-$(ECO_TIMING_HASH): $(call eco_stale,eco_timing/6_final.odb) | $(ECO_BASE_STAMP)
	@echo "== ECO round: slew, capacitance, setup at $(ECO_PERIOD_PS) ps and hold ($(ECO_TIMING_HASH))"
	$(call eco_round,timing,$(ECO_BASE),electrical setup hold)

# Second round: hold alone, at the same margins, on the first round's routed result. The first round's
# route of its changed nets took hold at FF from +9.6 ps on estimates to -4.1 ps on the extracted wires,
# on the scan link into gen_lane[1].u_lane.merge_carry[2] (run eco-1.0.1b).
eco-hold: $(ECO_STAMPS)/hold-$(ECO_HOLD_HASH)
$(ECO_STAMPS)/hold-$(ECO_HOLD_HASH): $(call eco_stale,eco_hold/6_final.odb) | $(ECO_STAMPS)/timing-$(ECO_TIMING_HASH)
	@echo "== ECO round: hold at $(ECO_PERIOD_PS) ps ($(ECO_HOLD_HASH))"
	$(call eco_round,hold,$(ECO_DESIGN)/eco_timing/6_final.odb,hold)

# Final report and GDS of the last round, as the flow writes them
# The flow's final step starts from 6_1_fill, and 6_final.sdc is a copy of its constraints.
eco: $(ECO_STAMPS)/final-$(ECO_FINAL_HASH)
$(ECO_STAMPS)/final-$(ECO_FINAL_HASH): $(call eco_stale,eco/6_final.gds) | $(ECO_STAMPS)/hold-$(ECO_HOLD_HASH)
	@echo "== ECO final report and GDS ($(ECO_FINAL_HASH))"
	rm -f $(ECO_STAMPS)/final-*
	rm -rf $(ECO_DESIGN)/eco
	mkdir -p $(ECO_DESIGN)/eco
	cp $(ECO_DESIGN)/eco_hold/6_final.odb $(ECO_DESIGN)/eco/6_1_fill.odb
	cp $(ECO_DESIGN)/eco_hold/6_final.sdc $(ECO_DESIGN)/eco/6_1_fill.sdc
	cp $(ECO_DESIGN)/eco/6_1_fill.sdc $(ECO_DESIGN)/eco/6_final.sdc
	$(call eco_orfs,eco) do-6_report do-gds
	mkdir -p $(ECO_STAMPS) && touch $@

# The last round's netlist against the frozen RTL, in its own folder
eco-equiv: $(ECO_STAMPS)/hold-$(ECO_HOLD_HASH)
	$(SIGNOFF) run signoff/dba_engine_eco.toml -D variant=eco_hold $(ECO_SIGNOFF_ARGS) \
	  -j $(ECO_THREADS) --only equiv,rtl --out build/signoff/eco_hold-equiv

eco-signoff: eco
	$(SIGNOFF) run signoff/dba_engine_eco.toml $(ECO_SIGNOFF_ARGS) -j $(ECO_THREADS) --out build/signoff/eco

# Bad inputs for the touched count
eco-cases:
	eco/run_cases.sh $(ECO_BASE)

# Clock nets' wires of the ECO revision against the base's, which the round keeps
eco-clock-wires: eco
	$(OPENROAD) -python -exit -no_splash eco/wire_diff.py --clock $(RESULTS)/6_final.odb $(ECO_DESIGN)/eco/6_final.odb

# Bad inputs for the count of nets whose wires differ from the base and for the clock wire check, on the
# round's result
eco-wire-cases:
	eco/wire_diff_cases.sh $(abspath $(ECO_BASE)) $(ECO_DESIGN)/eco_timing/6_final.odb \
	  $(WORK)/reports/asap7/dba_engine/eco_timing/route_changed_nets.txt
