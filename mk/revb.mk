# ============================================================================
# revb.mk
# Revision B layout on revision A's frozen netlist
# ============================================================================

# Revision B is an ECO of revision A. It takes A's synthesized netlist and
# A's scan chain order into the narrowed outline, and redoes placement,
# clock tree, repair and routing in its own build folder with A's scripts.
# This file is read after the Makefile, whose BUILD, RESULTS and stage
# inputs it uses.
$(if $(and $(BUILD),$(RESULTS),$(FLOORPLAN_INPUTS)),,$(error mk/revb.mk must be read after the Makefile))

REVB_BUILD   := build/revb
REVB_RESULTS := $(patsubst $(BUILD)/%,$(REVB_BUILD)/%,$(RESULTS))
REVB_CHAINS  := $(REVB_BUILD)/scan_chains.txt

# Revision A's flow scripts. They must be the ones that built revision A's
# database: where the checkout has moved on since, point REVB_FLOW at a copy
# of the flow folder of that commit, or the macros and pins of revision B
# will not match revision A's.
REVB_FLOW ?= flow

# Seven threads, so that it runs beside revision A's eight on the build
# machine's 15 cores.
REVB_CORES ?= 7

# After the first global placement, eco/revb/scan_order.tcl runs revision
# A's scan_stitch.tcl and then restitches the chains in A's order.
REVB_ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath $(REVB_FLOW))/config.mk WORK_HOME=$(REVB_BUILD) NUM_CORES=$(REVB_CORES) \
  VERILOG_FILES="$(VERILOG_FILES)" REVISION=B $(if $(EQ_TAPS),EQ_TAPS=$(EQ_TAPS)) \
  POST_GLOBAL_PLACE_TCL=$(CURDIR)/eco/revb/scan_order.tcl \
  SCAN_STITCH_TCL=$(abspath $(REVB_FLOW))/scan_stitch.tcl \
  SCAN_CHAIN_FILE=$(CURDIR)/$(REVB_CHAINS)

.PHONY: revb-floorplan revb-place revb-cts revb-route revb-eco revb-gds revb-check-floorplan \
        revb-scan-sim revb-standby-power revb-xcheck revb-clear-arcs revb-report-clocks revb-views compare-pins \
        signoff-revb

$(REVB_BUILD): | build
	mkdir -p $(REVB_BUILD)

# ============================================================================
# Stage inputs
# ============================================================================
# Each stage takes revision A's inputs, read from REVB_FLOW, with B's own
# stamps and revision. The netlist stage only copies A's netlist, so the
# design settings join the floorplan's inputs, and the chain order joins
# the placement's.
revb_inputs = $(patsubst =REVISION=%,=REVISION=B,$(patsubst flow/%,$(REVB_FLOW)/%,$(subst $(BUILD)/,$(REVB_BUILD)/,$(1))))

REVB_SYNTH_INPUTS     = $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc
REVB_FLOORPLAN_INPUTS = $(call revb_inputs,$(FLOORPLAN_INPUTS)) $(REVB_FLOW)/config.mk\#Design
REVB_CHAIN_INPUTS     = $(RESULTS)/3_place.odb eco/revb/scan_chains.tcl eco/revb/scan_trace.tcl
REVB_PLACE_INPUTS     = $(call revb_inputs,$(PLACE_INPUTS)) eco/revb/scan_order.tcl \
                        eco/revb/scan_trace.tcl $(REVB_CHAINS)
REVB_CTS_INPUTS       = $(call revb_inputs,$(CTS_INPUTS))
REVB_ROUTE_INPUTS     = $(call revb_inputs,$(ROUTE_INPUTS))
REVB_ECO_INPUTS       = $(call revb_inputs,$(ECO_INPUTS))
REVB_FINISH_INPUTS    = $(call revb_inputs,$(FINISH_INPUTS))

# ============================================================================
# Stamps
# ============================================================================
# Revision A's netlist and placed database are built first, and read as
# revision A's flow left them.
$(REVB_BUILD)/synth.stamp: FORCE | $(REVB_BUILD) $(RESULTS)/1_2_yosys.v
	@test -f $(RESULTS)/1_2_yosys.v || { echo "no revision A netlist in $(RESULTS)"; exit 1; }
	@scripts/stamp.sh $@ $(REVB_SYNTH_INPUTS)

