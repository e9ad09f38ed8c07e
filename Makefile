# The tool settings and the equivalence job read the flow's platform folder.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
include tools/tools.mk

# A plain make rebuilds every result and runs the whole sign-off.
.DEFAULT_GOAL := signoff

LANES ?= 5
THREADS ?= 8

# OUTLINE
# The standard outline is release 1.7's. The compact one is the derivative at 65% utilization
# (specification, section 17), with its own flow settings, build folder, views and sign-off.
OUTLINE ?= standard
ifeq ($(OUTLINE),standard)
FLOW_CONFIGS := flow/config.mk
BUILD ?= build/gme
VIEWS ?= build/views
STACK ?= build/stack
OWN ?= build/own
SIGNOFF_CONFIG := signoff/gme.toml
SIGNOFF_OUT := build/signoff/full
else ifeq ($(OUTLINE),compact)
FLOW_CONFIGS := flow/config.mk flow/compact.mk
BUILD ?= build/compact
VIEWS ?= build/compact-views
STACK ?= build/compact-stack
OWN ?= build/compact-own
SIGNOFF_CONFIG := signoff/gme_compact.toml
SIGNOFF_OUT := build/signoff/compact
else
$(error OUTLINE is standard or compact, not $(OUTLINE))
endif
FLOW_CONFIG := $(lastword $(FLOW_CONFIGS))

RESULTS := $(BUILD)/results/asap7/gme/base
REPORTS := $(BUILD)/reports/asap7/gme/base
LOGS := $(BUILD)/logs/asap7/gme/base
STAMPS := $(BUILD)/stamps

# DESIGN_JSON may name the design description of a patched copy.
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
FLOW_SDC := $(abspath constraints/gme_func.sdc)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOORPLAN_SCRIPTS := $(FLOW_CONFIGS) flow/core_size.tcl flow/scan_swap.tcl flow/bands.tcl \
	flow/pins.tcl flow/macro_place.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(FLOW_CONFIGS) flow/global_place_post.tcl flow/pin_registers.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_groups.csv flow/spare_mix.csv flow/place_checks.tcl flow/export.tcl
CTS_SCRIPTS := $(FLOW_CONFIGS) flow/cts.tcl flow/cts_repair.tcl
GRT_SCRIPTS := $(FLOW_CONFIGS) flow/global_route.tcl
ROUTE_SCRIPTS := $(FLOW_CONFIGS) flow/detail_route.tcl flow/fill.tcl flow/eco_slew.tcl flow/eco_rc.tcl flow/clock_trim.tcl flow/eco.tcl
FINAL_SCRIPTS := $(FLOW_CONFIGS) flow/final_rc.tcl flow/final_report.tcl

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
	WORK_HOME=$(abspath $(BUILD)) NUM_CORES=$(THREADS) OPENROAD_EXE=$(PNR_EXE) \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan place equivalence early check-floorplan ci-flow timing picture census
.PHONY: do-synth do-floorplan do-place do-equivalence
.PHONY: cts grt route final gds signoff check-clocks check-vt hold-report scan-enable-timing layout-picture congestion-picture power-report power-stage
.PHONY: do-cts do-grt do-route do-final do-gds

# A flow setting as the outline's settings give it, the last one read winning
config_value = $(shell sed -n 's/^export $(1) = //p' $(FLOW_CONFIGS) | tail -1)

# STAGES
# A stage runs again only when the content of its inputs changes. Its stamp holds a hash of
# those inputs and is written once the stage has passed.
inputs_hash = $$(cat $(1) | sha256sum | cut -c1-32)

# A third argument names another folder for the stamp.
define staged
	@mkdir -p $(or $(3),$(STAMPS))
	@hash=$(call inputs_hash,$(2)); \
	if [ "$$hash" = "$$(cat $(or $(3),$(STAMPS))/$(1) 2>/dev/null)" ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(or $(3),$(STAMPS))/$(1); \
	  $(MAKE) --no-print-directory do-$(1) && echo "$$hash" > $(or $(3),$(STAMPS))/$(1); \
	fi
endef

$(STAMPS)/settings: FORCE
	@mkdir -p $(STAMPS)
	@echo "TOP=$(TOP) RTL=$(RTL_FILES) LANES=$(LANES) DONT_USE=$(DONT_USE) GRT_DONT_USE=$(GRT_DONT_USE) GRT_HOLD_SLACK_MARGIN=$(GRT_HOLD_SLACK_MARGIN)" > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

synth: $(STAMPS)/settings
	$(call staged,synth,$(STAMPS)/settings $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) tools/tools.mk)

do-synth:
	mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@echo "Synthesis of $(words $(RTL_FILES)) files at LANES=$(LANES)"
	@$(call run_synthesis,$(RESULTS),$(REPORTS),$(LOGS)/1_2_yosys.log)
	echo "source $(FLOW_SDC)" > $(RESULTS)/1_2_yosys.sdc
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	$(ORFS) do-1_synth
	@grep -E '^(cells|registers|area|worst slack)' $(REPORTS)/synth_results.txt

floorplan: synth
	$(call staged,floorplan,$(STAMPS)/settings $(RESULTS)/1_2_yosys.v $(CONSTRAINTS) $(FLOORPLAN_SCRIPTS))

do-floorplan:
	$(ORFS) do-floorplan

place: floorplan
	$(call staged,place,$(STAMPS)/floorplan $(CONSTRAINTS) $(PLACE_SCRIPTS))

