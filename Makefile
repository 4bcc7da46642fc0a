# LMLA build: bench, models, flow and sign-off

BUILD ?= build
SIGNOFF_CONFIG := signoff/lmla.toml

.PHONY: all bench ci signoff signoff-run own-checks early check-floorplan scan-flush-final clean

all: place

include model/model.mk
include flow/flow.mk
FINAL_INPUT := $(FLOW_BUILD)/eco.odb
include flow/final.mk
include flow/views.mk
include sim/reset_x.mk
include scripts/checks.mk

# BENCH AND SIGN-OFF FUNCTION CHECKS
SIGNOFF_CORES := 8

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/bench

# CI: function checks, flow through global placement, early constraint checks
ci: model-test bench place-global early check-floorplan

early: place-global
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(FLOW_BUILD)/place_global.odb --out $(BUILD)/signoff/early

check-floorplan: place-global
	FLOW_BUILD=$(FLOW_BUILD) openroad -exit -no_init -threads 4 scripts/check_floorplan.tcl

scan-flush: place-global
	scripts/scan_flush --odb $(FLOW_BUILD)/place_global.odb

scan-flush-final: final
	scripts/scan_flush --odb $(FLOW_BUILD)/final.odb

# SIGN-OFF
# The whole run: layout to GDS, hand-off views, the sign-off command and the
# project's own checks. Every own check runs even when one before it fails,
# and the target fails if any of them does.
SIGNOFF_OWN_CHECKS := check-floorplan rule-report check-final port-skew reset-x scan-flush-final check-views

signoff-run: gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/lmla

own-checks:
	@failed=""; for check in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed: $(SIGNOFF_OWN_CHECKS)"

# The views read the final database, so the layout is built first.
signoff:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory views
	@status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory views-manifest || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