$(REVB_BUILD)/floorplan.stamp: $(REVB_BUILD)/synth.stamp FORCE
	@scripts/stamp.sh $@ $(REVB_FLOORPLAN_INPUTS)

$(REVB_BUILD)/chains.stamp: FORCE | $(REVB_BUILD) $(RESULTS)/3_place.odb
	@test -f $(RESULTS)/3_place.odb || { echo "no revision A placed database in $(RESULTS)"; exit 1; }
	@scripts/stamp.sh $@ $(REVB_CHAIN_INPUTS)

$(REVB_BUILD)/place.stamp: $(REVB_BUILD)/floorplan.stamp $(REVB_CHAINS) FORCE
	@scripts/stamp.sh $@ $(REVB_PLACE_INPUTS)

$(REVB_BUILD)/cts.stamp: $(REVB_BUILD)/place.stamp FORCE
	@scripts/stamp.sh $@ $(REVB_CTS_INPUTS)

$(REVB_BUILD)/route.stamp: $(REVB_BUILD)/cts.stamp FORCE
	@scripts/stamp.sh $@ $(REVB_ROUTE_INPUTS)

$(REVB_BUILD)/eco.stamp: $(REVB_BUILD)/route.stamp FORCE
	@scripts/stamp.sh $@ $(REVB_ECO_INPUTS)

$(REVB_BUILD)/finish.stamp: $(REVB_BUILD)/eco.stamp FORCE
	@scripts/stamp.sh $@ $(REVB_FINISH_INPUTS)

# ============================================================================
# Flow stages
# ============================================================================
$(REVB_RESULTS)/1_2_yosys.v: $(REVB_BUILD)/synth.stamp
	mkdir -p $(REVB_RESULTS)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc $(REVB_RESULTS)/

# The chain order is read from revision A's placed database, where the
# chains are stitched. Later stages of revision A add buffers to them but
# never reorder them, and the [frozen] check of revision B compares its
# logic with revision A's final database.
$(REVB_CHAINS): $(REVB_BUILD)/chains.stamp
	CHAIN_DB=$(RESULTS)/3_place.odb CHAIN_FILE=$@ \
	  openroad -no_init -no_splash -exit eco/revb/scan_chains.tcl

$(REVB_RESULTS)/2_floorplan.odb: $(REVB_BUILD)/floorplan.stamp | $(REVB_RESULTS)/1_2_yosys.v
	$(REVB_ORFS) do-1_synth do-floorplan

$(REVB_RESULTS)/3_place.odb: $(REVB_BUILD)/place.stamp | $(REVB_RESULTS)/2_floorplan.odb
	$(REVB_ORFS) do-place

$(REVB_RESULTS)/4_cts.odb: $(REVB_BUILD)/cts.stamp | $(REVB_RESULTS)/3_place.odb
	$(REVB_ORFS) do-cts

