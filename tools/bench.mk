# one run of the bench in the simulator, included by the Makefile after tools.mk
BENCH_SECONDS ?= 300
BENCH_SOURCES := tb/mvdr_tb_sram.sv tb/mvdr_tb_ahb.sv tb/mvdr_tb_bins.sv tb/mvdr_tb_march.sv tb/mvdr_tb.sv \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

# $(call bench-run,RTL_DIR,PLUSARGS,LOG), which prints the exit status of the run and never stops the recipe
define bench-run
timeout $(BENCH_SECONDS) $(SIMULATE) --top mvdr_tb -I $(1) -DFUNCTIONAL -nospecify --threads 1 --seed 1 \
	$(patsubst rtl/%,$(1)/%,$(RTL)) $(BENCH_SOURCES) $(2) > $(3) 2>&1; echo $$?
endef
