# =============================================================================
# Makefile
# Unit test of the transform engine
# =============================================================================

ROOT    := ../../..
RTL     := $(ROOT)/rtl
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD   := $(ROOT)/build/unit/xform

DESIGN  := $(RTL)/css_sram_256x32.sv \
           $(RTL)/css_clock_gate.sv \
           $(RTL)/css_twiddle_rom.sv \
           $(RTL)/css_xform_butterfly.sv \
           $(RTL)/css_xform_merge.sv \
           $(RTL)/css_xform.sv
MODELS  := $(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
           $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           sg13g2_slgcp_1.sv
VECTORS := xform_in.hex xform_out.hex
SIM     := $(BUILD)/Vtb_xform

.PHONY: test lint clean

# The bench must pass, and must fail on a wrong expected bin, on a word
# the loader did not ask for and on a request that falls with its grant
test: $(SIM) $(VECTORS)
	$(SIM)
	! $(SIM) +corrupt > $(BUILD)/corrupt.log 2>&1
	grep -q "FAIL: frame 3" $(BUILD)/corrupt.log
	! $(SIM) +extra_word > $(BUILD)/extra_word.log 2>&1
	grep -q "capture word with no load in progress" $(BUILD)/extra_word.log
	! $(SIM) +drop_request > $(BUILD)/drop_request.log 2>&1
	grep -q "whose request fell" $(BUILD)/drop_request.log
	@echo "xform: negative runs failed as expected"

$(SIM): $(DESIGN) $(MODELS) tb_xform.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 --build-jobs 4 \
	  --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_xform --Mdir $(BUILD) -o Vtb_xform \
	  $(MODELS) $(DESIGN) tb_xform.sv

$(VECTORS) &: gen_vectors.py
	python3 gen_vectors.py

lint:
	verilator --lint-only -Wall +define+FUNCTIONAL --top-module css_xform \
	  lint.vlt $(DESIGN) $(MODELS)

clean:
	rm -rf $(BUILD)
