# ==============================================================================
# Makefile
# Build flow of kilmar_css
# ==============================================================================

DESIGN      := kilmar_css
SYNTH_DIR   := build/synth
RESULTS     := build/flow
REPORTS     := build/flow/reports
LOGS        := build/flow/logs
STAMPS      := build/stamps
VIEWS       := build/views
NETLIST     := $(SYNTH_DIR)/$(DESIGN).v

RTL_LIST    ?= rtl/files.f
LANES       ?= $(shell sed -n 's/.*parameter int LANES = \([0-9]\).*/\1/p' rtl/kilmar_css.sv)
SETTINGS    ?= flow/settings.tcl
SIGNOFF_CFG := signoff/$(DESIGN).toml
OPENROAD    ?= openroad

include tools/tools.mk

# A fresh clone has no build folder; the work tree may link it to a cache.
$(shell [ -d build ] || mkdir -p build)

export LANES
export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)
export VIEWS_DIR   := $(VIEWS)

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec

# ------------------------------------------------------------------------------
# Inputs by stage
# ------------------------------------------------------------------------------
RTL_FILES   = $(shell sed -e 's|//.*||' -e 's|\#.*||' -e '/^\s*+/d' $(RTL_LIST) 2>/dev/null)
SDC_FILES   := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(TOOL_FILES)