do-place:
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/export.tcl) RUN_LOG_NAME_STEM=3_7_export

cts: place
	$(call staged,cts,$(STAMPS)/place $(CONSTRAINTS) $(CTS_SCRIPTS))

do-cts:
	$(ORFS) do-cts

grt: cts
	$(call staged,grt,$(STAMPS)/settings $(STAMPS)/cts $(GRT_SCRIPTS))

# Global-route repair may also take the kit's delay cells (HB*xp67) for hold. The platform bars
# them along with every other xp cell, so the xp cells are barred here by name prefix instead.
GRT_DONT_USE := $(filter-out *xp*_ASAP7*,$(DONT_USE)) A*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
	M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*

# Global-route parasitics read hold far worse than the extracted layout, so that stage repairs
# setup only (a negative margin skips hold repair). The routed design gets a hold ECO instead.
GRT_HOLD_SLACK_MARGIN := -1000

do-grt:
	$(ORFS) do-grt DONT_USE_CELLS="$(GRT_DONT_USE)" HOLD_SLACK_MARGIN=$(GRT_HOLD_SLACK_MARGIN)

route: grt
	$(call staged,route,$(STAMPS)/grt $(ROUTE_SCRIPTS))

# The routed design gets a slew ECO at both corners, the SRAM clock trim, then rounds of hold ECO,
# one corner each as the flow settings list them, each from parasitics that OpenROAD extracts as
# sign-off does. Each step sees the wires that the one before it changed.
ECO_ROUNDS := $(shell seq 1 $(words $(call config_value,GME_ECO_CORNERS)))
do-route:
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_slew.tcl) RUN_LOG_NAME_STEM=5_4_eco_slew
	$(ORFS) run RUN_SCRIPT=$(abspath flow/clock_trim.tcl) RUN_LOG_NAME_STEM=5_5_clock_trim
	@test -n "$(ECO_ROUNDS)" || { echo "route: $(FLOW_CONFIG) lists no hold ECO corner"; exit 1; }
	for round in $(ECO_ROUNDS); do \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco_rc.tcl) RUN_LOG_NAME_STEM=5_eco_rc_$$round \
	    OPENROAD_EXE=$(shell command -v openroad) || exit 1; \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_eco_$$round GME_ECO_ROUND=$$round || exit 1; \
	done

final: route
	$(call staged,final,$(STAMPS)/route $(FINAL_SCRIPTS))

do-final:
	$(ORFS) do-finish

gds: final
	$(call staged,gds,$(STAMPS)/final)

do-gds:
	$(ORFS) do-gds

# ROUTED CHECKS
# ROUTED_DESIGN and ROUTED_SPEF may name another routed database and its parasitics.
ROUTED_DESIGN ?= $(abspath $(RESULTS)/6_final.odb)
ROUTED_SPEF ?= $(abspath $(RESULTS)/6_final.spef)
CLOCK_CORNERS := SS TT FF
MODES := func shift

# One session for each corner and mode. Every one runs, and the target fails if any did.
check-clocks: final
	@failed=0; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(MODES); do \
	    $(ORFS) run RUN_SCRIPT=$(abspath scripts/check_clocks.tcl) \
	      RUN_LOG_NAME_STEM=6_check_clocks_$${corner}_$${mode} CHECK_DESIGN=$(ROUTED_DESIGN) \
	      CHECK_SPEF=$(ROUTED_SPEF) CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	      CHECK_SDC=$(abspath constraints)/gme_$$mode.sdc > /dev/null 2>&1 || failed=1; \
	    grep -h '^Clock check' $(LOGS)/6_check_clocks_$${corner}_$${mode}.log \
	      || echo "Clock check: $$corner $$mode FAIL, the session stopped"; \
	  done; \
	done; \
	exit $$failed

check-vt: final
	@$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_vt.tcl) RUN_LOG_NAME_STEM=6_check_vt \
	  CHECK_DESIGN=$(ROUTED_DESIGN) > /dev/null 2>&1; status=$$?; \
	grep -h '^Vt check' $(LOGS)/6_check_vt.log || echo "Vt check: FAIL, the session stopped"; \
	exit $$status

# Hold cells of the routed design by the pin class that they pad.
hold-report: final
	@$(ORFS) run RUN_SCRIPT=$(abspath scripts/hold_cells.tcl) RUN_LOG_NAME_STEM=6_hold_cells \
	  CHECK_DESIGN=$(ROUTED_DESIGN) > /dev/null 2>&1; status=$$?; \
	grep -h '^Hold cells' $(LOGS)/6_hold_cells.log || echo "Hold cells: FAIL, the session stopped"; \
	exit $$status

# How long scan_en must settle before a rising clock edge and stay after it, with its case
# analysis lifted, at SS and FF on the routed design (integration notes, Test).
SCAN_ENABLE_CORNERS := SS FF
scan-enable-timing: final
	@failed=0; \
	for corner in $(SCAN_ENABLE_CORNERS); do \
	  $(ORFS) run RUN_SCRIPT=$(abspath scripts/scan_enable_timing.tcl) \
	    RUN_LOG_NAME_STEM=6_scan_enable_$$corner CHECK_DESIGN=$(ROUTED_DESIGN) \
	    CHECK_SPEF=$(ROUTED_SPEF) CHECK_CORNER=$$corner \
	    CHECK_SDC=$(abspath constraints)/gme_func.sdc > /dev/null 2>&1 || failed=1; \
	  grep -h '^Scan enable' $(LOGS)/6_scan_enable_$$corner.log \
	    || echo "Scan enable: $$corner FAIL, the session stopped"; \
	done; \
	exit $$failed

