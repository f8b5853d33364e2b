# ----------------------------------------------------------------------
# checks.mk
# Flat timing, clock, share, IR, banned-cell and kit checks
# ----------------------------------------------------------------------

CHECKS_DIR     ?= build/checks
CHECKS_THREADS ?= 3
CHECKS_INPUTS  ?= placed
CHECKS_PYTHON  ?= python3
CHECKS_RUN      = $(CHECKS_PYTHON) scripts/checks/checks.py
CHECKS_PLATFORM = $(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

# placed:  netlists and placement-estimated SPEF written from 4_place.odb
# final:   the flow's final.v, final.spef and final.odb
# signoff: the netlists and parasitics of each level's signoff run
# Only the placed set is made here. The others are read as they stand,
# and a missing file stops the check that needs it.
ifeq ($(CHECKS_INPUTS),placed)
CHECK_LANE_ODB         ?= build/acq_lane/4_place.odb
CHECK_TOP_ODB          ?= build/dunker_acq/4_place.odb
CHECK_LANE_NETLIST     ?= $(CHECKS_DIR)/placed/acq_lane.v
CHECK_TOP_NETLIST      ?= $(CHECKS_DIR)/placed/dunker_acq.v
CHECK_LANE_SPEF_slow   ?= $(CHECKS_DIR)/placed/acq_lane.spef
CHECK_TOP_SPEF_slow    ?= $(CHECKS_DIR)/placed/dunker_acq.spef
CHECK_CLOCK_TREE_BUILT ?= 0
FLAT_INPUTS            := $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_LANE_SPEF_slow) $(CHECK_TOP_SPEF_slow)
else ifeq ($(CHECKS_INPUTS),final)
CHECK_LANE_ODB         ?= build/acq_lane/final.odb
CHECK_TOP_ODB          ?= build/dunker_acq/final.odb
CHECK_LANE_NETLIST     ?= build/acq_lane/final.v
CHECK_TOP_NETLIST      ?= build/dunker_acq/final.v
CHECK_LANE_SPEF_slow   ?= build/acq_lane/final.spef
CHECK_TOP_SPEF_slow    ?= build/dunker_acq/final.spef
CHECK_CLOCK_TREE_BUILT ?= 1
else ifeq ($(CHECKS_INPUTS),signoff)
CHECK_LANE_ODB         ?= build/acq_lane/final.odb
CHECK_TOP_ODB          ?= build/dunker_acq/final.odb
CHECK_LANE_NETLIST     ?= build/signoff/acq_lane/layout/final.v
CHECK_TOP_NETLIST      ?= build/signoff/dunker_acq/layout/final.v
CHECK_LANE_SPEF_slow   ?= build/signoff/acq_lane/parasitics/SS.spef
CHECK_TOP_SPEF_slow    ?= build/signoff/dunker_acq/parasitics/SS.spef
CHECK_LANE_SPEF_fast   ?= build/signoff/acq_lane/parasitics/FF.spef
CHECK_TOP_SPEF_fast    ?= build/signoff/dunker_acq/parasitics/FF.spef
CHECK_CLOCK_TREE_BUILT ?= 1
else
$(error CHECKS_INPUTS must be placed, final or signoff)
endif

# ASAP7 has one set of extraction rules, so the fast corner reads the
# slow corner's parasitics unless a run gives its own.
CHECK_LANE_SPEF_fast ?= $(CHECK_LANE_SPEF_slow)
CHECK_TOP_SPEF_fast  ?= $(CHECK_TOP_SPEF_slow)

CHECK_SDC_func       ?= constraints/dunker_acq.func.sdc
CHECK_SDC_shift      ?= constraints/dunker_acq.shift.sdc
CHECK_SDC_acq_lane   ?= constraints/acq_lane.func.sdc
CHECK_SDC_dunker_acq ?= constraints/dunker_acq.func.sdc
CHECK_LANE_LIB_slow  ?= build/acq_lane/views/acq_lane_slow.lib
CHECK_LANE_LIB_fast  ?= build/acq_lane/views/acq_lane_fast.lib
CHECK_LANE_REPORT    ?= build/signoff/acq_lane/report.json
CHECK_TOP_REPORT     ?= build/signoff/dunker_acq/report.json
CHECK_CAP_SCALE      ?= 1.10
CHECK_LIBERTY_DIR    ?= $(CHECKS_DIR)/liberty
CHECK_RAISED_RULES   ?= $(CHECKS_DIR)/rules/raised_$(CHECK_CAP_SCALE).rules

