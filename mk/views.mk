# ============================================================================
# views.mk
# Hand-off views of one revision and their read-back
# ============================================================================

# A revision's views come from its own final database. Revision B calls the
# same target with its RESULTS and REV_NAME=revB.
REV_NAME ?= revA
VIEWS    := build/views/$(REV_NAME)

.PHONY: views views-check views-compare views-readback

# Each OpenROAD session runs through the flow's make, so that libraries,
# LEFs and extraction rules come from flow/config.mk. Its own work folder
# keeps the logs out of the flow's.
VIEW_SESSION = $(ORFS) WORK_HOME=$(abspath $(VIEWS))/work NUM_CORES=4 run \
  RUN_SCRIPT=$(CURDIR)/scripts/views/$(1).tcl RUN_LOG_NAME_STEM=$(1)$(if $(2),_$(2)) \
  CORNER=$(2) VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_RESULTS=$(abspath $(RESULTS))

VIEW_STA = sta -no_init -no_splash -threads 4 -exit $(CURDIR)/scripts/views/$(1).tcl

# Sessions that only read run side by side, four at a time.
VIEW_JOBS = jobs=(); $(1) for job in "$${jobs[@]}"; do wait $$job || status=1; done;

VIEW_STEP = scripts/views/step.sh $(1) $(VIEWS)/logs/$(1).log env CORNER=$(2) \
  VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_RESULTS=$(abspath $(RESULTS)) $(3)

FUNC_SDC  = MODE=func SDC_FILES='$(CURDIR)/flow/mersing_exc_func.sdc $(CURDIR)/flow/mersing_exc_func_static.sdc'
SHIFT_SDC = MODE=shift SDC_FILES='$(CURDIR)/flow/mersing_exc_shift.sdc'

# ============================================================================
# Steps
# ============================================================================
# Every step runs, so that one failure does not hide the next. The SPEF
# comes first. The flow's files are then timed as sign-off times them, one
# corner at a time, and the delivered constraints take their reference
# registers from those sessions. The timing models come last.
VIEWS_WRITE = \
  $(call VIEW_STEP,copy) scripts/views/copy.sh || status=1; \
  $(call VIEW_STEP,layout) $(call VIEW_SESSION,layout) || status=1; \
  $(call VIEW_STEP,chains) $(call VIEW_SESSION,chains) || status=1; \
  $(call VIEW_STEP,extract) $(call VIEW_SESSION,extract) || status=1; \
  $(call VIEW_JOBS,$(foreach corner,slow fast,$(call VIEW_STEP,signed_func_$(corner),$(corner),$(FUNC_SDC)) $(call VIEW_SESSION,signed,$(corner)) & jobs+=($$!);) \
    $(foreach corner,slow fast,$(call VIEW_STEP,signed_shift_$(corner),$(corner),$(SHIFT_SDC)) $(call VIEW_SESSION,signed,$(corner)) & jobs+=($$!);)) \
  $(call VIEW_STEP,sdc_func,,$(FUNC_SDC)) $(call VIEW_SESSION,sdc) || status=1; \
  $(call VIEW_STEP,sdc_shift,,$(SHIFT_SDC)) $(call VIEW_SESSION,sdc) || status=1; \
  $(foreach corner,slow fast,$(call VIEW_STEP,model_$(corner),$(corner)) $(call VIEW_SESSION,model,$(corner)) || status=1;) \
  $(foreach corner,slow fast typ,$(call VIEW_STEP,flat_$(corner),$(corner)) $(call VIEW_STA,flat) || status=1;) \
  $(foreach corner,slow fast,$(call VIEW_STEP,raw_$(corner),$(corner),$(call RAW_MODEL,$(corner))) $(call VIEW_STA,wrapper) || status=1;) \
  $(foreach corner,slow fast,$(call VIEW_STEP,derate_$(corner),$(corner)) $(call DERATE,$(corner)) || status=1;)

RAW_MODEL = MODEL_LIB=$(abspath $(VIEWS))/work/raw_$(CORNER_$(1)).lib MODEL_SLACKS=$(abspath $(VIEWS))/work/raw_$(1).txt

DERATE = python3 scripts/views/derate_model.py $(VIEWS)/work/raw_$(CORNER_$(1)).lib $(VIEWS)/work/flat_$(1).txt \
  $(VIEWS)/work/raw_$(1).txt $(VIEWS)/mersing_exc_func.sdc $(VIEWS)/mersing_exc_$(CORNER_$(1)).lib

CORNER_slow = slow_1p08V_125C
CORNER_fast = fast_1p32V_m40C

# The delivered constraints against the flow's files, and the models
# against flat timing.
VIEWS_READBACK = \
  $(call VIEW_JOBS,$(foreach corner,slow fast,$(call VIEW_STEP,readback_func_$(corner),$(corner),MODE=func) $(call VIEW_STA,readback) & jobs+=($$!);) \
    $(foreach corner,slow fast,$(call VIEW_STEP,readback_shift_$(corner),$(corner),MODE=shift) $(call VIEW_STA,readback) & jobs+=($$!);))

VIEWS_COMPARE = \
  $(foreach corner,slow fast,$(call VIEW_STEP,wrapper_$(corner),$(corner),COMPARE=1) $(call VIEW_STA,wrapper) || status=1;)

VIEWS_READ = $(VIEWS_READBACK) $(VIEWS_COMPARE) \
  $(call VIEW_STEP,lef) $(call VIEW_SESSION,lef) || status=1; \
  $(call VIEW_STEP,gds) $${PYTHON_EXE:-PYTHON_EXE_is_unset} scripts/views/gds.py || status=1;

VIEWS_VERDICT = \
  echo "views of $(REV_NAME) in $(VIEWS), $$((SECONDS - start)) s"; \
  if [[ $$status -eq 0 ]]; then echo "VIEWS PASS"; else echo "VIEWS FAIL"; fi; \
  exit $$status

# ============================================================================
# Targets
# ============================================================================
views: | build
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs $(VIEWS)/work
	@status=0; start=$$SECONDS; $(VIEWS_WRITE) $(VIEWS_READ) $(VIEWS_VERDICT)

# Reads back views already written, as they stand.
views-check: | build
	@test -d $(VIEWS)/work || { echo "no views in $(VIEWS)"; echo "VIEWS FAIL"; exit 1; }
	@status=0; start=$$SECONDS; $(VIEWS_READ) $(VIEWS_VERDICT)

# The models against flat timing, and the delivered constraints against
# the flow's files, on views already written.
views-compare: | build
	@test -d $(VIEWS)/work || { echo "no views in $(VIEWS)"; echo "VIEWS FAIL"; exit 1; }
	@status=0; start=$$SECONDS; $(VIEWS_COMPARE) $(VIEWS_VERDICT)

views-readback: | build
	@test -d $(VIEWS)/work || { echo "no views in $(VIEWS)"; echo "VIEWS FAIL"; exit 1; }
	@status=0; start=$$SECONDS; $(VIEWS_READBACK) $(VIEWS_VERDICT)
