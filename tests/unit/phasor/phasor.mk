# ----------------------------------------------------------------------
# phasor.mk
# Unit test of the phasor lookup modules
# ----------------------------------------------------------------------

PHASOR_BUILD     ?= build/unit/phasor
PHASOR_BENCH     := $(PHASOR_BUILD)/obj/phasor_tb
PHASOR_SEED      ?= 1

PHASOR_RTL       := rtl/lane/phasor_address.sv \
                    rtl/lane/phasor_rotate.sv

PHASOR_BENCH_SRC := tests/unit/phasor/phasor_tb.sv

.PHONY: unit-phasor

unit-phasor: $(PHASOR_BENCH)
	$(PHASOR_BENCH) +seed=$(PHASOR_SEED)

# Two build jobs, the machine's share for one engineer
$(PHASOR_BENCH): $(PHASOR_RTL) $(PHASOR_BENCH_SRC)
	mkdir -p $(PHASOR_BUILD)/obj
	verilator --binary --timing --assert -j 2 -Wno-fatal --top-module phasor_tb \
	  --Mdir $(PHASOR_BUILD)/obj -o phasor_tb $(PHASOR_BENCH_SRC) $(PHASOR_RTL)