VIEW_LIBS   := $(VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
               $(VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
               $(VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib

UNGATED     := $(sort $(wildcard flow/clock_gating*.txt))

SYNTH_IN    = $(RTL_LIST) $(RTL_FILES) $(SDC_FILES) $(FLOW_COMMON) $(VIEW_LIBS) $(UNGATED)
FLOOR_IN    = $(NETLIST) $(FLOW_COMMON) $(SDC_FILES) flow/floorplan.tcl \
              flow/macros.tcl flow/pins.tcl flow/tracks.tcl
SCAN_IN     = $(RESULTS)/2_1_floorplan.odb $(FLOW_COMMON) flow/scan_swap.tcl
GRID_IN     = $(RESULTS)/2_2_scan.odb $(FLOW_COMMON) flow/grid.tcl
PLACE_IN    = $(RESULTS)/2_3_grid.odb $(FLOW_COMMON) $(SDC_FILES) flow/place.tcl \
              flow/scan_stitch.tcl flow/interface.tcl flow/trees.tcl flow/spares.tcl flow/spare_pools.tcl
ROUTE_IN    = $(RESULTS)/4_balance.odb $(FLOW_COMMON) $(SDC_FILES) flow/route.tcl flow/channels.tcl
ECO_IN      = $(RESULTS)/5_route.odb $(FLOW_COMMON) $(SDC_FILES) flow/eco.tcl
CTS_IN      = $(RESULTS)/3_place.odb $(FLOW_COMMON) $(SDC_FILES) flow/cts.tcl flow/trunk.tcl \
              flow/macros.tcl flow/interface.tcl
BALANCE_IN  = $(RESULTS)/4_cts.odb $(FLOW_COMMON) $(SDC_FILES) flow/balance.tcl flow/trunk.tcl \
              flow/interface.tcl flow/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------
# A stamp holds the hash of its stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on new content, not on new dates.
define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth.sha: $(SYNTH_IN) FORCE
	$(call stamp,LANES=$(LANES))

$(STAMPS)/floorplan.sha: $(FLOOR_IN) FORCE
	$(call stamp,LANES=$(LANES))

$(STAMPS)/scan.sha: $(SCAN_IN) FORCE
	$(call stamp)

$(STAMPS)/grid.sha: $(GRID_IN) FORCE
	$(call stamp)

$(STAMPS)/place.sha: $(PLACE_IN) FORCE
	$(call stamp)

$(STAMPS)/cts.sha: $(CTS_IN) FORCE
	$(call stamp)

$(STAMPS)/balance.sha: $(BALANCE_IN) FORCE
	$(call stamp)

# Routing reads only whether signoff/pending lists an overflow, so other
# rows of that file leave the stage alone.
$(STAMPS)/route.sha: $(ROUTE_IN) FORCE
	$(call stamp,overflow_listed=$(shell grep -c '^flow:route_overflow' signoff/pending 2>/dev/null))

$(STAMPS)/eco.sha: $(ECO_IN) FORCE
	$(call stamp)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
# The 512x64 Liberty of the platform states the read data's load limit in
# farads where the file's unit is pF; the flow reads copies with 0.064 pF,
# as the kit's other SRAM views give.
$(VIEWS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(VIEWS)
	sed -e 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
# A netlist that fails the clock gate check is removed, so that the stage
# runs again rather than pass on the next call.
$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	$(call run_synth,$@,$(SYNTH_DIR)/reports,$(RTL_LIST)) 2>&1 | tee $(SYNTH_DIR)/synth.log
	python3 scripts/clock_gates.py --netlist $@ --ungated $(UNGATED) \
	    --output $(SYNTH_DIR)/reports/clock_gates.rpt > /dev/null || { rm -f $@; \
	    grep -A20 '^Failures' $(SYNTH_DIR)/reports/clock_gates.rpt; exit 1; }

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.sha
	@mkdir -p $(LOGS)
	SYNTH_NETLIST=$(NETLIST) $(call run_pnr,flow/floorplan.tcl) 2>&1 | tee $(LOGS)/2_1_floorplan.log

$(RESULTS)/2_2_scan.odb: $(STAMPS)/scan.sha
	FLOORPLAN_DB=$(RESULTS)/2_1_floorplan.odb $(call run_pnr,flow/scan_swap.tcl) 2>&1 | tee $(LOGS)/2_2_scan.log

$(RESULTS)/2_3_grid.odb: $(STAMPS)/grid.sha
	SCAN_DB=$(RESULTS)/2_2_scan.odb $(call run_pnr,flow/grid.tcl) 2>&1 | tee $(LOGS)/2_3_grid.log

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	WRITE_DEF=1 GRID_DB=$(RESULTS)/2_3_grid.odb $(call run_pnr,flow/place.tcl) 2>&1 | tee $(LOGS)/3_place.log

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	PLACE_DB=$(RESULTS)/3_place.odb $(call run_pnr,flow/cts.tcl) 2>&1 | tee $(LOGS)/4_cts.log

$(RESULTS)/4_balance.odb: $(STAMPS)/balance.sha
	CTS_DB=$(RESULTS)/4_cts.odb $(call run_pnr,flow/balance.tcl) 2>&1 | tee $(LOGS)/4_balance.log

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	WRITE_DEF=1 BALANCE_DB=$(RESULTS)/4_balance.odb $(call run_pnr,flow/route.tcl) 2>&1 | tee $(LOGS)/5_route.log

# The SRAM streams hold empty placeholder cells of their bit cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
GDS_CELLS    := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
                $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
                $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
GDS_EMPTY    := RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$$

$(RESULTS)/6_eco.odb: $(STAMPS)/eco.sha
	WRITE_DEF=1 ROUTE_DB=$(RESULTS)/5_route.odb $(call run_pnr,flow/eco.tcl) 2>&1 | tee $(LOGS)/6_eco.log

$(RESULTS)/final.gds: $(RESULTS)/6_eco.odb scripts/def_to_gds.py
	python3 scripts/def_to_gds.py --def $(RESULTS)/6_eco.def --top $(DESIGN) \
	    --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
	    --lef $(GDS_LEFS) --gds $(GDS_CELLS) --allow-empty '$(GDS_EMPTY)' \
	    --out $@ 2>&1 | tee $(LOGS)/6_gds.log

.PHONY: synth floorplan scan grid place cts balance route eco gds flow
synth:     $(NETLIST)
floorplan: $(RESULTS)/2_1_floorplan.odb
scan:      $(RESULTS)/2_2_scan.odb
grid:      $(RESULTS)/2_3_grid.odb
place:     $(RESULTS)/3_place.odb
cts:       $(RESULTS)/4_cts.odb
balance:   $(RESULTS)/4_balance.odb
route:     $(RESULTS)/5_route.odb
eco:       $(RESULTS)/6_eco.odb
gds:       $(RESULTS)/final.gds
flow:      eco

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
.PHONY: clock-gates clock-gates-fails

# The same synthesis without inferred gates gives the cells before gating.
UNGATED_NETLIST := $(SYNTH_DIR)/ungated/$(DESIGN).v

$(UNGATED_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(dir $@)
	SYNTH_CLOCK_GATES=0 $(call run_synth,$@,$(dir $@)reports,$(RTL_LIST)) > $(dir $@)synth.log 2>&1

clock-gates: $(NETLIST) $(UNGATED_NETLIST)
	python3 scripts/clock_gates.py --netlist $(NETLIST) --before $(UNGATED_NETLIST) \
	    --ungated $(UNGATED) --output $(SYNTH_DIR)/reports/clock_gates.rpt

# A netlist with a gate behind another and a gate of three registers must fail.
clock-gates-fails:
	@mkdir -p $(SYNTH_DIR)
	@if python3 scripts/clock_gates.py --netlist tests/cases/clock_gates_nested.v \
	    > $(SYNTH_DIR)/clock_gates_fails.log 2>&1; then \
	    echo "clock-gates passed a netlist with a nested gate"; exit 1; \
	fi
	@grep -q "sits behind gate" $(SYNTH_DIR)/clock_gates_fails.log
	@grep -q "fewer than 8" $(SYNTH_DIR)/clock_gates_fails.log
	@echo "clock-gates-fails: PASS, the nested and the small gate were caught"

.PHONY: early check-floorplan check-floorplan-fails check-place check-route check-route-fails check-clocks \
        check-clocks-fails check-adder-stage check-adder-stage-fails picture ci signoff signoff-base \
        signoff-verdict-fails

early: place
	signoff run $(SIGNOFF_CFG) --early $(RESULTS)/3_place.def

PLACED_DEF ?= $(RESULTS)/3_place.def

check-floorplan: place
	CHECK_SETTINGS=$(SETTINGS) PLACED_DEF=$(PLACED_DEF) \
	    $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# A settings file that puts the sample port on the wrong edge must fail, one
# whose gcell grid misses the macros' west edges, one with another outline,
# and a placement whose chain 0 ends on the request synchronizer's first stage.
SCAN_END_DEF := $(RESULTS)/cases/scan_end_sync.def

check-floorplan-fails: place
	@if $(MAKE) --no-print-directory check-floorplan SETTINGS=tests/cases/pin_wrong_side.tcl \
	    > $(LOGS)/check_floorplan_fails.log 2>&1; then \
	    echo "check-floorplan passed a floorplan with a pin on the wrong side"; exit 1; \
	else \
	    grep -m1 "FAIL pin" $(LOGS)/check_floorplan_fails.log; \
	fi
	@if $(MAKE) --no-print-directory check-floorplan SETTINGS=tests/cases/gcell_off_grid.tcl \
	    > $(LOGS)/check_floorplan_gcell_fails.log 2>&1; then \
	    echo "check-floorplan passed macros off the gcell grid"; exit 1; \
	else \
	    grep -m1 "FAIL macro_column" $(LOGS)/check_floorplan_gcell_fails.log; \
	fi
	@if $(MAKE) --no-print-directory check-floorplan SETTINGS=tests/cases/outline_moved.tcl \
	    > $(LOGS)/check_floorplan_outline_fails.log 2>&1; then \
	    echo "check-floorplan passed an outline other than the frozen one"; exit 1; \
	else \
	    grep -m1 "FAIL outline" $(LOGS)/check_floorplan_outline_fails.log; \
	fi
	@mkdir -p $(dir $(SCAN_END_DEF))
	python3 tests/cases/scan_end_sync.py --def $(RESULTS)/3_place.def --chain 0 \
	    --stage u_config_cdc.u_request_sync.stage1_q --out $(SCAN_END_DEF)
	@if $(MAKE) --no-print-directory check-floorplan PLACED_DEF=$(SCAN_END_DEF) \
	    > $(LOGS)/check_floorplan_scan_end_fails.log 2>&1; then \
	    echo "check-floorplan passed a chain that ends on a synchronizer's first stage"; exit 1; \
	else \
	    grep -m1 "FAIL scan_chains.*ends on u_config_cdc.u_request_sync.stage1_q" \
	        $(LOGS)/check_floorplan_scan_end_fails.log; \
	fi

# Unconstrained ends, constraints that match nothing, and setup misses that
# signoff/pending does not list.
check-place: place
	python3 scripts/check_layout.py --design $(DESIGN) --stage place \
	    --report $(REPORTS)/place.rpt --constraints $(REPORTS)/place_constraints.rpt \
	    --congestion $(REPORTS)/place_congestion.rpt --pending signoff/pending \
	    --unmatched '$(UNMATCHED_CONSTRAINT)' \
	    --logs $(LOGS)/2_1_floorplan.log $(LOGS)/3_place.log 2>&1 | tee $(LOGS)/check_place.log

# Unrouted nets, router violations, open supplies, illegal cells or macros,
# and slack misses that signoff/pending does not list.
check-route: eco
	python3 scripts/check_layout.py --design $(DESIGN) --stage route \
	    --report $(REPORTS)/final.rpt --constraints $(REPORTS)/final_constraints.rpt \
	    --congestion $(REPORTS)/route_congestion.rpt --channels $(REPORTS)/route_channels.rpt --drc $(REPORTS)/final_drc.rpt \
	    --unread $(REPORTS)/final_unread.rpt \
	    --pending signoff/pending --unmatched '$(UNMATCHED_CONSTRAINT)' \
	    --logs $(LOGS)/4_cts.log $(LOGS)/4_balance.log $(LOGS)/5_route.log $(LOGS)/6_eco.log 2>&1 | tee $(LOGS)/check_route.log

# A route report with a setup miss, wiring faults and an open supply, and a
# channel report with overflow, must fail when no pending row lists them.
check-route-fails: eco
	@if python3 scripts/check_layout.py --design $(DESIGN) --stage route \
	    --report tests/cases/route_miss.rpt --constraints $(REPORTS)/final_constraints.rpt \
	    --congestion $(REPORTS)/route_congestion.rpt --channels tests/cases/route_channels_miss.rpt --drc $(REPORTS)/final_drc.rpt \
	    --unread $(REPORTS)/final_unread.rpt --pending /dev/null \
	    --unmatched '$(UNMATCHED_CONSTRAINT)' --logs $(LOGS)/6_eco.log \
	    > $(LOGS)/check_route_fails.log 2>&1; then \
	    echo "check-route passed a report with misses"; exit 1; \
	else \
	    grep -m1 "FAIL wns_clk_sample" $(LOGS)/check_route_fails.log; \
	    grep -m1 "FAIL global_route" $(LOGS)/check_route_fails.log; \
	fi

# Clock trees by domain and corner, with each macro's lead over its
# registers (review finding R13)
check-clocks: eco
	ROUTED_DEF=$(RESULTS)/6_eco.def CHECK_CORNER=slow \
	    $(OPENROAD) -exit -no_init scripts/check_clocks.tcl 2>&1 | tee $(LOGS)/check_clocks_slow.log
	ROUTED_DEF=$(RESULTS)/6_eco.def CHECK_CORNER=fast \
	    $(OPENROAD) -exit -no_init scripts/check_clocks.tcl 2>&1 | tee $(LOGS)/check_clocks_fast.log

# A lead window that no macro can meet must fail.
check-clocks-fails: eco
	@if ROUTED_DEF=$(RESULTS)/6_eco.def CHECK_LEAD_MIN=2.0 CHECK_LEAD_MAX=3.0 \
	    $(OPENROAD) -exit -no_init scripts/check_clocks.tcl > $(LOGS)/check_clocks_fails.log 2>&1; then \
	    echo "check-clocks passed a lead window of 2 to 3 ns"; exit 1; \
	else \
	    grep -m1 "FAIL lead" $(LOGS)/check_clocks_fails.log; \
	fi

# Setup slack of the ionogram's adder stage (review finding R9)
check-adder-stage: eco
	ROUTED_DEF=$(RESULTS)/6_eco.def \
	    $(OPENROAD) -exit -no_init scripts/check_adder_stage.tcl 2>&1 | tee $(LOGS)/check_adder_stage.log

# A required slack of 10 ns must fail.
check-adder-stage-fails: eco
	@if ROUTED_DEF=$(RESULTS)/6_eco.def CHECK_MIN_SLACK=10 \
	    $(OPENROAD) -exit -no_init scripts/check_adder_stage.tcl > $(LOGS)/check_adder_stage_fails.log 2>&1; then \
	    echo "check-adder-stage passed a required slack of 10 ns"; exit 1; \
	else \
	    grep -m1 "FAIL adder_stage" $(LOGS)/check_adder_stage_fails.log; \
	fi

picture: eco
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(RESULTS)/6_eco.def PICTURE_PNG=$(REPORTS)/6_eco.png \
	    $(OPENROAD) -exit -no_init flow/picture.tcl 2>&1 | tee $(LOGS)/picture.log
	@echo "picture: $(REPORTS)/6_eco.png"

# CI_SIGNOFF_ONLY narrows the sign-off groups for a trial of this target.
CI_SIGNOFF_ONLY ?= lock,design,bench,mutants,coverage

ci:
	signoff run $(SIGNOFF_CFG) --only $(CI_SIGNOFF_ONLY)
	$(MAKE) bench
	$(MAKE) flow
	$(MAKE) clock-gates-fails
	$(MAKE) early
	$(MAKE) check-place
	$(MAKE) check-route
	$(MAKE) check-route-fails
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-fails
	$(MAKE) equiv
	$(MAKE) equiv-fails
	$(MAKE) equiv-spares-fails
	$(MAKE) scan-shift
	$(MAKE) scan-shift-fails
	$(MAKE) xcheck
	$(MAKE) xcheck-fails
	$(MAKE) check-spares
	$(MAKE) check-spares-fails
	$(MAKE) leaky-eco
	$(MAKE) check-leaky-size
	$(MAKE) check-leaky-size-fails
	$(MAKE) check-leaky-frozen
	$(MAKE) check-leaky-frozen-fails
	$(MAKE) signoff-verdict-fails

# The whole sign-off from a clean checkout: both layouts with their GDS and
# views are built first, then the two halves run one after the other, each
# the command on its configuration and that configuration's own checks. Side
# by side the two runs ran the machine's 47 GB out of memory at their rule
# checks (run r26). Each half writes one verdict line; the target prints both
# and fails if either half failed.
SIGNOFF_CHECKS := check-route check-floorplan check-floorplan-fails check-clocks check-clocks-fails \
                  check-adder-stage check-adder-stage-fails equiv scan-shift xcheck \
                  check-eco-room check-eco-room-fails hold-cells check-views check-views-fails \
                  check-spares check-spares-fails

# The run's figures are recorded in runs/signoff.csv; SIGNOFF_RECORD= leaves
# the record as committed.
SIGNOFF_RECORD  ?= --record
SIGNOFF_OUT     := build/signoff/$(DESIGN)
SIGNOFF_VERDICT := build/signoff/verdict_base.txt

# $(call signoff_half,LABEL,COMMAND,CHECKS,VERDICT_FILE,REPORT)
# Runs the command and every check, writes the verdict line and fails if the
# command gave anything but SIGNOFF PASS or any check failed.
define signoff_half
	@mkdir -p $(dir $(4)); rm -f $(4); status=0; failed=""; \
	$(2) || status=1; \
	verdict=$$(python3 scripts/signoff_verdict.py $(5)) || status=1; \
	[ -n "$$verdict" ] || verdict="no verdict (report missing or unreadable)"; \
	for target in $(3); do \
	    $(MAKE) --no-print-directory $$target || { status=1; failed="$$failed $$target"; echo "$(1): $$target failed"; }; \
	done; \
	total=$$(echo $(3) | wc -w); nfail=$$(echo $$failed | wc -w); \
	line="$(1): $$verdict; own checks $$((total - nfail)) of $$total passed$${failed:+ (failed:$$failed)}"; \
	echo "$$line" | tee $(4); \
	exit $$status
endef

# The verdict line is seen to fail on a report whose verdict is FAIL and on
# one without checks.
signoff-verdict-fails:
	@if python3 scripts/signoff_verdict.py tests/cases/signoff_report_fail.json; then \
	    echo "signoff_verdict.py passed a report whose verdict is FAIL"; exit 1; fi
	@if python3 scripts/signoff_verdict.py tests/cases/signoff_report_empty.json; then \
	    echo "signoff_verdict.py passed a report without checks"; exit 1; fi
	@echo "signoff-verdict-fails: both bad reports failed"

signoff:
	@status=0; \
	$(MAKE) --no-print-directory gds views leaky-gds views-eco || status=1; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
	echo "== sign-off verdicts =="; \
	cat $(SIGNOFF_VERDICT) 2>/dev/null || { echo "base: no verdict written"; status=1; }; \
	cat $(LEAKY_VERDICT) 2>/dev/null || { echo "leaky: no verdict written"; status=1; }; \
	exit $$status

# The release bars on the build that make signoff left, both configurations
# one after the other, each in its own folder
RELEASE_OUT := build/release

signoff-release:
	@status=0; mkdir -p $(RELEASE_OUT); rm -f $(RELEASE_OUT)/verdicts.new; \
	for run in "base $(SIGNOFF_CFG)" "leaky $(LEAKY_CFG) -D base_dir=$(LEAKY_BASE_DIR)"; do \
	    set -- $$run; label=$$1; shift; \
	    signoff run "$$@" --release --out $(RELEASE_OUT)/$$label || status=1; \
	    verdict=$$(python3 scripts/signoff_verdict.py $(RELEASE_OUT)/$$label/report.json) || status=1; \
	    echo "$$label release: $${verdict:-no verdict (report missing or unreadable)}" >> $(RELEASE_OUT)/verdicts.new; \
	done; \
	mv $(RELEASE_OUT)/verdicts.new $(RELEASE_OUT)/verdicts.txt; \
	echo "== release verdicts =="; cat $(RELEASE_OUT)/verdicts.txt; \
	exit $$status

signoff-base: gds
	$(call signoff_half,base,signoff run $(SIGNOFF_CFG) $(SIGNOFF_RECORD),$(SIGNOFF_CHECKS),$(SIGNOFF_VERDICT),$(SIGNOFF_OUT)/report.json)

# Equivalence and scan shift checks
include tools/equiv.mk

# Hand-off views, the leaky-ionogram revision and the checks of the late change
-include mk/*.mk

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------
.PHONY: clean
clean:
	rm -rf $(SYNTH_DIR) $(RESULTS) $(STAMPS) $(VIEWS)
