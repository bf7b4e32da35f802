# Late change on the routed base

ECO_BUILD ?= build/eco_flow
ECO_RTL_DIR ?= build/eco/rtl
# The target that writes the patched RTL copy, left empty for a copy made by hand
ECO_RTL_TARGET ?= eco-rtl
# Map the changed logic for fewest cells
# The change's budget counts cells, and its paths keep more than a nanosecond
# of slack, so ABC's area mapper takes the place of the base's delay script.
ECO_ABC_SCRIPT ?= $(CURDIR)/eco/abc_cells.script
ECO_BASE_ODB = $(FLOW_BUILD)/final/$(DESIGN_NAME).odb
ECO_BASE_CHAINS = $(FLOW_BUILD)/reports/6_stitch/chains.txt
ECO_BASE_SPEF = $(FLOW_BUILD)/final/$(DESIGN_NAME)_slow.spef
ECO_SYNTH = $(ECO_BUILD)/synth/results/$(DESIGN_NICKNAME)/base/1_2_yosys.v
ECO_WORK = $(ECO_BUILD)/eco
ECO_FINAL = $(ECO_BUILD)/final
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_CHAINS = $(ECO_BUILD)/reports/eco/chains.txt
ECO_LIBERTY = $(FRC_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_OPENROAD = $(OPENROAD) -threads $(FLOW_THREADS) -exit -no_init

# Slew and capacitance margins (percent) for repair on the placement estimate
export FRC_ECO_LIMIT_MARGIN = 20
# Cells the repair rounds may bring the change to, the sign-off goal; the
# repair also stops at 1% of the base it runs on
export FRC_ECO_MAX_ADDED = 384
# Buffer for an output port that the change drives, as the base's ports have
export FRC_ECO_PORT_BUFFER = sg13g2_buf_4
# Largest distance (ns) of a new clock pin's leaf from the base's register
# mean at the slow corner. A leaf farther out would widen the revision's skew
# past its target of 0.4 ns.
export FRC_ECO_LEAF_WINDOW = 0.15

# The base's files are read through content stamps and never named as
# prerequisites, since the top Makefile has rules that would rebuild them.
ECO_BASE_STAMP = $(ECO_BUILD)/stamps/base

.PHONY: eco eco-synth eco-leaves eco-plan eco-place eco-route eco-repair eco-final eco-gds eco-handoff eco-frozen eco-frozen-test
.PHONY: eco-scan eco-handoff-sdc eco-check eco-signoff eco-clean

eco: eco-handoff eco-gds eco-frozen

eco-synth: $(ECO_BUILD)/stamps/synth
eco-leaves: $(ECO_WORK)/leaves.txt
eco-plan: $(ECO_WORK)/plan.txt
eco-place: $(ECO_BUILD)/eco_place.odb
eco-route: $(ECO_BUILD)/eco_route.odb
eco-repair: $(ECO_BUILD)/eco_repair.odb
eco-final: $(ECO_FINAL)/$(DESIGN_NAME).odb
eco-gds: $(ECO_FINAL)/$(DESIGN_NAME).gds
eco-handoff: $(ECO_HANDOFF)/$(DESIGN_NAME).lef

# Resynthesize the patched RTL as the base was synthesized
# The recursive make keeps its own stamps, so the netlist only changes when
# the patched sources or the synthesis settings do.
$(ECO_BUILD)/stamps/synth: FORCE
	$(if $(ECO_RTL_TARGET),@$(MAKE) --no-print-directory $(ECO_RTL_TARGET))
	@$(MAKE) --no-print-directory flow-synth FLOW_BUILD=$(ECO_BUILD)/synth FRC_RTL_DIR=$(ECO_RTL_DIR) FRC_ABC_SCRIPT=$(ECO_ABC_SCRIPT)
	@$(STAMP) $@ $(ECO_SYNTH)

# Stamp each step on its scripts, the scripts that they source or run, the
# settings that they read and the thread count
define eco_stamp
$(ECO_BUILD)/stamps/$(1): FORCE
	@FRC_THREADS=$(FLOW_THREADS) $(STAMP) $$@ $(2) $(FLOW_INPUTS) +FRC_THREADS
endef

$(eval $(call eco_stamp,dump,eco/eco_dump.tcl))
$(eval $(call eco_stamp,eco_place,eco/eco_place.tcl))
$(eval $(call eco_stamp,eco_route,eco/eco_route.tcl))
$(eval $(call eco_stamp,eco_repair,eco/eco_rounds.tcl))
$(eval $(call eco_stamp,finish,flow/finish.tcl))
$(eval $(call eco_stamp,handoff,$(HANDOFF_INPUTS)))

$(ECO_BUILD)/stamps/gds: FORCE
	@$(STAMP) $@ $(GDS_INPUTS)

# Stamp the base database and chain report
$(ECO_BASE_STAMP): FORCE
	@test -f $(ECO_BASE_ODB) || { echo "error: no base database $(ECO_BASE_ODB)"; exit 1; }
	@test -f $(ECO_BASE_CHAINS) || { echo "error: no chain report $(ECO_BASE_CHAINS)"; exit 1; }
	@$(STAMP) $@ $(ECO_BASE_ODB) $(ECO_BASE_CHAINS)

# Dump the base database and the new netlist
$(ECO_WORK)/base.dump: $(ECO_BASE_STAMP) $(ECO_BUILD)/stamps/dump
	@echo "== dump of the base database"
	@mkdir -p $(ECO_WORK) $(ECO_BUILD)/logs
	@FRC_INPUT=$(ECO_BASE_ODB) FRC_DUMP=$@.partial $(ECO_OPENROAD) eco/eco_dump.tcl > $(ECO_BUILD)/logs/dump_base.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/logs/dump_base.log; exit 1; }
	@mv $@.partial $@

