# RELEASE 1.1 SOURCES
# The frozen 1.0 sources stay as they are. The 1.1 RTL, model and testbench
# are the patches in eco/, applied to a copy under the build folder, and the
# copy's design.json names the copied files.
ECO1_BUILD ?= $(BUILD)/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_CONFIG := signoff/lmla_eco1.toml

.PHONY: eco1-src eco1-bench

eco1-src: $(ECO1_SRC)/design.json

$(ECO1_SRC)/design.json: design.json $(wildcard rtl/*.sv tb/*.sv model/*.py) $(ECO1_PATCHES) eco/eco1.mk eco/design_paths.py
	rm -rf $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new
	cp -r design.json rtl tb model $(ECO1_SRC).new/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC).new < $$patch || exit 1; \
	done
	python3 eco/design_paths.py $(ECO1_SRC).new/design.json $(ECO1_SRC)
	rm -rf $(ECO1_SRC)
	mv $(ECO1_SRC).new $(ECO1_SRC)

eco1-bench: eco1-src
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/eco1_bench

# SYNTHESIS OF THE 1.1 RTL
# The netlist is the reference of the equivalence check. The layout is not
# made from it: the change is patched into the 1.0 database.
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(FLOW_RTL))

.PHONY: eco1-synth

eco1-synth: eco1-src
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO1_SYNTH) FLOW_RTL="$(ECO1_RTL)"

# ECO STAGES ON THE 1.0 DATABASE
# Each stage runs again when the content of its inputs changes.
ECO1_FLOW := $(ECO1_BUILD)/flow
ECO1_START := $(BUILD)/flow/final.odb
ECO1_OPENROAD = ECO1_FLOW=$(ECO1_FLOW) ECO1_START=$(ECO1_START) FLOW_SDC=$(FLOW_SDC) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
  FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(FLOW_PLATFORM) \
  $(if $(filter eco1_route,$(1)),$(ROUTE_LOCK)) env time -f "$(1): %e s, peak %M kB" \
  openroad -exit -no_init -threads $(FLOW_THREADS) flow/$(1).tcl \
  > $(ECO1_FLOW)/$(1).log 2>&1 || { tail -30 $(ECO1_FLOW)/$(1).log; exit 1; }; \
  tail -1 $(ECO1_FLOW)/$(1).log

define eco1_stamp
$(ECO1_FLOW)/stamps/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo "$(FLOW_THREADS) $(FLOW_SDC)" | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco1_stamp,eco1_patch,$(ECO1_START) flow/eco1_patch.tcl flow/eco1_wires.py $(FLOW_CORNERS)))
$(eval $(call eco1_stamp,eco1_route,$(ECO1_FLOW)/eco1_patch.odb flow/eco1_route.tcl flow/eco1_bound.py flow/trunk_procs.tcl $(FLOW_CORNERS)))

$(ECO1_FLOW)/eco1_patch.odb: $(ECO1_FLOW)/stamps/eco1_patch.sha256
	openroad -python -exit flow/eco1_wires.py $(ECO1_START) $(ECO1_FLOW)/eco1_wires.txt \
	  > $(ECO1_FLOW)/eco1_wires.log 2>&1 || { tail -20 $(ECO1_FLOW)/eco1_wires.log; exit 1; }
	tail -1 $(ECO1_FLOW)/eco1_wires.log
	$(call ECO1_OPENROAD,eco1_patch)

$(ECO1_FLOW)/eco1_route.odb: $(ECO1_FLOW)/stamps/eco1_route.sha256
	openroad -python -exit flow/eco1_bound.py $(ECO1_FLOW)/eco1_patch.odb $(ECO1_FLOW)/eco1_nets.txt \
	  $(ECO1_FLOW)/eco1_bound.txt > $(ECO1_FLOW)/eco1_bound.log 2>&1 || { tail -20 $(ECO1_FLOW)/eco1_bound.log; exit 1; }
	tail -1 $(ECO1_FLOW)/eco1_bound.log
	$(call ECO1_OPENROAD,eco1_route)

# The 1.0 fill, output and view stages serve the ECO database as they are.
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO1_FLOW) FINAL_INPUT=$(ECO1_FLOW)/eco1_route.odb

.PHONY: eco1 eco1-views eco1-signoff-run eco1-own-checks

eco1: eco1-synth $(ECO1_FLOW)/eco1_route.odb
	$(ECO1_MAKE) gds
	$(MAKE) --no-print-directory $(ECO1_FLOW)/eco1_timing.done

$(eval $(call eco1_stamp,eco1_timing,$(ECO1_START) $(ECO1_FLOW)/final.odb $(ECO1_FLOW)/eco1_released_nets.txt flow/eco1_timing.tcl $(FLOW_CORNERS)))

# Slack through the routed nets, in the start and in the ECO database, each
# with the same extraction.
ECO1_TIMING = ECO1_FLOW=$(ECO1_FLOW) FLOW_SDC=$(FLOW_SDC) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
  FLOW_THREADS=4 PLATFORM_DIR=$(FLOW_PLATFORM) TIMING_LABEL=$(1) TIMING_ODB=$(2) $(3) \
  openroad -exit -no_init -threads 4 flow/eco1_timing.tcl > $(ECO1_FLOW)/$(1)_timing.log 2>&1 \
  || { tail -30 $(ECO1_FLOW)/$(1)_timing.log; exit 1; }; \
  grep -A2 ", extracted:" $(ECO1_FLOW)/$(1)_timing.log; tail -1 $(ECO1_FLOW)/$(1)_timing.log

$(ECO1_FLOW)/eco1_timing.done: $(ECO1_FLOW)/stamps/eco1_timing.sha256
	$(call ECO1_TIMING,eco1_start,$(ECO1_START))
	$(call ECO1_TIMING,eco1_final,$(ECO1_FLOW)/final.odb,TIMING_START=$(ECO1_FLOW)/eco1_start_net_slack.txt)
	touch $@

eco1-views: eco1
	$(ECO1_MAKE) views

eco1-signoff-run: eco1
	signoff run $(ECO1_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/lmla_eco1

ECO1_OWN_CHECKS := rule-report check-final port-skew check-views
ECO1_CHECK_VARS := FLOW_BUILD=$(ECO1_FLOW) FLOORPLAN_ODB=$(BUILD)/flow/floorplan.odb

eco1-own-checks:
	@failed=""; for check in $(ECO1_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $(ECO1_CHECK_VARS) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory reset-x RESET_X_NETLIST=$(ECO1_FLOW)/final.v RESET_X_WORK=$(ECO1_BUILD)/reset_x \
	  || failed="$$failed reset-x"; \
	scripts/scan_flush --odb $(ECO1_FLOW)/final.odb --chains $(BUILD)/flow/scan_chains.txt --out $(ECO1_BUILD)/scan_flush \
	  || failed="$$failed scan-flush-final"; \
	if [ -n "$$failed" ]; then echo "Own checks of the ECO database failed:$$failed"; exit 1; fi; \
	echo "Own checks of the ECO database passed: $(ECO1_OWN_CHECKS) reset-x scan-flush-final"

# PICTURE OF THE CHANGED AREA
.PHONY: eco1-picture

eco1-picture: $(ECO1_FLOW)/eco1.png

$(ECO1_FLOW)/eco1.png: $(ECO1_FLOW)/final.odb $(ECO1_FLOW)/eco1_released_nets.txt flow/eco1_picture.py flow/png_image.py
	openroad -python -exit flow/eco1_picture.py $< $(ECO1_FLOW)/eco1_released_nets.txt $@ \
	  > $(ECO1_FLOW)/eco1_picture.log 2>&1 || { tail -20 $(ECO1_FLOW)/eco1_picture.log; exit 1; }
	tail -1 $(ECO1_FLOW)/eco1_picture.log
