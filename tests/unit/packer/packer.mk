# ----------------------------------------------------------------------
# packer.mk
# Unit test of the sample packer handshake
# ----------------------------------------------------------------------

PACKER_BUILD     ?= build/unit/packer
PACKER_BENCH     := $(PACKER_BUILD)/obj/packer_tb
PACKER_SEED      ?= 1

PACKER_RTL       := rtl/common/sync_bit.sv \
                    rtl/common/clock_gate.sv \
                    rtl/top/sample_packer.sv

PACKER_BENCH_SRC := tests/unit/packer/packer_tb.sv \
                    tb/models/ICGx1_ASAP7_75t_L.v

.PHONY: unit-packer

# The run must pass, and must fail once the bench's record of one sample
# is spoiled.
unit-packer: $(PACKER_BENCH)
	$(PACKER_BENCH) +seed=$(PACKER_SEED) +verilator+rand+reset+2 +verilator+seed+$(PACKER_SEED)
	@if $(PACKER_BENCH) +seed=$(PACKER_SEED) +spoil_sample > $(PACKER_BUILD)/spoiled.log 2>&1; \
	then echo "packer: MISSED a spoiled sample"; exit 1; fi; \
	if grep -q "FAIL packer" $(PACKER_BUILD)/spoiled.log; \
	then echo "packer: fails on a spoiled sample"; \
	else echo "packer: no verdict on a spoiled sample, see $(PACKER_BUILD)/spoiled.log"; exit 1; fi

# Flops start from random values, since the word and both synchronizers
# have no reset. Two build jobs on the shared machine.
$(PACKER_BENCH): $(PACKER_RTL) $(PACKER_BENCH_SRC)
	mkdir -p $(PACKER_BUILD)/obj
	verilator --binary --timing --assert -j 2 -Wno-fatal --timescale 1ps/100fs \
	  --x-assign unique --x-initial unique --top-module packer_tb \
	  --Mdir $(PACKER_BUILD)/obj -o packer_tb $(PACKER_BENCH_SRC) $(PACKER_RTL)
