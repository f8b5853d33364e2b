# ----------------------------------------------------------------------
# flow.mk
# Physical flow targets by level and stage
# ----------------------------------------------------------------------

LEVEL     ?= acq_lane
BUILD_DIR ?= build
RTL_DIR   ?= rtl
FLOW_HOME ?= /opt/orfs/flow
YOSYS     ?= yosys
OPENROAD  ?= openroad

export LEVEL BUILD_DIR RTL_DIR FLOW_HOME

LEVEL_DIR := $(BUILD_DIR)/$(LEVEL)
LOG_DIR   := $(LEVEL_DIR)/logs
LANE_DIR  := $(BUILD_DIR)/acq_lane

COMMON_RTL := $(wildcard $(RTL_DIR)/common/*.sv)
LANE_RTL   := $(wildcard $(RTL_DIR)/lane/*.sv)
TOP_RTL    := $(wildcard $(RTL_DIR)/top/*.sv)

ifeq ($(LEVEL),acq_lane)
LEVEL_RTL  := $(LANE_RTL) $(COMMON_RTL)
LEVEL_VIEW :=
else
LEVEL_RTL  := $(TOP_RTL) $(LANE_RTL) $(COMMON_RTL)
LEVEL_VIEW := $(LANE_DIR)/views/acq_lane.lef $(LANE_DIR)/views/acq_lane_slow.lib
endif

FLOW_COMMON := flow/settings.tcl flow/common.tcl flow/image.tcl
LEVEL_SDC   := constraints/$(LEVEL).func.sdc

# Each stage runs in its own session, logs beside its checkpoint and
# records its wall time.
define run_stage
	@mkdir -p $(LOG_DIR)
	@start=$$(date +%s); \
	$(1) > $(LOG_DIR)/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(LOG_DIR)/$(2).time; \
	tail -n 20 $(LOG_DIR)/$(2).log; \
	cat $(LOG_DIR)/$(2).time; \
	exit $$status
endef

.PHONY: synth floorplan pdn place cts grt route fix eco final gds views sources check-floorplan check-floorplan-fault flow-clean

synth:     $(LEVEL_DIR)/synth.v
floorplan: $(LEVEL_DIR)/2_floorplan.odb
pdn:       $(LEVEL_DIR)/3_pdn.odb
place:     $(LEVEL_DIR)/4_place.odb
cts:       $(LEVEL_DIR)/5_cts.odb
grt:       $(LEVEL_DIR)/6_grt.odb
route:     $(LEVEL_DIR)/6_route.odb
fix:       $(LEVEL_DIR)/6_fix.odb
eco:       $(LEVEL_DIR)/6_eco.odb
final:     $(LEVEL_DIR)/final.odb
gds:       $(LEVEL_DIR)/final.gds

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

# A stage reruns when the content of its scripts, constraints or RTL
# changes, not their dates, so that a fresh checkout over a kept build
# folder rebuilds only what changed. Each stage's sources are summed into
# a stamp that is rewritten only when the sum differs.
SOURCES_synth     := flow/synth.tcl flow/settings.tcl $(LEVEL_RTL)
SOURCES_floorplan := flow/floorplan.tcl $(FLOW_COMMON)
SOURCES_pdn       := flow/pdn.tcl $(if $(filter dunker_acq,$(LEVEL)),flow/pdn_top.tcl flow/bumps.tcl) $(FLOW_COMMON) $(LEVEL_SDC)
SOURCES_place     := flow/place.tcl flow/scan.tcl $(FLOW_COMMON) $(LEVEL_SDC)
SOURCES_cts       := flow/cts.tcl flow/clock.tcl $(FLOW_COMMON) $(LEVEL_SDC)
SOURCES_grt       := flow/grt.tcl flow/clock.tcl $(FLOW_COMMON) $(LEVEL_SDC)
SOURCES_route     := flow/route.tcl flow/clock.tcl $(FLOW_COMMON) $(LEVEL_SDC)
SOURCES_fix       := flow/fix.tcl flow/extract.tcl flow/clock.tcl $(FLOW_COMMON) $(LEVEL_SDC)
SOURCES_eco       := flow/eco.tcl flow/extract.tcl flow/clock.tcl $(FLOW_COMMON) $(LEVEL_SDC)
SOURCES_final     := flow/final.tcl flow/clock.tcl $(FLOW_COMMON) $(LEVEL_SDC)
SOURCES_views     := flow/views.tcl flow/lane_pins.tcl $(FLOW_COMMON) constraints/acq_lane.func.sdc signoff/acq_lane.sources.toml
STAMP_DIR         := $(LEVEL_DIR)/stamps

define write_sum
	@mkdir -p $(@D)
	@sha256sum $(SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMP_DIR)/%.sum: FORCE
	$(write_sum)

$(LANE_DIR)/stamps/views.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SOURCES_views) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# Synthesis writes beside the kept netlist, which is replaced only where
# its content differs, so that an RTL change that leaves the netlist as
# it was (a comment, or a simulation-only check whose lines keep their
# places) does not rebuild the layout.
SYNTH_NEW := $(BUILD_DIR)/synth.new

$(LEVEL_DIR)/synth.v: $(STAMP_DIR)/synth.sum
	@mkdir -p $(LEVEL_DIR)/reports
	@rm -rf $(SYNTH_NEW)/$(LEVEL)
	$(call run_stage,env BUILD_DIR=$(SYNTH_NEW) $(YOSYS) -c flow/synth.tcl,1_synth)
	@cp $(SYNTH_NEW)/$(LEVEL)/reports/* $(LEVEL_DIR)/reports/
	@for f in synth_equiv.v synth.v; do \
	  if cmp -s $(SYNTH_NEW)/$(LEVEL)/$$f $(LEVEL_DIR)/$$f; then echo "netlist unchanged: $$f"; \
	  else cp $(SYNTH_NEW)/$(LEVEL)/$$f $(LEVEL_DIR)/$$f; echo "netlist written: $$f"; fi; \
	done
	@rm -rf $(SYNTH_NEW)/$(LEVEL)
	@# A kept netlist is current for the new sources: the stamp takes its
	@# date, so that synthesis does not run again at the next make.
	@if [ $(STAMP_DIR)/synth.sum -nt $@ ]; then touch -r $@ $(STAMP_DIR)/synth.sum; fi

$(LEVEL_DIR)/2_floorplan.odb: $(LEVEL_DIR)/synth.v $(STAMP_DIR)/floorplan.sum $(LEVEL_VIEW)
	$(call run_stage,$(OPENROAD) -no_init -exit flow/floorplan.tcl,2_floorplan)

$(LEVEL_DIR)/3_pdn.odb: $(LEVEL_DIR)/2_floorplan.odb $(STAMP_DIR)/pdn.sum
	$(call run_stage,$(OPENROAD) -no_init -exit flow/pdn.tcl,3_pdn)

$(LEVEL_DIR)/4_place.odb: $(LEVEL_DIR)/3_pdn.odb $(STAMP_DIR)/place.sum
	$(call run_stage,$(OPENROAD) -no_init -exit flow/place.tcl,4_place)

$(LEVEL_DIR)/5_cts.odb: $(LEVEL_DIR)/4_place.odb $(STAMP_DIR)/cts.sum
	$(call run_stage,$(OPENROAD) -no_init -exit flow/cts.tcl,5_cts)

$(LEVEL_DIR)/6_grt.odb: $(LEVEL_DIR)/5_cts.odb $(STAMP_DIR)/grt.sum
	$(call run_stage,$(OPENROAD) -no_init -exit flow/grt.tcl,6_grt)

$(LEVEL_DIR)/6_route.odb: $(LEVEL_DIR)/6_grt.odb $(STAMP_DIR)/route.sum
	$(call run_stage,$(OPENROAD) -no_init -exit flow/route.tcl,6_route)

# Repair on the routed database with extracted parasitics, in two
# stages: buffers and sizing with new wires on the changed nets
# (flow/fix.tcl), then threshold-voltage swaps that change no wire
# (flow/eco.tcl). Each extraction runs in a session of its own, since it
# drops the router's patches from the database that it reads. The final
# stage takes the ECO database; FINAL_SOURCE = 6_route skips both.
FINAL_SOURCE ?= 6_eco

$(LEVEL_DIR)/6_route.spef: $(LEVEL_DIR)/6_route.odb
	$(call run_stage,env EXTRACT_STAGE=6_route $(OPENROAD) -no_init -exit flow/extract.tcl,6_extract)

# The top's repair holds the lanes' registers in the flat skew window
# with the lane's latency range from its view.
FIX_VIEW := $(if $(filter acq_lane,$(LEVEL)),,$(LANE_DIR)/views/acq_lane_slow.latency_range)

$(LEVEL_DIR)/6_fix.odb: $(LEVEL_DIR)/6_route.odb $(LEVEL_DIR)/6_route.spef $(STAMP_DIR)/fix.sum $(FIX_VIEW)
	$(call run_stage,$(OPENROAD) -no_init -exit flow/fix.tcl,6_fix)

$(LEVEL_DIR)/6_fix.spef: $(LEVEL_DIR)/6_fix.odb
	$(call run_stage,env EXTRACT_STAGE=6_fix $(OPENROAD) -no_init -exit flow/extract.tcl,6_fix_extract)

ECO_SOURCE := 6_fix

$(LEVEL_DIR)/6_eco.odb: $(LEVEL_DIR)/$(ECO_SOURCE).odb $(LEVEL_DIR)/$(ECO_SOURCE).spef $(STAMP_DIR)/eco.sum
	$(call run_stage,env ECO_SOURCE=$(ECO_SOURCE) $(OPENROAD) -no_init -exit flow/eco.tcl,6_eco)

$(LEVEL_DIR)/final.odb: $(LEVEL_DIR)/$(FINAL_SOURCE).odb $(STAMP_DIR)/final.sum
	$(call run_stage,env FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) -no_init -exit flow/final.tcl,7_final)

# ----------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------

# KLayout streams the final DEF with the kit's cell layouts; the lane's
# GDS goes into the top's. The SRAMs are abstracts with no layout and
# stay empty cells. The technology file names its LEFs relative to the
# DEF's folder, so the DEF is read by its real path.
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
KIT_LEFS      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(foreach m,fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeram7_2048x39,$(PLATFORM_DIR)/lef/$(m).lef)
KIT_GDS       := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
ifeq ($(LEVEL),acq_lane)
GDS_LEFS      := $(KIT_LEFS)
GDS_INPUTS    := $(KIT_GDS)
else
GDS_LEFS      := $(KIT_LEFS) $(LANE_DIR)/views/acq_lane.lef
GDS_INPUTS    := $(KIT_GDS) $(LANE_DIR)/final.gds
endif
PYTHON_EXE    ?= python3

$(LEVEL_DIR)/final.gds: $(LEVEL_DIR)/final.odb $(GDS_INPUTS)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(LEVEL_DIR)/klayout.lyt \
	  --lef-files $(GDS_LEFS) --reference-dir $(LEVEL_DIR)
	$(call run_stage,env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(LEVEL) \
	  -rd in_def=$$(realpath $(LEVEL_DIR)/final.def) -rd in_files="$(GDS_INPUTS)" \
	  -rd seal_file="" -rd out_file=$(LEVEL_DIR)/final.gds -rd tech_file=$(LEVEL_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py,8_gds)

# ----------------------------------------------------------------------
# Lane views for the top
# ----------------------------------------------------------------------

# The top is built on the routed lane's abstract and models. Each
# corner's model is written in a session of its own. LANE_VIEW_STAGE =
# 4_place gives early views from the placed lane.
LANE_VIEW_STAGE ?= final
LANE_VIEWS      := $(LANE_DIR)/views/acq_lane.lef \
                   $(LANE_DIR)/views/acq_lane_slow.lib \
                   $(LANE_DIR)/views/acq_lane_typical.lib \
                   $(LANE_DIR)/views/acq_lane_fast.lib \
                   $(LANE_DIR)/views/acq_lane_slow.latency \
                   $(LANE_DIR)/views/acq_lane_slow.latency_range
VIEW_RUN         = env LEVEL=acq_lane LANE_VIEW_STAGE=$(LANE_VIEW_STAGE) VIEW_CORNER=$(1) \
                   VIEW_DIR=$(LANE_DIR)/views.new $(OPENROAD) -no_init -exit flow/views.tcl

views: $(LANE_VIEWS)

# The views are written beside the kept ones, and a file replaces its
# kept copy only where its content differs, so that a lane change that
# leaves the abstract and the models as they were does not rebuild the
# top. The views then run again at each make, which takes a minute.
$(LANE_VIEWS) &: $(LANE_DIR)/$(LANE_VIEW_STAGE).odb $(LANE_DIR)/stamps/views.sum
	@rm -rf $(LANE_DIR)/views.new
	$(call run_stage,( $(call VIEW_RUN,SS) && $(call VIEW_RUN,TT) && $(call VIEW_RUN,FF) ),views)
	@mkdir -p $(LANE_DIR)/views
	@for f in $(LANE_DIR)/views.new/*; do \
	  t=$(LANE_DIR)/views/$$(basename $$f); \
	  if cmp -s $$f $$t; then echo "view unchanged: $$t"; else cp $$f $$t; echo "view written: $$t"; fi; \
	done
	@rm -rf $(LANE_DIR)/views.new

ifneq ($(LEVEL),acq_lane)
$(LANE_DIR)/$(LANE_VIEW_STAGE).odb $(LANE_DIR)/final.gds: FORCE
	$(MAKE) -f flow/flow.mk $(if $(filter final,$(LANE_VIEW_STAGE)),gds,place) LEVEL=acq_lane
endif

# ----------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------

# Both levels' sign-off feed points come from the top's power grid and
# are committed as signoff/*.sources.toml.
sources: $(BUILD_DIR)/dunker_acq/3_pdn.odb flow/bumps.tcl
	env LEVEL=dunker_acq $(OPENROAD) -no_init -exit flow/sources.tcl

# The committed feed points must be those of the top's current grid, which
# moves with the lane's outline: they are written again beside the build
# and compared with the committed files (scripts/compare_sources.sh). The
# fault target moves one feed point in a copy, which must fail.
SOURCES_CHECK_DIR := $(BUILD_DIR)/checks/sources

.PHONY: sources-check sources-check-fault
sources-check: $(BUILD_DIR)/dunker_acq/3_pdn.odb
	@rm -rf $(SOURCES_CHECK_DIR)/fresh && mkdir -p $(SOURCES_CHECK_DIR)/fresh
	env LEVEL=dunker_acq SOURCES_DIR=$(SOURCES_CHECK_DIR)/fresh $(OPENROAD) -no_init -exit flow/sources.tcl
	scripts/compare_sources.sh signoff $(SOURCES_CHECK_DIR)/fresh

sources-check-fault: sources-check
	@rm -rf $(SOURCES_CHECK_DIR)/spoiled && mkdir -p $(SOURCES_CHECK_DIR)/spoiled
	cp signoff/acq_lane.sources.toml signoff/dunker_acq.sources.toml $(SOURCES_CHECK_DIR)/spoiled/
	sed -i '0,/\["M5", [0-9]/s/\["M5", \([0-9]\)/["M5", 1\1/' $(SOURCES_CHECK_DIR)/spoiled/acq_lane.sources.toml
	! cmp -s signoff/acq_lane.sources.toml $(SOURCES_CHECK_DIR)/spoiled/acq_lane.sources.toml
	! scripts/compare_sources.sh $(SOURCES_CHECK_DIR)/spoiled $(SOURCES_CHECK_DIR)/fresh
	@echo "sources-check-fault: pass, a moved feed point fails the comparison"

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check-floorplan: $(LANE_DIR)/4_place.odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# A copy of the placed lane with one macro turned to R90 must fail.
check-floorplan-fault: $(LANE_DIR)/4_place.odb
	env LEVEL=acq_lane $(OPENROAD) -no_init -exit flow/rotate_macro.tcl
	! env CHECK_DATABASE=$(LANE_DIR)/faults/rotated_macro.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(LEVEL_DIR)