# SPARE CELLS
# The spare groups of a layout against flow/spare_groups.csv and flow/spare_mix.csv. It reads what
# the flow has built and never starts it. SPARE_DEF may name another placed or routed DEF, and
# SPARE_USED an ECO's connection list, whose spares are held to it instead.
SPARE_DEF ?= $(RESULTS)/6_final.def
SPARE_USED ?=
KIT_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef fakeram_256x128.lef)

.PHONY: check-spares
check-spares:
	@python3 scripts/check_spares.py --def $(SPARE_DEF) --lef $(KIT_LEFS) \
	  --groups flow/spare_groups.csv --mix flow/spare_mix.csv \
	  --tie "$(call config_value,GME_SPARE_TIE)" --tie-fanout "$(call config_value,GME_SPARE_TIE_FANOUT)" \
	  --halo "$(firstword $(call config_value,MACRO_PLACE_HALO))" --row-width "$(call config_value,GME_SPARE_ROW_WIDTH)" \
	  $(if $(SPARE_USED),--used $(SPARE_USED))

# POWER
# The routed design's power by group and by unit, from what the sign-off run recorded.
power-report:
	@python3 scripts/power_report.py --signoff $(SIGNOFF_OUT) --netlist $(RESULTS)/6_final.v \
	  --limits signoff/gme.limits.toml --tsv $(REPORTS)/power_instances.tsv

# The workload's power of a placed (POWER_STAGE=place) or clocked (cts, grt) database, with
# placement parasitics and the activity of the last sign-off run, to judge a change before routing.
POWER_STAGE ?= cts
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
power_db_place := 3_place.odb
power_db_cts := 4_cts.odb
power_db_grt := 5_1_grt.odb
power-stage:
	@$(ORFS) run RUN_SCRIPT=$(abspath flow/power_stage.tcl) RUN_LOG_NAME_STEM=power_$(POWER_STAGE) \
	  POWER_DESIGN=$(abspath $(RESULTS))/$(power_db_$(POWER_STAGE)) \
	  POWER_CLOCKED=$(if $(filter place,$(POWER_STAGE)),0,1) POWER_ACTIVITY=$(abspath $(POWER_ACTIVITY)) \
	  > /dev/null 2>&1; status=$$?; \
	grep -h -A12 '^Group' $(LOGS)/power_$(POWER_STAGE).log; grep -h '^Stage power' $(LOGS)/power_$(POWER_STAGE).log \
	  || { echo "Stage power: FAIL, see $(LOGS)/power_$(POWER_STAGE).log"; exit 1; }; \
	exit $$status

# The router draws no picture, so OpenROAD itself reads the routed DEF, once for the layout and
# once more for the spare groups. The records take PICTURE_RESOLUTION=0.5 (um a pixel).
PICTURE_RESOLUTION ?= 0.2
layout-picture: final
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/routed_picture.tcl) RUN_LOG_NAME_STEM=6_picture \
	  GME_PICTURE=$(abspath $(BUILD)/gme_routed.png) GME_PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
	  GME_SPARE_PICTURE=$(abspath $(BUILD)/gme_spares.png)

# The estimated routing congestion of the global-routed design, to judge a floorplan before
# detailed routing, beside the router's overflow and tightest area in the global-route log
congestion-picture: grt
	@$(ORFS) run RUN_SCRIPT=$(abspath flow/grt_def.tcl) RUN_LOG_NAME_STEM=5_1_grt_def > /dev/null 2>&1 \
	  || { echo "congestion-picture: the DEF session failed, see $(LOGS)/5_1_grt_def.log"; exit 1; }
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/congestion_picture.tcl) RUN_LOG_NAME_STEM=5_1_congestion_picture \
	  GME_PICTURE=$(abspath $(BUILD)/gme_congestion.png)
	@grep -h "Overflow: \|Tightest area" $(LOGS)/5_1_grt.log | tail -2

# SPARE REHEARSAL
# A metal-only change on the spares, made on a copy of the routed design in a folder of its own,
# then sign-off's comparison of the copy with its start. The routed design stays as it is, and the
# target never starts the flow: run make gds first.
REHEARSAL ?= build/rehearsal
REHEARSAL_RESULTS := $(REHEARSAL)/results/asap7/gme/base
REHEARSAL_LOGS := $(REHEARSAL)/logs/asap7/gme/base

.PHONY: spare-rehearsal
spare-rehearsal:
	@test -f $(RESULTS)/6_final.odb || { echo "spare-rehearsal: no routed design in $(RESULTS), run make gds first"; exit 1; }
	@rm -rf $(REHEARSAL)
	@mkdir -p $(REHEARSAL_RESULTS)
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(REHEARSAL_RESULTS)/
	@$(ORFS) run WORK_HOME=$(abspath $(REHEARSAL)) RUN_SCRIPT=$(abspath flow/spare_rehearsal.tcl) \
	  RUN_LOG_NAME_STEM=6_rehearsal > /dev/null 2>&1; status=$$?; \
	grep -h -E '^(Rehearsal|Error)' $(REHEARSAL_LOGS)/6_rehearsal.log || echo "Rehearsal: FAIL, the session stopped"; \
	exit $$status
	signoff run signoff/gme_rehearsal.toml -D build=$(REHEARSAL) --only frozen --out build/signoff/rehearsal

