# ============================================================================
# Makefile
# Flow stages, project checks and CI of mersing_exc
# ============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -euo pipefail -c
.DEFAULT_GOAL := place

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

BUILD   := build/flow
RESULTS := $(BUILD)/results/ihp-sg13g2/mersing_exc/base
REPORTS := $(BUILD)/reports/ihp-sg13g2/mersing_exc/base

RTL_FILES     := $(shell jq -r '.files | join(" ")' design.json)
EQ_TAPS       ?=
REVISION      ?= A

# The layouts of release 1.1 are the base of the delay-event ECO. They are
# built by the stages below from release 1.1's RTL, which is taken from the
# release commit, so the checkout must be a full clone. The new RTL in rtl/
# enters only through mk/eco.mk.
BASE_COMMIT   := 336d11cff3604343cfa36e3b4d616a0191f83847
BASE_RTL      := build/base_rtl
BASE_FILES    := $(addprefix $(BASE_RTL)/,$(shell git show $(BASE_COMMIT):design.json 2>/dev/null | jq -r '.files | join(" ")'))
VERILOG_FILES ?= $(BASE_FILES)

# The flow's stage targets depend on each other only by order on the
# command line, so its make runs one job even under make -j.
ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(BUILD) \
  VERILOG_FILES="$(VERILOG_FILES)" REVISION=$(REVISION) $(if $(EQ_TAPS),EQ_TAPS=$(EQ_TAPS))

FORCE:
.PHONY: FORCE synth floorplan place cts route eco gds scan-sim xcheck standby-power clear-arcs report-clocks signoff signoff-reva signoff-revb-all picture-routed checks check-placed check-floorplan report-placed picture \
        views-reva compare-revisions \
        signoff-ci early ci faults clean

# build/ is a link to a cache on the team's machines and absent in a clone.
build:
	mkdir -p build

$(BUILD): | build
	mkdir -p $(BUILD)

# ============================================================================
# Flow stages
# ============================================================================
# Each stage runs again when the content of its inputs changes, whatever the
# files' dates. A stage's stamp holds the stamp of the stage before it.
SYNTH_INPUTS = $(VERILOG_FILES) flow/config.mk\#Design flow/config.mk\#Synthesis \
               =EQ_TAPS=$(EQ_TAPS)

FLOORPLAN_INPUTS = $(BUILD)/synth.stamp flow/config.mk\#Floorplan flow/config.mk\#Routing \
                   flow/mersing_exc_func.sdc flow/macros.tcl flow/regions.tcl flow/pins.tcl flow/tapcell.tcl \
                   flow/pdn.tcl flow/scan_replace.tcl flow/tracks.tcl flow/fastroute.tcl \
                   =REVISION=$(REVISION)

PLACE_INPUTS = $(BUILD)/floorplan.stamp flow/config.mk\#Placement flow/place.tcl \
               flow/scan_stitch.tcl flow/release_regions.tcl

CTS_INPUTS = $(BUILD)/place.stamp flow/config.mk\#Clock\ tree flow/cts_repair.tcl flow/clock_leaves.tcl flow/buffer_chains.tcl \
             flow/gate_balance.tcl

ROUTE_INPUTS = $(BUILD)/cts.stamp flow/config.mk\#Global\ routing\ repair

ECO_INPUTS = $(BUILD)/route.stamp flow/eco_extract.tcl flow/eco.tcl flow/buffer_chains.tcl flow/gate_balance.tcl \
             flow/drive_repair.tcl flow/always_on_balance.tcl

FINISH_INPUTS = $(BUILD)/eco.stamp flow/config.mk\#Finishing

$(BUILD)/synth.stamp: FORCE | $(BUILD)
	@git cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null || { \
	  echo "release 1.1 ($(BASE_COMMIT)) is not in this checkout's history."; \
	  echo "The base layouts are built from its RTL: use a full clone, not a shallow one."; exit 1; }
	@git diff --quiet $(BASE_COMMIT) -- flow eco/revb || { \
	  echo "flow/ or eco/revb/ differ from release 1.1, whose flow builds the base layouts"; exit 1; }
	@rm -rf $(BASE_RTL) && mkdir -p $(BASE_RTL) && git archive $(BASE_COMMIT) rtl design.json | tar -x -C $(BASE_RTL)
	@test -n "$(VERILOG_FILES)" || { echo "no RTL files in the release's design.json"; exit 1; }
	@scripts/stamp.sh $@ $(SYNTH_INPUTS)

$(BUILD)/floorplan.stamp: $(BUILD)/synth.stamp FORCE
	@scripts/stamp.sh $@ $(FLOORPLAN_INPUTS)

$(BUILD)/place.stamp: $(BUILD)/floorplan.stamp FORCE
	@scripts/stamp.sh $@ $(PLACE_INPUTS)

$(BUILD)/cts.stamp: $(BUILD)/place.stamp FORCE
	@scripts/stamp.sh $@ $(CTS_INPUTS)

$(BUILD)/route.stamp: $(BUILD)/cts.stamp FORCE
	@scripts/stamp.sh $@ $(ROUTE_INPUTS)

$(BUILD)/eco.stamp: $(BUILD)/route.stamp FORCE
	@scripts/stamp.sh $@ $(ECO_INPUTS)

$(BUILD)/finish.stamp: $(BUILD)/eco.stamp FORCE
	@scripts/stamp.sh $@ $(FINISH_INPUTS)

$(RESULTS)/1_2_yosys.v: $(BUILD)/synth.stamp
	$(ORFS) do-yosys-canonicalize do-yosys
	scripts/count_cells.sh $(REPORTS)/synth_stat.txt | tee $(BUILD)/synth_cells.txt

$(RESULTS)/2_floorplan.odb: $(BUILD)/floorplan.stamp | $(RESULTS)/1_2_yosys.v
	$(ORFS) do-1_synth do-floorplan

$(RESULTS)/3_place.odb: $(BUILD)/place.stamp | $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place

$(RESULTS)/4_cts.odb: $(BUILD)/cts.stamp | $(RESULTS)/3_place.odb
	$(ORFS) do-cts

$(RESULTS)/5_3_fillcell.odb: $(BUILD)/route.stamp | $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell

# The routed design is repaired three times by flow/eco.tcl against its own
# extracted parasitics, since rerouting the touched nets moves the slack
# again. The third round writes 5_route.odb.
ECO_ROUND = $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract_$(2) \
              ECO_INPUT=$(1) && \
            $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(2) \
              ECO_INPUT=$(1) ECO_OUTPUT=$(3)

$(RESULTS)/5_route.odb: $(BUILD)/eco.stamp | $(RESULTS)/5_3_fillcell.odb
	$(call ECO_ROUND,5_3_fillcell,1,5_4_eco1)
	$(call ECO_ROUND,5_4_eco1,2,5_4_eco2)
	$(call ECO_ROUND,5_4_eco2,3,5_route)