$(ECO_WORK)/patched.dump: $(ECO_BUILD)/stamps/synth $(ECO_BUILD)/stamps/dump
	@echo "== dump of the resynthesized netlist"
	@mkdir -p $(ECO_WORK) $(ECO_BUILD)/logs
	@FRC_INPUT=$(ECO_SYNTH) FRC_DUMP=$@.partial $(ECO_OPENROAD) eco/eco_dump.tcl > $(ECO_BUILD)/logs/dump_patched.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/logs/dump_patched.log; exit 1; }
	@mv $@.partial $@

# Stamp the base's slow parasitics and the constraints its clock is timed with
$(ECO_BUILD)/stamps/leaves: FORCE
	@test -f $(ECO_BASE_SPEF) || { echo "error: no slow parasitics $(ECO_BASE_SPEF)"; exit 1; }
	@FRC_THREADS=$(FLOW_THREADS) $(STAMP) $@ $(ECO_BASE_ODB) $(ECO_BASE_SPEF) $(SDC_FILE) constraints/frc_interp_common.tcl \
	  eco/eco_leaves.tcl +FRC_THREADS

# Measure the base's clock leaf arrivals at the slow corner
$(ECO_WORK)/leaves.txt: $(ECO_BUILD)/stamps/leaves
	@echo "== clock leaf arrivals of the base"
	@mkdir -p $(ECO_WORK) $(ECO_BUILD)/logs
	@FRC_INPUT=$(ECO_BASE_ODB) FRC_SPEF=$(ECO_BASE_SPEF) FRC_LEAVES=$@.partial \
	  $(ECO_OPENROAD) eco/eco_leaves.tcl > $(ECO_BUILD)/logs/leaves.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/logs/leaves.log; exit 1; }
	@mv $@.partial $@
	@grep -h "^== " $(ECO_BUILD)/logs/leaves.log

# Stamp the plan's script, Liberty and settings
$(ECO_BUILD)/stamps/plan: FORCE
	@$(STAMP) $@ eco/eco_netlist.py $(ECO_LIBERTY) +FRC_ECO_LEAF_WINDOW

# Find the changed cones and plan the edit
$(ECO_WORK)/plan.txt: $(ECO_WORK)/base.dump $(ECO_WORK)/patched.dump $(ECO_WORK)/leaves.txt $(ECO_BUILD)/stamps/plan
	@echo "== changed logic"
	@mkdir -p $(ECO_BUILD)/reports/eco
	@python3 eco/eco_netlist.py --base $(ECO_WORK)/base.dump --patched $(ECO_WORK)/patched.dump \
	  --liberty $(ECO_LIBERTY) --chains $(ECO_BASE_CHAINS) --skip-port 'scan_out*' \
	  --leaf-arrivals $(ECO_WORK)/leaves.txt --leaf-window $(FRC_ECO_LEAF_WINDOW) \
	  --plan $@.partial --report $(ECO_BUILD)/reports/eco/changes.rpt --chains-out $(ECO_CHAINS) \
	  > $(ECO_BUILD)/logs/eco_netlist.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/eco_netlist.log; exit 1; }
	@grep -h "^== \|^warning: " $(ECO_BUILD)/logs/eco_netlist.log
	@mv $@.partial $@