# SIGN-OFF
# The views come first, since the faults of the views and stack checks damage copies of them,
# then the whole run and the project's own checks on the final layout and netlist. Each runs even
# when an earlier one fails, and the target fails if any did.
# SIGNOFF_ARGS=--record writes the figures of the run into runs/signoff.csv.
SIGNOFF_ARGS ?=

# The compact outline has the standard one's RTL and bench, so the checks that run on the RTL alone
# (the gate monitors, the register unit bench, the mutants and their proofs, the events run at
# several clocks) run once, in the standard outline's sign-off.
signoff: gds
	@failed=""; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory power-report || failed="$$failed power-report"; \
	$(MAKE) --no-print-directory hold-report || failed="$$failed hold-report"; \
	$(MAKE) --no-print-directory check-spares || failed="$$failed spares"; \
	$(MAKE) --no-print-directory check-clocks || failed="$$failed clocks"; \
	$(MAKE) --no-print-directory check-vt || failed="$$failed vt"; \
	$(MAKE) --no-print-directory -o place check-floorplan CHECK_DESIGN=$(abspath $(RESULTS))/6_final.odb || failed="$$failed floorplan"; \
	$(MAKE) --no-print-directory scan-flush SCAN_NETLIST=$(RESULTS)/6_final.v || failed="$$failed scan-flush"; \
	$(MAKE) --no-print-directory reset-xcheck || failed="$$failed reset-xcheck"; \
	if [ "$(OUTLINE)" = standard ]; then \
	  $(MAKE) --no-print-directory sram-gates || failed="$$failed sram-gates"; \
	fi; \
	if [ "$(OUTLINE)" = standard ]; then \
	  $(MAKE) --no-print-directory register-gates || failed="$$failed register-gates"; \
	  $(MAKE) --no-print-directory apb-unit || failed="$$failed apb-unit"; \
	  $(MAKE) --no-print-directory version3-mutants || failed="$$failed version3-mutants"; \
	  $(MAKE) --no-print-directory mutant-proofs || failed="$$failed mutant-proofs"; \
	  $(MAKE) --no-print-directory mutant-proofs-check || failed="$$failed mutant-proofs-check"; \
	  $(MAKE) --no-print-directory events-periods || failed="$$failed events-periods"; \
	  $(MAKE) --no-print-directory events-periods-verilated || failed="$$failed events-periods-verilated"; \
	fi; \
	$(MAKE) --no-print-directory check-views || failed="$$failed check-views"; \
	$(MAKE) --no-print-directory check-stack || failed="$$failed check-stack"; \
	$(MAKE) --no-print-directory check-pins || failed="$$failed check-pins"; \
	if [ -n "$$failed" ]; then echo "Failed:$$failed"; exit 1; fi

equivalence: place
	$(call staged,equivalence,$(STAMPS)/place $(STAMPS)/settings $(RTL_FILES) $(EQUIV_HOOK))

do-equivalence:
	bash $(EQUIV_HOOK) $(BUILD)/equivalence $(RESULTS)/3_place.v $(RESULTS)/1_2_stages "$(RTL_FILES)" $(LANES) $(THREADS)

# CHECKS
timing: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=3_8_timing

# Setup endpoints of a placed database below CENSUS_SLACK ps, by unit and cause, under CHECK_SDC.
CENSUS_SLACK ?= 0
census: place
	@$(ORFS) run RUN_SCRIPT=$(abspath scripts/slack_census.tcl) RUN_LOG_NAME_STEM=3_11_census \
	  CHECK_DESIGN=$(CHECK_DESIGN) CHECK_SDC=$(FLOW_SDC) CENSUS_SLACK=$(CENSUS_SLACK) > /dev/null 2>&1; status=$$?; \
	sed -n '/^Census/,$$p' $(LOGS)/3_11_census.log; \
	grep -q '^Census' $(LOGS)/3_11_census.log || { echo "Census: FAIL, see $(LOGS)/3_11_census.log"; exit 1; }; \
	exit $$status

early: place
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(RESULTS)/3_place.def

# CHECK_DESIGN may name another placed database or DEF.
CHECK_DESIGN ?= $(abspath $(RESULTS)/3_place.odb)
check-floorplan: place
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) RUN_LOG_NAME_STEM=3_9_check_floorplan \
	  CHECK_DESIGN=$(CHECK_DESIGN)

# The router draws no picture, so OpenROAD itself reads the placed DEF.
picture: place
	QT_QPA_PLATFORM=offscreen $(ORFS) run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(abspath flow/picture.tcl) RUN_LOG_NAME_STEM=3_10_picture GME_PICTURE=$(abspath $(BUILD)/gme_placed.png)

ci-flow: synth floorplan place equivalence early check-floorplan
	$(MAKE) --no-print-directory check-spares SPARE_DEF=$(RESULTS)/3_place.def

# Any target of the compact outline, such as make gds-compact, views-compact or signoff-compact
%-compact:
	@$(MAKE) --no-print-directory $* OUTLINE=compact

# Each step uses up to THREADS threads, so steps never run side by side.
.NOTPARALLEL:

.PHONY: FORCE
FORCE:

