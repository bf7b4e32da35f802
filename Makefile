# frc_interp

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

include flow/config.mk

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 4
OPENROAD ?= openroad
KLAYOUT ?= klayout
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(abspath $(FLOW_BUILD))/orfs NUM_CORES=$(FLOW_THREADS) FRC_RTL_DIR=$(FRC_RTL_DIR)
ORFS_RESULTS = $(abspath $(FLOW_BUILD))/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base
FLOW_SYNTH = $(FLOW_BUILD)/results/$(DESIGN_NICKNAME)/base/1_2_yosys.v
STAMP = python3 flow/stamp.py
FLOW_INPUTS = flow/open.tcl flow/constraints.tcl $(SDC_FILE) constraints/frc_interp_common.tcl

.PHONY: flow flow-synth flow-floorplan flow-scan flow-pdn flow-place flow-stitch flow-repair flow-detail
.PHONY: flow-check flow-picture flow-outline flow-test ci-flow flow-clean power-sources

flow: flow-detail flow-check flow-picture
flow-synth: $(FLOW_SYNTH)
flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb
flow-scan: $(FLOW_BUILD)/3_scan.odb
flow-pdn: $(FLOW_BUILD)/4_pdn.odb
flow-place: $(FLOW_BUILD)/5_global_place.odb
flow-stitch: $(FLOW_BUILD)/6_stitch.odb
flow-repair: $(FLOW_BUILD)/7_repair.odb
flow-detail: $(FLOW_BUILD)/8_detail_place.odb

# Synthesis
# Stamp synthesis on the settings it reads, so that later stages' settings
# in flow/config.mk don't rerun it. The kit's scripts read their settings
# through helpers that take the name at run time, so those settings are
# listed here, and the scripts and platform settings are stamped by content.
# The thread count is left out because Yosys runs on one thread here.
SYNTH_SETTINGS = +FRC_RTL_DIR +PLATFORM +LIB_FILES +ABC_CLOCK_PERIOD_IN_PS +ABC_AREA +REMOVE_ABC_BUFFERS +YOSYS_MAX_THREADS \
  +SYNTH_SCRIPT +SYNTH_NETLIST_FILES +SYNTH_BLACKBOXES +SYNTH_HDL_FRONTEND +SYNTH_SLANG_ARGS +SYNTH_CANONICALIZE_TCL \
  +VERILOG_DEFINES +VERILOG_INCLUDE_DIRS +VERILOG_TOP_PARAMS +ADDITIONAL_LIBS +DONT_USE_CELLS +CLKGATE_MAP_FILE \
  +ABC_DRIVER_CELL +ABC_LOAD_IN_FF +UNSET_ABC9_BOX_CELLS +FRC_ABC_SCRIPT
SYNTH_KIT = $(addprefix $(FLOW_HOME)/scripts/,synth.sh synth_preamble.tcl synth_canonicalize.tcl synth_stdcells.tcl util.tcl) \
  $(addprefix $(FRC_PLATFORM_DIR)/,config.mk cells_latch.v cells_clkgate.v)
$(FLOW_BUILD)/stamps/1_synth: FORCE
	@$(STAMP) $@ $(VERILOG_FILES) flow/synth.tcl flow/canonical_netlist.py $(SYNTH_KIT) $(FRC_ABC_SCRIPT) $(SYNTH_SETTINGS)

$(FLOW_SYNTH): $(FLOW_BUILD)/stamps/1_synth
	@echo "== synthesis from $(FRC_RTL_DIR)"
	@mkdir -p $(FLOW_BUILD)/logs
	@$(ORFS) clean_synth > $(FLOW_BUILD)/logs/1_synth.log 2>&1
	@$(ORFS) $(ORFS_RESULTS)/1_2_yosys.v >> $(FLOW_BUILD)/logs/1_synth.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	@mkdir -p $(dir $@)
	@python3 flow/canonical_netlist.py $(ORFS_RESULTS)/1_2_yosys.v $@.partial --liberty $(LIB_FILES) \
	  >> $(FLOW_BUILD)/logs/1_synth.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/1_synth.log; exit 1; }
	@mv $@.partial $@
	@grep -E "Chip area|cells$$" $(FLOW_BUILD)/orfs/reports/$(PLATFORM)/$(DESIGN_NICKNAME)/base/synth_stat.txt | head -2

# Own stages: name, input, script, further inputs
# A stage's stamp also covers the scripts that its script sources or runs,
# the files that its settings name, and the thread count, because placement
# and routing repeat exactly only at the same thread count.
define flow_stage
$(FLOW_BUILD)/stamps/$(1): $(2) FORCE
	@FRC_THREADS=$(FLOW_THREADS) $(STAMP) $$@ $(2) $(3) $(4) $(FLOW_INPUTS) +FRC_THREADS

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/stamps/$(1)
	@echo "== $(1)"
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@FRC_INPUT=$(2) FRC_OUTPUT=$$@.partial FRC_REPORTS=$(FLOW_BUILD)/reports/$(1) FRC_THREADS=$(FLOW_THREADS) \
	  $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init $(3) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/logs/$(1).log; echo "$(1) failed, see $(FLOW_BUILD)/logs/$(1).log"; exit 1; }
	@mv $$@.partial $$@
	@grep -h "^== " $(FLOW_BUILD)/logs/$(1).log || true
