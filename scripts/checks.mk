# LAYOUT CHECKS
# The checks read the routed database and do not build it. An OpenROAD run
# that crashes can hang in its signal handler, so every run has a time limit.
FINAL_ODB ?= $(FLOW_BUILD)/final.odb
FINAL_SPEF ?= $(FLOW_BUILD)/final.spef
FLOORPLAN_ODB ?= $(FLOW_BUILD)/floorplan.odb
CHECK_CORNERS := slow typical fast
# A derivative layout passes its own figures (CHECK_UTILIZATION, CHECK_DIE_MAX,
# CHECK_STAGE_DIR); lmla leaves them unset and the checks take its own.
CHECK_VARS = $(foreach name,CHECK_UTILIZATION CHECK_DIE_MAX CHECK_STAGE_DIR,$(if $($(name)),$(name)=$($(name))))
CHECK_OPENROAD = FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) FLOORPLAN_ODB=$(FLOORPLAN_ODB) $(CHECK_VARS) \
  FLOW_SDC=$(FLOW_SDC) PLATFORM_DIR=$(FLOW_PLATFORM) timeout 1800 openroad -exit -no_init -threads 4

.PHONY: rule-report check-final port-skew

# The rule report is a hand-off view as well, so it is kept in the views.
RULE_REPORT ?= $(FLOW_BUILD)/views/rule_report.txt

rule-report:
	@mkdir -p $(dir $(RULE_REPORT))
	@$(CHECK_OPENROAD) scripts/rule_report.tcl > $(RULE_REPORT) 2>&1; status=$$?; cat $(RULE_REPORT); exit $$status

check-final:
	$(CHECK_OPENROAD) scripts/check_final.tcl

port-skew:
	@status=0; for corner in $(CHECK_CORNERS); do \
	  CORNER=$$corner $(CHECK_OPENROAD) scripts/port_skew.tcl || status=1; \
	done; exit $$status