# MODEL, CASES AND BENCH
.PHONY: cases cases-check selftest test
cases:
	python3 model/gen_cases.py

# The committed cases must equal a fresh run of the generator.
cases-check:
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r -q -x cases.json -x README.rst tests/cases $(BUILD)/cases

selftest:
	python3 model/selftest.py

test:
	signoff run signoff/gme.toml --only lock,design,bench,mutants,coverage

# MUTANT PROOFS
# Two of sign-off's mutants change nothing at the block's ports, and no test can catch them. Each is
# proved equivalent to the RTL from reset for every input sequence, and the check runs prove a
# nearby mutant that does differ, which must fail. Each proof prints one line with its verdict.
MUTANT_PROOFS := window_tag fft_direction
FORMAL_BUILD ?= build/formal

.PHONY: mutant-proofs mutant-proofs-check
mutant-proofs:
	@failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  bash formal/prove.sh $(FORMAL_BUILD) $$proof || failed=1; \
	done; \
	exit $$failed

mutant-proofs-check:
	@failed=0; \
	for proof in $(MUTANT_PROOFS); do \
	  bash formal/prove.sh $(FORMAL_BUILD) $$proof check || failed=1; \
	done; \
	exit $$failed

# SCAN SHIFT AND RESET CHECKS
# Both read what the flow has built and never start it: run make place first.
SIM_HOOK := tools/sim.sh
# TB_DIR may name the testbench folder of a patched copy.
TB_DIR ?= tb
SIM_THREADS ?= 4
KIT_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SRAM_MODELS := tb/models/fakeram7_2048x39.v tb/models/fakeram_256x128.v
SCAN_NETLIST ?= $(RESULTS)/3_place.v
RESET_NETLIST ?= $(RESULTS)/1_synth.v
RESET_RTL ?= $(RTL_FILES)
CHECK_ENV := SIM_EXE=$(SIM_EXE) SIM_THREADS=$(SIM_THREADS)

.PHONY: scan-flush reset-xcheck sram-gates register-gates events-periods
scan-flush:
	$(CHECK_ENV) python3 scripts/scan_flush.py --netlist $(SCAN_NETLIST) \
	  --record $(REPORTS)/scan_chains.txt --kit-models $(KIT_MODELS) --models $(SRAM_MODELS) \
	  --testbench tb/scan/scan_flush_tb.sv --simulator $(SIM_HOOK) --work $(OWN)/scan

# The RTL run takes its own clock gate model, which keeps the gated clock unknown while the
# enable is.
reset-xcheck:
	$(CHECK_ENV) python3 scripts/reset_xcheck.py --rtl $(RESET_RTL) \
	  --rtl-models tb/reset/gate_model.v $(SRAM_MODELS) --lanes $(LANES) \
	  --netlist $(RESET_NETLIST) --kit-models $(KIT_MODELS) --netlist-models $(SRAM_MODELS) \
	  --testbench tb/reset/reset_x_tb.sv --simulator $(SIM_HOOK) --work $(OWN)/reset