endef

$(eval $(call flow_stage,2_floorplan,$(FLOW_SYNTH),flow/floorplan.tcl,flow/pins.tcl))
$(eval $(call flow_stage,3_scan,$(FLOW_BUILD)/2_floorplan.odb,flow/scan_replace.tcl,))
$(eval $(call flow_stage,4_pdn,$(FLOW_BUILD)/3_scan.odb,flow/pdn.tcl,))
$(eval $(call flow_stage,5_global_place,$(FLOW_BUILD)/4_pdn.odb,flow/global_place.tcl,flow/sram_registers.tcl))
$(eval $(call flow_stage,6_stitch,$(FLOW_BUILD)/5_global_place.odb,flow/scan_stitch.tcl,))
$(eval $(call flow_stage,7_repair,$(FLOW_BUILD)/6_stitch.odb,flow/repair_design.tcl,flow/clock_gates.tcl flow/clock_clusters.tcl flow/report_timing.tcl))
$(eval $(call flow_stage,8_detail_place,$(FLOW_BUILD)/7_repair.odb,flow/detail_place.tcl,flow/report_timing.tcl))

# Checks and pictures
flow-check: $(FLOW_BUILD)/8_detail_place.odb
	@FRC_INPUT=$< $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init scripts/check_floorplan.tcl

flow-picture: $(FLOW_BUILD)/frc_interp_placed.png

$(FLOW_BUILD)/frc_interp_placed.png: $(FLOW_BUILD)/8_detail_place.odb flow/write_def.tcl flow/picture.py
	@echo "== picture"
	@mkdir -p $(FLOW_BUILD)/logs
	@FRC_INPUT=$< $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init flow/write_def.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/logs/picture.log; exit 1; }
	@$(KLAYOUT) -zz -r flow/picture.py -rd def=$(FLOW_BUILD)/8_detail_place.def -rd png=$@ \
	  -rd lefs="$(FRC_PLATFORM_DIR)/lef/sg13g2_tech.lef $(FRC_PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)" \
	  >> $(FLOW_BUILD)/logs/picture.log 2>&1 || { grep -v "No mapping for layer" $(FLOW_BUILD)/logs/picture.log | tail -20; exit 1; }
	@grep "^picture: " $(FLOW_BUILD)/logs/picture.log

flow-outline: $(FLOW_BUILD)/3_scan.odb
	@FRC_INPUT=$< $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init flow/outline.tcl

flow-test: $(FLOW_BUILD)/6_stitch.odb
	@FLOW_BUILD=$(FLOW_BUILD) OPENROAD="$(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init" \
	  sh tests/check_floorplan/run.sh $<

# Synthesis through global placement, with the checks that stop a landing
# Every check runs even when an earlier one fails.
ci-flow: $(FLOW_BUILD)/6_stitch.odb
	@status=0; \
	echo "== floorplan check of $<"; \
	FRC_INPUT=$< $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init scripts/check_floorplan.tcl || status=1; \
	for sdc in $(SDC_FILE) $(FRC_FUNC_SDC) $(FRC_SHIFT_SDC); do \
	  echo "== constraint check of $$sdc"; \
	  FRC_INPUT=$< SDC_FILE=$$sdc $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init flow/check_constraints.tcl || status=1; \
	done; \
	exit $$status

# Supply feed points for the drop analysis, from the grid
power-sources: $(FLOW_BUILD)/4_pdn.odb
	@FRC_INPUT=$< FRC_SOURCES=signoff/frc_interp_sources.toml \
	  $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init scripts/power_sources.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: ci bench-signoff bench-signoff-eco early-signoff flow-count sram-lead

CHECK_BUILD ?= build
COUNT_INPUT ?= $(FLOW_BUILD)/8_detail_place.odb

# Run the sign-off groups that need only the sources
bench-signoff:
	signoff run signoff/frc_interp.toml -j 4 --only lock,design,bench,mutants,coverage --out $(CHECK_BUILD)/signoff-ci

# The same on the late change's patched RTL
bench-signoff-eco: eco-rtl
	signoff run signoff/frc_interp_eco.toml -j 4 --only lock,design,bench,mutants,coverage --out $(CHECK_BUILD)/signoff-ci-eco

# Hold both modes' constraints to their limits on the stitched placement
early-signoff: $(FLOW_BUILD)/6_stitch.odb
	signoff run signoff/frc_interp.toml --early $< --out $(CHECK_BUILD)/signoff-early

# SRAM clock lead on each macro's own registers, on the final parasitics
# The final files are read in place, so that the target never rebuilds them.
sram-lead:
	@test -f $(FLOW_FINAL)/$(DESIGN_NAME).odb || { echo "error: no final database in $(FLOW_FINAL)"; exit 1; }
	@mkdir -p $(FLOW_BUILD)/logs
	@FRC_INPUT=$(FLOW_FINAL)/$(DESIGN_NAME).odb $(OPENROAD) -no_splash -threads $(FLOW_THREADS) -exit -no_init \
	  scripts/sram_lead.tcl > $(FLOW_BUILD)/logs/sram_lead.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/sram_lead.log; exit 1; }
	@grep -h "^== " $(FLOW_BUILD)/logs/sram_lead.log

