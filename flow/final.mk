FINAL_INPUT ?= $(FLOW_BUILD)/route.odb
FINAL_THREADS := 4
FINAL_TOP := lmla
FINAL_PYTHON := $(or $(PYTHON_EXE),python3)

# The kit ships no layout for the fakerams. They stay empty in the GDS, and
# sign-off takes them as black boxes with their LEF pins.
FINAL_BLACK_BOXES := fakeram7_2048x39 fakeram_256x128

.PHONY: final gds final-picture

final: $(FLOW_BUILD)/final.odb
gds: $(FLOW_BUILD)/final.gds

$(eval $(call content_stamp,final,$(FINAL_INPUT) flow/final.tcl))
$(eval $(call content_stamp,gds,$(FLOW_BUILD)/final.def flow/gds.py))

# PLATFORM VARIABLES
# ORFS prints them for this design, so fill cells, LEFs and GDS files follow
# the platform and the Vt list in flow/config.mk.
final_platform = $$($(MAKE) -s --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) print-$(1) | sed -n 's/^$(1): //p')

# FILL, DATABASE, DEF, NETLIST AND PARASITICS
$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/stamps/final.sha256
	FLOW_BUILD=$(FLOW_BUILD) FINAL_INPUT=$(FINAL_INPUT) FLOW_THREADS=$(FINAL_THREADS) \
	  PLATFORM_DIR=$(FLOW_PLATFORM) FINAL_FILL_CELLS="$(call final_platform,FILL_CELLS)" \
	  env time -f "final: %e s, peak %M kB" \
	  openroad -exit -no_init -threads $(FINAL_THREADS) flow/final.tcl \
	  > $(FLOW_BUILD)/final.log 2>&1 || { tail -30 $(FLOW_BUILD)/final.log; exit 1; }; \
	  tail -1 $(FLOW_BUILD)/final.log

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb ;

# STREAM OUT
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/stamps/gds.sha256
	env time -f "gds: %e s, peak %M kB" $(FINAL_PYTHON) flow/gds.py \
	  --def $(FLOW_BUILD)/final.def --out $@ --top $(FINAL_TOP) \
	  --lyt $(call final_platform,KLAYOUT_TECH_FILE) --work $(FLOW_BUILD)/objects/gds \
	  --lef $(call final_platform,TECH_LEF) $(call final_platform,SC_LEF) \
	    $(call final_platform,ADDITIONAL_LEFS) \
	  --gds $(call final_platform,GDS_FILES) \
	  --black-box $(FINAL_BLACK_BOXES) \
	  > $(FLOW_BUILD)/gds.log 2>&1 || { tail -30 $(FLOW_BUILD)/gds.log; exit 1; }; \
	  tail -3 $(FLOW_BUILD)/gds.log

# ROUTED PICTURE
# Signal wire density over the macros, as committed in runs/.
final-picture: $(FLOW_BUILD)/final.png

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb flow/route_picture.py flow/png_image.py
	openroad -python -exit flow/route_picture.py $< $@ > $(FLOW_BUILD)/final_picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/final_picture.log; exit 1; }
	tail -2 $(FLOW_BUILD)/final_picture.log | head -1
