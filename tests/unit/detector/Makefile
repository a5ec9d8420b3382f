# =============================================================================
# Makefile
# Unit test of the detector
# =============================================================================

ROOT    := ../../..
RTL     := $(ROOT)/rtl
SRAM    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD   := $(ROOT)/build/unit/detector

DESIGN  := $(RTL)/css_sram_512x64.sv \
           $(RTL)/css_clock_gate.sv \
           $(RTL)/css_detector_top4.sv \
           $(RTL)/css_detector.sv
MODELS  := $(SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
           $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
           sg13g2_slgcp_1.sv
VECTORS := detector_in.hex detector_pw.hex detector_sr.hex detector_tr.hex \
           detector_config.hex
SIM     := $(BUILD)/Vtb_detector

.PHONY: test lint clean

# The bench must pass, and must fail on a wrong expected sum, on a bin one
# clock after the last and on a bin of an average three clocks after the last
test: $(SIM) $(VECTORS)
	$(SIM)
	! $(SIM) +corrupt > $(BUILD)/corrupt.log 2>&1
	grep -q "FAIL: search result 0" $(BUILD)/corrupt.log
	! $(SIM) +early > $(BUILD)/early.log 2>&1
	grep -q "out of order or too soon" $(BUILD)/early.log
	! $(SIM) +slow > $(BUILD)/slow.log 2>&1
	grep -q "average read and write in one clock" $(BUILD)/slow.log
	@echo "detector: negative runs failed as expected"

$(SIM): $(DESIGN) $(MODELS) tb_detector.sv
	mkdir -p $(BUILD)
	verilator --binary --timing --assert -j 4 --build-jobs 4 \
	  --timescale 1ns/1ps +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
	  --top-module tb_detector --Mdir $(BUILD) -o Vtb_detector \
	  $(MODELS) $(DESIGN) tb_detector.sv

$(VECTORS) &: gen_vectors.py
	python3 gen_vectors.py

lint:
	verilator --lint-only -Wall +define+FUNCTIONAL --top-module css_detector \
	  lint.vlt $(DESIGN) $(MODELS)

clean:
	rm -rf $(BUILD)
