ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/tb_top
SEED ?= 1
RTL := $(wildcard $(ROOT)/rtl/*.v)
KIT := $(FLOW_HOME)/platforms/asap7/verilog

.PHONY: run clean

run: $(BUILD)/sim $(BUILD)/cases.txt
	$(BUILD)/sim +cases=$(BUILD)/cases.txt +verilator+seed+$(SEED) | tee $(BUILD)/sim.log
	grep -q '^PASS' $(BUILD)/sim.log

$(BUILD)/cases.txt: make_cases.py
	mkdir -p $(BUILD)
	python3 make_cases.py $@ --seed $(SEED)

# The kit's SRAM model ORs each write into the old word, so a corrected copy is simulated.
$(BUILD)/fakeram_256x128.v: $(KIT)/fakeram_256x128.v
	mkdir -p $(BUILD)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# Behavioural latch-based clock gate in place of the kit's timing model.
$(BUILD)/icg_model.v:
	mkdir -p $(BUILD)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);' \
	  '  reg enable_latch;' \
	  '  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(BUILD)/sim: tb_lzd_top.sv $(RTL) $(BUILD)/fakeram_256x128.v $(BUILD)/icg_model.v
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_lzd_top -Mdir $(BUILD)/obj -o sim \
	  tb_lzd_top.sv $(RTL) $(BUILD)/fakeram_256x128.v $(BUILD)/icg_model.v
	cp $(BUILD)/obj/sim $@

clean:
	rm -rf $(BUILD)
