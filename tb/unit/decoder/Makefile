ROOT  := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/decoder
RAM   := $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v

RTL := $(ROOT)/rtl/lzd_range_decoder.v \
       $(ROOT)/rtl/lzd_prob_store.v \
       $(ROOT)/rtl/lzd_sequencer.v \
       $(ROOT)/rtl/lzd_sram_256x128.v

ENGINE_RTL := $(RTL) \
       $(ROOT)/rtl/lzd_copier.v \
       $(ROOT)/rtl/lzd_window.v \
       $(ROOT)/rtl/lzd_engine.v

BENCH := copier_model.sv tb_decoder.sv

.PHONY: run run_engine vectors build build_engine clean

run: build vectors
	cd $(BUILD) && ./obj/Vtb_decoder +cases=$(BUILD)/vectors/cases.txt $(ARGS)

run_engine: build_engine vectors
	cd $(BUILD) && ./obj_engine/Vtb_engine +cases=$(BUILD)/vectors/cases.txt $(ARGS)

vectors: $(BUILD)/vectors/cases.txt

$(BUILD)/vectors/cases.txt: make_vectors.py
	python3 make_vectors.py --out $(BUILD)/vectors

# The kit model ORs each write into the old word, so the bench uses a copy that overwrites.
$(BUILD)/fakeram_256x128.v: $(RAM)
	mkdir -p $(BUILD)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

build: $(BUILD)/obj/Vtb_decoder

$(BUILD)/obj/Vtb_decoder: $(RTL) $(BENCH) $(BUILD)/fakeram_256x128.v
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_decoder -Mdir $(BUILD)/obj \
	  $(RTL) $(BUILD)/fakeram_256x128.v $(BENCH)

build_engine: $(BUILD)/obj_engine/Vtb_engine

$(BUILD)/obj_engine/Vtb_engine: $(ENGINE_RTL) tb_engine.sv $(BUILD)/fakeram_256x128.v
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_engine -Mdir $(BUILD)/obj_engine \
	  $(ENGINE_RTL) $(BUILD)/fakeram_256x128.v tb_engine.sv

clean:
	rm -rf $(BUILD)