# Edit, place, repair and route globally
$(ECO_BUILD)/eco_place.odb: $(ECO_WORK)/plan.txt $(ECO_BUILD)/stamps/eco_place
	@echo "== eco placement"
	@FRC_INPUT=$(ECO_BASE_ODB) FRC_PLAN=$< FRC_OUTPUT=$@.partial FRC_REPORTS=$(ECO_BUILD)/reports/eco \
	  $(ECO_OPENROAD) eco/eco_place.tcl > $(ECO_BUILD)/logs/eco_place.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/logs/eco_place.log; echo "see $(ECO_BUILD)/logs/eco_place.log"; exit 1; }
	@mv $@.partial $@
	@grep -h "^== " $(ECO_BUILD)/logs/eco_place.log

# Detailed route
$(ECO_BUILD)/eco_route.odb: $(ECO_BUILD)/eco_place.odb $(ECO_WORK)/base.dump $(ECO_BUILD)/stamps/eco_route
	@echo "== eco detailed route"
	@FRC_INPUT=$< FRC_BASE_DUMP=$(ECO_WORK)/base.dump FRC_OUTPUT=$@.partial FRC_REPORTS=$(ECO_BUILD)/reports/eco_route \
	  $(ECO_OPENROAD) eco/eco_route.tcl > $(ECO_BUILD)/logs/eco_route.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/logs/eco_route.log; echo "see $(ECO_BUILD)/logs/eco_route.log"; exit 1; }
	@mv $@.partial $@
	@grep -h "^== " $(ECO_BUILD)/logs/eco_route.log

# Repair rounds on extracted parasitics
$(ECO_BUILD)/eco_repair.odb: $(ECO_BUILD)/eco_route.odb $(ECO_WORK)/base.dump $(ECO_BUILD)/stamps/eco_repair
	@echo "== eco repair on extracted parasitics"
	@FRC_INPUT=$< FRC_BASE_DUMP=$(ECO_WORK)/base.dump FRC_OUTPUT=$@.partial FRC_REPORTS=$(ECO_BUILD)/reports/eco_repair \
	  FRC_OPENROAD="$(ECO_OPENROAD)" tclsh eco/eco_rounds.tcl > $(ECO_BUILD)/logs/eco_repair.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/logs/eco_repair.log; echo "see $(ECO_BUILD)/logs/eco_repair.log"; exit 1; }
	@mv $@.partial $@
	@grep -h "^== " $(ECO_BUILD)/logs/eco_repair.log

# Final database, netlists, DEF and SPEF, by the base's own last stage
$(ECO_FINAL)/$(DESIGN_NAME).odb: $(ECO_BUILD)/eco_repair.odb $(ECO_BUILD)/stamps/finish
	@echo "== eco final views"
	@mkdir -p $(ECO_FINAL)
	@FRC_INPUT=$< FRC_OUTPUT=$(ECO_BUILD)/12_finish.odb.partial FRC_REPORTS=$(ECO_BUILD)/reports/12_finish \
	  $(ECO_OPENROAD) flow/finish.tcl > $(ECO_BUILD)/logs/12_finish.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/logs/12_finish.log; exit 1; }
	@mv $(ECO_BUILD)/12_finish.odb.partial $(ECO_BUILD)/12_finish.odb
	@grep -h "^== " $(ECO_BUILD)/logs/12_finish.log
	@cp $(ECO_BUILD)/12_finish.odb $@
	@echo "wrote $@"

# GDS
$(ECO_FINAL)/$(DESIGN_NAME).gds: $(ECO_FINAL)/$(DESIGN_NAME).odb $(ECO_BUILD)/stamps/gds
	@echo "== eco gds"
	@$(KLAYOUT) -zz -r flow/gds.py -rd in_def=$(ECO_FINAL)/$(DESIGN_NAME).def -rd out_gds=$(@:.gds=.partial.gds) \
	  > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	@mv $(@:.gds=.partial.gds) $@
	@grep -h "^== " $(ECO_BUILD)/logs/gds.log