# Count the placed standard cells of a database
flow-count: $(COUNT_INPUT)
	@FRC_INPUT=$< $(OPENROAD) -no_splash -exit -no_init scripts/count_cells.tcl

# CI: sources and bench of both revisions, the loop, crossing and join checks,
# the flow through scan stitching with its checks, the checks on broken
# inputs, and the early sign-off
ci: bench-signoff bench-signoff-eco loop-check crossing-check join-check ci-flow flow-test early-signoff

# ----------------------------------------------------------------------------
# Back end
# ----------------------------------------------------------------------------

FLOW_FINAL = $(FLOW_BUILD)/final
FLOW_HANDOFF = $(FLOW_BUILD)/handoff
FLOW_GDS = $(FLOW_FINAL)/$(DESIGN_NAME).gds

.PHONY: flow-cts flow-global-route flow-route flow-routed-repair flow-final gds handoff signoff flow-routed-picture

flow-cts: $(FLOW_BUILD)/9_cts.odb
flow-global-route: $(FLOW_BUILD)/10_global_route.odb
flow-route: $(FLOW_BUILD)/11_detail_route.odb
flow-routed-repair: $(FLOW_BUILD)/12_routed_repair.odb
flow-final: $(FLOW_FINAL)/$(DESIGN_NAME).odb
gds: $(FLOW_GDS)
handoff: $(FLOW_HANDOFF)/$(DESIGN_NAME).lef

$(eval $(call flow_stage,9_cts,$(FLOW_BUILD)/8_detail_place.odb,flow/cts.tcl,flow/clock_bands.tcl flow/clock_clusters.tcl flow/clock_gate_balance.tcl flow/report_clock.tcl flow/report_slack.tcl))
$(eval $(call flow_stage,10_global_route,$(FLOW_BUILD)/9_cts.odb,flow/global_route.tcl,flow/clock_bands.tcl flow/clock_gate_balance.tcl flow/report_slack.tcl))
$(eval $(call flow_stage,11_detail_route,$(FLOW_BUILD)/10_global_route.odb,flow/detail_route.tcl,))
$(eval $(call flow_stage,12_routed_repair,$(FLOW_BUILD)/11_detail_route.odb,flow/routed_repair.tcl,flow/routed_extract.tcl flow/routed_fix.tcl flow/port_leaves.tcl flow/extract.tcl))
$(eval $(call flow_stage,13_finish,$(FLOW_BUILD)/12_routed_repair.odb,flow/finish.tcl,flow/extract.tcl flow/report_clock.tcl flow/report_slack.tcl))

# Final database, beside the DEF, netlists and SPEF that the last stage writes
$(FLOW_FINAL)/$(DESIGN_NAME).odb: $(FLOW_BUILD)/13_finish.odb
	@cp $< $@
	@echo "wrote $@"

# GDS
# The stream script names its kit files in Python, so they are listed here.
GDS_INPUTS = flow/gds.py $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py \
  $(addprefix $(FRC_PLATFORM_DIR)/,sg13g2.lyt sg13g2.map lef/sg13g2_tech.lef lef/sg13g2_stdcell.lef gds/sg13g2_stdcell.gds) \
  $(FRC_SRAM_DIR)/gds/$(FRC_SRAM).gds
$(FLOW_BUILD)/stamps/gds: $(FLOW_FINAL)/$(DESIGN_NAME).odb FORCE
	@$(STAMP) $@ $(FLOW_FINAL)/$(DESIGN_NAME).def $(GDS_INPUTS)

$(FLOW_GDS): $(FLOW_BUILD)/stamps/gds
	@echo "== gds"
	@$(KLAYOUT) -zz -r flow/gds.py -rd in_def=$(FLOW_FINAL)/$(DESIGN_NAME).def -rd out_gds=$(@:.gds=.partial.gds) \
	  > $(FLOW_BUILD)/logs/gds.log 2>&1 || { tail -20 $(FLOW_BUILD)/logs/gds.log; exit 1; }
	@mv $(@:.gds=.partial.gds) $@
	@grep -h "^== " $(FLOW_BUILD)/logs/gds.log

# Routed picture from the GDS
flow-routed-picture: $(FLOW_BUILD)/frc_interp_routed.png

$(FLOW_BUILD)/frc_interp_routed.png: $(FLOW_GDS) flow/picture_routed.py
	@echo "== routed picture"
	@$(KLAYOUT) -zz -r flow/picture_routed.py -rd gds=$< -rd png=$@ > $(FLOW_BUILD)/logs/picture_routed.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/logs/picture_routed.log; exit 1; }
	@grep "^picture: " $(FLOW_BUILD)/logs/picture_routed.log