# SRAM GATE CHECK
# The second bench, with the monitor of every SRAM's gated clock bound into the macros, runs in
# the simulator on the RTL. Sign-off runs that bench only for coverage and mutants, where a fault
# that fails it cannot be told apart, so the check has a target of its own.
SRAM_GATE_RUNS ?= workload soft_reset
sram-gates:
	@mkdir -p $(OWN)/gates
	@printf '%s\n' $(abspath $(RTL_FILES) $(SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_R.v \
	  $(TB_DIR)/gme_tb.sv $(TB_DIR)/gate_monitor.sv $(TB_DIR)/sram_gate_monitor.sv) > $(OWN)/gates/files.f
	@failed=""; \
	for run in $(SRAM_GATE_RUNS); do \
	  $(CHECK_ENV) bash $(SIM_HOOK) $(OWN)/gates/files.f gme_tb $(OWN)/gates/$$run.log rtl +gates +test=$$run \
	    +period_ns=$(CLK_PERIOD_NS) \
	    || failed="$$failed $$run"; \
	  grep -h -m 10 'gme_tb.dut.*: \(clock rose\|no clock edge\)' $(OWN)/gates/$$run.log \
	    | sed "s/.*gme_tb.dut.\([^:]*\): /SRAM gates: $$run: \1: /"; \
	  grep -c '^SRAM gate check .* 0 errors' $(OWN)/gates/$$run.log | sed "s/^/SRAM gates: $$run: monitors without an error: /"; \
	done; \
	if [ -n "$$failed" ]; then echo "SRAM gates: FAIL in$$failed"; exit 1; fi; \
	echo "SRAM gates: PASS"

# REGISTER GATE CHECK
# The same second bench, with the monitor of the pixel read data registers' and the result queue's
# gated clocks bound into the pixel store and the queue, runs in the simulator on the RTL, in the
# second bench's runs that move data (the ring run fills the queue) and in the read_reset run, which
# places the soft reset at and around pixel reads. A run passes only with the bench's own verdict
# and all five checks free of errors, and in the workload every check must have judged loads. The
# read_reset run needs the monitor, so it is not among sign-off's second-bench runs, whose mutants
# are judged on a flattened netlist.
REGISTER_GATE_RUNS ?= test=workload test=soft_reset,seed=6 test=ring,seed=8 test=reset_core,seed=3 test=read_reset,seed=10
register-gates:
	@mkdir -p $(OWN)/register-gates
	@printf '%s\n' $(abspath $(RTL_FILES) $(SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_R.v \
	  $(TB_DIR)/gme_tb.sv $(TB_DIR)/gate_monitor.sv $(TB_DIR)/register_gate_monitor.sv) > $(OWN)/register-gates/files.f
	@failed=""; \
	for run in $(REGISTER_GATE_RUNS); do \
	  log=$(OWN)/register-gates/$$run.log; \
	  $(CHECK_ENV) bash $(SIM_HOOK) $(OWN)/register-gates/files.f gme_tb $$log rtl \
	    +gates $$(echo "$$run" | sed 's/^/+/; s/,/ +/g') +period_ns=$(CLK_PERIOD_NS) \
	    || failed="$$failed $$run"; \
	  grep -h -m 10 'gme_tb.dut.*: \(clock rose\|no clock edge\|no clk edge\)' $$log \
	    | sed "s/.*gme_tb.dut.\([^:]*\): /Register gates: $$run: \1: /"; \
	  grep -h '^Register gate check ' $$log | sed "s/^Register gate check gme_tb.dut./Register gates: $$run: /"; \
	  [ "$$(grep -v '^Register gate check ' $$log | grep '^BENCH ' | tail -1)" = "BENCH PASS" ] \
	    || { echo "Register gates: $$run: the bench did not pass"; failed="$$failed $$run"; }; \
	  checks=$$(grep -c '^Register gate check .* 0 errors$$' $$log); \
	  [ "$$checks" -eq 5 ] || { echo "Register gates: $$run: $$checks of 5 checks ran without an error"; \
	    failed="$$failed $$run"; }; \
	  if [ "$$run" = test=workload ]; then \
	    idle=$$(grep -c '^Register gate check .*edges checked, 0 load edges' $$log); \
	    [ "$$idle" -eq 0 ] || { echo "Register gates: $$run: $$idle checks judged no load"; \
	      failed="$$failed $$run"; }; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "Register gates: FAIL in $$(printf '%s\n' $$failed | sort -u | tr '\n' ' ')"; exit 1; fi; \
	echo "Register gates: PASS"

# REGISTER UNIT BENCH
# The unit bench of apb_regs places a full queue or a drop in each clk cycle around a read or a
# clearing write. The top-level bench times clearing writes against a full queue too, but no read
# in the cycle in which QUEUE_FULL sets: after a refill the flag can be clear before that cycle only
# with a clearing write in the one cycle at 7, and a read takes about 71 clk cycles, while the
# cycle of a verifier's push is not given by the specification.
APB_UNIT_RTL := $(filter %/sync_2ff.sv %/reset_sync.sv %/apb_regs.sv,$(RTL_FILES))
.PHONY: apb-unit
apb-unit:
	@mkdir -p $(OWN)/apb-unit
	@printf '%s\n' $(abspath $(APB_UNIT_RTL) $(TB_DIR)/unit/apb_regs_tb.sv) > $(OWN)/apb-unit/files.f
	@$(CHECK_ENV) bash $(SIM_HOOK) $(OWN)/apb-unit/files.f apb_regs_tb $(OWN)/apb-unit/run.log rtl; status=$$?; \
	grep -h -m 5 ' ERROR ' $(OWN)/apb-unit/run.log | sed 's/^/APB unit: /'; \
	grep -h '^[0-9]* passed, [0-9]* failed' $(OWN)/apb-unit/run.log | sed 's/^/APB unit: /' \
	  || { echo "APB unit: FAIL, the run ended without its count"; exit 1; }; \
	if [ $$status -ne 0 ]; then echo "APB unit: FAIL"; exit 1; fi; \
	echo "APB unit: PASS"

# EVENTS RUN AT SEVERAL CLOCKS
# The events run judges its steady pclk edges from the ratio of the two clock periods, so it runs
# in the simulator on the RTL at the release 1.3 clock, the design's, 909 ps (a drift of 1 ps a
# pclk cycle), 1,000 ps (an exact ratio) and 830 ps, with three seeds each. Seed 340 at 1,000 ps
# puts every pclk edge on a clk edge, and seed 149 at 875 ps one edge in every seven within 1 ps
# of one, so that every transfer spans one; pclk must slip in both. Each run times every reset
# and APB drive against the pclk edges (+edge_probe). EVENTS_BENCH and EVENTS_WATCHDOG measure
# another bench, such as release 1.4's, whose run ends on its watchdog, without the probe.
CLK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
EVENTS_PERIODS ?= 0.943 $(CLK_PERIOD_NS) 0.909 1.000 0.830
EVENTS_SEEDS ?= 9 21 47
EVENTS_EXTRA ?= 1.000:340 0.875:149
EVENTS_BENCH ?= $(TB_DIR)/gme_tb.sv
EVENTS_WORK ?= $(OWN)/events
events-periods:
	$(CHECK_ENV) python3 scripts/events_periods.py --rtl $(RTL_FILES) \
	  --rtl-models $(SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_R.v --testbench $(EVENTS_BENCH) \
	  --periods $(EVENTS_PERIODS) --seeds $(EVENTS_SEEDS) --extra $(EVENTS_EXTRA) \
	  $(if $(EVENTS_WATCHDOG),--watchdog $(EVENTS_WATCHDOG),--edge-probe) --simulator $(SIM_HOOK) --work $(EVENTS_WORK)

# The same runs verilated, as sign-off runs the bench, so that the bench's placement of resets and
# APB drives off the pclk edges is seen in both simulators at every ratio.
VERILATE_HOOK := tools/verilate.sh
.PHONY: events-periods-verilated
events-periods-verilated:
	$(CHECK_ENV) python3 scripts/events_periods.py --rtl $(RTL_FILES) \
	  --rtl-models $(SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_R.v --testbench $(EVENTS_BENCH) \
	  --periods $(EVENTS_PERIODS) --seeds $(EVENTS_SEEDS) --extra $(EVENTS_EXTRA) \
	  --edge-probe --simulator $(VERILATE_HOOK) --work $(OWN)/events-verilated

# HAND-OFF VIEWS
# The views are written from the routed design as it stands and never start the flow: run make
# gds first. Each corner's model and parasitics, and each mode's constraints, come from a session
# of their own. The models are of the functional mode.
VIEW_CORNERS := SS TT FF
VIEWS_TIMER_TCL := tools/views_timer.tcl
VIEWS_RUN = $(ORFS) run LOG_DIR=$(abspath $(VIEWS)/logs) VIEWS_DIR=$(abspath $(VIEWS)) \
	VIEWS_DESIGN=$(ROUTED_DESIGN) VIEWS_TIMER_TCL=$(abspath $(VIEWS_TIMER_TCL))
SCAN_RECORD ?= $(REPORTS)/scan_chains.txt

.PHONY: views check-views check-stack stack-tolerance pin-table check-pins
views:
	@test -f $(RESULTS)/6_final.gds -a -f $(ROUTED_DESIGN) || { echo "views: no routed design in $(RESULTS), run make gds first"; exit 1; }
	@mkdir -p $(VIEWS)/logs
	@for corner in $(VIEW_CORNERS); do \
	  $(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views_model.tcl) RUN_LOG_NAME_STEM=views_$$corner \
	    VIEWS_CORNER=$$corner VIEWS_SDC=$(FLOW_SDC) > /dev/null 2>&1 \
	    || { echo "views: the $$corner session failed, see $(VIEWS)/logs/views_$$corner.log"; exit 1; }; \
	  echo "views: gme_top_$$corner.lib, gme_top_$$corner.spef"; \
	done
	@for mode in $(MODES); do \
	  $(VIEWS_RUN) RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$mode \
	    VIEWS_MODE=$$mode VIEWS_SDC=$(abspath constraints)/gme_$$mode.sdc > /dev/null 2>&1 \
	    || { grep -h '^Views: FAIL' $(VIEWS)/logs/views_$$mode.log; \
	         echo "views: the $$mode session failed, see $(VIEWS)/logs/views_$$mode.log"; exit 1; }; \
	  echo "views: gme_top_$$mode.sdc"; \
	done
	@echo "views: gme_top.lef"
	@cp $(RESULTS)/6_final.gds $(VIEWS)/gme_top.gds
	@cp $(RESULTS)/6_final.v $(VIEWS)/gme_top.v
	@echo "views: gme_top.gds, gme_top.v"
	@python3 scripts/scan_chains.py --netlist $(VIEWS)/gme_top.v --record $(SCAN_RECORD) \
	  --kit-models $(KIT_MODELS) --models $(SRAM_MODELS) --out $(VIEWS)/gme_top_scan.txt
	@echo "views: gme_top_scan.txt"
	@python3 scripts/spare_map.py --def $(RESULTS)/6_final.def --groups flow/spare_groups.csv \
	  --out $(VIEWS)/gme_top_spares.csv
	@echo "views: gme_top_spares.csv"

# The standard abstract must stay a drop-in for release 1.1 (doc/gme_top_pins.csv). The compact one
# is held to its plan (specification, section 17): the die, and the ring pins' x offsets.
ifeq ($(OUTLINE),compact)
PIN_CHECK_ARGS := --plan-size 192.078 230.040 --plan-ring 24.204 24.588 0.384
else
PIN_CHECK_ARGS := --list doc/gme_top_pins.csv
endif

# The pin tables of the integration notes, rewritten from the abstract.
pin-table:
	python3 scripts/pin_table.py --lef $(VIEWS)/gme_top.lef --doc doc/integration.rst --outline $(OUTLINE)

# The standard abstract keeps release 1.1's outline, and every pin the same direction, use, layer
# and shapes as doc/gme_top_pins.csv, written from that release's LEF.
check-pins:
	@python3 scripts/check_pins.py $(VIEWS)/gme_top.lef $(PIN_CHECK_ARGS)

# The models are read against the routed netlist and its parasitics by OpenSTA, the timer that
# sign-off uses, rather than by the router that wrote them. CHECK_LIB_DIR may name another
# folder of models. Every corner runs, and the target fails if any did.
CHECK_LIB_DIR ?= $(abspath $(VIEWS))
VIEWS_CHECK := $(VIEWS)/check
STA_RUN = $(ORFS) run OPENROAD_EXE=$(shell command -v sta) LOG_DIR=$(abspath $(VIEWS_CHECK)) \
	VIEWS_DIR=$(abspath $(VIEWS)) CHECK_WORK=$(abspath $(VIEWS_CHECK)) CHECK_SDC=$(FLOW_SDC) \
	CHECK_LIB_DIR=$(CHECK_LIB_DIR) RUN_SCRIPT=$(abspath scripts/check_views.tcl)

check-views:
	@mkdir -p $(VIEWS_CHECK)
	@failed=0; \
	for corner in $(VIEW_CORNERS); do \
	  $(STA_RUN) RUN_LOG_NAME_STEM=block_$$corner CHECK_PART=block CHECK_CORNER=$$corner \
	    > /dev/null 2>&1 || { failed=1; echo "Views check: $$corner FAIL, the block session stopped"; }; \
	  $(STA_RUN) RUN_LOG_NAME_STEM=model_$$corner CHECK_PART=model CHECK_CORNER=$$corner \
	    > /dev/null 2>&1 || failed=1; \
	  grep -h '^Views check' $(VIEWS_CHECK)/model_$$corner.log \
	    || echo "Views check: $$corner FAIL, the model session stopped"; \
	done; \
	exit $$failed

# Setup and hold across the ring joint of two abutted copies, timed from the models at SS and
# FF. STACK_SKEW (ps) delays the clock of the southern copy, or of the northern one where it is
# negative.
STACK_CORNERS := SS FF
STACK_SKEW ?= 0

check-stack:
	@mkdir -p $(STACK)
	@failed=0; \
	for corner in $(STACK_CORNERS); do \
	  CHECK_CORNER=$$corner VIEWS_DIR=$(abspath $(VIEWS)) STACK_WORK=$(abspath $(STACK)) \
	    STACK_SKEW=$(STACK_SKEW) sta -no_init -no_splash -threads $(THREADS) \
	    -exit scripts/check_stack.tcl > $(STACK)/stack_$$corner.log 2>&1 || failed=1; \
	  grep -h '^Stack check' $(STACK)/stack_$$corner.log \
	    || echo "Stack check: $$corner FAIL, the session stopped"; \
	done; \
	exit $$failed

# How far the southern copy's clock may lag (positive) or lead the northern one's, to the
# picosecond, before the joint fails at either corner.
stack-tolerance:
	@python3 scripts/stack_tolerance.py VIEWS=$(VIEWS) STACK=$(STACK) THREADS=$(THREADS)

# COMPARISON WITH AN EARLIER RELEASE
# REF_BUILD and REF_VIEWS name an earlier release's build folder and views, rebuilt from its own
# commit. check-grid holds the supply nets' wires and vias to that release's, which a metal-only
# change must keep, and a drop-in replacement keeps as well. views-diff compares the abstract and
# the mode constraints byte for byte and gives the largest change of each Liberty timing table.
REF_BUILD ?=
REF_VIEWS ?=
# Budgets count from a register at the mean clock arrival, which another layout names differently
REFERENCE_PIN := s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin/
.PHONY: check-grid views-diff
check-grid:
	@test -n "$(REF_BUILD)" || { echo "Grid check: FAIL, REF_BUILD names no earlier build folder"; exit 1; }
	@python3 scripts/check_grid.py --start $(REF_BUILD)/results/asap7/gme/base/6_final.def \
	  --changed $(RESULTS)/6_final.def

views-diff:
	@test -n "$(REF_VIEWS)" || { echo "Views diff: FAIL, REF_VIEWS names no earlier views folder"; exit 1; }
	@for view in gme_top.lef $(foreach mode,$(MODES),gme_top_$(mode).sdc); do \
	  if cmp -s $(REF_VIEWS)/$$view $(VIEWS)/$$view; then echo "Views diff: $$view equal"; \
	  elif sed "$(REFERENCE_PIN)" $(REF_VIEWS)/$$view > $(VIEWS)/earlier.tmp && \
	    sed "$(REFERENCE_PIN)" $(VIEWS)/$$view | cmp -s $(VIEWS)/earlier.tmp -; then \
	    echo "Views diff: $$view equal but for the registers named as reference pins"; \
	  else echo "Views diff: $$view differs"; fi; \
	done; rm -f $(VIEWS)/earlier.tmp
	@for corner in $(VIEW_CORNERS); do \
	  python3 scripts/lib_diff.py $(REF_VIEWS)/gme_top_$$corner.lib $(VIEWS)/gme_top_$$corner.lib \
	    --show 3 | sed "s/^Liberty diff:/Liberty diff: $$corner/" || exit 1; \
	done

# MUTANTS OF VERSION 3
# Sign-off's mutant check draws few mutants in the register unit, so tests/mutants/version3.csv
# lists edits of the lines that version 3 added. Each mutant runs the top-level bench's runs that
# reach EVENTS and the register unit bench in the simulator, and must fail one of them. The RTL as
# it stands must pass them all first.
MUTANT_RUNS ?= test=events,seed=9 test=ring,seed=8 test=apb
MUTANT_JOBS ?= 4
MUTANT_TIMEOUT ?= 300
.PHONY: version3-mutants
version3-mutants:
	@SIM_EXE=$(SIM_EXE) python3 scripts/line_mutants.py --source . \
	  --mutants tests/mutants/version3.csv --models $(SRAM_MODELS) tb/models/ICGx1_ASAP7_75t_R.v \
	  --testbench $(TB_DIR)/gme_tb.sv --unit-testbench $(TB_DIR)/unit/apb_regs_tb.sv \
	  --runs $(MUTANT_RUNS) --period-ns $(CLK_PERIOD_NS) --simulator $(SIM_HOOK) \
	  --jobs $(MUTANT_JOBS) --sim-threads 1 --timeout $(MUTANT_TIMEOUT) --work $(OWN)/mutants
