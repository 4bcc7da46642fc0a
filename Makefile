BUILD ?= build
SIGNOFF_CONFIG := signoff/lmla.toml

.PHONY: all bench ci signoff signoff-run drc-draws own-checks early check-floorplan scan-flush-final clean

all: place

include model/model.mk
include flow/flow.mk
FINAL_INPUT := $(FLOW_BUILD)/eco.odb
include flow/final.mk
include flow/views.mk
include sim/reset_x.mk
include scripts/checks.mk
include eco/eco1.mk
include flow/compact/compact.mk

# BENCH AND SIGN-OFF FUNCTION CHECKS
SIGNOFF_CORES := 8

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# CI
# The function checks of both releases run beside the flows, each on four
# cores. The flows of lmla and of the compact run side by side through global
# placement at four threads each, and the logs are shown at the end.
CI_LOGS := $(BUILD)/ci
CI_FLOW_THREADS := 4

ci:
	@mkdir -p $(CI_LOGS); status=0; started=$$(date +%s); \
	$(MAKE) --no-print-directory bench SIGNOFF_CORES=4 > $(CI_LOGS)/bench.log 2>&1 & bench=$$!; \
	$(MAKE) --no-print-directory eco1-bench SIGNOFF_CORES=4 > $(CI_LOGS)/eco1_bench.log 2>&1 & eco1=$$!; \
	$(MAKE) --no-print-directory model-test || status=1; \
	$(MAKE) --no-print-directory compact-lock SIGNOFF_CORES=2 || status=1; \
	$(MAKE) --no-print-directory early check-floorplan FLOW_THREADS=$(CI_FLOW_THREADS) SIGNOFF_CORES=2 \
	  > $(CI_LOGS)/flow.log 2>&1 & flow=$$!; \
	$(MAKE) --no-print-directory compact-early compact-check-floorplan COMPACT_THREADS=$(CI_FLOW_THREADS) SIGNOFF_CORES=2 \
	  > $(CI_LOGS)/compact.log 2>&1 || status=1; \
	wait $$flow || status=1; \
	echo "lmla flow, early sign-off and floorplan check:"; tail -25 $(CI_LOGS)/flow.log; \
	echo "lmla_compact flow, early sign-off and floorplan check:"; tail -25 $(CI_LOGS)/compact.log; \
	wait $$bench || status=1; \
	wait $$eco1 || status=1; \
	echo "lmla function checks:"; tail -25 $(CI_LOGS)/bench.log; \
	echo "lmla_eco1 function checks:"; tail -25 $(CI_LOGS)/eco1_bench.log; \
	echo "CI took $$(( $$(date +%s) - started )) s"; \
	exit $$status

early: place-global
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/place_global.odb --out $(BUILD)/signoff/early

check-floorplan: place-global
	FLOW_BUILD=$(FLOW_BUILD) $(CHECK_VARS) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

scan-flush: place-global
	scripts/scan_flush --odb $(FLOW_BUILD)/place_global.odb

scan-flush-final: final
	scripts/scan_flush --odb $(FLOW_BUILD)/final.odb

# SIGN-OFF
# The whole run: layout to GDS, hand-off views, the sign-off command and the
# project's own checks. Every own check runs even when one before it fails,
# and the target fails if any of them does.
SIGNOFF_OWN_CHECKS := check-floorplan rule-report check-final port-skew reset-x scan-flush-final check-views

# A release takes two runs, because --release compares the figures with
# runs/signoff.csv and may not write them: SIGNOFF_FLAGS=--record first, the
# record committed, then SIGNOFF_FLAGS=--release.
SIGNOFF_FLAGS ?=

signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lmla

# Sign-off's drc judges a sample of the die's windows in each run. Each seed
# draws another sample, three at a time side by side, and scripts/drc_windows
# counts the distinct windows that the main run and the draws judged together.
DRC_SEEDS ?= 1 2 3
DRC_CORES := 5

drc-draws: gds
	@status=0; pids=""; \
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) -j $(DRC_CORES) --only drc --seed $$seed --out $(BUILD)/signoff/drc_seed$$seed \
	    > $(BUILD)/signoff/drc_seed$$seed.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for seed in $(DRC_SEEDS); do echo "seed $$seed:"; tail -4 $(BUILD)/signoff/drc_seed$$seed.log; done; \
	scripts/drc_windows $(BUILD)/signoff/lmla $(addprefix $(BUILD)/signoff/drc_seed,$(DRC_SEEDS)) || status=1; \
	exit $$status

own-checks:
	@failed=""; for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed: $(SIGNOFF_OWN_CHECKS)"

# LAYOUTS names the layouts to build and sign off, one detailed route at a
# time (the routes share a lock file). A release takes one clean run of
# "lmla lmla_eco1" and one of "lmla_compact"; all three in one run take about
# eight to nine hours. The views read the final database, so the layout is
# built first.
LAYOUTS ?= lmla lmla_eco1 lmla_compact

signoff:
	@status=0; \
	$(if $(filter lmla lmla_eco1,$(LAYOUTS)),$(MAKE) --no-print-directory gds views || exit 1;) \
	$(if $(filter lmla_eco1,$(LAYOUTS)),$(MAKE) --no-print-directory eco1-views || exit 1;) \
	$(if $(filter lmla_compact,$(LAYOUTS)),$(MAKE) --no-print-directory compact-views || exit 1;) \
	$(if $(filter lmla,$(LAYOUTS)),$(MAKE) --no-print-directory signoff-run || status=1;) \
	$(if $(filter lmla_eco1,$(LAYOUTS)),$(MAKE) --no-print-directory eco1-signoff-run || status=1;) \
	$(if $(filter lmla_compact,$(LAYOUTS)),$(MAKE) --no-print-directory compact-signoff-run || status=1;) \
	$(if $(filter lmla,$(LAYOUTS)),$(MAKE) --no-print-directory own-checks || status=1;) \
	$(if $(filter lmla_eco1,$(LAYOUTS)),$(MAKE) --no-print-directory eco1-own-checks || status=1;) \
	$(if $(filter lmla_compact,$(LAYOUTS)),$(MAKE) --no-print-directory compact-own-checks || status=1;) \
	$(if $(filter lmla,$(LAYOUTS)),$(MAKE) --no-print-directory views-manifest || status=1;) \
	$(if $(filter lmla_eco1,$(LAYOUTS)),$(ECO1_MAKE) views-manifest || status=1;) \
	$(if $(filter lmla_compact,$(LAYOUTS)),$(COMPACT_MAKE) views-manifest || status=1;) \
	exit $$status

clean:
	rm -rf $(BUILD)/*
