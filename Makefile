# ============================================================================
# Makefile    Synthesis, layout, views and sign-off of maltase_rect
# ============================================================================

DESIGN   := maltase_rect
BUILD    ?= build/$(DESIGN)
THREADS  ?= 8
NETLIST  ?= $(BUILD)/synth.v
FLOW_SDC ?= constraints/func.sdc
SCAN     ?= 1

OPENROAD ?= openroad
YOSYS    ?= yosys
KLAYOUT  ?= klayout
SIGNOFF  ?= signoff

export BUILD THREADS NETLIST FLOW_SDC SCAN

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW     := flow/$(DESIGN)
STAMP    := $(BUILD)/stamp
LOG      := $(BUILD)/logs
LIB      := $(sort $(wildcard flow/lib/*.tcl))
SDC      := $(sort $(filter-out constraints/views.sdc,$(wildcard constraints/*.sdc)))
COMMON   := $(FLOW)/setup.tcl $(LIB) $(sort $(SDC) $(FLOW_SDC))
RTL      := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SETTINGS := THREADS=$(THREADS) SCAN=$(SCAN) FLOW_SDC=$(FLOW_SDC) WEIGHT_BITS=$(WEIGHT_BITS)

.PHONY: all ci synth floorplan place cts route eco finish views views-check signoff signoff-frozen release early ci-flow \
        grid-eco check-clock-tree-grid signoff-grid check-ir-rails-grid check-scan-shift-grid check-bist-grid \
        spares signoff-spare check-ir-rails-spare check-clock-tree-spare check-scan-shift-spare check-bist-spare \
        report-paths metal-eco check-worktree \
        check-floorplan check-scan-shift check-bist check-clock-tree check-clock-stage check-four-state \
        check-latency picture clean-layout FORCE

all: finish

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its stage's input files and settings, and is
# rewritten only when that hash changes, so a stage reruns on new content and
# never on a new date alone.
define stamp
$(STAMP)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(SETTINGS)'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run_openroad STAGE SCRIPT [ENVIRONMENT]
define run_openroad
	@mkdir -p $(LOG)
	@echo "[$(1)] $(2)"
	@touch $(LOG)/$(1).start
	@$(3) /usr/bin/time -f "%e s, %M kB" -o $(LOG)/$(1).time \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) $(2) > $(LOG)/$(1).log 2>&1 \
	  || { tail -n 25 $(LOG)/$(1).log; echo "[$(1)] failed, see $(LOG)/$(1).log"; exit 1; }
	@scripts/move_strays.sh $(LOG)/$(1).start $(LOG)/$(1).stray
	@echo "[$(1)] done in $$(cat $(LOG)/$(1).time)"
endef

$(eval $(call stamp,synth,design.json flow/synth.tcl $(RTL)))
$(eval $(call stamp,floorplan,$(NETLIST) $(COMMON) $(FLOW)/floorplan.tcl $(FLOW)/scan.tcl))
$(eval $(call stamp,pdn,$(BUILD)/2_1_floorplan.odb $(COMMON) $(FLOW)/pdn.tcl))
$(eval $(call stamp,place,$(BUILD)/2_floorplan.odb $(COMMON) $(FLOW)/place.tcl $(FLOW)/scan.tcl))
$(eval $(call stamp,cts,$(BUILD)/3_place.odb $(COMMON) $(FLOW)/clock.tcl $(FLOW)/balance.tcl $(FLOW)/clock_repair.tcl $(FLOW)/hold.tcl))
$(eval $(call stamp,route,$(BUILD)/4_cts.odb $(COMMON) $(FLOW)/route.tcl))
$(eval $(call stamp,eco,$(BUILD)/5_route.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,eco_final,$(BUILD)/6_eco.odb $(COMMON) $(FLOW)/names.tcl $(FLOW)/eco.tcl $(FLOW)/slew.tcl))
$(eval $(call stamp,sinks,$(BUILD)/6_7_eco_last.odb $(COMMON) $(FLOW)/sinks.tcl))
$(eval $(call stamp,finish,$(BUILD)/6_8_sinks.odb $(COMMON) $(FLOW)/finish.tcl scripts/stream_gds.py))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(STAMP)/synth
	@mkdir -p $(LOG)
	@echo "[synth] flow/synth.tcl"
	@SYNTH_DIR=$(BUILD) /usr/bin/time -f "%e s, %M kB" -o $(LOG)/synth.time \
	  $(YOSYS) -c flow/synth.tcl -l $(LOG)/synth.log > /dev/null \
	  || { tail -n 25 $(LOG)/synth.log; exit 1; }
	@echo "[synth] done in $$(cat $(LOG)/synth.time)"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

floorplan: $(BUILD)/2_floorplan.odb
place:     $(BUILD)/3_place.odb
cts:       $(BUILD)/4_cts.odb
route:     $(BUILD)/5_route.odb
eco:       $(BUILD)/6_8_sinks.odb
finish:    $(BUILD)/final.gds

$(BUILD)/2_1_floorplan.odb: $(STAMP)/floorplan
	$(call run_openroad,2_1_floorplan,$(FLOW)/floorplan.tcl)

$(BUILD)/2_floorplan.odb: $(STAMP)/pdn
	$(call run_openroad,2_2_pdn,$(FLOW)/pdn.tcl)

$(BUILD)/3_place.odb: $(STAMP)/place
	$(call run_openroad,3_place,$(FLOW)/place.tcl)

# The trees are balanced for the scan modes, under their constraints, and
# repaired under the functional ones, then hold is repaired in each scan mode
$(BUILD)/4_cts.odb: $(STAMP)/cts
	$(call run_openroad,4_1_tree,$(FLOW)/clock.tcl)
	$(call run_openroad,4_2_balance,$(FLOW)/balance.tcl,FLOW_SDC=constraints/scan_shift.sdc)
	$(call run_openroad,4_3_repair,$(FLOW)/clock_repair.tcl)
	$(call run_openroad,4_4_hold_capture,$(FLOW)/hold.tcl,FLOW_SDC=constraints/scan_capture.sdc HOLD_IN=4_3_repair HOLD_OUT=4_4_hold_capture)
	$(call run_openroad,4_5_hold_shift,$(FLOW)/hold.tcl,FLOW_SDC=constraints/scan_shift.sdc HOLD_IN=4_4_hold_capture HOLD_OUT=4_cts)

$(BUILD)/5_route.odb: $(STAMP)/route
	$(call run_openroad,5_route,$(FLOW)/route.tcl)

# Repair from the extraction under the functional constraints, then hold
# under each scan mode's
$(BUILD)/6_eco.odb: $(STAMP)/eco
	$(call run_openroad,6_1_eco_repair,$(FLOW)/eco.tcl,ECO_MODE=repair ECO_IN=5_route ECO_OUT=6_1_eco_repair)
	$(call run_openroad,6_2_eco_capture,$(FLOW)/eco.tcl,FLOW_SDC=constraints/scan_capture.sdc ECO_MODE=hold ECO_IN=6_1_eco_repair ECO_OUT=6_2_eco_capture)
	$(call run_openroad,6_3_eco_shift,$(FLOW)/eco.tcl,FLOW_SDC=constraints/scan_shift.sdc ECO_MODE=hold ECO_IN=6_2_eco_capture ECO_OUT=6_eco)

# Nets named like their instances are renamed, so that the SPEF annotates
# the clk trunk, a functional repair works from that extraction, nets still
# over the slew limit get a buffer at their driver, and a last functional
# repair mends what that stage's routing moved
$(BUILD)/6_7_eco_last.odb: $(STAMP)/eco_final
	$(call run_openroad,6_4_names,$(FLOW)/names.tcl,NAMES_IN=6_eco NAMES_OUT=6_4_names)
	$(call run_openroad,6_5_eco_final,$(FLOW)/eco.tcl,ECO_MODE=repair ECO_IN=6_4_names ECO_OUT=6_5_eco_final)
	$(call run_openroad,6_6_slew,$(FLOW)/slew.tcl,SLEW_IN=6_5_eco_final SLEW_OUT=6_6_slew)
	$(call run_openroad,6_7_eco_last,$(FLOW)/eco.tcl,ECO_MODE=repair ECO_IN=6_6_slew ECO_OUT=6_7_eco_last)

# A register clock pin that the last routing left over the antenna ratio
# moves to the nearest leaf of the same clock with room, and the antenna
# rounds take the rest
$(BUILD)/6_8_sinks.odb: $(STAMP)/sinks
	$(call run_openroad,6_8_sinks,$(FLOW)/sinks.tcl,SINKS_IN=6_7_eco_last SINKS_OUT=6_8_sinks)

# finish.tcl writes final.odb, final.def, final.v and final.sdc, and KLayout
# streams the GDS from the DEF
$(BUILD)/final.gds: $(STAMP)/finish
	$(call run_openroad,7_finish,$(FLOW)/finish.tcl)
	@echo "[gds] scripts/stream_gds.py"
	@$(KLAYOUT) -zz -rd def_file=$(BUILD)/final.def -rd gds_file=$@.tmp.gds \
	  -r scripts/stream_gds.py > $(LOG)/7_gds.log 2>&1 \
	  || { tail -n 25 $(LOG)/7_gds.log; exit 1; }
	@mv $@.tmp.gds $@

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.gds

# ----------------------------------------------------------------------------
# Grid ECO
# ----------------------------------------------------------------------------

# Straps, vias and spread clock buffers at the virus hot spots, on the final
# database, in a build folder of its own; then repair rounds as in the ECO
GRID_BUILD := $(BUILD)_grid
GRID_RUN    = BUILD=$(GRID_BUILD) NETLIST=$(BUILD)/synth.v

$(eval $(call stamp,grid_eco,$(BUILD)/final.odb $(COMMON) $(FLOW)/grid_eco.tcl $(FLOW)/grid_eco_settings.tcl $(FLOW)/eco.tcl $(FLOW)/slew.tcl $(FLOW)/finish.tcl scripts/stream_gds.py))

grid-eco: $(GRID_BUILD)/final.gds

$(GRID_BUILD)/final.gds: $(STAMP)/grid_eco
	$(call run_openroad,9_1_grid,$(FLOW)/grid_eco.tcl,$(GRID_RUN) GRID_IN=$(BUILD)/final.odb GRID_OUT=9_1_grid)
	$(call run_openroad,9_2_grid_repair,$(FLOW)/eco.tcl,$(GRID_RUN) ECO_MODE=repair ECO_IN=9_1_grid ECO_OUT=9_2_grid_repair)
	$(call run_openroad,9_3_grid_capture,$(FLOW)/eco.tcl,$(GRID_RUN) FLOW_SDC=constraints/scan_capture.sdc ECO_MODE=hold ECO_IN=9_2_grid_repair ECO_OUT=9_3_grid_capture)
	$(call run_openroad,9_4_grid_shift,$(FLOW)/eco.tcl,$(GRID_RUN) FLOW_SDC=constraints/scan_shift.sdc ECO_MODE=hold ECO_IN=9_3_grid_capture ECO_OUT=9_4_grid_shift)
	$(call run_openroad,9_5_grid_final,$(FLOW)/eco.tcl,$(GRID_RUN) ECO_MODE=repair ECO_IN=9_4_grid_shift ECO_OUT=9_5_grid_final)
	$(call run_openroad,9_6_grid_slew,$(FLOW)/slew.tcl,$(GRID_RUN) SLEW_IN=9_5_grid_final SLEW_OUT=9_6_grid_slew)
	$(call run_openroad,9_7_grid_last,$(FLOW)/eco.tcl,$(GRID_RUN) ECO_MODE=repair ECO_IN=9_6_grid_slew ECO_OUT=9_7_grid_last)
	$(call run_openroad,9_8_grid_finish,$(FLOW)/finish.tcl,$(GRID_RUN) FINISH_IN=9_7_grid_last)
	@$(KLAYOUT) -zz -rd def_file=$(GRID_BUILD)/final.def -rd gds_file=$@.tmp.gds \
	  -r scripts/stream_gds.py > $(LOG)/9_9_grid_gds.log 2>&1 \
	  || { tail -n 25 $(LOG)/9_9_grid_gds.log; exit 1; }
	@mv $@.tmp.gds $@

$(GRID_BUILD)/final.odb $(GRID_BUILD)/final.def $(GRID_BUILD)/final.v: $(GRID_BUILD)/final.gds

check-clock-tree-grid: $(GRID_BUILD)/final.gds
	$(call run_openroad,check_clock_tree_grid,scripts/check_clock_tree.tcl,BUILD=$(GRID_BUILD) DATABASE=$(GRID_BUILD)/final.odb)
	@tail -n 4 $(LOG)/check_clock_tree_grid.log

# The grid ECO's goal is three quarters of the frozen database's worst
# static drop (ir_drop_mv of the frozen run's sign-off, on the worse rail).
# The sign-off command names only the worse rail's drop, so each rail is
# read from its voltages and held to the same bar.
GRID_IR_MV ?= 8.69

# The grid ECO's own checks: each rail's drop, the clk tree at both corners,
# and the scan shift and BIST simulations on its final netlist
GRID_CHECKS := check-ir-rails-grid check-clock-tree-grid check-scan-shift-grid check-bist-grid

check-ir-rails-grid:
	scripts/ir_rails.py build/signoff_grid/ir --max-mv VDD=$(GRID_IR_MV) --max-mv VSS=$(GRID_IR_MV)

# The grid ECO changes no logic and no chain: the frozen build's chain report
check-scan-shift-grid: $(GRID_BUILD)/final.gds
	SCAN_SHIFT_DIR=$(GRID_BUILD)/scan_shift SCAN_CHAINS=$(BUILD)/scan_chains.txt \
	  scripts/check_scan_shift.sh $(GRID_BUILD)/final.v

check-bist-grid: $(GRID_BUILD)/final.gds
	BIST_DIR=$(GRID_BUILD)/bist scripts/check_bist.sh $(GRID_BUILD)/final.v

signoff-grid: $(GRID_BUILD)/final.gds
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_grid.toml -D build=$(GRID_BUILD) -D frozen=$(BUILD) $(SIGNOFF_FLAGS) --out build/signoff_grid || status=1; \
	$(MAKE) -k $(GRID_CHECKS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Spare cells and decap
# ----------------------------------------------------------------------------

# Spare groups and decap in the free sites of the grid ECO's final database,
# in a build folder of its own; no cell of that database moves
SPARE_BUILD := $(BUILD)_spare
SPARE_RUN    = BUILD=$(SPARE_BUILD) NETLIST=$(BUILD)/synth.v

$(eval $(call stamp,spares,$(GRID_BUILD)/final.odb $(COMMON) $(FLOW)/spares.tcl $(FLOW)/spares_settings.tcl $(FLOW)/finish.tcl scripts/stream_gds.py))

spares: $(SPARE_BUILD)/final.gds

$(SPARE_BUILD)/final.gds: $(STAMP)/spares
	$(call run_openroad,10_1_spares,$(FLOW)/spares.tcl,$(SPARE_RUN) SPARE_IN=$(GRID_BUILD)/final.odb SPARE_OUT=10_1_spares)
	$(call run_openroad,10_2_spare_finish,$(FLOW)/finish.tcl,$(SPARE_RUN) FINISH_IN=10_1_spares)
	@$(KLAYOUT) -zz -rd def_file=$(SPARE_BUILD)/final.def -rd gds_file=$@.tmp.gds \
	  -r scripts/stream_gds.py > $(LOG)/10_3_spare_gds.log 2>&1 \
	  || { tail -n 25 $(LOG)/10_3_spare_gds.log; exit 1; }
	@mv $@.tmp.gds $@

$(SPARE_BUILD)/final.odb $(SPARE_BUILD)/final.def $(SPARE_BUILD)/final.v: $(SPARE_BUILD)/final.gds

# The spare stage's own checks: each rail's drop against the grid ECO's
# goal, the clk tree at both corners, the scan shift and BIST simulations on
# its netlist, and the path excerpts of the record
SPARE_CHECKS := check-ir-rails-spare check-clock-tree-spare check-scan-shift-spare check-bist-spare report-paths

check-ir-rails-spare:
	scripts/ir_rails.py build/signoff_spare/ir --max-mv VDD=$(GRID_IR_MV) --max-mv VSS=$(GRID_IR_MV)

check-clock-tree-spare: $(SPARE_BUILD)/final.gds
	$(call run_openroad,check_clock_tree_spare,scripts/check_clock_tree.tcl,BUILD=$(SPARE_BUILD) DATABASE=$(SPARE_BUILD)/final.odb)
	@tail -n 4 $(LOG)/check_clock_tree_spare.log

# The spare flops stand outside the chains, so the frozen build's chain
# report still describes every chain
check-scan-shift-spare: $(SPARE_BUILD)/final.gds
	SCAN_SHIFT_DIR=$(SPARE_BUILD)/scan_shift SCAN_CHAINS=$(BUILD)/scan_chains.txt \
	  scripts/check_scan_shift.sh $(SPARE_BUILD)/final.v

check-bist-spare: $(SPARE_BUILD)/final.gds
	BIST_DIR=$(SPARE_BUILD)/bist scripts/check_bist.sh $(SPARE_BUILD)/final.v

# Worst paths and endpoints of the database handed on, for the record
report-paths: $(SPARE_BUILD)/final.gds
	$(call run_openroad,report_paths,scripts/report_paths.tcl,BUILD=$(SPARE_BUILD) DATABASE=$(SPARE_BUILD)/final.odb SPEF=$(SPARE_BUILD)/final.spef OUT=$(SPARE_BUILD)/paths)
	@tail -n 1 $(LOG)/report_paths.log

signoff-spare: $(SPARE_BUILD)/final.gds
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN)_spare.toml -D build=$(SPARE_BUILD) -D grid=$(GRID_BUILD) -D frozen=$(BUILD) $(SIGNOFF_FLAGS) --out build/signoff_spare || status=1; \
	$(MAKE) -k $(SPARE_CHECKS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Metal-only ECO rehearsal
# ----------------------------------------------------------------------------

# One buffer replaced by a spare inverter pair on a copy of the spare
# stage's database, in metal alone; not handed on and not part of CI
METAL_BUILD := $(BUILD)_metal_eco
METAL_RUN    = BUILD=$(METAL_BUILD) NETLIST=$(BUILD)/synth.v

$(eval $(call stamp,metal_eco,$(SPARE_BUILD)/final.odb $(COMMON) $(FLOW)/metal_eco.tcl scripts/splice_def.py scripts/stream_gds.py))

$(METAL_BUILD)/final.gds: $(STAMP)/metal_eco
	$(call run_openroad,11_1_metal_edit,$(FLOW)/metal_eco.tcl,$(METAL_RUN) METAL_STEP=edit METAL_IN=$(SPARE_BUILD)/final.odb)
	$(call run_openroad,11_2_metal_route,$(FLOW)/metal_eco.tcl,$(METAL_RUN) METAL_STEP=route)
	@scripts/splice_def.py $(METAL_BUILD)/11_1_edit.def $(METAL_BUILD)/11_2_route.def \
	  $(METAL_BUILD)/11_changed_nets.txt $(METAL_BUILD)/final.def
	$(call run_openroad,11_3_metal_finish,$(FLOW)/metal_eco.tcl,$(METAL_RUN) METAL_STEP=finish)
	@$(KLAYOUT) -zz -rd def_file=$(METAL_BUILD)/final.def -rd gds_file=$@.tmp.gds \
	  -r scripts/stream_gds.py > $(LOG)/11_4_metal_gds.log 2>&1 \
	  || { tail -n 25 $(LOG)/11_4_metal_gds.log; exit 1; }
	@mv $@.tmp.gds $@

metal-eco: $(METAL_BUILD)/final.gds
	$(SIGNOFF) run signoff/$(DESIGN)_metal_eco.toml -D build=$(METAL_BUILD) -D spare=$(SPARE_BUILD) -D frozen=$(BUILD) $(SIGNOFF_FLAGS) --out build/signoff_metal_eco

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views are those of the spare stage's final database, the one handed on
VIEW_BUILD   ?= $(SPARE_BUILD)
VIEWS        := $(VIEW_BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func scan_shift scan_capture
VIEW_RUN      = BUILD=$(VIEW_BUILD) NETLIST=$(BUILD)/synth.v

$(eval $(call stamp,views,$(VIEW_BUILD)/final.odb $(COMMON) $(FLOW)/views.tcl constraints/views.sdc))

views: $(VIEWS)/$(DESIGN).lef \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib) \
       $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
       $(VIEW_BUILD)/final.gds

# One session writes the netlist, the parasitics and the abstract
$(VIEWS)/$(DESIGN).spef: $(STAMP)/views
	$(call run_openroad,8_1_abstract,$(FLOW)/views.tcl,$(VIEW_RUN) VIEW=abstract)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v: $(VIEWS)/$(DESIGN).spef

# Each corner's timing model and each mode's SDC come from a session of
# their own, on those parasitics
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef
	$(call run_openroad,8_2_model_$*,$(FLOW)/views.tcl,$(VIEW_RUN) VIEW=model VIEW_CORNER=$*)

$(VIEWS)/$(DESIGN)_%.sdc: $(VIEWS)/$(DESIGN).spef
	$(call run_openroad,8_3_sdc_$*,$(FLOW)/views.tcl,$(VIEW_RUN) VIEW=sdc VIEW_MODE=$*)

# Every view read back once: the abstract, the models, the netlist and the
# SPEF with the func SDC, then each scan mode's SDC
views-check: views
	$(call run_openroad,9_views_check_func,scripts/check_views.tcl,$(VIEW_RUN) VIEW_MODE=func)
	$(call run_openroad,9_views_check_scan_shift,scripts/check_views.tcl,$(VIEW_RUN) VIEW_MODE=scan_shift)
	$(call run_openroad,9_views_check_scan_capture,scripts/check_views.tcl,$(VIEW_RUN) VIEW_MODE=scan_capture)
	@grep -h "VIEWS CHECK" $(LOG)/9_views_check_*.log

# ----------------------------------------------------------------------------
# Checks and sign-off
# ----------------------------------------------------------------------------

# Every check run on a landing: function, own simulations, flow through
# placement, floorplan check and early sign-off
ci:
	THREADS=$(THREADS) scripts/run_ci.sh

# The flow through placement and the floorplan check, as CI runs them
ci-flow: $(BUILD)/3_place.odb check-floorplan

check-floorplan: $(BUILD)/3_place.odb
	$(call run_openroad,check_floorplan,scripts/check_floorplan.tcl)
	@tail -n 3 $(LOG)/check_floorplan.log

early: $(BUILD)/3_place.odb
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb --out build/signoff_early

# The project's own checks that sign-off leaves to it
OWN_CHECKS ?= check-floorplan check-scan-shift check-bist check-clock-tree check-clock-stage check-four-state check-latency

check-scan-shift: $(BUILD)/final.gds
	SCAN_SHIFT_DIR=$(BUILD)/scan_shift scripts/check_scan_shift.sh $(BUILD)/final.v

check-bist: $(BUILD)/final.gds
	BIST_DIR=$(BUILD)/bist scripts/check_bist.sh $(BUILD)/final.v

check-clock-tree: $(BUILD)/final.gds
	$(call run_openroad,check_clock_tree,scripts/check_clock_tree.tcl,DATABASE=$(BUILD)/final.odb)
	@tail -n 4 $(LOG)/check_clock_tree.log

# The clk tree at a stage before routing, on a global route
TREE_STAGE ?= 4_cts

check-clock-stage: $(BUILD)/$(TREE_STAGE).odb
	$(call run_openroad,check_clock_$(TREE_STAGE),scripts/check_clock_tree.tcl,DATABASE=$(BUILD)/$(TREE_STAGE).odb)
	@tail -n 4 $(LOG)/check_clock_$(TREE_STAGE).log

check-four-state:
	scripts/check_four_state.sh

check-latency:
	scripts/check_latency.sh

# Every configuration: the frozen database, the grid ECO's and the spare
# stage's, each judged by the command and by its own checks, then the views
# of the spare stage's database read back. Every part runs even after one fails, so the run lists
# all misses; with make -j2 the two configurations run side by side. Each
# run records its figures in runs/signoff.csv, which is committed.
SIGNOFF_FLAGS ?= --record

signoff-frozen: $(BUILD)/final.gds
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -D build=$(BUILD) $(SIGNOFF_FLAGS) --out build/signoff_full || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

signoff: $(BUILD)/final.gds
	status=0; \
	$(MAKE) -k signoff-frozen signoff-grid signoff-spare views-check || status=1; \
	$(MAKE) check-worktree || status=1; \
	exit $$status

# No file that the runs wrote may stand untracked in the working tree
check-worktree:
	@untracked=$$(git status --porcelain --untracked-files=all | grep '^??' || true); \
	if [ -n "$$untracked" ]; then echo "check-worktree: untracked files:"; echo "$$untracked" | head -20; exit 1; fi; \
	echo "check-worktree: no untracked file"

# The release bars, in runs of their own after make signoff has recorded
# both configurations: nothing may be open, and the command compares each
# figure with the record (it refuses --release and --record in one run)
release: $(SPARE_BUILD)/final.gds
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN).toml -D build=$(BUILD) --release --out build/release_full || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN)_grid.toml -D build=$(GRID_BUILD) -D frozen=$(BUILD) --release --out build/release_grid || status=1; \
	$(SIGNOFF) run signoff/$(DESIGN)_spare.toml -D build=$(SPARE_BUILD) -D grid=$(GRID_BUILD) -D frozen=$(BUILD) --release --out build/release_spare || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Picture and cleaning
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= 3_place

picture: $(BUILD)/$(PICTURE_STAGE).odb
	@mkdir -p $(LOG)
	DATABASE=$< PICTURE=$(BUILD)/$(PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(LOG)/picture.log 2>&1

clean-layout:
	rm -rf $(BUILD)/stamp $(BUILD)/*.odb $(BUILD)/final.* $(BUILD)/views $(LOG) $(BUILD)/reports

FORCE:
