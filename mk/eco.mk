# ============================================================================
# eco.mk
# Delay-event ECO on release 1.1's layouts of both revisions
# ============================================================================

# The base of each revision is release 1.1's layout, built by the stages of
# the Makefile and mk/revb.mk from release 1.1's RTL. The new RTL in rtl/ is
# synthesized with the same settings, and eco/delay_events/ copies only the
# changed logic into each base database and repairs and routes it. This
# file is read after mk/revb.mk.
$(if $(and $(RESULTS),$(REVB_RESULTS),$(REVB_ORFS)),,$(error mk/eco.mk must be read after mk/revb.mk))

ECO_BUILD     := build/eco
ECO_RESULTS   := $(BUILD)/results/ihp-sg13g2/mersing_exc/eco
ECO_REPORTS   := $(BUILD)/reports/ihp-sg13g2/mersing_exc/eco
ECO_B_RESULTS := $(REVB_BUILD)/results/ihp-sg13g2/mersing_exc/eco
ECO_B_REPORTS := $(REVB_BUILD)/reports/ihp-sg13g2/mersing_exc/eco

ECO_ORFS   = $(ORFS) FLOW_VARIANT=eco VERILOG_FILES="$(RTL_FILES)"
ECO_B_ORFS = $(REVB_ORFS) FLOW_VARIANT=eco

.PHONY: eco-synth eco-patch eco-a eco-b eco-gds eco-b-gds antenna-strict revb-antenna-strict antenna-strict-test

$(ECO_BUILD): | build
	mkdir -p $(ECO_BUILD)

# ============================================================================
# Stamps
# ============================================================================
ECO_SYNTH_INPUTS = $(RTL_FILES) flow/config.mk\#Design flow/config.mk\#Synthesis =EQ_TAPS=$(EQ_TAPS)
ECO_PATCH_INPUTS = $(BUILD)/synth.stamp $(ECO_BUILD)/synth.stamp eco/delay_events/patch.py \
                   eco/delay_events/netlists.sh
ECO_A_INPUTS     = $(ECO_BUILD)/patch.stamp $(BUILD)/finish.stamp eco/delay_events/apply.tcl \
                   eco/delay_events/round.tcl
ECO_B_INPUTS     = $(ECO_BUILD)/a.stamp $(REVB_BUILD)/finish.stamp eco/delay_events/apply.tcl \
                   eco/delay_events/round.tcl

$(ECO_BUILD)/synth.stamp: FORCE | $(ECO_BUILD)
	@scripts/stamp.sh $@ $(ECO_SYNTH_INPUTS)

$(ECO_BUILD)/patch.stamp: $(BUILD)/synth.stamp $(ECO_BUILD)/synth.stamp FORCE
	@scripts/stamp.sh $@ $(ECO_PATCH_INPUTS)

$(ECO_BUILD)/a.stamp: $(ECO_BUILD)/patch.stamp $(BUILD)/finish.stamp FORCE
	@scripts/stamp.sh $@ $(ECO_A_INPUTS)

$(ECO_BUILD)/b.stamp: $(ECO_BUILD)/a.stamp $(REVB_BUILD)/finish.stamp FORCE
	@scripts/stamp.sh $@ $(ECO_B_INPUTS)

$(ECO_BUILD)/clock.stamp: FORCE | $(ECO_BUILD)
	@scripts/stamp.sh $@ eco/delay_events/clock.tcl eco/delay_events/round.tcl

$(ECO_BUILD)/hold.stamp: FORCE | $(ECO_BUILD)
	@scripts/stamp.sh $@ eco/delay_events/hold.tcl

$(ECO_BUILD)/drive.stamp: FORCE | $(ECO_BUILD)
	@scripts/stamp.sh $@ eco/delay_events/drive.tcl

# ============================================================================
# New synthesis and netlists
# ============================================================================
$(ECO_RESULTS)/1_2_yosys.v: $(ECO_BUILD)/synth.stamp
	$(ECO_ORFS) do-yosys-canonicalize do-yosys
	scripts/count_cells.sh $(ECO_REPORTS)/synth_stat.txt | tee $(ECO_BUILD)/synth_cells.txt

$(ECO_BUILD)/generic_base.json: $(BUILD)/synth.stamp
	eco/delay_events/netlists.sh generic $@ $(if $(EQ_TAPS),-G EQ_TAPS=$(EQ_TAPS)) $(VERILOG_FILES)

$(ECO_BUILD)/generic_new.json: $(ECO_BUILD)/synth.stamp
	eco/delay_events/netlists.sh generic $@ $(if $(EQ_TAPS),-G EQ_TAPS=$(EQ_TAPS)) $(RTL_FILES)

$(ECO_BUILD)/synth_base.json: $(BUILD)/synth.stamp | $(RESULTS)/1_2_yosys.v
	eco/delay_events/netlists.sh mapped $@ $(RESULTS)/1_2_yosys.v

$(ECO_BUILD)/synth_new.json: $(ECO_RESULTS)/1_2_yosys.v
	eco/delay_events/netlists.sh mapped $@ $(ECO_RESULTS)/1_2_yosys.v

ECO_NETLISTS = $(ECO_BUILD)/generic_base.json $(ECO_BUILD)/generic_new.json \
               $(ECO_BUILD)/synth_base.json $(ECO_BUILD)/synth_new.json

# ============================================================================
# Patch of each revision
# ============================================================================
# Each revision's patch is computed on its own base, whose repair cells
# differ from the other's.
eco_patch = python3 eco/delay_events/patch.py \
  --base-generic $(ECO_BUILD)/generic_base.json --new-generic $(ECO_BUILD)/generic_new.json \
  --base $(ECO_BUILD)/synth_base.json --new $(ECO_BUILD)/synth_new.json \
  --layout $(1)/6_final.v --tcl $(2)/patch.tcl --report $(3)/eco_patch.txt

$(ECO_RESULTS)/patch.tcl: $(ECO_BUILD)/patch.stamp $(ECO_NETLISTS) | $(RESULTS)/6_final.gds
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	$(call eco_patch,$(RESULTS),$(ECO_RESULTS),$(ECO_REPORTS))

$(ECO_B_RESULTS)/patch.tcl: $(ECO_BUILD)/patch.stamp $(ECO_NETLISTS) | $(REVB_RESULTS)/6_final.gds
	mkdir -p $(ECO_B_RESULTS) $(ECO_B_REPORTS)
	$(call eco_patch,$(REVB_RESULTS),$(ECO_B_RESULTS),$(ECO_B_REPORTS))

# ============================================================================
# Layout
# ============================================================================
# The patch is applied to a copy of the base's final database. Two rounds
# of setup and hold repair on extracted parasitics follow, as in the base
# flow's own ECO stage. New flip-flops far from their clock leaf then get
# leaves of their own and a third round repairs them. Endpoints that still
# miss hold then get hold buffers (hold.tcl), and drivers over their
# capacitance limit on the routed wire get a buffer for their far loads
# (drive.tcl), which writes 6_1_fill, from which the flow's report and GDS
# stages take over. The antenna diodes of
# diodes.tcl and settle.tcl are not part of the build: with them both
# revisions broke their slew, capacitance and setup limits (runs/eco_r43.rst).
eco_apply = cp $(1)/6_final.odb $(2)/6_0_base.odb && cp $(1)/6_final.sdc $(2)/6_0_base.sdc && \
  $(3) run RUN_SCRIPT=$(CURDIR)/eco/delay_events/apply.tcl RUN_LOG_NAME_STEM=6_0_patch \
    ECO_PATCH=$(CURDIR)/$(2)/patch.tcl ECO_OUTPUT=6_0_patch ECO_SCAN_IN=$(4)

eco_rounds = $(1) run RUN_SCRIPT=$(CURDIR)/eco/delay_events/round.tcl RUN_LOG_NAME_STEM=6_0_round1 \
    ECO_INPUT=6_0_patch ECO_OUTPUT=6_0_round1 && \
  $(1) run RUN_SCRIPT=$(CURDIR)/eco/delay_events/round.tcl RUN_LOG_NAME_STEM=6_0_round2 \
    ECO_INPUT=6_0_round1 ECO_OUTPUT=6_0_round2

eco_clock = $(1) run RUN_SCRIPT=$(CURDIR)/eco/delay_events/clock.tcl RUN_LOG_NAME_STEM=6_0_clock \
    ECO_INPUT=6_0_round2 ECO_OUTPUT=6_0_clock && \
  $(1) run RUN_SCRIPT=$(CURDIR)/eco/delay_events/round.tcl RUN_LOG_NAME_STEM=6_0_round3 \
    ECO_INPUT=6_0_clock ECO_OUTPUT=6_0_round3

eco_hold = $(1) run RUN_SCRIPT=$(CURDIR)/eco/delay_events/hold.tcl RUN_LOG_NAME_STEM=6_0_hold \
    ECO_INPUT=6_0_round3 ECO_OUTPUT=6_0_hold

eco_drive = $(1) run RUN_SCRIPT=$(CURDIR)/eco/delay_events/drive.tcl RUN_LOG_NAME_STEM=6_0_drive \
    ECO_INPUT=6_0_hold ECO_OUTPUT=6_1_fill && \
  cp $(2)/6_1_fill.sdc $(2)/6_final.sdc

$(ECO_RESULTS)/6_0_patch.odb: $(ECO_BUILD)/a.stamp $(ECO_RESULTS)/patch.tcl
	$(call eco_apply,$(RESULTS),$(ECO_RESULTS),$(ECO_ORFS),)

# Revision B inserts its new flip-flops at revision A's chain positions,
# which revision A's patch stage writes to eco_scan.txt.
$(ECO_B_RESULTS)/6_0_patch.odb: $(ECO_BUILD)/b.stamp $(ECO_B_RESULTS)/patch.tcl $(ECO_RESULTS)/6_0_patch.odb
	$(call eco_apply,$(REVB_RESULTS),$(ECO_B_RESULTS),$(ECO_B_ORFS),$(CURDIR)/$(ECO_RESULTS)/eco_scan.txt)

$(ECO_RESULTS)/6_0_round2.odb: $(ECO_RESULTS)/6_0_patch.odb
	$(call eco_rounds,$(ECO_ORFS),$(ECO_RESULTS))

$(ECO_B_RESULTS)/6_0_round2.odb: $(ECO_B_RESULTS)/6_0_patch.odb
	$(call eco_rounds,$(ECO_B_ORFS),$(ECO_B_RESULTS))

$(ECO_RESULTS)/6_0_round3.odb: $(ECO_RESULTS)/6_0_round2.odb $(ECO_BUILD)/clock.stamp
	$(call eco_clock,$(ECO_ORFS),$(ECO_RESULTS))

$(ECO_RESULTS)/6_0_hold.odb: $(ECO_RESULTS)/6_0_round3.odb $(ECO_BUILD)/hold.stamp
	$(call eco_hold,$(ECO_ORFS),$(ECO_RESULTS))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_hold.odb $(ECO_BUILD)/drive.stamp
	$(call eco_drive,$(ECO_ORFS),$(ECO_RESULTS))

$(ECO_B_RESULTS)/6_0_round3.odb: $(ECO_B_RESULTS)/6_0_round2.odb $(ECO_BUILD)/clock.stamp
	$(call eco_clock,$(ECO_B_ORFS),$(ECO_B_RESULTS))

$(ECO_B_RESULTS)/6_0_hold.odb: $(ECO_B_RESULTS)/6_0_round3.odb $(ECO_BUILD)/hold.stamp
	$(call eco_hold,$(ECO_B_ORFS),$(ECO_B_RESULTS))

$(ECO_B_RESULTS)/6_1_fill.odb: $(ECO_B_RESULTS)/6_0_hold.odb $(ECO_BUILD)/drive.stamp
	$(call eco_drive,$(ECO_B_ORFS),$(ECO_B_RESULTS))

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report do-gds

$(ECO_B_RESULTS)/6_final.gds: $(ECO_B_RESULTS)/6_1_fill.odb
	$(ECO_B_ORFS) do-6_report do-gds

eco-synth: $(ECO_RESULTS)/1_2_yosys.v
eco-patch: $(ECO_RESULTS)/patch.tcl $(ECO_B_RESULTS)/patch.tcl
eco-a:     $(ECO_RESULTS)/6_1_fill.odb
eco-b:     $(ECO_B_RESULTS)/6_1_fill.odb
eco-gds:   $(ECO_RESULTS)/6_final.gds
eco-b-gds: $(ECO_B_RESULTS)/6_final.gds

# ============================================================================
# Antenna ratios with the SRAMs' own metal and gates
# ============================================================================
# scripts/antenna_strict.sh runs a copy of the kit's antenna deck in which a
# diode or driver counts only from the metal that joins it, on each
# revision's final GDS. A run takes over half an hour; its stamp is written
# only on ANTENNA PASS, so a failed run is run again.
ANTENNA_SCRIPTS = scripts/antenna_strict.sh scripts/antenna_strict.py

build/antenna_a/pass: $(ECO_RESULTS)/6_final.gds $(ANTENNA_SCRIPTS) | build
	rm -f $@
	scripts/antenna_strict.sh $(ECO_RESULTS)/6_final.gds mersing_exc build/antenna_a
	touch $@

build/antenna_b/pass: $(ECO_B_RESULTS)/6_final.gds $(ANTENNA_SCRIPTS) | build
	rm -f $@
	scripts/antenna_strict.sh $(ECO_B_RESULTS)/6_final.gds mersing_exc build/antenna_b
	touch $@

antenna-strict: build/antenna_a/pass
revb-antenna-strict: build/antenna_b/pass

# The run must flag a gate on a bare Metal1 plate and pass the same plate
# with a diode (tests/cases/antenna_plate.py).
antenna-strict-test: | build
	$(PYTHON_EXE) tests/cases/antenna_plate.py build/antenna_test
	! scripts/antenna_strict.sh build/antenna_test/plate_bare.gds plate build/antenna_test/bare
	scripts/antenna_strict.sh build/antenna_test/plate_diode.gds plate build/antenna_test/diode
	@echo "antenna-strict-test: the bare plate failed and the plate with a diode passed"
