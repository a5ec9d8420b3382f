# ==============================================================================
# bench.mk
# Bench runs: all, with bound probes and from random starts
# ==============================================================================

BENCH_CHECKS ?= build/bench_checks
BENCH_JOBS   ?= 12
RANDOM_SEEDS ?= 7 12345

.PHONY: bench bench-probes bench-probes-fails bench-random-start bench-random-start-fails bench-pair-free-fails \
        leaky-bench-fails

# $(call bad_rtl,FOLDER,FILE,SED): the RTL with one file edited by a sed script
define bad_rtl
	rm -rf $(1) && mkdir -p $(1)/rtl
	cp rtl/*.sv $(1)/rtl/
	sed -f $(3) rtl/$(2) > $(1)/rtl/$(2)
	@if cmp -s rtl/$(2) $(1)/rtl/$(2); then echo "$(3) changed nothing in rtl/$(2)"; exit 1; fi
	sed 's|^rtl/|$(1)/rtl/|' rtl/files.f > $(1)/files.f
endef

# Every run, those outside sign-off included
bench:
	BENCH_OUT=build/bench tests/bench/run.sh -j 8

# Every run with the probes bound into the design and its assertions on
bench-probes:
	BENCH_OUT=$(BENCH_CHECKS)/probes tests/bench/run.sh -p -j $(BENCH_JOBS)

# A host whose reload runs past its last slot must fail the probes.
bench-probes-fails:
	$(call bad_rtl,$(BENCH_CHECKS)/probes_bad,css_host.sv,tests/cases/probe_reload_past.sed)
	@if RTL_LIST=$(BENCH_CHECKS)/probes_bad/files.f BENCH_OUT=$(BENCH_CHECKS)/probes_fails \
	    tests/bench/run.sh -p registers > $(BENCH_CHECKS)/probes_fails.log 2>&1; then \
	    echo "the probes passed a host whose reload runs past its last slot"; exit 1; \
	else \
	    grep -m1 "PROBE host" $(BENCH_CHECKS)/probes_fails/run.registers.log; \
	fi

# Every run from random values in every unreset register and memory word
bench-random-start:
	@for seed in $(RANDOM_SEEDS); do \
	    echo "seed $$seed"; \
	    RANDOM_START=$$seed BENCH_OUT=$(BENCH_CHECKS)/random_$$seed \
	        tests/bench/run.sh -p -j $(BENCH_JOBS) || exit 1; \
	done

# FRAMES_DONE without its reset must fail a model case from a random start.
bench-random-start-fails:
	$(call bad_rtl,$(BENCH_CHECKS)/random_bad,css_sample_regs.sv,tests/cases/random_start_unreset.sed)
	@if RANDOM_START=$(firstword $(RANDOM_SEEDS)) RTL_LIST=$(BENCH_CHECKS)/random_bad/files.f \
	    BENCH_OUT=$(BENCH_CHECKS)/random_fails tests/bench/run.sh chirp_dwell \
	    > $(BENCH_CHECKS)/random_fails.log 2>&1; then \
	    echo "a random start passed FRAMES_DONE without its reset"; exit 1; \
	else \
	    grep -m1 "MISMATCH.*0x118" $(BENCH_CHECKS)/random_fails/run.chirp_dwell.log; \
	fi

# A transform engine that grants a frame only while pair 1 is free must fail
# ratio_mixed on a dropped frame.
bench-pair-free-fails:
	$(call bad_rtl,$(BENCH_CHECKS)/pair_free_bad,css_xform.sv,tests/cases/pair_free_stuck.sed)
	@if RTL_LIST=$(BENCH_CHECKS)/pair_free_bad/files.f BENCH_OUT=$(BENCH_CHECKS)/pair_free_fails \
	    tests/bench/run.sh ratio_mixed > $(BENCH_CHECKS)/pair_free_fails.log 2>&1; then \
	    echo "ratio_mixed passed a transform engine that grants only while pair 1 is free"; exit 1; \
	else \
	    grep -m1 "ERROR.*FRAME_DROP_COUNT reads" $(BENCH_CHECKS)/pair_free_fails/run.ratio_mixed.log; \
	fi

# The bench of the leaky revision must fail on the base RTL, in the read-back
# of CTRL.LEAKY and in the rows of the leaky case.
leaky-bench-fails:
	rm -rf $(BENCH_CHECKS)/leaky_base && mkdir -p $(BENCH_CHECKS)/leaky_base
	cp -r rtl tb model tests $(BENCH_CHECKS)/leaky_base/
	patch -p1 -d $(BENCH_CHECKS)/leaky_base --no-backup-if-mismatch -s < eco/leaky_bench.patch
	@if BENCH_OUT=$(abspath $(BENCH_CHECKS))/leaky_base/out \
	    $(BENCH_CHECKS)/leaky_base/tests/bench/run.sh -j 2 registers links_loss \
	    > $(BENCH_CHECKS)/leaky_base.log 2>&1; then \
	    echo "the bench of the leaky revision passed on the base RTL"; exit 1; \
	else \
	    grep -m1 "ERROR" $(BENCH_CHECKS)/leaky_base/out/run.registers.log; \
	    grep -m1 "row words differ" $(BENCH_CHECKS)/leaky_base/out/run.links_loss.log; \
	fi