export CHECK_LANE_NETLIST CHECK_TOP_NETLIST CHECK_LANE_SPEF_slow CHECK_LANE_SPEF_fast \
       CHECK_TOP_SPEF_slow CHECK_TOP_SPEF_fast CHECK_CLOCK_TREE_BUILT CHECK_SDC_func \
       CHECK_SDC_shift CHECK_SDC_acq_lane CHECK_SDC_dunker_acq CHECK_LANE_LIB_slow \
       CHECK_LANE_LIB_fast CHECK_CAP_SCALE CHECK_LIBERTY_DIR CHECK_RAISED_RULES

.PHONY: checks check-flat-timing check-clocks check-shares check-ir check-ir-cells \
        check-cap-whatif check-banned checks-faults check-flat-timing-fault check-clocks-fault \
        check-shares-fault check-ir-fault check-ir-cells-fault check-cap-whatif-fault \
        check-banned-fault

checks: check-flat-timing check-clocks check-shares check-ir check-ir-cells check-cap-whatif \
        check-banned

# ----------------------------------------------------------------------
# Run-time copies of kit files
# ----------------------------------------------------------------------

# Clock-gate arcs without their 'when', so that OpenSTA passes the edge
# through a gate whose enable is held at 1 (see flat_session.tcl)
CHECK_SEQ_LIBS := $(foreach vt,LVT SLVT,$(foreach corner,SS FF,$(CHECK_LIBERTY_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(CHECK_LIBERTY_DIR)/%.lib: $(CHECKS_PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/^ *when : "(ENA) + (!ENA \* SE)";$$/d' $< > $@.tmp
	test $$(( $$(wc -l < $<) - $$(wc -l < $@.tmp) )) -gt 0
	mv $@.tmp $@

$(CHECKS_DIR)/rules/raised_%.rules: $(CHECKS_PLATFORM)/rcx_patterns.rules scripts/checks/scale_rules.py
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) scripts/checks/scale_rules.py $< $@ --layers 2,3,4,5 --factor $*

# Placed netlists and SPEF, until routed ones exist. Databases are named
# by their absolute paths wherever they are prerequisites, so that make
# never matches them to the flow's rules and starts a stage.
$(CHECKS_DIR)/placed/%.v $(CHECKS_DIR)/placed/%.spef &: $(abspath $(BUILD_DIR))/%/4_place.odb scripts/checks/export_placed.tcl
	env LEVEL=$* CHECK_THREADS=1 CHECK_ODB=$< CHECK_NETLIST=$(CHECKS_DIR)/placed/$*.v \
	  CHECK_SPEF=$(CHECKS_DIR)/placed/$*.spef \
	  timeout 1800 $(OPENROAD) -no_init -exit scripts/checks/export_placed.tcl > $(CHECKS_DIR)/export_$*.log 2>&1

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

check-flat-timing: $(FLAT_INPUTS) $(CHECK_SEQ_LIBS)
	$(CHECKS_RUN) flat-timing --out $(CHECKS_DIR)/flat_timing --threads $(CHECKS_THREADS)

check-clocks: $(FLAT_INPUTS) $(CHECK_SEQ_LIBS)
	$(CHECKS_RUN) clocks --out $(CHECKS_DIR)/clocks --threads $(CHECKS_THREADS)

check-shares:
	$(CHECKS_RUN) shares --out $(CHECKS_DIR)/shares --threads $(CHECKS_THREADS) \
	  --lane-odb $(CHECK_LANE_ODB) --top-odb $(CHECK_TOP_ODB)

check-ir:
	$(CHECKS_RUN) ir --lane-report $(CHECK_LANE_REPORT) --top-report $(CHECK_TOP_REPORT)

# Stands in for the top's share while the sign-off analysis draws each
# lane's current at one node: the top's own cells in the same run.
CHECK_TOP_IR_DIR ?= $(dir $(CHECK_TOP_REPORT))ir
CHECK_BLOCKS     ?= u_lane0,u_lane1,u_lane2,u_lane3

check-ir-cells:
	$(CHECKS_RUN) ir-cells --lane-report $(CHECK_LANE_REPORT) --ir-dir $(CHECK_TOP_IR_DIR) \
	  --blocks $(CHECK_BLOCKS)

# The same analysis in a session of the project's own, with each lane's
# current drawn along its straps next to the top's landings
check-cap-whatif: $(CHECK_SEQ_LIBS) $(CHECK_RAISED_RULES)
	$(CHECKS_RUN) cap-whatif --out $(CHECKS_DIR)/cap_whatif --threads $(CHECKS_THREADS) \
	  --lane-odb $(CHECK_LANE_ODB) --top-odb $(CHECK_TOP_ODB)

# Only the placed netlists are made here. The others are read as they
# stand.
check-banned: $(filter %.v,$(FLAT_INPUTS))
	$(CHECKS_RUN) banned --lane-netlist $(CHECK_LANE_NETLIST) --top-netlist $(CHECK_TOP_NETLIST)

# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

# Each target plants one fault in a copy of an input and passes only if
# its check then fails on the line named. Where the fault is not a
# missing input, that line carries a measured figure, so a check that
# cannot run does not count as caught.
FAULT_DIR := $(CHECKS_DIR)/faults

define expect_failure
	@mkdir -p $(FAULT_DIR)
	$(1) > $(FAULT_DIR)/$(2).log 2>&1; status=$$?; cat $(FAULT_DIR)/$(2).log; \
	if [ $$status -eq 0 ]; then echo "FAULT $(2) missed: the check passed"; exit 1; fi; \
	if ! grep -Eq '$(3)' $(FAULT_DIR)/$(2).log; then echo "FAULT $(2) missed: no line matches '$(3)'"; exit 1; fi; \
	echo "FAULT $(2) caught"
endef

checks-faults: check-flat-timing-fault check-clocks-fault check-shares-fault check-ir-fault check-ir-cells-fault \
               check-cap-whatif-fault check-banned-fault

# The lane's cmd_valid input net at 2,000 times its capacitance, in every
# lane: the slack must fall below -200 ps.
$(FAULT_DIR)/acq_lane_heavy_input.spef: $(CHECK_LANE_SPEF_slow) scripts/checks/plant_spef.py tests/checks/checks.mk
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) scripts/checks/plant_spef.py $< $@ --net cmd_valid --factor 2000

check-flat-timing-fault: $(FLAT_INPUTS) $(CHECK_SEQ_LIBS) $(FAULT_DIR)/acq_lane_heavy_input.spef
	$(call expect_failure,env CHECK_LANE_SPEF_slow=$(FAULT_DIR)/acq_lane_heavy_input.spef \
	  CHECK_LANE_SPEF_fast=$(FAULT_DIR)/acq_lane_heavy_input.spef \
	  $(CHECKS_RUN) flat-timing --out $(FAULT_DIR)/flat_timing --threads $(CHECKS_THREADS),flat-timing,^CHECK flat-timing FAIL worst_slack=-([2-9][0-9][0-9]|[0-9][0-9][0-9][0-9]+)\.)

# The lane's clock port net at 200 times its capacitance: the insertion
# inside every lane must exceed its budget.
$(FAULT_DIR)/acq_lane_heavy_clock.spef: $(CHECK_LANE_SPEF_slow) scripts/checks/plant_spef.py tests/checks/checks.mk
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) scripts/checks/plant_spef.py $< $@ --net core_clk --factor 200

check-clocks-fault: $(FLAT_INPUTS) $(CHECK_SEQ_LIBS) $(FAULT_DIR)/acq_lane_heavy_clock.spef
	$(call expect_failure,env CHECK_LANE_SPEF_slow=$(FAULT_DIR)/acq_lane_heavy_clock.spef \
	  CHECK_LANE_SPEF_fast=$(FAULT_DIR)/acq_lane_heavy_clock.spef \
	  $(CHECKS_RUN) clocks --out $(FAULT_DIR)/clocks --threads $(CHECKS_THREADS),clocks,^CHECK clocks FAIL slow:insertion=)

# A lane database with half its cells swapped to SLVT
$(FAULT_DIR)/acq_lane_slvt.odb: $(abspath $(CHECK_LANE_ODB)) scripts/checks/plant_slvt.tcl tests/checks/checks.mk
	env CHECK_ODB=$< CHECK_FAULT_ODB=$@ CHECK_SLVT_PCT=50 \
	  timeout 900 $(OPENROAD) -no_init -exit scripts/checks/plant_slvt.tcl

check-shares-fault: $(FAULT_DIR)/acq_lane_slvt.odb
	$(call expect_failure,$(CHECKS_RUN) shares --out $(FAULT_DIR)/shares --threads $(CHECKS_THREADS) \
	  --lane-odb $< --top-odb $(CHECK_TOP_ODB),shares,^CHECK shares FAIL acq_lane_slvt=(3[5-9]|[4-9][0-9])\.)

# Handmade reports: within the budget, over it, and one without the
# figure. The first must pass, the others fail.
IR_CASES := $(FAULT_DIR)/ir
ir_report = printf '{"top": "%s", "verdict": "FAIL", "figures": {%s}}\n' $(1) '$(2)' > $(IR_CASES)/$(3).json

check-ir-fault:
	@mkdir -p $(IR_CASES)
	$(call ir_report,acq_lane,"ir_drop_pct": 0.8,lane_within)
	$(call ir_report,dunker_acq,"ir_drop_pct": 1.6,top_within)
	$(call ir_report,acq_lane,"ir_drop_pct": 0.95,lane_over)
	$(call ir_report,dunker_acq,"ir_drop_mv": 12.0,top_missing)
	$(CHECKS_RUN) ir --lane-report $(IR_CASES)/lane_within.json --top-report $(IR_CASES)/top_within.json
	$(call expect_failure,$(CHECKS_RUN) ir --lane-report $(IR_CASES)/lane_over.json \
	  --top-report $(IR_CASES)/top_within.json,ir-over,^CHECK ir FAIL sum=2.550)
	$(call expect_failure,$(CHECKS_RUN) ir --lane-report $(IR_CASES)/lane_within.json \
	  --top-report $(IR_CASES)/top_missing.json,ir-missing,^CHECK ir FAIL no-figure)
	$(call expect_failure,$(CHECKS_RUN) ir --lane-report $(IR_CASES)/absent.json \
	  --top-report $(IR_CASES)/top_within.json,ir-absent,^CHECK ir FAIL no-figure)

# Handmade node voltages: a top within its share must pass; one cell
# 14 mV down (2.0%), a folder without the files, and a block name that
# matches no node must fail.
IR_CELL_CASES := $(FAULT_DIR)/ir_cells
ir_nodes = mkdir -p $(IR_CELL_CASES)/$(1) && for n in VDD VSS; do \
  printf 'Instance,Terminal,Layer,X location,Y location,Voltage\nu_lane0,%s,M5,74.4,103.6,%s\n_1_,%s,M1,10.0,10.0,%s\n_2_,%s,M1,20.0,20.0,%s\n' \
    $$n $$( [ $$n = VDD ] && echo 0.66 || echo 0.04 ) $$n $$( [ $$n = VDD ] && echo 0.695 || echo 0.005 ) \
    $$n $$( [ $$n = VDD ] && echo $(2) || echo $(3) ) > $(IR_CELL_CASES)/$(1)/$$n.voltage.csv; done

check-ir-cells-fault:
	@mkdir -p $(IR_CASES) $(IR_CELL_CASES)
	$(call ir_report,acq_lane,"ir_drop_pct": 0.7,lane_cells)
	$(call ir_nodes,within,0.690,0.010)
	$(call ir_nodes,over,0.686,0.010)
	$(CHECKS_RUN) ir-cells --lane-report $(IR_CASES)/lane_cells.json --ir-dir $(IR_CELL_CASES)/within --blocks u_lane0
	$(call expect_failure,$(CHECKS_RUN) ir-cells --lane-report $(IR_CASES)/lane_cells.json \
	  --ir-dir $(IR_CELL_CASES)/over --blocks u_lane0,ir-cells-over,^CHECK ir-cells FAIL top=2.000)
	$(call expect_failure,$(CHECKS_RUN) ir-cells --lane-report $(IR_CASES)/lane_cells.json \
	  --ir-dir $(IR_CELL_CASES)/absent --blocks u_lane0,ir-cells-absent,^CHECK ir-cells FAIL no-figure)
	$(call expect_failure,$(CHECKS_RUN) ir-cells --lane-report $(IR_CASES)/lane_cells.json \
	  --ir-dir $(IR_CELL_CASES)/within --blocks u_lane9,ir-cells-no-block,^CHECK ir-cells FAIL no-figure)

# The M2 to M5 capacitance tripled in place of the 10% rise
check-cap-whatif-fault: $(CHECK_SEQ_LIBS) $(CHECKS_DIR)/rules/raised_3.0.rules
	$(call expect_failure,env CHECK_CAP_SCALE=3.0 CHECK_RAISED_RULES=$(CHECKS_DIR)/rules/raised_3.0.rules \
	  $(CHECKS_RUN) cap-whatif --out $(FAULT_DIR)/cap_whatif --threads $(CHECKS_THREADS) \
	  --lane-odb $(CHECK_LANE_ODB) --top-odb $(CHECK_TOP_ODB),cap-whatif,^CHECK cap-whatif FAIL repaired_setup=)

# Copies of both netlists with every banned instance swapped to its twin
# must pass. The lane's copy with one instance planted back, a missing
# netlist and a truncated one must fail.
BANNED_CASES := $(FAULT_DIR)/banned
comma        := ,
BANNED_TOOLS := scripts/checks/plant_banned.py scripts/kit_update/kit_update.py tests/checks/checks.mk

$(BANNED_CASES)/acq_lane_clear.v: $(abspath $(CHECK_LANE_NETLIST)) $(BANNED_TOOLS)
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) scripts/checks/plant_banned.py $< $@