$(REVB_RESULTS)/5_3_fillcell.odb: $(REVB_BUILD)/route.stamp | $(REVB_RESULTS)/4_cts.odb
	$(REVB_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell

# Two repair rounds on extracted parasitics, as in revision A.
REVB_ECO_ROUND = $(REVB_ORFS) run RUN_SCRIPT=$(abspath $(REVB_FLOW))/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$(2) \
                   ECO_INPUT=$(1) && \
                 $(REVB_ORFS) run RUN_SCRIPT=$(abspath $(REVB_FLOW))/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(2) \
                   ECO_INPUT=$(1) ECO_OUTPUT=$(3)

$(REVB_RESULTS)/5_route.odb: $(REVB_BUILD)/eco.stamp | $(REVB_RESULTS)/5_3_fillcell.odb
	$(call REVB_ECO_ROUND,5_3_fillcell,1,5_4_eco1)
	$(call REVB_ECO_ROUND,5_4_eco1,2,5_4_eco2)
	$(call REVB_ECO_ROUND,5_4_eco2,3,5_route)

$(REVB_RESULTS)/6_final.gds: $(REVB_BUILD)/finish.stamp | $(REVB_RESULTS)/5_route.odb
	$(REVB_ORFS) do-finish do-gds

revb-floorplan: $(REVB_RESULTS)/2_floorplan.odb
revb-place:     $(REVB_RESULTS)/3_place.odb
revb-cts:       $(REVB_RESULTS)/4_cts.odb
revb-route:     $(REVB_RESULTS)/5_3_fillcell.odb
revb-eco:       $(REVB_RESULTS)/5_route.odb
revb-gds:       $(REVB_RESULTS)/6_final.gds

# ============================================================================
# Checks of revision B
# ============================================================================
# Like the Makefile's checks, these read what the flows left and rebuild
# nothing.
revb-check-floorplan:
	$(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_func \
	  CHECK_DB=$(REVB_RESULTS)/3_place.odb CHECK_SDC=$(abspath $(REVB_FLOW))/mersing_exc_func.sdc

PINS_A ?= $(ECO_RESULTS)/6_final.odb
PINS_B ?= $(ECO_B_RESULTS)/6_final.odb

compare-pins:
	PINS_A=$(PINS_A) PINS_B=$(PINS_B) openroad -no_init -no_splash -exit scripts/compare_pins.tcl

# scan_shift.sh works in a folder named after the netlist, so revision B's
# netlist is linked under a name of its own.
revb-scan-sim: | $(REVB_BUILD)
	ln -sfn $(CURDIR)/$(ECO_B_RESULTS)/6_final.v $(REVB_BUILD)/mersing_exc_revb.v
	scripts/scan_shift.sh $(REVB_BUILD)/mersing_exc_revb.v build/views/revB/mersing_exc_scan_chains.csv

revb-standby-power: | $(REVB_BUILD)
	scripts/standby_power.sh --out $(REVB_BUILD)/standby $(ECO_B_RESULTS)/6_final.odb $(ECO_B_RESULTS)/6_final.spef

# Revision B's sign-off, with its [frozen] table against revision A, and
# the comparison of its pins with revision A's.
signoff-revb: eco-b-gds | build
	status=0; \
	signoff run signoff/mersing_exc_revb.toml --record --out build/signoff_revb || status=1; \
	PINS_A=$(PINS_A) PINS_B=$(PINS_B) openroad -no_init -no_splash -exit scripts/compare_pins.tcl || status=1; \
	exit $$status

revb-xcheck: | $(REVB_BUILD)
	ln -sfn $(CURDIR)/$(ECO_B_RESULTS)/6_final.v $(REVB_BUILD)/mersing_exc_revb.v
	scripts/xcheck.sh $(REVB_BUILD)/mersing_exc_revb.v

# Reset assertion through the clear arcs on revision B's own clock tree,
# reset buffering and routing.
revb-clear-arcs: | $(REVB_BUILD)
	mkdir -p $(REVB_BUILD)/clear_arcs
	scripts/clear_arcs.sh --out $(REVB_BUILD)/clear_arcs/final $(ECO_B_RESULTS)/6_final.odb $(ECO_B_RESULTS)/6_final.spef \
	  | tee $(REVB_BUILD)/clear_arcs/final.txt

REVB_CLOCKS = $(REVB_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_clocks.tcl RUN_LOG_NAME_STEM=report_clocks_$(1) \
              CORNER=$(1) CHECK_DB=$(ECO_B_RESULTS)/6_final.odb \
              CHECK_SPEF=$(CURDIR)/build/views/revB/mersing_exc_$(CORNER_$(1)).spef CHECK_SDC="$(CLOCKS_SDC)"

revb-report-clocks: | $(REVB_BUILD)
	status=0; \
	$(call REVB_CLOCKS,slow) | tee $(REVB_BUILD)/clocks_slow.txt || status=1; \
	$(call REVB_CLOCKS,fast) | tee $(REVB_BUILD)/clocks_fast.txt || status=1; \
	exit $$status

revb-views: | build
	$(MAKE) --no-print-directory views REV_NAME=revB RESULTS=$(ECO_B_RESULTS)