$(RESULTS)/6_final.gds: $(BUILD)/finish.stamp | $(RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds

synth:     $(RESULTS)/1_2_yosys.v
floorplan: $(RESULTS)/2_floorplan.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
route:     $(RESULTS)/5_3_fillcell.odb
eco:       $(RESULTS)/5_route.odb
gds:       $(RESULTS)/6_final.gds

# ============================================================================
# Project checks on the placed design
# ============================================================================
# These read what the flow left and rebuild nothing, so a fault planted in a
# built file stays in place. A missing database fails them. PLACED can name
# another database to check.
PLACED ?= $(RESULTS)/3_place.odb

CHECK = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/$(1).tcl RUN_LOG_NAME_STEM=$(1)_$(2) \
        CHECK_DB=$(PLACED) CHECK_SDC=$(CURDIR)/flow/mersing_exc_$(2).sdc

check-placed:
	$(call CHECK,check_placed,func)
	$(call CHECK,check_placed,shift)

check-floorplan:
	$(call CHECK,check_floorplan,func)

checks: check-placed check-floorplan

# Cell counts and slow-corner timing for the run records.
report-placed:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  CHECK_DB=$(RESULTS)/3_place.odb CHECK_SDC=$(CURDIR)/flow/mersing_exc_func.sdc

picture:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/picture.tcl RUN_LOG_NAME_STEM=picture \
	  CHECK_DB=$(RESULTS)/3_place.odb PICTURE=$(CURDIR)/$(BUILD)/placement.png

picture-routed:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/picture.tcl RUN_LOG_NAME_STEM=picture_routed \
	  CHECK_DB=$(ECO_RESULTS)/6_final.odb PICTURE=$(CURDIR)/$(BUILD)/layout.png

# ============================================================================
# Own sign-off scripts
# ============================================================================
# These cover what the sign-off command does not measure, on the final
# netlist and parasitics.
# The chains come from the views' chain table, which make views writes.
scan-sim: | build
	scripts/scan_shift.sh $(ECO_RESULTS)/6_final.v build/views/revA/mersing_exc_scan_chains.csv

xcheck: | build
	scripts/xcheck.sh rtl
	scripts/xcheck.sh $(ECO_RESULTS)/6_final.v

standby-power: | build
	scripts/standby_power.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef

# Reset assertion through the flip-flops' clear arcs, one corner per session.
clear-arcs: | build
	mkdir -p build/clear_arcs
	scripts/clear_arcs.sh --out build/clear_arcs/final $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef \
	  | tee build/clear_arcs/final.txt

# Insertion delay, skew, utilization and the paths between the clocks, one
# corner per session, timed as sign-off times the functional mode: both of
# its constraint files and the views' SPEF of the corner, whose capacitance
# is scaled as sign-off scales it. The views must be built first.
CLOCKS_SDC = $(CURDIR)/flow/mersing_exc_func.sdc $(CURDIR)/flow/mersing_exc_func_static.sdc
CLOCKS = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/report_clocks.tcl RUN_LOG_NAME_STEM=report_clocks_$(1) \
         CORNER=$(1) CHECK_DB=$(ECO_RESULTS)/6_final.odb \
         CHECK_SPEF=$(CURDIR)/build/views/revA/mersing_exc_$(CORNER_$(1)).spef CHECK_SDC="$(CLOCKS_SDC)"

report-clocks: | build
	status=0; \
	$(call CLOCKS,slow) | tee $(BUILD)/clocks_slow.txt || status=1; \
	$(call CLOCKS,fast) | tee $(BUILD)/clocks_fast.txt || status=1; \
	exit $$status

# The whole sign-off: release 1.1's layouts of both revisions, the
# delay-event ECO on each, the sign-off command and the project's own
# scripts. It takes hours and runs outside CI. Revision B is built on
# revision A's netlist and placed database, so with make -j2 it is built and
# signed off beside revision A. Both runs record their figures in
# runs/signoff.csv. Each revision's views are built and read back first,
# since the scan shift simulation and the planted faults of the sign-off
# runs read them. Revision B's comparison with revision A reads A's views.
# Its floorplan check reads its placed base, whose placement the ECO keeps.
signoff: signoff-reva signoff-revb-all

views-reva: eco-gds | build
	$(MAKE) --no-print-directory views RESULTS=$(ECO_RESULTS)

signoff-reva: views-reva | build
	status=0; \
	signoff run signoff/mersing_exc.toml --record || status=1; \
	$(MAKE) --no-print-directory -k scan-sim xcheck standby-power clear-arcs report-clocks antenna-strict || status=1; \
	exit $$status

signoff-revb-all: eco-b-gds views-reva | build
	status=0; \
	$(MAKE) --no-print-directory revb-views || status=1; \
	$(MAKE) --no-print-directory -k signoff-revb || status=1; \
	$(MAKE) --no-print-directory -k revb-check-floorplan revb-scan-sim revb-xcheck revb-standby-power \
	  revb-clear-arcs revb-report-clocks revb-antenna-strict compare-revisions || status=1; \
	exit $$status

# Registers and chain tables of both revisions, from their final netlists
# and views.
compare-revisions: | build
	python3 scripts/compare_revisions.py $(ECO_RESULTS)/6_final.v $(ECO_B_RESULTS)/6_final.v \
	  build/views/revA/mersing_exc_scan_chains.csv build/views/revB/mersing_exc_scan_chains.csv

# ============================================================================
# Sign-off
# ============================================================================
# Mutants run since the bench first passed, coverage since RTL freeze.
signoff-ci: | build
	signoff run signoff/mersing_exc.toml --only lock,design,bench,mutants,coverage --out build/signoff_ci

early: | build
	signoff run signoff/mersing_exc.toml --early $(PLACED) --out build/signoff_early

faults: | build
	signoff run signoff/mersing_exc.toml --only faults --out build/signoff_faults

# ============================================================================
# CI
# ============================================================================
ci: | build
	scripts/ci.sh

clean:
	rm -rf $(BUILD) build/revb build/views build/eco build/base_rtl build/signoff_ci build/signoff_early build/signoff_faults build/ci

include mk/revb.mk mk/views.mk mk/eco.mk
