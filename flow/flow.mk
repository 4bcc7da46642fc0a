BUILD ?= build
FLOW_BUILD ?= $(BUILD)/flow
FLOW_SDC ?= constraints/func.sdc
FLOW_RTL ?= rtl/lmla_pkg.sv $(filter-out rtl/lmla_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_THREADS := 8
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7

# A derivative layout (the compact) gives its own folder of stage scripts in
# FLOW_STAGE_DIR: a stage takes the script from there when one exists, and
# flow/ otherwise. FLOW_STAMP_EXTRA holds its own settings. Both are empty for
# lmla, whose stamps are then the same text as before.
FLOW_STAGE_DIR ?=
FLOW_STAMP_EXTRA ?=
stage_script = $(or $(if $(FLOW_STAGE_DIR),$(wildcard $(FLOW_STAGE_DIR)/$(1).tcl)),flow/$(1).tcl)
# A derivative's script that sources lmla's script of the same stage (the
# compact's cts.tcl and eco.tcl) has that script among its stamp's inputs
# too. For lmla this is empty.
stage_base = $(if $(filter-out flow/$(1).tcl,$(call stage_script,$(1))),flow/$(1).tcl)

# Each detailed route peaks at 33 to 35 GB of the machine's 48 GB, so routes
# of different layouts take turns on one lock file.
ROUTE_LOCK = flock $(abspath $(BUILD))/route.lock

# The platform overwrites DONT_USE_CELLS, so the whole list is given here.
# DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

.PHONY: synth floorplan place-global place cts route-global route eco FORCE

synth: $(FLOW_BUILD)/results/1_synth.odb
floorplan: $(FLOW_BUILD)/rules.odb
place-global: $(FLOW_BUILD)/place_global.odb
place: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/place.png
cts: $(FLOW_BUILD)/cts.odb
route-global: $(FLOW_BUILD)/route_global.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb

# CONTENT STAMPS
# A stage runs again when the hash of its inputs changes, whatever their dates.
# A stamp is rewritten only when its content differs.
define content_stamp
$(FLOW_BUILD)/stamps/$(1).sha256: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo "$(FLOW_DONT_USE) $(FLOW_THREADS) $(FLOW_SDC)$(if $(FLOW_STAMP_EXTRA), $(FLOW_STAMP_EXTRA))" | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

FLOW_COMMON := flow/setup.tcl $(FLOW_SDC)
FLOW_CORNERS := flow/corners.tcl flow/rule_procs.tcl flow/trunk_procs.tcl $(FLOW_SDC)

$(eval $(call content_stamp,synth,flow/config.mk $(FLOW_RTL) $(FLOW_SDC)))
$(eval $(call content_stamp,floorplan,$(FLOW_BUILD)/results/1_synth.odb $(call stage_script,floorplan) $(wildcard flow/scan_swap.tcl) $(FLOW_COMMON)))
$(eval $(call content_stamp,pins,$(FLOW_BUILD)/floorplan.odb $(call stage_script,pins)))
$(eval $(call content_stamp,pdn,$(FLOW_BUILD)/pins.odb $(call stage_script,pdn) $(FLOW_COMMON)))
$(eval $(call content_stamp,rules,$(FLOW_BUILD)/pdn.odb $(call stage_script,rules) flow/rule_procs.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,place_global,$(FLOW_BUILD)/rules.odb $(call stage_script,place_global) flow/rule_procs.tcl $(wildcard flow/scan_stitch.tcl) $(FLOW_COMMON)))
$(eval $(call content_stamp,place,$(FLOW_BUILD)/place_global.odb $(call stage_script,place) flow/rule_procs.tcl $(FLOW_COMMON)))
$(eval $(call content_stamp,cts,$(FLOW_BUILD)/place.odb $(call stage_script,cts) $(call stage_base,cts) $(FLOW_CORNERS)))
$(eval $(call content_stamp,route_global,$(FLOW_BUILD)/cts.odb $(call stage_script,route_global) $(FLOW_CORNERS)))
$(eval $(call content_stamp,route,$(FLOW_BUILD)/route_global.odb $(call stage_script,route) $(FLOW_CORNERS)))
$(eval $(call content_stamp,eco_repair,$(FLOW_BUILD)/route.odb $(FLOW_BUILD)/route.spef $(call stage_script,eco) $(call stage_base,eco) $(FLOW_CORNERS)))
$(eval $(call content_stamp,eco_route,$(FLOW_BUILD)/eco_placed.odb $(call stage_script,eco_route) flow/trunk_procs.tcl flow/eco_timing.tcl $(FLOW_CORNERS)))
$(eval $(call content_stamp,picture,$(FLOW_BUILD)/place.odb flow/picture.py flow/png_image.py))

# SYNTHESIS
FLOW_WORK := $(abspath $(FLOW_BUILD))

$(FLOW_BUILD)/results/1_synth.odb: $(FLOW_BUILD)/stamps/synth.sha256
	rm -rf $(FLOW_WORK)/results/1_* $(FLOW_WORK)/results/clock_period.txt
	env time -f "synth: %e s, peak %M kB" \
	$(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(abspath flow/config.mk) \
	  WORK_HOME=$(FLOW_WORK) \
	  RESULTS_DIR=$(FLOW_WORK)/results \
	  LOG_DIR=$(FLOW_WORK)/logs \
	  REPORTS_DIR=$(FLOW_WORK)/reports \
	  OBJECTS_DIR=$(FLOW_WORK)/objects \
	  NUM_CORES=$(FLOW_THREADS) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	  FLOW_RTL="$(abspath $(FLOW_RTL))" \
	  FLOW_SDC="$(abspath $(FLOW_SDC))" \
	  synth > $(FLOW_BUILD)/synth.log 2>&1 || { tail -30 $(FLOW_BUILD)/synth.log; exit 1; }
	tail -1 $(FLOW_BUILD)/synth.log
	cp $(FLOW_WORK)/results/1_2_yosys.v $(FLOW_WORK)/results/1_synth.v

# ODB STAGES
# Each stage reads the database of the one before and writes its own.
FLOW_OPENROAD = FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) \
  PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
  $(if $(filter route eco_route,$(1)),$(ROUTE_LOCK)) env time -f "$(1): %e s, peak %M kB" \
  openroad -exit -no_init -threads $(FLOW_THREADS) $(call stage_script,$(1)) \
  > $(FLOW_BUILD)/$(1).log 2>&1 || { tail -30 $(FLOW_BUILD)/$(1).log; exit 1; }; \
  tail -1 $(FLOW_BUILD)/$(1).log

$(FLOW_BUILD)/%.odb: $(FLOW_BUILD)/stamps/%.sha256
	$(call FLOW_OPENROAD,$*)

$(FLOW_BUILD)/route.spef: $(FLOW_BUILD)/route.odb ;

# ECO
# Repair on the routed database (flow/eco.tcl), then a detailed route of the
# whole block from the updated guides (flow/eco_route.tcl), then extraction
# and timing (flow/eco_timing.tcl).
# The compact's route script ends with status 3 when a route loses the pin
# access of an untouched net, having named the net in eco_access_nets.txt;
# the route then starts again in a new session that releases the nets named
# so far (ECO_ROUTE_ACCESS), up to three sessions. eco_route.log is the last
# session's log and eco_route_N.log each session's.
ECO_ROUTE_SESSIONS := 1 2 3

$(FLOW_BUILD)/eco_placed.odb: $(FLOW_BUILD)/stamps/eco_repair.sha256
	$(call FLOW_OPENROAD,eco)

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/stamps/eco_route.sha256
	@rm -f $(FLOW_BUILD)/eco_access_nets.txt $(FLOW_BUILD)/eco_route_*.log; \
	for session in $(ECO_ROUTE_SESSIONS); do \
	  status=0; \
	  ECO_ROUTE_ACCESS="$$(cat $(FLOW_BUILD)/eco_access_nets.txt 2>/dev/null)" \
	  FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(FLOW_THREADS) \
	  PLATFORM_DIR=$(FLOW_PLATFORM) FLOW_DONT_USE="$(FLOW_DONT_USE)" \
	  $(ROUTE_LOCK) env time -f "eco_route: %e s, peak %M kB" \
	  openroad -exit -no_init -threads $(FLOW_THREADS) $(call stage_script,eco_route) \
	  > $(FLOW_BUILD)/eco_route.log 2>&1 || status=$$?; \
	  cp $(FLOW_BUILD)/eco_route.log $(FLOW_BUILD)/eco_route_$$session.log; \
	  if [ $$status = 3 ] && [ $$session != $(lastword $(ECO_ROUTE_SESSIONS)) ]; then \
	    grep "lost pin access" $(FLOW_BUILD)/eco_route.log; continue; \
	  elif [ $$status != 0 ]; then \
	    tail -30 $(FLOW_BUILD)/eco_route.log; exit 1; \
	  fi; \
	  tail -1 $(FLOW_BUILD)/eco_route.log; break; \
	done
	$(call FLOW_OPENROAD,eco_timing)

# LAYOUT PICTURE
$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/stamps/picture.sha256
	openroad -python -exit flow/picture.py $(FLOW_BUILD)/place.odb $@ > $(FLOW_BUILD)/picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }
