# faulty-SRAM simulation of the top, started by scripts/faulty_sram.sh

include tools/tools.mk

BUILD ?= build
RTL_DIR ?= rtl
FAULTY_SRAM_DIR ?= $(BUILD)/faulty_sram
FAULTY_SRAM_CASES ?= $(FAULTY_SRAM_DIR)/cases.txt
FAULTY_SRAM_LOG := $(FAULTY_SRAM_DIR)/sim.log

# the faulty model stands in for the kit's SRAM model, which is therefore not read
FAULTY_SRAM_SOURCES := tb/faulty_sram.sv tb/mvdr_tb_ahb.sv tb/faulty_sram_tb.sv $(wildcard $(RTL_DIR)/*.sv) \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: faulty_sram
faulty_sram:
	@mkdir -p $(FAULTY_SRAM_DIR)
	@$(SIMULATE) --top faulty_sram_tb -I $(RTL_DIR) -DFUNCTIONAL -nospecify --threads $(THREADS) --seed 1 \
		$(FAULTY_SRAM_SOURCES) +cases=$(FAULTY_SRAM_CASES) > $(FAULTY_SRAM_LOG) 2>&1; status=$$?; \
		grep -E "^case|FAULTY SRAM|rror" $(FAULTY_SRAM_LOG) | head -40; \
		if [ $$status -ne 0 ] || ! grep -q "FAULTY SRAM PASS" $(FAULTY_SRAM_LOG); then \
			echo "faulty SRAM test failed, see $(FAULTY_SRAM_LOG)"; exit 1; fi