# Hand-off views, one session a corner
$(ECO_HANDOFF)/$(DESIGN_NAME).lef: $(ECO_FINAL)/$(DESIGN_NAME).odb $(ECO_BUILD)/stamps/handoff
	@echo "== eco hand-off views"
	@mkdir -p $(ECO_HANDOFF)
	@for corner in $(CORNERS); do \
	  SDC_FILE=$(FRC_FUNC_SDC) FRC_CORNER=$$corner FRC_INPUT=$(ECO_FINAL)/$(DESIGN_NAME).odb FRC_FINAL=$(ECO_FINAL) \
	    FRC_HANDOFF=$(ECO_HANDOFF) $(ECO_OPENROAD) flow/views.tcl > $(ECO_BUILD)/logs/views_$$corner.log 2>&1 || \
	    { tail -20 $(ECO_BUILD)/logs/views_$$corner.log; exit 1; }; \
	  grep -h "^== " $(ECO_BUILD)/logs/views_$$corner.log; \
	done
	@for pair in $(HANDOFF_MODES); do \
	  mode=$${pair%%:*}; \
	  SDC_FILE=$${pair#*:} FRC_MODE=$$mode FRC_INPUT=$(ECO_FINAL)/$(DESIGN_NAME).odb FRC_FINAL=$(ECO_FINAL) \
	    FRC_OUTPUT=$(ECO_HANDOFF)/$(DESIGN_NAME)_$$mode.sdc $(ECO_OPENROAD) flow/handoff_sdc.tcl \
	    > $(ECO_BUILD)/logs/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/handoff_sdc_$$mode.log; exit 1; }; \
	  grep -h "^== " $(ECO_BUILD)/logs/handoff_sdc_$$mode.log; \
	done

# Drop the common constraints file that earlier hand-offs held
	@rm -f $(ECO_HANDOFF)/frc_interp_common.tcl
	@cp $(ECO_FINAL)/$(DESIGN_NAME).v $(ECO_HANDOFF)/
	@cp $(foreach corner,$(CORNERS),$(ECO_FINAL)/$(DESIGN_NAME)_$(corner).spef) $(ECO_HANDOFF)/
	@cp $(ECO_CHAINS) $(ECO_HANDOFF)/
	@FRC_INPUT=$(ECO_FINAL)/$(DESIGN_NAME).odb FRC_OUTPUT=$(ECO_HANDOFF)/$(DESIGN_NAME).pins \
	  $(ECO_OPENROAD) scripts/pin_order.tcl > $(ECO_BUILD)/logs/pin_order.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/logs/pin_order.log; exit 1; }
	@grep -h "^== " $(ECO_BUILD)/logs/pin_order.log
	@echo "wrote $(ECO_HANDOFF)"

# Macros and supply shapes against the base
eco-frozen: $(ECO_FINAL)/$(DESIGN_NAME).odb $(ECO_BASE_STAMP)
	@FRC_BASE=$(ECO_BASE_ODB) FRC_INPUT=$< $(ECO_OPENROAD) scripts/check_frozen.tcl

# The frozen check on broken copies
eco-frozen-test:
	@OPENROAD="$(ECO_OPENROAD)" sh tests/check_frozen/run.sh $(ECO_BASE_ODB) $(ECO_BUILD)/frozen_test

# Shift through every chain of the late change
eco-scan: $(ECO_FINAL)/$(DESIGN_NAME).odb
	@$(MAKE) --no-print-directory scan-sim SCAN_DB=$< SCAN_CHAINS=$(ECO_CHAINS) OWN_BUILD=$(ECO_BUILD)/own \
	  SCAN_NETLIST=$(ECO_BUILD)/own/final.v

# Hand-off constraints of the late change
eco-handoff-sdc: $(ECO_HANDOFF)/$(DESIGN_NAME).lef
	@$(MAKE) --no-print-directory handoff-sdc-check HANDOFF_SDC_FOLDER=$(ECO_HANDOFF) OWN_BUILD=$(ECO_BUILD)/own

eco-check: eco-frozen eco-frozen-test eco-scan eco-handoff-sdc

# Sign-off of the late change
eco-signoff: eco
	signoff run signoff/frc_interp_eco.toml $(SIGNOFF_FLAGS) -D eco=$(ECO_BUILD) -D flow=$(FLOW_BUILD) --out build/signoff/frc_interp_eco

eco-clean:
	rm -rf $(ECO_BUILD)
