# ----------------------------------------------------------------------
# reset.mk
# Four-state reset check of the top level
# ----------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow

RESET_BUILD       ?= build/reset
RESET_BENCH       := tests/reset/reset_check_tb.sv
RESET_MODELS      := $(wildcard tb/models/*.v)
RESET_TOP_SYNTH   ?= build/dunker_acq/synth.v
RESET_KIT_DIR     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_KIT_MODELS  := $(wildcard $(RESET_KIT_DIR)/asap7sc7p5t_*_RVT_*.v)
RESET_RUN_LIMIT   := 1800

# Compile and run one variant: $(1) run folder, $(2) source files
define reset_check_run
	@mkdir -p $(1)
	timeout 600 iverilog -g2012 -s reset_check_tb -o $(1)/sim.vvp $(RESET_BENCH) $(2) \
	  > $(1)/compile.log 2>&1 || { grep -v "constant selects" $(1)/compile.log | tail -n 20; exit 1; }
	@start=$$(date +%s); \
	timeout $(RESET_RUN_LIMIT) vvp -n $(1)/sim.vvp > $(1)/sim.log 2>&1; \
	echo "reset check: simulation status $$?, $$(( $$(date +%s) - start )) s"
endef

.PHONY: reset-check reset-check-fault reset-check-synth

reset-check:
	$(call reset_check_run,$(RESET_BUILD)/rtl,$$(python3 tests/reset/rtl_files.py) $(RESET_MODELS))
	python3 tests/reset/check_log.py $(RESET_BUILD)/rtl/sim.log

# done_flag without its reset must leave done_irq unknown and fail.
reset-check-fault:
	python3 tests/reset/plant_fault.py rtl/top/register_file.sv $(RESET_BUILD)/fault/register_file.sv
	$(call reset_check_run,$(RESET_BUILD)/fault,$$(python3 tests/reset/rtl_files.py \
	  --replace rtl/top/register_file.sv=$(RESET_BUILD)/fault/register_file.sv) $(RESET_MODELS))
	@status=0; python3 tests/reset/check_log.py $(RESET_BUILD)/fault/sim.log || status=$$?; \
	if [ $$status -eq 1 ] && grep -q "FAIL reset_check: done_irq is" $(RESET_BUILD)/fault/sim.log; \
	then echo "reset-check-fault: done_irq is caught unknown, as it must be"; \
	else echo "reset-check-fault: MISSED, check status $$status"; exit 1; fi

# The synthesized top with the lane RTL, over the kit's cell models
reset-check-synth:
	@test -n "$(RESET_KIT_MODELS)" || { echo "reset check: no kit models in $(RESET_KIT_DIR)"; exit 1; }
	@test -f $(RESET_TOP_SYNTH) || { echo "reset check: no netlist $(RESET_TOP_SYNTH)"; exit 1; }
	@mkdir -p $(RESET_BUILD)/synth
	python3 scripts/scan_shift/cell_wrappers.py $(RESET_KIT_DIR) $(RESET_BUILD)/synth/cells.v --skip ICGx1_ASAP7_75t_L
	$(call reset_check_run,$(RESET_BUILD)/synth,$(RESET_TOP_SYNTH) \
	  $$(python3 tests/reset/rtl_files.py --without 'rtl/top/*') \
	  $(RESET_BUILD)/synth/cells.v $(RESET_MODELS) $(RESET_KIT_MODELS))
	python3 tests/reset/check_log.py $(RESET_BUILD)/synth/sim.log
