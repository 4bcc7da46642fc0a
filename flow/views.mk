VIEWS_DIR := $(FLOW_BUILD)/views
VIEWS_ODB ?= $(FLOW_BUILD)/final.odb
VIEWS_SPEF ?= $(FLOW_BUILD)/final.spef
VIEWS_CORNERS := slow typical fast

.PHONY: views views-lef views-lib views-netlist views-spef views-sdc views-manifest check-views

views: views-lef views-lib views-netlist views-spef views-sdc

views-lef: $(VIEWS_DIR)/lmla.lef
views-lib: $(VIEWS_CORNERS:%=$(VIEWS_DIR)/lmla_%.lib)
views-netlist: $(VIEWS_DIR)/lmla.v
views-spef: $(VIEWS_DIR)/lmla.spef
views-sdc: $(VIEWS_DIR)/lmla_func.sdc $(VIEWS_DIR)/lmla_shift.sdc

# INPUT STAMPS
# The views read the final database and its SPEF but do not build them. A
# stamp of each file's content stands in for it as a prerequisite, so that a
# new database remakes the views while the views never start the flow.
define views_stamp
$(VIEWS_DIR)/stamps/$(1).sha256: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; echo "views: cannot read $(2)"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call views_stamp,odb,$(VIEWS_ODB)))
$(eval $(call views_stamp,spef,$(VIEWS_SPEF)))

# OPENROAD VIEWS
# One session for each view, and for each corner of the Liberty. A crashed
# OpenROAD can hang in its signal handler, so each run has a time limit.
VIEWS_OPENROAD = mkdir -p $(VIEWS_DIR); \
  VIEW=$(1) VIEW_CORNER=$(2) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS_SPEF) \
  VIEWS_SDC=constraints/func.sdc PLATFORM_DIR=$(FLOW_PLATFORM) \
  env time -f "$(strip $(1) $(2)): %e s, peak %M kB" \
  timeout 1800 openroad -exit -no_init -threads 4 flow/views.tcl \
  > $(VIEWS_DIR)/$(1)$(addprefix _,$(2)).log 2>&1 \
  || { tail -20 $(VIEWS_DIR)/$(1)$(addprefix _,$(2)).log; exit 1; }; \
  tail -2 $(VIEWS_DIR)/$(1)$(addprefix _,$(2)).log

$(VIEWS_DIR)/lmla.lef: $(VIEWS_DIR)/stamps/odb.sha256 flow/views.tcl flow/views/lef.tcl
	$(call VIEWS_OPENROAD,lef)

$(VIEWS_DIR)/lmla_%.lib: $(VIEWS_DIR)/stamps/odb.sha256 $(VIEWS_DIR)/stamps/spef.sha256 constraints/func.sdc \
  flow/views.tcl flow/views/liberty.tcl
	$(call VIEWS_OPENROAD,liberty,$*)

$(VIEWS_DIR)/lmla.v: $(VIEWS_DIR)/stamps/odb.sha256 flow/views.tcl flow/views/netlist.tcl
	$(call VIEWS_OPENROAD,netlist)

# COPIED VIEWS
$(VIEWS_DIR)/lmla.spef: $(VIEWS_DIR)/stamps/spef.sha256
	cp $(VIEWS_SPEF) $@
	@echo "$(@F): $$(( $$(stat -c %s $@) / 1024 )) kB, copied from $(VIEWS_SPEF)"

$(VIEWS_DIR)/lmla_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@
	@echo "$(@F): $$(( $$(stat -c %s $@) / 1024 )) kB, copied from $<"

# MANIFEST
# The GDS and the rule report are listed but are no prerequisites, so that
# the manifest never starts the flow or the checks. The generator fails on a
# missing view. ASAP7 has one extraction rule set, so there is one SPEF.
VIEWS_MANIFEST ?= $(VIEWS_DIR)/manifest.txt
VIEWS_HANDOFF = $(FLOW_BUILD)/final.gds $(VIEWS_DIR)/lmla.lef $(VIEWS_CORNERS:%=$(VIEWS_DIR)/lmla_%.lib) \
  $(VIEWS_DIR)/lmla.v $(VIEWS_DIR)/lmla.spef $(VIEWS_DIR)/lmla_func.sdc $(VIEWS_DIR)/lmla_shift.sdc \
  $(VIEWS_DIR)/rule_report.txt runs/README.rst runs/signoff.csv

views-manifest: views
	scripts/views_manifest --out $(VIEWS_MANIFEST) $(VIEWS_HANDOFF)

# CHECK
check-views: views
	VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) timeout 1800 \
	  openroad -exit -no_init -threads 4 scripts/check_views.tcl
