RESET_X_NETLIST ?= $(FLOW_BUILD)/final.v
RESET_X_WORK ?= $(BUILD)/reset_x

.PHONY: reset-x

# There is no rule for the netlist. A missing one stops the check in the script.
reset-x:
	scripts/reset_x $(RESET_X_NETLIST) --out $(RESET_X_WORK)
