# LAYOUT CHECKS
# The checks read the routed database and do not build it. An OpenROAD run
# that crashes can hang in its signal handler, so every run has a time limit.
FINAL_ODB ?= $(FLOW_BUILD)/final.odb
FINAL_SPEF ?= $(FLOW_BUILD)/final.spef
FLOORPLAN_ODB ?= $(FLOW_BUILD)/floorplan.odb
CHECK_CORNERS := slow typical fast
CHECK_OPENROAD = FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) FLOORPLAN_ODB=$(FLOORPLAN_ODB) \
  FLOW_SDC=$(FLOW_SDC) PLATFORM_DIR=$(FLOW_PLATFORM) timeout 1800 openroad -exit -no_init -threads 4

.PHONY: rule-report check-final port-skew

rule-report:
	$(CHECK_OPENROAD) scripts/rule_report.tcl

check-final:
	$(CHECK_OPENROAD) scripts/check_final.tcl

port-skew:
	@status=0; for corner in $(CHECK_CORNERS); do \
	  CORNER=$$corner $(CHECK_OPENROAD) scripts/port_skew.tcl || status=1; \
	done; exit $$status