$(BANNED_CASES)/dunker_acq_clear.v: $(abspath $(CHECK_TOP_NETLIST)) $(BANNED_TOOLS)
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) scripts/checks/plant_banned.py $< $@

$(BANNED_CASES)/acq_lane_planted.v: $(abspath $(CHECK_LANE_NETLIST)) $(BANNED_TOOLS)
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) scripts/checks/plant_banned.py $< $@ --plant 1

$(BANNED_CASES)/acq_lane_truncated.v: $(BANNED_CASES)/acq_lane_clear.v
	head -n 2000 $< > $@

check-banned-fault: $(foreach case,acq_lane_clear dunker_acq_clear acq_lane_planted acq_lane_truncated,$(BANNED_CASES)/$(case).v)
	$(CHECKS_RUN) banned --lane-netlist $(BANNED_CASES)/acq_lane_clear.v --top-netlist $(BANNED_CASES)/dunker_acq_clear.v
	$(call expect_failure,$(CHECKS_RUN) banned --lane-netlist $(BANNED_CASES)/acq_lane_planted.v \
	  --top-netlist $(BANNED_CASES)/dunker_acq_clear.v,banned-planted,^CHECK banned FAIL acq_lane=1$(comma)dunker_acq=0 =0)
	$(call expect_failure,$(CHECKS_RUN) banned --lane-netlist $(BANNED_CASES)/absent.v \
	  --top-netlist $(BANNED_CASES)/dunker_acq_clear.v,banned-missing,^CHECK banned FAIL no-figure)
	$(call expect_failure,$(CHECKS_RUN) banned --lane-netlist $(BANNED_CASES)/acq_lane_truncated.v \
	  --top-netlist $(BANNED_CASES)/dunker_acq_clear.v,banned-truncated,^CHECK banned FAIL no-figure)
