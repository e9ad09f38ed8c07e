# SYNTHESIS
SYNTH_EXE := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
ASAP7 := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB := $(ASAP7)/lib/NLDM
SYNTH_VTS := R L SL
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS),$(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
	$(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS := $(ASAP7_LIB)/fakeram7_2048x39.lib $(ASAP7_LIB)/fakeram_256x128.lib
SYNTH_LEFS := $(foreach vt,$(SYNTH_VTS),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(ASAP7)/lef/fakeram7_2048x39.lef $(ASAP7)/lef/fakeram_256x128.lef
# DFFHQx4 and DFFLQx4 have no scan twin. The rest is the platform's list.
DONT_USE := *DFFHQx4* *DFFLQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*

# run_synthesis: results folder, reports folder, log file
define run_synthesis
	env DESIGN_NAME=gme_top LANES=$(LANES) RESULTS_DIR=$(1) REPORTS_DIR=$(2) NUM_CORES=$(THREADS) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(SYNTH_MACRO_LIBS)" \
	  TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef SYNTH_LEFS="$(SYNTH_LEFS)" \
	  SYNTH_DONT_USE="$(DONT_USE)" RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FLOW_SDC) \
	  SIGNOFF_SDC_DIR=/opt/signoff SYNTH_STAGES=$(1)/1_2_stages \
	  $(SYNTH_EXE) $(SYNTH_SCRIPT) > $(3) 2>&1
endef

# PLACE AND ROUTE
# The router takes OpenROAD's commands and the stock flow's scripts.
PNR_EXE := /usr/local/bin/laypnr

# EQUIVALENCE
EQUIV_EXE := eqcheck
EQUIV_HOOK := tools/equivalence.sh

# SIMULATION
SIM_EXE := poppy

# TOOL CHECK
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(EQUIV_EXE) $(SIM_EXE); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