# Hand-off views, one session a corner, and each mode's constraints as
# write_sdc resolves them on the final database
HANDOFF_INPUTS = flow/views.tcl flow/handoff_sdc.tcl scripts/pin_order.tcl $(FLOW_INPUTS) $(FRC_FUNC_SDC) $(FRC_SHIFT_SDC)
HANDOFF_MODES = func:$(FRC_FUNC_SDC) shift:$(FRC_SHIFT_SDC)
$(FLOW_BUILD)/stamps/handoff: $(FLOW_FINAL)/$(DESIGN_NAME).odb FORCE
	@FRC_THREADS=$(FLOW_THREADS) $(STAMP) $@ $< $(HANDOFF_INPUTS) $(FLOW_FINAL)/$(DESIGN_NAME).v \
	  $(foreach corner,$(CORNERS),$(FLOW_FINAL)/$(DESIGN_NAME)_$(corner).spef) $(FLOW_BUILD)/reports/6_stitch/chains.txt +FRC_THREADS

$(FLOW_HANDOFF)/$(DESIGN_NAME).lef: $(FLOW_BUILD)/stamps/handoff
	@echo "== hand-off views"
	@mkdir -p $(FLOW_HANDOFF)
	@for corner in $(CORNERS); do \
	  SDC_FILE=$(FRC_FUNC_SDC) FRC_CORNER=$$corner FRC_INPUT=$(FLOW_FINAL)/$(DESIGN_NAME).odb FRC_FINAL=$(FLOW_FINAL) FRC_HANDOFF=$(FLOW_HANDOFF) \
	    $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init flow/views.tcl > $(FLOW_BUILD)/logs/views_$$corner.log 2>&1 || \
	    { tail -20 $(FLOW_BUILD)/logs/views_$$corner.log; exit 1; }; \
	  grep -h "^== " $(FLOW_BUILD)/logs/views_$$corner.log; \
	done
	@for pair in $(HANDOFF_MODES); do \
	  mode=$${pair%%:*}; \
	  SDC_FILE=$${pair#*:} FRC_MODE=$$mode FRC_INPUT=$(FLOW_FINAL)/$(DESIGN_NAME).odb FRC_FINAL=$(FLOW_FINAL) \
	    FRC_OUTPUT=$(FLOW_HANDOFF)/$(DESIGN_NAME)_$$mode.sdc \
	    $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init flow/handoff_sdc.tcl > $(FLOW_BUILD)/logs/handoff_sdc_$$mode.log 2>&1 || \
	    { tail -20 $(FLOW_BUILD)/logs/handoff_sdc_$$mode.log; exit 1; }; \
	  grep -h "^== " $(FLOW_BUILD)/logs/handoff_sdc_$$mode.log; \
	done

# Drop the common constraints file that earlier hand-offs held
	@rm -f $(FLOW_HANDOFF)/frc_interp_common.tcl
	@cp $(FLOW_FINAL)/$(DESIGN_NAME).v $(FLOW_HANDOFF)/
	@cp $(foreach corner,$(CORNERS),$(FLOW_FINAL)/$(DESIGN_NAME)_$(corner).spef) $(FLOW_HANDOFF)/
	@cp $(FLOW_BUILD)/reports/6_stitch/chains.txt $(FLOW_HANDOFF)/
	@FRC_INPUT=$(FLOW_FINAL)/$(DESIGN_NAME).odb FRC_OUTPUT=$(FLOW_HANDOFF)/$(DESIGN_NAME).pins \
	  $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init scripts/pin_order.tcl > $(FLOW_BUILD)/logs/pin_order.log 2>&1 || \
	  { tail -20 $(FLOW_BUILD)/logs/pin_order.log; exit 1; }
	@grep -h "^== " $(FLOW_BUILD)/logs/pin_order.log
	@echo "wrote $(FLOW_HANDOFF)"

# Rebuild from the sources to GDS, then run every sign-off check and the
# project's own checks on both revisions, and name those that failed
# The late change starts from the base's final database, so it waits for the
# base's GDS and then runs beside the base's sign-off (make -j2 signoff).
SIGNOFF_FLAGS ?= --record

.PHONY: signoff-base signoff-eco

signoff: signoff-base signoff-eco

signoff-base: $(FLOW_GDS) handoff flow-routed-picture
	@status=0; \
	signoff run signoff/frc_interp.toml $(SIGNOFF_FLAGS) -D flow=$(FLOW_BUILD) --out build/signoff/frc_interp || { status=1; echo "FAILED: signoff run"; }; \
	$(MAKE) --no-print-directory check-own SCAN_DB=$(FLOW_FINAL)/$(DESIGN_NAME).odb SCAN_NETLIST=$(FLOW_BUILD)/own/final.v || { status=1; echo "FAILED: own checks"; }; \
	exit $$status

signoff-eco: $(FLOW_GDS)
	@status=0; \
	$(MAKE) --no-print-directory eco-signoff || { status=1; echo "FAILED: late change sign-off"; }; \
	$(MAKE) --no-print-directory eco-check || { status=1; echo "FAILED: late change own checks"; }; \
	exit $$status

# Timing summary of a finished sign-off run, for the hand-off
# Name the run (SUMMARY_RUN) when the sign-off ran on another commit.
SUMMARY_SIGNOFF ?= build/signoff/frc_interp
SUMMARY_REVISION ?= base
SUMMARY_RUN ?= $(notdir $(SUMMARY_SIGNOFF)), commit $(shell git rev-parse --short HEAD)
SUMMARY_OUT ?= $(SUMMARY_SIGNOFF)/timing_summary.rst

.PHONY: timing-summary
timing-summary:
	python3 scripts/timing_summary.py $(SUMMARY_SIGNOFF) --out $(SUMMARY_OUT) \
	  --revision "$(SUMMARY_REVISION)" --run "$(SUMMARY_RUN)"

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

.PHONY: check-own scan-sim xcheck loop-check crossing-check join-check handoff-sdc-check

OWN_BUILD ?= build/sc
SCAN_DB ?= $(FLOW_BUILD)/6_stitch.odb
SCAN_NETLIST ?= $(OWN_BUILD)/stitched.v
SCAN_CHAINS ?= $(FLOW_BUILD)/reports/6_stitch/chains.txt

check-own: xcheck scan-sim loop-check crossing-check join-check handoff-sdc-check

# Shift through every chain of a netlist, then through two broken copies
# The database is read as it stands and never made from here, so that this
# target starts no flow stage.
scan-sim:
	@test -f $(SCAN_DB) || { echo "error: no $(SCAN_DB)"; echo "scan shift FAIL"; exit 1; }
	@mkdir -p $(OWN_BUILD) $(dir $(SCAN_NETLIST))
	@echo "== netlist from $(SCAN_DB)"
	@FRC_INPUT=$(SCAN_DB) FRC_OUTPUT=$(SCAN_NETLIST) $(OPENROAD) -threads 2 -exit -no_init \
	  scripts/scan_shift/write_netlist.tcl > $(OWN_BUILD)/write_netlist.log 2>&1 || \
	  { tail -5 $(OWN_BUILD)/write_netlist.log; echo "scan shift FAIL"; exit 1; }
	python3 scripts/scan_shift/scan_shift.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --build $(OWN_BUILD)/scan
	python3 scripts/scan_shift/scan_shift.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --build $(OWN_BUILD)/scan --self-test

# Load each mode's hand-off constraints from a copy of the hand-off folder,
# then broken constraints that must fail
# The folder is read as it stands and never made from here. The copy is
# loaded in sta with an empty environment, as an integrator would load it,
# and with the slow Liberty that the flow and sign-off time the block with.
HANDOFF_SDC_FOLDER ?= $(FLOW_HANDOFF)
HANDOFF_SDC_LIBERTY = $(FRC_SLOW_LIBS)

handoff-sdc-check:
	@FRC_LIBERTY="$(HANDOFF_SDC_LIBERTY)" FRC_MODES="$(foreach pair,$(HANDOFF_MODES),$(firstword $(subst :, ,$(pair))))" \
	  FRC_THREADS=$(FLOW_THREADS) sh scripts/handoff_sdc/check.sh $(HANDOFF_SDC_FOLDER) $(OWN_BUILD)/handoff_sdc

# Control outputs after reset in four-state RTL simulation
xcheck:
	python3 scripts/xcheck/xcheck.py --build $(OWN_BUILD)/xcheck --self-test

# Spatial-candidate loop in RTL simulation, then against a limit it must miss
# The probe reaches inside the design, which the sign-off bench check does
# not accept, so it runs here. The SRAM model is the kit's, read in place.
LOOP_BUILD = $(OWN_BUILD)/loop
LOOP_TESTS ?= taps frame
LOOP_LIMIT = 7
LOOP_BAD_LIMIT = 5
LOOP_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LOOP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
LOOP_SOURCES = $(LOOP_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(LOOP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(LOOP_RTL) tb/frc_interp_tb.sv tb/frc_interp_loop_tb.sv
LOOP_FLAGS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique

loop-check:
	@test -n "$(LOOP_RTL)" || { echo "error: no RTL files read from design.json"; echo "loop check FAIL"; exit 1; }
	@for file in $(LOOP_SOURCES); do \
	  test -f $$file || { echo "error: no $$file"; echo "loop check FAIL"; exit 1; }; \
	done

# Build the probe around the main bench
	@echo "== loop bench in $(LOOP_BUILD)"
	@rm -rf $(LOOP_BUILD)
	@mkdir -p $(LOOP_BUILD)
	@verilator $(LOOP_FLAGS) --cc --main --exe --prefix Vloop --top-module frc_interp_loop_tb -o loop \
	  --Mdir $(LOOP_BUILD)/obj $(LOOP_SOURCES) > $(LOOP_BUILD)/build.log 2>&1 && \
	  $(MAKE) -s -C $(LOOP_BUILD)/obj -f Vloop.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(LOOP_BUILD)/build.log 2>&1 || \
	  { tail -20 $(LOOP_BUILD)/build.log; echo "error: loop bench build failed"; echo "loop check FAIL"; exit 1; }

# Run each test against the limit
	@status=0; \
	for test in $(LOOP_TESTS); do \
	  echo "== $$test, limit $(LOOP_LIMIT) cycles"; \
	  log=$(LOOP_BUILD)/$$test.log; \
	  timeout 120 $(LOOP_BUILD)/obj/loop +test=$$test +seed=1 > $$log 2>&1; code=$$?; \
	  grep -E "^loop probe: [0-9]|^BENCH" $$log | head -5; \
	  longest=$$(sed -n 's/^loop probe: .* longest loop \([0-9]*\) cycles.*/\1/p' $$log); \
	  if [ $$code -ne 0 ] || ! grep -q "^BENCH PASS" $$log || [ -z "$$longest" ] || [ $$longest -gt $(LOOP_LIMIT) ]; then \
	    echo "error: $$test failed (exit $$code, longest loop $${longest:-not reported}, limit $(LOOP_LIMIT)), see $$log"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "loop check FAIL"; fi; \
	exit $$status

# Run the first test again with a limit below the loop, which must fail
	@test=$(firstword $(LOOP_TESTS)); \
	echo "== $$test, limit $(LOOP_BAD_LIMIT) cycles, must fail"; \
	log=$(LOOP_BUILD)/$${test}_limit_$(LOOP_BAD_LIMIT).log; \
	timeout 120 $(LOOP_BUILD)/obj/loop +test=$$test +seed=1 +loop_limit=$(LOOP_BAD_LIMIT) > $$log 2>&1; code=$$?; \
	grep -E "^loop probe: [0-9]|loop probe: spatial|^BENCH (PASS|FAIL [0-9]+ errors)" $$log; \
	if [ $$code -eq 124 ] || ! grep -q "loop probe: spatial-candidate loop check failed" $$log || grep -q "^BENCH PASS" $$log; then \
	  echo "error: no loop was reported over the limit of $(LOOP_BAD_LIMIT) cycles, see $$log"; \
	  echo "loop check FAIL"; \
	  exit 1; \
	fi
	@echo "loop check PASS"

# Crossing data registers through resets in flight, in RTL simulation, then
# on a copy with their asynchronous clears put back, which must be caught
# The probe reaches inside the design, as the loop probe does. Set
# CROSSING_SYNC to run it on another copy of rtl/handshake_sync.v.
CROSSING_BUILD = $(OWN_BUILD)/crossing
CROSSING_TESTS ?= domain_reset core_reset random
CROSSING_BAD_TEST = domain_reset
CROSSING_SYNC ?= rtl/handshake_sync.v
CROSSING_PATCH = tests/cases/crossing_reset.patch
CROSSING_SOURCES = $(LOOP_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(LOOP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(filter-out rtl/handshake_sync.v,$(LOOP_RTL)) tb/frc_interp_tb.sv tb/frc_interp_crossing_tb.sv
CROSSING_VERILATOR = verilator $(LOOP_FLAGS) --cc --main --exe --prefix Vcrossing --top-module frc_interp_crossing_tb -o crossing
CROSSING_SUMMARY = s/^crossing probe: \([0-9]*\) config_source loads, \([0-9]*\) status_source loads, [0-9]* register resets (\([0-9]*\) in flight), [0-9]* core resets (\([0-9]*\) in flight), \([0-9]*\) violations .*/\1 \2 \3 \4 \5/p

crossing-check:
	@test -n "$(LOOP_RTL)" || { echo "error: no RTL files read from design.json"; echo "crossing check FAIL"; exit 1; }
	@for tool in verilator patch timeout; do \
	  command -v $$tool > /dev/null || { echo "error: no $$tool"; echo "crossing check FAIL"; exit 1; }; \
	done
	@for file in $(CROSSING_SOURCES) $(CROSSING_SYNC) rtl/handshake_sync.v $(CROSSING_PATCH); do \
	  test -f $$file || { echo "error: no $$file"; echo "crossing check FAIL"; exit 1; }; \
	done

# Build the probe on the crossings, then on the patched copy
	@rm -rf $(CROSSING_BUILD)
	@mkdir -p $(CROSSING_BUILD)/patched
	@echo "== crossing bench on $(CROSSING_SYNC) in $(CROSSING_BUILD)/sync"
	@$(CROSSING_VERILATOR) --Mdir $(CROSSING_BUILD)/sync $(CROSSING_SOURCES) $(CROSSING_SYNC) > $(CROSSING_BUILD)/sync.log 2>&1 && \
	  $(MAKE) -s -C $(CROSSING_BUILD)/sync -f Vcrossing.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(CROSSING_BUILD)/sync.log 2>&1 || \
	  { tail -20 $(CROSSING_BUILD)/sync.log; echo "error: crossing bench build failed"; echo "crossing check FAIL"; exit 1; }
	@echo "== $(CROSSING_PATCH) on a copy of rtl/handshake_sync.v in $(CROSSING_BUILD)/patched"
	@patch -s -o - rtl/handshake_sync.v < $(CROSSING_PATCH) > $(CROSSING_BUILD)/patched/handshake_sync.v 2> $(CROSSING_BUILD)/patch.log || \
	  { cat $(CROSSING_BUILD)/patch.log; echo "error: $(CROSSING_PATCH) does not apply"; echo "crossing check FAIL"; exit 1; }
	@$(CROSSING_VERILATOR) --Mdir $(CROSSING_BUILD)/patched $(CROSSING_SOURCES) $(CROSSING_BUILD)/patched/handshake_sync.v \
	  > $(CROSSING_BUILD)/patched.log 2>&1 && \
	  $(MAKE) -s -C $(CROSSING_BUILD)/patched -f Vcrossing.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(CROSSING_BUILD)/patched.log 2>&1 || \
	  { tail -20 $(CROSSING_BUILD)/patched.log; echo "error: patched crossing bench build failed"; echo "crossing check FAIL"; exit 1; }

# Run each test, counting the resets that met a transfer in flight
	@status=0; register=0; core=0; \
	for test in $(CROSSING_TESTS); do \
	  echo "== $$test"; \
	  log=$(CROSSING_BUILD)/$$test.log; \
	  timeout 300 $(CROSSING_BUILD)/sync/crossing +test=$$test +seed=1 > $$log 2>&1; code=$$?; \
	  grep -E "^crossing probe: \[.*(reset [0-9]|loaded)|crossing probe: .*_source changed|^crossing probe: [0-9]|^BENCH" $$log; \
	  set -- $$(sed -n '$(CROSSING_SUMMARY)' $$log); \
	  if [ $$code -ne 0 ] || ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log || [ $$# -ne 5 ]; then \
	    echo "error: $$test failed (exit $$code, $$# of 5 summary figures read), see $$log"; status=1; \
	  elif [ $$1 -eq 0 ] || [ $$2 -eq 0 ] || [ $$5 -ne 0 ]; then \
	    echo "error: $$test: $$1 config_source loads, $$2 status_source loads, $$5 violations, see $$log"; status=1; \
	  else \
	    register=$$((register + $$3)); core=$$((core + $$4)); \
	  fi; \
	done; \
	if [ $$status -eq 0 ] && [ $$register -eq 0 ]; then \
	  echo "error: no register reset fell while a configuration transfer was in flight"; status=1; \
	fi; \
	if [ $$status -eq 0 ] && [ $$core -eq 0 ]; then \
	  echo "error: no core reset fell while a status transfer was in flight"; status=1; \
	fi; \
	if [ $$status -ne 0 ]; then echo "crossing check FAIL"; fi; \
	exit $$status

# Run one test on the patched copy, where both registers must be caught
	@test=$(CROSSING_BAD_TEST); \
	echo "== $$test with the asynchronous clears put back, must fail"; \
	log=$(CROSSING_BUILD)/$${test}_patched.log; \
	timeout 300 $(CROSSING_BUILD)/patched/crossing +test=$$test +seed=1 > $$log 2>&1; code=$$?; \
	grep -E "crossing probe: .*_source changed .*in flight|^crossing probe: [0-9]|^BENCH (PASS|FAIL [0-9]+ errors)" $$log; \
	if [ $$code -ne 0 ] || ! grep -q "^BENCH FAIL [0-9]* errors" $$log \
	   || ! grep -q "crossing probe: config_source changed .* with the transfer in flight" $$log \
	   || ! grep -q "crossing probe: status_source changed .* with the transfer in flight" $$log; then \
	  echo "error: the patched copy was not caught on both data registers (exit $$code), see $$log"; \
	  echo "crossing check FAIL"; \
	  exit 1; \
	fi
	@echo "crossing check PASS"

# Two frame pairs back to back on both revisions, then on a start rule it must catch
# The sign-off bench and its cases are left as they are, so a patched copy of
# the bench reads the joined case from its own folder. The workload keeps its
# test name, so that its rate figures and checks stay those of the sign-off.
JOIN_BUILD = $(OWN_BUILD)/join
JOIN_PATCH = tb/frc_interp_tb_join.patch
JOIN_BAD_PATCH = tests/cases/join_row_limit.patch
JOIN_CASES = tests/cases/join
JOIN_BLOCK_LIMIT = 48
JOIN_PAIR_LIMIT = 1.0
JOIN_ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco.json"))["files"]))')
JOIN_BAD_RTL = $(patsubst rtl/candidate_gen.v,$(JOIN_BUILD)/bad/candidate_gen.v,$(LOOP_RTL))
JOIN_SRAM = $(LOOP_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(LOOP_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
JOIN_RUN = +test=workload +seed=1 +cases=$(JOIN_CASES)

# Build the patched bench on one set of RTL: name, files
define join_build
echo "== build $(1)"; \
mkdir -p $(JOIN_BUILD)/$(1); \
verilator $(LOOP_FLAGS) --cc --main --exe --prefix Vjoin --top-module frc_interp_tb -o bench \
  --Mdir $(JOIN_BUILD)/$(1)/obj $(JOIN_SRAM) $(2) $(JOIN_BUILD)/frc_interp_tb.sv > $(JOIN_BUILD)/$(1)/build.log 2>&1 && \
  $(MAKE) -s -C $(JOIN_BUILD)/$(1)/obj -f Vjoin.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(JOIN_BUILD)/$(1)/build.log 2>&1 || \
  { tail -20 $(JOIN_BUILD)/$(1)/build.log; echo "error: $(1) bench build failed"; echo "join check FAIL"; exit 1; }
endef

join-check: eco-rtl
	@test -n "$(LOOP_RTL)" && test -n "$(JOIN_ECO_RTL)" || \
	  { echo "error: no RTL files read from design.json or design_eco.json"; echo "join check FAIL"; exit 1; }
	@for tool in verilator patch python3; do \
	  command -v $$tool > /dev/null || { echo "error: no $$tool"; echo "join check FAIL"; exit 1; }; \
	done
	@for file in $(JOIN_SRAM) $(LOOP_RTL) $(JOIN_ECO_RTL) tb/frc_interp_tb.sv $(JOIN_PATCH) $(JOIN_BAD_PATCH) \
	  $(JOIN_CASES)/workload.hex $(JOIN_CASES)/eco/workload.hex; do \
	  test -f $$file || { echo "error: no $$file"; echo "join check FAIL"; exit 1; }; \
	done

# Patch copies of the bench and of the candidate generator
# Patch refuses to write through a symbolic link such as build, so each copy
# goes to standard output.
	@echo "== joined bench in $(JOIN_BUILD)"
	@rm -rf $(JOIN_BUILD)
	@mkdir -p $(JOIN_BUILD)/bad
	@patch -s --batch --forward --fuzz=0 --reject-file=- -o - tb/frc_interp_tb.sv < $(JOIN_PATCH) \
	  > $(JOIN_BUILD)/frc_interp_tb.sv || \
	  { echo "error: $(JOIN_PATCH) does not apply to tb/frc_interp_tb.sv"; echo "join check FAIL"; exit 1; }
	@patch -s --batch --forward --fuzz=0 --reject-file=- -o - rtl/candidate_gen.v < $(JOIN_BAD_PATCH) \
	  > $(JOIN_BUILD)/bad/candidate_gen.v || \
	  { echo "error: $(JOIN_BAD_PATCH) does not apply to rtl/candidate_gen.v"; echo "join check FAIL"; exit 1; }

# Build on the base, the late change and the old start rule
	@$(call join_build,base,$(LOOP_RTL))
	@$(call join_build,eco,$(JOIN_ECO_RTL))
	@$(call join_build,bad,$(JOIN_BAD_RTL))

# Run the workload on both revisions against the rate limits
	@status=0; \
	for rule in base eco; do \
	  echo "== workload of joined frame pairs, $$rule rule"; \
	  log=$(JOIN_BUILD)/$$rule/workload.log; \
	  timeout 300 $(JOIN_BUILD)/$$rule/obj/bench $(JOIN_RUN) +rule=$$rule > $$log 2>&1; code=$$?; \
	  grep -E "^FIGURE|^BENCH" $$log | head -12; \
	  blocks=$$(sed -n 's/^FIGURE block_cycles \([0-9.]*\)$$/\1/p' $$log); \
	  pairs=$$(sed -n 's/^FIGURE pixel_pair_cycles \([0-9.]*\)$$/\1/p' $$log); \
	  if [ $$code -ne 0 ] || ! grep -qx "BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then \
	    echo "error: $$rule run failed (exit $$code), see $$log"; status=1; \
	  elif [ -z "$$blocks" ] || [ -z "$$pairs" ]; then \
	    echo "error: $$rule run printed no block_cycles or pixel_pair_cycles figure, see $$log"; status=1; \
	  elif ! awk -v value=$$blocks -v limit=$(JOIN_BLOCK_LIMIT) 'BEGIN { exit !(value <= limit) }'; then \
	    echo "error: $$rule block_cycles $$blocks over $(JOIN_BLOCK_LIMIT)"; status=1; \
	  elif ! awk -v value=$$pairs -v limit=$(JOIN_PAIR_LIMIT) 'BEGIN { exit !(value <= limit) }'; then \
	    echo "error: $$rule pixel_pair_cycles $$pairs over $(JOIN_PAIR_LIMIT)"; status=1; \
	  fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "join check FAIL"; fi; \
	exit $$status

# Run the base workload on the old start rule, which must fail at eye row 44
	@echo "== workload of joined frame pairs on $(JOIN_BAD_PATCH), must fail"
	@log=$(JOIN_BUILD)/bad/workload.log; \
	timeout 300 $(JOIN_BUILD)/bad/obj/bench $(JOIN_RUN) +rule=base > $$log 2>&1; code=$$?; \
	grep -E "eye row 44: [0-9]+ of|^BENCH (PASS|FAIL [0-9]+ errors|FAIL too many errors)" $$log; \
	if [ $$code -eq 124 ] || grep -q "^BENCH PASS" $$log || \
	  ! grep -qE "finished vectors of frame pair 0 eye row 44: [0-9]+ of [0-9a-z ]+ differ from the model" $$log; then \
	  echo "error: no eye row 44 failure on the old start rule (exit $$code), see $$log"; \
	  echo "join check FAIL"; \
	  exit 1; \
	fi
	@echo "join check PASS"

# ----------------------------------------------------------------------------
# Late change
# ----------------------------------------------------------------------------

-include $(sort $(wildcard eco/*.mk))
