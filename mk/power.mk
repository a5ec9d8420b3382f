# ==============================================================================
# power.mk
# Enable banks and clock gating savings of a sign-off run
# ==============================================================================

POWER_SIGNOFF_OUT ?= build/signoff/kilmar_css
POWER_RUN         ?= rNN
POWER_CHECKS      ?= build/enable_activity
POWER_LIBERTY     ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ENABLE_INPUTS      = $(POWER_SIGNOFF_OUT)/activity/flat.sv $(POWER_SIGNOFF_OUT)/activity/activity.tcl \
                     $(POWER_SIGNOFF_OUT)/power/instances.tsv $(POWER_LIBERTY) $(POWER_SIGNOFF_OUT)/layout/final.v

.PHONY: enable-activity enable-activity-fails

enable-activity:
	@mkdir -p $(POWER_CHECKS)
	python3 scripts/enable_activity.py $(ENABLE_INPUTS) \
	    --csv $(POWER_CHECKS)/$(POWER_RUN)_enable_banks.csv --rst $(POWER_CHECKS)/$(POWER_RUN)_enable_units.rst

# The activity file without the line of lane 0's slot_on_q, which enables
# the lane's control bank, must fail.
enable-activity-fails:
	@mkdir -p $(POWER_CHECKS)
	sed -f tests/cases/enable_lost_activity.sed $(POWER_SIGNOFF_OUT)/activity/activity.tcl \
	    > $(POWER_CHECKS)/lost_activity.tcl
	@if cmp -s $(POWER_SIGNOFF_OUT)/activity/activity.tcl $(POWER_CHECKS)/lost_activity.tcl; then \
	    echo "tests/cases/enable_lost_activity.sed changed nothing in activity.tcl"; exit 1; fi
	@if python3 scripts/enable_activity.py $(POWER_SIGNOFF_OUT)/activity/flat.sv $(POWER_CHECKS)/lost_activity.tcl \
	    $(POWER_SIGNOFF_OUT)/power/instances.tsv $(POWER_LIBERTY) $(POWER_SIGNOFF_OUT)/layout/final.v \
	    --csv $(POWER_CHECKS)/lost.csv --rst $(POWER_CHECKS)/lost.rst > $(POWER_CHECKS)/lost.log 2>&1; then \
	    echo "enable-activity passed an enable net without activity"; exit 1; \
	else \
	    grep -m1 "FAIL .*no activity line" $(POWER_CHECKS)/lost.log; \
	fi

# Shares of the power change between an earlier sign-off run and this build's:
# POWER_BEFORE is the earlier run's sign-off output folder, the registers are
# classed by this build's synthesis report.
POWER_BEFORE     ?= build/before/signoff/kilmar_css
POWER_BEFORE_RUN ?= rMM
POWER_REGISTERS  ?= build/synth/reports/registers.tsv

.PHONY: power-split power-split-fails

power-split:
	@mkdir -p $(POWER_CHECKS)
	python3 scripts/power_split.py $(POWER_BEFORE) $(POWER_SIGNOFF_OUT) $(POWER_REGISTERS) \
	    --before-run $(POWER_BEFORE_RUN) --after-run $(POWER_RUN) \
	    --rst $(POWER_CHECKS)/$(POWER_RUN)_power_split.rst

# The later power table without the line of one gated register, lane 0's
# sample_i_q[0], must fail.
power-split-fails:
	@mkdir -p $(POWER_CHECKS)/lost_power/power
	cp $(POWER_SIGNOFF_OUT)/report.json $(POWER_CHECKS)/lost_power/report.json
	grep -v -F 'g_lane[0].u_lane.sample_i_q[0]$$_DFFE_PP_	' $(POWER_SIGNOFF_OUT)/power/instances.tsv \
	    > $(POWER_CHECKS)/lost_power/power/instances.tsv || true
	@if cmp -s $(POWER_SIGNOFF_OUT)/power/instances.tsv $(POWER_CHECKS)/lost_power/power/instances.tsv; then \
	    echo "the power table lost no line"; exit 1; fi
	@if python3 scripts/power_split.py $(POWER_BEFORE) $(POWER_CHECKS)/lost_power $(POWER_REGISTERS) \
	    --before-run $(POWER_BEFORE_RUN) --after-run $(POWER_RUN) \
	    --rst $(POWER_CHECKS)/lost_power.rst > $(POWER_CHECKS)/lost_power.log 2>&1; then \
	    echo "power-split passed a power table without a gated register"; exit 1; \
	else \
	    grep -m1 "FAIL register .* has no power line" $(POWER_CHECKS)/lost_power.log; \
	fi
