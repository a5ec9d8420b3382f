# ==============================================================================
# paths.mk
# Worst-path excerpts of a sign-off run
# ==============================================================================

SIGNOFF_OUT  ?= build/signoff/kilmar_css
RUN          ?= rNN
PATHS_CHECKS ?= build/path_excerpts
PATHS_CASE   := $(PATHS_CHECKS)/cut_report

.PHONY: path-excerpts path-excerpts-fails

path-excerpts:
	python3 scripts/path_excerpts.py $(SIGNOFF_OUT) $(RUN)

# The timing reports of SIGNOFF_OUT must pass as they are and fail once
# setup.rpt is cut inside a path. The copy links every file but that one.
path-excerpts-fails:
	rm -rf $(PATHS_CASE) && mkdir -p $(PATHS_CASE)/good $(PATHS_CASE)/cut
	cp -rs $(abspath $(SIGNOFF_OUT))/timing $(PATHS_CASE)/good/
	cp -rs $(abspath $(SIGNOFF_OUT))/timing $(PATHS_CASE)/cut/
	rm $(PATHS_CASE)/cut/timing/func/slow_1p08V_125C/setup.rpt
	sed -f tests/cases/paths_cut_report.sed $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/setup.rpt \
	    > $(PATHS_CASE)/cut/timing/func/slow_1p08V_125C/setup.rpt
	@if cmp -s $(SIGNOFF_OUT)/timing/func/slow_1p08V_125C/setup.rpt \
	    $(PATHS_CASE)/cut/timing/func/slow_1p08V_125C/setup.rpt; then \
	    echo "tests/cases/paths_cut_report.sed changed nothing in setup.rpt"; exit 1; fi
	python3 scripts/path_excerpts.py $(PATHS_CASE)/good $(RUN) --no-notes \
	    --out $(PATHS_CASE)/good.rst > $(PATHS_CASE)/good.log 2>&1
	@if python3 scripts/path_excerpts.py $(PATHS_CASE)/cut $(RUN) --no-notes \
	    --out $(PATHS_CASE)/cut.rst > $(PATHS_CASE)/cut.log 2>&1; then \
	    echo "path-excerpts passed a setup.rpt cut inside a path"; exit 1; \
	else \
	    grep -m1 "FAIL .*cut short" $(PATHS_CASE)/cut.log; \
	fi
