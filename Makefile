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
        report-paths metal-eco check-worktree check-build revb revb-source signoff-revb manifest \
        compare-release-1.1 power-breakdown spare-table check-ir-rails-revb check-clock-tree-revb \
        check-scan-shift-revb check-bist-revb picture-revb \
        check-floorplan check-scan-shift check-bist check-clock-tree check-clock-stage check-four-state \
        check-latency picture clean-layout FORCE

all: finish

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------

# A stamp holds the hash of its stage's input files and settings, and is
# rewritten only when that hash changes, so a stage reruns on new content and
# never on a new date alone.
# stamp NAME INPUTS [FOLDER] [SETTINGS]: revision C's stamps keep a folder
# and settings of their own
define stamp
$(or $(3),$(STAMP))/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(or $(4),$(SETTINGS))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run_openroad STAGE SCRIPT [ENVIRONMENT] [LOGS] [THREADS]: the start marker
# names the target, and the done marker is written only when the session
# has ended well, so that make check-build finds a step that a stop cut
# short
define run_openroad
	@mkdir -p $(or $(4),$(LOG))
	@echo "[$(1)] $(2)"
	@rm -f $(or $(4),$(LOG))/$(1).done
	@echo "$@" > $(or $(4),$(LOG))/$(1).start
	@$(3) /usr/bin/time -f "%e s, %M kB" -o $(or $(4),$(LOG))/$(1).time \
	  $(OPENROAD) -no_init -exit -threads $(or $(5),$(THREADS)) $(2) > $(or $(4),$(LOG))/$(1).log 2>&1 \
	  || { tail -n 25 $(or $(4),$(LOG))/$(1).log; echo "[$(1)] failed, see $(or $(4),$(LOG))/$(1).log"; exit 1; }
	@scripts/move_strays.sh $(or $(4),$(LOG))/$(1).start $(or $(4),$(LOG))/$(1).stray
	@touch $(or $(4),$(LOG))/$(1).done
	@echo "[$(1)] done in $$(cat $(or $(4),$(LOG))/$(1).time)"
endef

# stream_gds DEF GDS LOG [LOGS]: KLayout streams the layout, under a
# temporary name until it is whole
define stream_gds
	@echo "[gds] $(2)"
	@$(KLAYOUT) -zz -rd def_file=$(1) -rd gds_file=$(2).tmp.gds \
	  -r scripts/stream_gds.py > $(or $(4),$(LOG))/$(3).log 2>&1 \
	  || { tail -n 25 $(or $(4),$(LOG))/$(3).log; exit 1; }
	@mv $(2).tmp.gds $(2)
endef

# layout_checks NAME BUILD BENCHES [PREREQUISITE]: a database's own checks,
# each rail's drop from the sign-off run build/signoff_NAME, the clk tree at
# both corners, and the scan shift and BIST simulations on its netlist
define layout_checks
check-ir-rails-$(1):
	scripts/ir_rails.py build/signoff_$(1)/ir --max-mv VDD=$$(GRID_IR_MV) --max-mv VSS=$$(GRID_IR_MV)

check-clock-tree-$(1): $(2)/final.gds
	$$(call run_openroad,check_clock_tree_$(1),scripts/check_clock_tree.tcl,BUILD=$(2) DATABASE=$(2)/final.odb)
	@tail -n 4 $$(LOG)/check_clock_tree_$(1).log

check-scan-shift-$(1): $(2)/final.gds
	SCAN_SHIFT_DIR=$(2)/scan_shift SCAN_CHAINS=$$(BUILD)/scan_chains.txt scripts/check_scan_shift.sh $(2)/final.v

check-bist-$(1): $(2)/final.gds $(4)
	BIST_DIR=$(2)/bist BENCH_DIR=$(3) scripts/check_bist.sh $(2)/final.v
endef

$(eval $(call stamp,synth,design.json flow/synth.tcl $(RTL)))
$(eval $(call stamp,floorplan,$(NETLIST) $(COMMON) $(FLOW)/floorplan.tcl $(FLOW)/scan.tcl))
$(eval $(call stamp,pdn,$(BUILD)/2_1_floorplan.odb $(COMMON) $(FLOW)/pdn.tcl))
$(eval $(call stamp,place,$(BUILD)/2_floorplan.odb $(COMMON) $(FLOW)/place.tcl $(FLOW)/scan.tcl))
$(eval $(call stamp,tree,$(BUILD)/3_place.odb $(COMMON) $(FLOW)/clock.tcl))
$(eval $(call stamp,balance,$(BUILD)/4_1_tree.odb $(COMMON) $(FLOW)/balance.tcl))
$(eval $(call stamp,clock_repair,$(BUILD)/4_2_balance.odb $(COMMON) $(FLOW)/clock_repair.tcl))
$(eval $(call stamp,hold_capture,$(BUILD)/4_3_repair.odb $(COMMON) $(FLOW)/hold.tcl))
$(eval $(call stamp,hold_shift,$(BUILD)/4_4_hold_capture.odb $(COMMON) $(FLOW)/hold.tcl))
$(eval $(call stamp,route,$(BUILD)/4_cts.odb $(COMMON) $(FLOW)/route.tcl))
$(eval $(call stamp,eco_repair,$(BUILD)/5_route.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,eco_capture,$(BUILD)/6_1_eco_repair.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,eco_shift,$(BUILD)/6_2_eco_capture.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,names,$(BUILD)/6_eco.odb $(COMMON) $(FLOW)/names.tcl))
$(eval $(call stamp,eco_final,$(BUILD)/6_4_names.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,slew,$(BUILD)/6_5_eco_final.odb $(COMMON) $(FLOW)/slew.tcl))
$(eval $(call stamp,eco_last,$(BUILD)/6_6_slew.odb $(COMMON) $(FLOW)/eco.tcl))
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
# repaired under the functional ones, then hold is repaired in each scan
# mode. Each session is a target of its own, so that a stop loses one.
$(BUILD)/4_1_tree.odb: $(STAMP)/tree
	$(call run_openroad,4_1_tree,$(FLOW)/clock.tcl)

$(BUILD)/4_2_balance.odb: $(STAMP)/balance
	$(call run_openroad,4_2_balance,$(FLOW)/balance.tcl,FLOW_SDC=constraints/scan_shift.sdc)

$(BUILD)/4_3_repair.odb: $(STAMP)/clock_repair
	$(call run_openroad,4_3_repair,$(FLOW)/clock_repair.tcl)

$(BUILD)/4_4_hold_capture.odb: $(STAMP)/hold_capture
	$(call run_openroad,4_4_hold_capture,$(FLOW)/hold.tcl,FLOW_SDC=constraints/scan_capture.sdc HOLD_IN=4_3_repair HOLD_OUT=4_4_hold_capture)

$(BUILD)/4_cts.odb: $(STAMP)/hold_shift
	$(call run_openroad,4_5_hold_shift,$(FLOW)/hold.tcl,FLOW_SDC=constraints/scan_shift.sdc HOLD_IN=4_4_hold_capture HOLD_OUT=4_cts)

$(BUILD)/5_route.odb: $(STAMP)/route
	$(call run_openroad,5_route,$(FLOW)/route.tcl)

# Repair from the extraction under the functional constraints, then hold
# under each scan mode's
$(BUILD)/6_1_eco_repair.odb: $(STAMP)/eco_repair
	$(call run_openroad,6_1_eco_repair,$(FLOW)/eco.tcl,ECO_MODE=repair ECO_IN=5_route ECO_OUT=6_1_eco_repair)

$(BUILD)/6_2_eco_capture.odb: $(STAMP)/eco_capture
	$(call run_openroad,6_2_eco_capture,$(FLOW)/eco.tcl,FLOW_SDC=constraints/scan_capture.sdc ECO_MODE=hold ECO_IN=6_1_eco_repair ECO_OUT=6_2_eco_capture)

$(BUILD)/6_eco.odb: $(STAMP)/eco_shift
	$(call run_openroad,6_3_eco_shift,$(FLOW)/eco.tcl,FLOW_SDC=constraints/scan_shift.sdc ECO_MODE=hold ECO_IN=6_2_eco_capture ECO_OUT=6_eco)

# Nets named like their instances are renamed, so that the SPEF annotates
# the clk trunk, a functional repair works from that extraction, nets still
# over the slew limit get a buffer at their driver, and a last functional
# repair mends what that stage's routing moved
$(BUILD)/6_4_names.odb: $(STAMP)/names
	$(call run_openroad,6_4_names,$(FLOW)/names.tcl,NAMES_IN=6_eco NAMES_OUT=6_4_names)

$(BUILD)/6_5_eco_final.odb: $(STAMP)/eco_final
	$(call run_openroad,6_5_eco_final,$(FLOW)/eco.tcl,ECO_MODE=repair ECO_IN=6_4_names ECO_OUT=6_5_eco_final)

$(BUILD)/6_6_slew.odb: $(STAMP)/slew
	$(call run_openroad,6_6_slew,$(FLOW)/slew.tcl,SLEW_IN=6_5_eco_final SLEW_OUT=6_6_slew)

$(BUILD)/6_7_eco_last.odb: $(STAMP)/eco_last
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
	$(call stream_gds,$(BUILD)/final.def,$@,7_gds)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.gds

# ----------------------------------------------------------------------------
# Grid ECO
# ----------------------------------------------------------------------------

# Straps, vias and spread clock buffers at the virus hot spots, on the final
# database, in a build folder of its own; then repair rounds as in the ECO
GRID_BUILD := $(BUILD)_grid
GRID_RUN    = BUILD=$(GRID_BUILD) NETLIST=$(BUILD)/synth.v

$(eval $(call stamp,grid_1,$(BUILD)/final.odb $(COMMON) $(FLOW)/grid_eco.tcl $(FLOW)/grid_eco_settings.tcl))
$(eval $(call stamp,grid_2,$(GRID_BUILD)/9_1_grid.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,grid_3,$(GRID_BUILD)/9_2_grid_repair.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,grid_4,$(GRID_BUILD)/9_3_grid_capture.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,grid_5,$(GRID_BUILD)/9_4_grid_shift.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,grid_6,$(GRID_BUILD)/9_5_grid_final.odb $(COMMON) $(FLOW)/slew.tcl))
$(eval $(call stamp,grid_7,$(GRID_BUILD)/9_6_grid_slew.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,grid_8,$(GRID_BUILD)/9_7_grid_last.odb $(COMMON) $(FLOW)/finish.tcl scripts/stream_gds.py))

grid-eco: $(GRID_BUILD)/final.gds

$(GRID_BUILD)/9_1_grid.odb: $(STAMP)/grid_1
	$(call run_openroad,9_1_grid,$(FLOW)/grid_eco.tcl,$(GRID_RUN) GRID_IN=$(BUILD)/final.odb GRID_OUT=9_1_grid)

$(GRID_BUILD)/9_2_grid_repair.odb: $(STAMP)/grid_2
	$(call run_openroad,9_2_grid_repair,$(FLOW)/eco.tcl,$(GRID_RUN) ECO_MODE=repair ECO_IN=9_1_grid ECO_OUT=9_2_grid_repair)

$(GRID_BUILD)/9_3_grid_capture.odb: $(STAMP)/grid_3
	$(call run_openroad,9_3_grid_capture,$(FLOW)/eco.tcl,$(GRID_RUN) FLOW_SDC=constraints/scan_capture.sdc ECO_MODE=hold ECO_IN=9_2_grid_repair ECO_OUT=9_3_grid_capture)

$(GRID_BUILD)/9_4_grid_shift.odb: $(STAMP)/grid_4
	$(call run_openroad,9_4_grid_shift,$(FLOW)/eco.tcl,$(GRID_RUN) FLOW_SDC=constraints/scan_shift.sdc ECO_MODE=hold ECO_IN=9_3_grid_capture ECO_OUT=9_4_grid_shift)

$(GRID_BUILD)/9_5_grid_final.odb: $(STAMP)/grid_5
	$(call run_openroad,9_5_grid_final,$(FLOW)/eco.tcl,$(GRID_RUN) ECO_MODE=repair ECO_IN=9_4_grid_shift ECO_OUT=9_5_grid_final)

$(GRID_BUILD)/9_6_grid_slew.odb: $(STAMP)/grid_6
	$(call run_openroad,9_6_grid_slew,$(FLOW)/slew.tcl,$(GRID_RUN) SLEW_IN=9_5_grid_final SLEW_OUT=9_6_grid_slew)

$(GRID_BUILD)/9_7_grid_last.odb: $(STAMP)/grid_7
	$(call run_openroad,9_7_grid_last,$(FLOW)/eco.tcl,$(GRID_RUN) ECO_MODE=repair ECO_IN=9_6_grid_slew ECO_OUT=9_7_grid_last)

$(GRID_BUILD)/final.gds: $(STAMP)/grid_8
	$(call run_openroad,9_8_grid_finish,$(FLOW)/finish.tcl,$(GRID_RUN) FINISH_IN=9_7_grid_last)
	$(call stream_gds,$(GRID_BUILD)/final.def,$@,9_9_grid_gds)

$(GRID_BUILD)/final.odb $(GRID_BUILD)/final.def $(GRID_BUILD)/final.v: $(GRID_BUILD)/final.gds

# The grid ECO's goal is three quarters of the frozen database's worst
# static drop (ir_drop_mv of the frozen run's sign-off, on the worse rail).
# The sign-off command names only the worse rail's drop, so each rail is
# read from its voltages and held to the same bar.
GRID_IR_MV ?= 8.69

# The grid ECO's own checks: each rail's drop, the clk tree at both corners,
# and the scan shift and BIST simulations on its final netlist
GRID_CHECKS := check-ir-rails-grid check-clock-tree-grid check-scan-shift-grid check-bist-grid

# The grid ECO changes no logic and no chain, so the frozen build's chain
# report stands for it and for every later database
$(eval $(call layout_checks,grid,$(GRID_BUILD),tb))

signoff-grid: $(GRID_BUILD)/final.gds
	status=0; \
	$(MAKE) $(STAMP)/signoff_grid.passed || status=1; \
	$(MAKE) -k $(GRID_CHECKS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Spare cells and decap
# ----------------------------------------------------------------------------

# Spare groups and decap in the free sites of the grid ECO's final database,
# in a build folder of its own; no cell of that database moves
SPARE_BUILD := $(BUILD)_spare
SPARE_RUN    = BUILD=$(SPARE_BUILD) NETLIST=$(BUILD)/synth.v

$(eval $(call stamp,spares,$(GRID_BUILD)/final.odb $(COMMON) $(FLOW)/spares.tcl $(FLOW)/spares_settings.tcl))
$(eval $(call stamp,spare_finish,$(SPARE_BUILD)/10_1_spares.odb $(COMMON) $(FLOW)/finish.tcl scripts/stream_gds.py))

spares: $(SPARE_BUILD)/final.gds

$(SPARE_BUILD)/10_1_spares.odb: $(STAMP)/spares
	$(call run_openroad,10_1_spares,$(FLOW)/spares.tcl,$(SPARE_RUN) SPARE_IN=$(GRID_BUILD)/final.odb SPARE_OUT=10_1_spares)

$(SPARE_BUILD)/final.gds: $(STAMP)/spare_finish
	$(call run_openroad,10_2_spare_finish,$(FLOW)/finish.tcl,$(SPARE_RUN) FINISH_IN=10_1_spares)
	$(call stream_gds,$(SPARE_BUILD)/final.def,$@,10_3_spare_gds)

$(SPARE_BUILD)/final.odb $(SPARE_BUILD)/final.def $(SPARE_BUILD)/final.v: $(SPARE_BUILD)/final.gds

# The spare stage's own checks: each rail's drop against the grid ECO's
# goal, the clk tree at both corners, the scan shift and BIST simulations on
# its netlist, and the path excerpts of the record
SPARE_CHECKS := check-ir-rails-spare check-clock-tree-spare check-scan-shift-spare check-bist-spare

$(eval $(call layout_checks,spare,$(SPARE_BUILD),tb))

signoff-spare: $(SPARE_BUILD)/final.gds
	status=0; \
	$(MAKE) $(STAMP)/signoff_spare.passed || status=1; \
	$(MAKE) -k $(SPARE_CHECKS) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Metal-only ECO rehearsal
# ----------------------------------------------------------------------------

# One buffer replaced by a spare inverter pair on a copy of the spare
# stage's database, in metal alone; not handed on and not part of CI
METAL_BUILD := $(BUILD)_metal_eco
METAL_RUN    = BUILD=$(METAL_BUILD) NETLIST=$(BUILD)/synth.v

$(eval $(call stamp,metal_eco,$(SPARE_BUILD)/final.odb $(COMMON) $(FLOW)/metal_eco.tcl $(FLOW)/metal_lib.tcl scripts/splice_def.py scripts/stream_gds.py))

$(METAL_BUILD)/final.gds: $(STAMP)/metal_eco
	$(call run_openroad,11_1_metal_edit,$(FLOW)/metal_eco.tcl,$(METAL_RUN) METAL_STEP=edit METAL_IN=$(SPARE_BUILD)/final.odb)
	$(call run_openroad,11_2_metal_route,$(FLOW)/metal_eco.tcl,$(METAL_RUN) METAL_STEP=route)
	@scripts/splice_def.py $(METAL_BUILD)/11_1_edit.def $(METAL_BUILD)/11_2_route.def \
	  $(METAL_BUILD)/11_changed_nets.txt $(METAL_BUILD)/final.def
	$(call run_openroad,11_3_metal_finish,$(FLOW)/metal_eco.tcl,$(METAL_RUN) METAL_STEP=finish)
	$(call stream_gds,$(METAL_BUILD)/final.def,$@,11_4_metal_gds)

metal-eco: $(METAL_BUILD)/final.gds
	$(SIGNOFF) run signoff/$(DESIGN)_metal_eco.toml -D build=$(METAL_BUILD) -D spare=$(SPARE_BUILD) -D frozen=$(BUILD) $(SIGNOFF_FLAGS) -j $(THREADS) --out build/signoff_metal_eco

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------

# Revision B is revision A's spare-stage database with the identification
# changed in metal alone. Its RTL and benches are revision A's with the
# patches in eco/ applied, in a copy of their own; rtl/, tb/ and model/ stay
# revision A's.
REVB_BUILD   := $(BUILD)_revb
REVB_SOURCE  := $(REVB_BUILD)/source
REVB_PATCHES := eco/revision_b_rtl.patch eco/revision_b_bench.patch
REVB_RUN      = BUILD=$(REVB_BUILD) NETLIST=$(REVB_BUILD)/synth.v
CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACRO_LIBERTY = $(foreach macro,RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

$(eval $(call stamp,revb_source,design.json $(RTL) $(sort $(wildcard tb/*.sv)) model/rect_model.py $(REVB_PATCHES) scripts/revision_copy.sh))
$(eval $(call stamp,revb_synth,$(REVB_SOURCE)/design.json $(RTL) $(REVB_PATCHES) flow/synth.tcl))
$(eval $(call stamp,generic,design.json flow/generic.tcl $(RTL)))
$(eval $(call stamp,revb_generic,$(REVB_SOURCE)/design.json $(RTL) $(REVB_PATCHES) flow/generic.tcl))
$(eval $(call stamp,revb_patch,$(BUILD)/generic.v $(REVB_BUILD)/generic.v $(SPARE_BUILD)/final.v $(SPARE_BUILD)/final.def scripts/eco_patch.py))
$(eval $(call stamp,revb_eco,$(REVB_BUILD)/12_patch.txt $(SPARE_BUILD)/final.odb $(COMMON) $(FLOW)/revision_eco.tcl $(FLOW)/metal_lib.tcl scripts/eco_patch.py scripts/splice_def.py scripts/stream_gds.py))

revb-source: $(REVB_SOURCE)/design.json

$(REVB_SOURCE)/design.json: $(STAMP)/revb_source
	scripts/revision_copy.sh $(REVB_SOURCE) $(REVB_PATCHES)

# The copy's content follows from revision A's files and the patches, which
# the stamps hash in its place
$(REVB_BUILD)/synth.v: $(STAMP)/revb_synth
	@mkdir -p $(LOG)
	@echo "[synth] revision B"
	@DESIGN_JSON=$(REVB_SOURCE)/design.json SYNTH_DIR=$(REVB_BUILD) /usr/bin/time -f "%e s, %M kB" -o $(LOG)/12_0_synth.time \
	  $(YOSYS) -c flow/synth.tcl -l $(LOG)/12_0_synth.log > /dev/null \
	  || { tail -n 25 $(LOG)/12_0_synth.log; exit 1; }

# Generic gate netlists of both revisions, in which each register's next
# state is the function of its D pin
$(BUILD)/generic.v: $(STAMP)/generic
	@mkdir -p $(LOG)
	@echo "[generic] revision A"
	@GENERIC_OUT=$@ $(YOSYS) -c flow/generic.tcl -l $(LOG)/12_0_generic_a.log > /dev/null \
	  || { tail -n 25 $(LOG)/12_0_generic_a.log; exit 1; }

$(REVB_BUILD)/generic.v: $(STAMP)/revb_generic
	@mkdir -p $(LOG)
	@echo "[generic] revision B"
	@DESIGN_JSON=$(REVB_SOURCE)/design.json GENERIC_OUT=$@ $(YOSYS) -c flow/generic.tcl -l $(LOG)/12_0_generic_b.log > /dev/null \
	  || { tail -n 25 $(LOG)/12_0_generic_b.log; exit 1; }

ECO_PATCH = scripts/eco_patch.py --old $(BUILD)/generic.v --new $(REVB_BUILD)/generic.v --layout $(SPARE_BUILD)/final.v \
  --def $(SPARE_BUILD)/final.def --liberty $(CELL_LIBERTY) $(addprefix --liberty ,$(MACRO_LIBERTY))

# The patch: each changed register's D net against the layout netlist, with
# conditions on nets that the base layout wires on Metal3 and below
$(REVB_BUILD)/12_patch.txt: $(STAMP)/revb_patch
	@echo "[patch] scripts/eco_patch.py"
	@$(ECO_PATCH) --out $@.tmp > $(LOG)/12_0_patch.log 2>&1 \
	  || { tail -n 5 $(LOG)/12_0_patch.log; rm -f $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -n 1 $(LOG)/12_0_patch.log

# Edit on the spare stage's database, route of the changed nets with every
# other net held, splice, then the finish session and the stream. A held
# net that blocks the route, or that the finish session's check finds too
# close to a changed net, is freed in the next round, at most ten.
revb: $(REVB_BUILD)/final.gds

$(REVB_BUILD)/final.gds: $(STAMP)/revb_eco
	$(call run_openroad,12_1_revb_edit,$(FLOW)/revision_eco.tcl,$(REVB_RUN) ECO_STEP=edit ECO_IN=$(SPARE_BUILD)/final.odb)
	@echo "$@" > $(LOG)/12_2_revb_route.start
	@rm -f $(REVB_BUILD)/12_route_again
	@round=0; while :; do \
	  round=$$((round + 1)); \
	  [ $$round -le 10 ] || { echo "[12_2_revb_route] violations after round 10"; exit 1; }; \
	  echo "[12_2_revb_route] round $$round"; \
	  $(REVB_RUN) ECO_STEP=route /usr/bin/time -f "%e s, %M kB" -o $(LOG)/12_2_revb_route_$$round.time \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) $(FLOW)/revision_eco.tcl > $(LOG)/12_2_revb_route_$$round.log 2>&1 \
	    || { tail -n 25 $(LOG)/12_2_revb_route_$$round.log; exit 1; }; \
	  [ ! -e $(REVB_BUILD)/12_route_again ] || continue; \
	  touch $(REVB_BUILD)/12_freed_nets.txt; \
	  scripts/splice_def.py $(REVB_BUILD)/12_1_edit.def $(REVB_BUILD)/12_2_route.def \
	    $(REVB_BUILD)/12_routed_nets.txt $(REVB_BUILD)/final.def $(REVB_BUILD)/12_freed_nets.txt || exit 1; \
	  echo "[12_3_revb_finish] round $$round"; \
	  $(REVB_RUN) ECO_STEP=finish /usr/bin/time -f "%e s, %M kB" -o $(LOG)/12_3_revb_finish_$$round.time \
	    $(OPENROAD) -no_init -exit -threads $(THREADS) $(FLOW)/revision_eco.tcl > $(LOG)/12_3_revb_finish_$$round.log 2>&1 \
	    || { tail -n 25 $(LOG)/12_3_revb_finish_$$round.log; exit 1; }; \
	  [ -e $(REVB_BUILD)/12_route_again ] || break; \
	done
	@scripts/move_strays.sh $(LOG)/12_2_revb_route.start $(LOG)/12_2_revb_route.stray
	@touch $(LOG)/12_2_revb_route.done
	$(call stream_gds,$(REVB_BUILD)/final.def,$@,12_4_revb_gds)

$(REVB_BUILD)/final.odb $(REVB_BUILD)/final.def $(REVB_BUILD)/final.v: $(REVB_BUILD)/final.gds

# Revision B's own checks: each rail's drop, the clk tree at both corners,
# the scan shift through every chain, BIST with the identification read
# through the TAP and the ring by revision B's bench, and the path excerpts
REVB_CHECKS := check-ir-rails-revb check-clock-tree-revb check-scan-shift-revb check-bist-revb report-paths

$(eval $(call layout_checks,revb,$(REVB_BUILD),$(REVB_SOURCE)/tb,$(REVB_SOURCE)/design.json))

# Worst paths and endpoints of the database handed on, timed on the
# parasitics and constraints of its sign-off run, one corner a session
report-paths: $(REVB_BUILD)/final.gds
	$(call run_openroad,report_paths,scripts/report_paths.tcl,BUILD=$(REVB_BUILD) DATABASE=$(REVB_BUILD)/final.odb SIGNOFF_DIR=build/signoff_revb OUT=$(REVB_BUILD)/paths)
	@sed -n '/^Worst slacks against/,/^$$$$/p' $(REVB_BUILD)/paths/summary.rpt
	@tail -n 1 $(LOG)/report_paths.log

# ----------------------------------------------------------------------------
# Revision C
# ----------------------------------------------------------------------------

# Revision C is a base revision of its own: revision B's function with its
# own identification, laid out anew with the grid, spares and decap built in
# and the clock tree sized to its loads. Its sources are revision A's with
# the patches in eco/ applied, in a copy; its settings and stage scripts are
# in flow/maltase_rect_revc/, which revision A's and B's stages never read,
# and its chain runs in a build folder of its own on REVC_THREADS cores, so
# that it can run beside revision A's chain.
REVC_BUILD    := $(BUILD)_revc
REVC_SOURCE   := $(REVC_BUILD)/source
REVC_FLOW     := flow/$(DESIGN)_revc
REVC_PATCHES  := eco/revision_c_rtl.patch eco/revision_c_bench.patch
REVC_THREADS  ?= 7
REVC_STAMP    := $(REVC_BUILD)/stamp
REVC_LOG      := $(REVC_BUILD)/logs
REVC_SETTINGS := REVC_THREADS=$(REVC_THREADS) SCAN=$(SCAN) FLOW_SDC=$(FLOW_SDC) WEIGHT_BITS=$(WEIGHT_BITS)
REVC_COMMON   := $(REVC_FLOW)/setup.tcl $(REVC_FLOW)/repair_limits.sdc $(sort $(wildcard $(REVC_FLOW)/lib/*.tcl)) $(COMMON)
REVC_RUN       = BUILD=$(REVC_BUILD) NETLIST=$(REVC_BUILD)/synth.v THREADS=$(REVC_THREADS)

export REVC_THREADS

# revc_stamp NAME INPUTS and revc_session STAGE SCRIPT [ENVIRONMENT]
revc_stamp   = $(eval $(call stamp,$(1),$(2),$(REVC_STAMP),$(REVC_SETTINGS)))
revc_session = $(call run_openroad,$(1),$(2),$(REVC_RUN) $(3),$(REVC_LOG),$(REVC_THREADS))

$(call revc_stamp,source,design.json $(RTL) $(sort $(wildcard tb/*.sv)) model/rect_model.py $(REVC_PATCHES) scripts/revision_copy.sh)
$(call revc_stamp,synth,$(REVC_SOURCE)/design.json $(RTL) $(REVC_PATCHES) $(REVC_FLOW)/synth.tcl)
$(call revc_stamp,floorplan,$(REVC_BUILD)/synth.v $(REVC_COMMON) $(FLOW)/floorplan.tcl $(FLOW)/scan.tcl)
$(call revc_stamp,pdn,$(REVC_BUILD)/2_1_floorplan.odb $(REVC_COMMON) $(REVC_FLOW)/pdn.tcl)
$(call revc_stamp,place,$(REVC_BUILD)/2_floorplan.odb $(REVC_COMMON) $(REVC_FLOW)/place.tcl $(REVC_FLOW)/spares_settings.tcl $(FLOW)/scan.tcl)
$(call revc_stamp,tree,$(REVC_BUILD)/3_place.odb $(REVC_COMMON) $(REVC_FLOW)/clock.tcl)
$(call revc_stamp,balance,$(REVC_BUILD)/4_1_tree.odb $(REVC_COMMON) $(REVC_FLOW)/balance.tcl)
$(call revc_stamp,clock_repair,$(REVC_BUILD)/4_2_balance.odb $(REVC_COMMON) $(REVC_FLOW)/clock_repair.tcl $(REVC_FLOW)/checks.tcl)
$(call revc_stamp,hold_capture,$(REVC_BUILD)/4_3_repair.odb $(REVC_COMMON) $(REVC_FLOW)/hold.tcl)
$(call revc_stamp,hold_shift,$(REVC_BUILD)/4_4_hold_capture.odb $(REVC_COMMON) $(REVC_FLOW)/hold.tcl)
$(call revc_stamp,decap,$(REVC_BUILD)/4_cts.odb $(REVC_COMMON) $(REVC_FLOW)/decap.tcl $(REVC_FLOW)/spares_settings.tcl scripts/decap_cap.sh)
$(call revc_stamp,route,$(REVC_BUILD)/4_6_decap.odb $(REVC_COMMON) $(REVC_FLOW)/route.tcl)
$(call revc_stamp,eco_repair,$(REVC_BUILD)/5_route.odb $(REVC_COMMON) $(REVC_FLOW)/eco.tcl)
$(call revc_stamp,eco_capture,$(REVC_BUILD)/6_1_eco_repair.odb $(REVC_COMMON) $(REVC_FLOW)/eco.tcl)
$(call revc_stamp,eco_shift,$(REVC_BUILD)/6_2_eco_capture.odb $(REVC_COMMON) $(REVC_FLOW)/eco.tcl)
$(call revc_stamp,names,$(REVC_BUILD)/6_eco.odb $(REVC_COMMON) $(FLOW)/names.tcl)
$(call revc_stamp,eco_final,$(REVC_BUILD)/6_4_names.odb $(REVC_COMMON) $(REVC_FLOW)/eco.tcl)
$(call revc_stamp,slew,$(REVC_BUILD)/6_5_eco_final.odb $(REVC_COMMON) $(FLOW)/slew.tcl)
$(call revc_stamp,eco_last,$(REVC_BUILD)/6_6_slew.odb $(REVC_COMMON) $(REVC_FLOW)/eco.tcl)
$(call revc_stamp,sinks,$(REVC_BUILD)/6_7_eco_last.odb $(REVC_COMMON) $(FLOW)/sinks.tcl)
$(call revc_stamp,loads,$(REVC_BUILD)/6_8_sinks.odb $(REVC_COMMON) $(REVC_FLOW)/loads.tcl)
$(call revc_stamp,finish,$(REVC_BUILD)/6_9_loads.odb $(REVC_COMMON) $(FLOW)/finish.tcl scripts/stream_gds.py)

.PHONY: revc revc-source revc-synth revc-place revc-cts revc-route check-floorplan-revc check-clock-stage-revc \
        check-build-revc ci-flow-revc signoff-revc check-ir-rails-revc check-clock-tree-revc check-scan-shift-revc \
        check-bist-revc check-four-state-revc check-latency-revc report-paths-revc compare-release-1.2 picture-revc \
        power-breakdown-revc clock-gating ir-maps-revc spare-table-revc

revc-source: $(REVC_SOURCE)/design.json
revc-synth:  $(REVC_BUILD)/synth.v
revc-place:  $(REVC_BUILD)/3_place.odb
revc-cts:    $(REVC_BUILD)/4_6_decap.odb
revc-route:  $(REVC_BUILD)/5_route.odb
revc:        $(REVC_BUILD)/final.gds

$(REVC_SOURCE)/design.json: $(REVC_STAMP)/source
	scripts/revision_copy.sh $(REVC_SOURCE) $(REVC_PATCHES)

$(REVC_BUILD)/synth.v: $(REVC_STAMP)/synth
	@mkdir -p $(REVC_LOG)
	@echo "[synth] revision C"
	@DESIGN_JSON=$(REVC_SOURCE)/design.json SYNTH_DIR=$(REVC_BUILD) /usr/bin/time -f "%e s, %M kB" -o $(REVC_LOG)/1_synth.time \
	  $(YOSYS) -c $(REVC_FLOW)/synth.tcl -l $(REVC_LOG)/1_synth.log > /dev/null \
	  || { tail -n 25 $(REVC_LOG)/1_synth.log; exit 1; }
	@echo "[synth] done in $$(cat $(REVC_LOG)/1_synth.time)"

# Revision A's floorplan: outline, macros, pins and scan swap are the same
$(REVC_BUILD)/2_1_floorplan.odb: $(REVC_STAMP)/floorplan
	$(call revc_session,2_1_floorplan,$(FLOW)/floorplan.tcl)

$(REVC_BUILD)/2_floorplan.odb: $(REVC_STAMP)/pdn
	$(call revc_session,2_2_pdn,$(REVC_FLOW)/pdn.tcl)

$(REVC_BUILD)/3_place.odb: $(REVC_STAMP)/place
	$(call revc_session,3_place,$(REVC_FLOW)/place.tcl)

$(REVC_BUILD)/4_1_tree.odb: $(REVC_STAMP)/tree
	$(call revc_session,4_1_tree,$(REVC_FLOW)/clock.tcl)

$(REVC_BUILD)/4_2_balance.odb: $(REVC_STAMP)/balance
	$(call revc_session,4_2_balance,$(REVC_FLOW)/balance.tcl,FLOW_SDC=constraints/scan_shift.sdc)

$(REVC_BUILD)/4_3_repair.odb: $(REVC_STAMP)/clock_repair
	$(call revc_session,4_3_repair,$(REVC_FLOW)/clock_repair.tcl)

$(REVC_BUILD)/4_4_hold_capture.odb: $(REVC_STAMP)/hold_capture
	$(call revc_session,4_4_hold_capture,$(REVC_FLOW)/hold.tcl,FLOW_SDC=constraints/scan_capture.sdc HOLD_IN=4_3_repair HOLD_OUT=4_4_hold_capture)

$(REVC_BUILD)/4_cts.odb: $(REVC_STAMP)/hold_shift
	$(call revc_session,4_5_hold_shift,$(REVC_FLOW)/hold.tcl,FLOW_SDC=constraints/scan_shift.sdc HOLD_IN=4_4_hold_capture HOLD_OUT=4_cts)

$(REVC_BUILD)/4_6_decap.odb: $(REVC_STAMP)/decap
	$(call revc_session,4_6_decap,$(REVC_FLOW)/decap.tcl)

$(REVC_BUILD)/5_route.odb: $(REVC_STAMP)/route
	$(call revc_session,5_route,$(REVC_FLOW)/route.tcl)

$(REVC_BUILD)/6_1_eco_repair.odb: $(REVC_STAMP)/eco_repair
	$(call revc_session,6_1_eco_repair,$(REVC_FLOW)/eco.tcl,ECO_MODE=repair ECO_IN=5_route ECO_OUT=6_1_eco_repair)

$(REVC_BUILD)/6_2_eco_capture.odb: $(REVC_STAMP)/eco_capture
	$(call revc_session,6_2_eco_capture,$(REVC_FLOW)/eco.tcl,FLOW_SDC=constraints/scan_capture.sdc ECO_MODE=hold ECO_IN=6_1_eco_repair ECO_OUT=6_2_eco_capture)

$(REVC_BUILD)/6_eco.odb: $(REVC_STAMP)/eco_shift
	$(call revc_session,6_3_eco_shift,$(REVC_FLOW)/eco.tcl,FLOW_SDC=constraints/scan_shift.sdc ECO_MODE=hold ECO_IN=6_2_eco_capture ECO_OUT=6_eco)

$(REVC_BUILD)/6_4_names.odb: $(REVC_STAMP)/names
	$(call revc_session,6_4_names,$(FLOW)/names.tcl,NAMES_IN=6_eco NAMES_OUT=6_4_names)

$(REVC_BUILD)/6_5_eco_final.odb: $(REVC_STAMP)/eco_final
	$(call revc_session,6_5_eco_final,$(REVC_FLOW)/eco.tcl,ECO_MODE=repair ECO_IN=6_4_names ECO_OUT=6_5_eco_final)

$(REVC_BUILD)/6_6_slew.odb: $(REVC_STAMP)/slew
	$(call revc_session,6_6_slew,$(FLOW)/slew.tcl,SLEW_IN=6_5_eco_final SLEW_OUT=6_6_slew)

$(REVC_BUILD)/6_7_eco_last.odb: $(REVC_STAMP)/eco_last
	$(call revc_session,6_7_eco_last,$(REVC_FLOW)/eco.tcl,ECO_MODE=repair ECO_IN=6_6_slew ECO_OUT=6_7_eco_last)

$(REVC_BUILD)/6_8_sinks.odb: $(REVC_STAMP)/sinks
	$(call revc_session,6_8_sinks,$(FLOW)/sinks.tcl,SINKS_IN=6_7_eco_last SINKS_OUT=6_8_sinks)

# A driver that the routed database leaves over its Liberty slew or load
# limit gets a buffer at its pin, since repair on the routed database only
# reports such nets
$(REVC_BUILD)/6_9_loads.odb: $(REVC_STAMP)/loads
	$(call revc_session,6_9_loads,$(REVC_FLOW)/loads.tcl,LOADS_IN=6_8_sinks LOADS_OUT=6_9_loads)

$(REVC_BUILD)/final.gds: $(REVC_STAMP)/finish
	$(call revc_session,7_finish,$(FLOW)/finish.tcl,FINISH_IN=6_9_loads)
	$(call stream_gds,$(REVC_BUILD)/final.def,$@,7_gds,$(REVC_LOG))

$(REVC_BUILD)/final.odb $(REVC_BUILD)/final.def $(REVC_BUILD)/final.v: $(REVC_BUILD)/final.gds

# Revision C's placement with its spares, as CI checks it
check-floorplan-revc: $(REVC_BUILD)/3_place.odb
	$(call revc_session,check_floorplan,scripts/check_floorplan.tcl)
	@tail -n 3 $(REVC_LOG)/check_floorplan.log

ci-flow-revc: $(REVC_BUILD)/3_place.odb check-floorplan-revc

# The clk tree on a global route, balanced and repaired, before routing
REVC_TREE_STAGE ?= 4_6_decap

check-clock-stage-revc: $(REVC_BUILD)/$(REVC_TREE_STAGE).odb
	$(call revc_session,check_clock_$(REVC_TREE_STAGE),scripts/check_clock_tree.tcl,DATABASE=$<)
	@tail -n 4 $(REVC_LOG)/check_clock_$(REVC_TREE_STAGE).log

check-build-revc:
	scripts/check_build.sh $(REVC_LOG)

# The spare stage's group report, which the views check reads
REVC_SPARE_GROUPS := $(REVC_BUILD)/reports/3_place_spares_groups.txt

# Revision C's own checks: each rail's drop against its goal, the clk tree
# at both corners, the scan shift through every chain, BIST with revision
# C's identification read through the TAP and the ring, four-state and
# latency on its RTL, its placement, and the path excerpts
REVC_IR_MV  ?= 8.37
REVC_CHECKS := check-ir-rails-revc check-clock-tree-revc check-clock-stage-revc check-scan-shift-revc \
               check-bist-revc check-four-state-revc check-latency-revc check-floorplan-revc report-paths-revc

check-ir-rails-revc:
	scripts/ir_rails.py build/signoff_revc/ir --max-mv VDD=$(REVC_IR_MV) --max-mv VSS=$(REVC_IR_MV)

check-clock-tree-revc: $(REVC_BUILD)/final.gds
	$(call revc_session,check_clock_tree,scripts/check_clock_tree.tcl,DATABASE=$(REVC_BUILD)/final.odb)
	@tail -n 4 $(REVC_LOG)/check_clock_tree.log

check-scan-shift-revc: $(REVC_BUILD)/final.gds
	SCAN_SHIFT_DIR=$(REVC_BUILD)/scan_shift SCAN_CHAINS=$(REVC_BUILD)/scan_chains.txt scripts/check_scan_shift.sh $(REVC_BUILD)/final.v

check-bist-revc: $(REVC_BUILD)/final.gds $(REVC_SOURCE)/design.json
	BIST_DIR=$(REVC_BUILD)/bist BENCH_DIR=$(REVC_SOURCE)/tb scripts/check_bist.sh $(REVC_BUILD)/final.v

check-four-state-revc: $(REVC_SOURCE)/design.json
	FOUR_STATE_DIR=$(REVC_BUILD)/four_state scripts/check_four_state.sh $(REVC_SOURCE)/rtl

check-latency-revc: $(REVC_SOURCE)/design.json
	LATENCY_DIR=$(REVC_BUILD)/latency scripts/check_latency.sh $(REVC_SOURCE)/rtl

report-paths-revc: $(REVC_BUILD)/final.gds
	$(call revc_session,report_paths,scripts/report_paths.tcl,DATABASE=$(REVC_BUILD)/final.odb SIGNOFF_DIR=build/signoff_revc OUT=$(REVC_BUILD)/paths)
	@sed -n '/^Worst slacks against/,/^$$$$/p' $(REVC_BUILD)/paths/summary.rpt
	@tail -n 1 $(REVC_LOG)/report_paths.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views are those of revision C's final database, the one handed on,
# whose spare cells are all free
VIEW_BUILD   ?= $(REVC_BUILD)
VIEWS        := $(VIEW_BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func scan_shift scan_capture
VIEW_RUN      = BUILD=$(VIEW_BUILD) NETLIST=$(VIEW_BUILD)/synth.v SPARE_GROUPS=$(REVC_SPARE_GROUPS) SPARES_USED=

$(eval $(call stamp,views,$(VIEW_BUILD)/final.odb $(COMMON) $(FLOW)/views.tcl constraints/views.sdc))

views: $(VIEWS)/$(DESIGN).lef \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef $(VIEWS)/$(DESIGN)_$(corner).lib) \
       $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
       $(VIEW_BUILD)/final.gds

# One session writes the netlist, each corner's parasitics and the abstract
$(VIEWS)/$(DESIGN)_slow.spef: $(STAMP)/views
	$(call run_openroad,8_1_abstract,$(FLOW)/views.tcl,$(VIEW_RUN) VIEW=abstract)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_typ.spef $(VIEWS)/$(DESIGN)_fast.spef: $(VIEWS)/$(DESIGN)_slow.spef

# Each corner's timing model, on that corner's parasitics alone, and each
# mode's SDC come from a session of their own
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef
	$(call run_openroad,8_2_model_$*,$(FLOW)/views.tcl,$(VIEW_RUN) VIEW=model VIEW_CORNER=$*)

$(VIEWS)/$(DESIGN)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
	$(call run_openroad,8_3_sdc_$*,$(FLOW)/views.tcl,$(VIEW_RUN) VIEW=sdc VIEW_MODE=$*)

# Every view read back once: the abstract, the netlist and the func SDC, then
# each scan mode's SDC, then each corner's SPEF and model, which must carry
# sign-off's capacitance scale of that corner
views-check: views
	$(call run_openroad,9_views_check_func,scripts/check_views.tcl,$(VIEW_RUN) VIEW_MODE=func)
	$(call run_openroad,9_views_check_scan_shift,scripts/check_views.tcl,$(VIEW_RUN) VIEW_MODE=scan_shift)
	$(call run_openroad,9_views_check_scan_capture,scripts/check_views.tcl,$(VIEW_RUN) VIEW_MODE=scan_capture)
	$(call run_openroad,9_views_check_slow,scripts/check_views.tcl,$(VIEW_RUN) VIEW_CORNER=slow)
	$(call run_openroad,9_views_check_typ,scripts/check_views.tcl,$(VIEW_RUN) VIEW_CORNER=typ)
	$(call run_openroad,9_views_check_fast,scripts/check_views.tcl,$(VIEW_RUN) VIEW_CORNER=fast)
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
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(BUILD)/3_place.odb -j $(THREADS) --out build/signoff_early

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

# Every configuration: the frozen database, the grid ECO's, the spare
# stage's, revision B's and revision C's, each judged by the command and by
# its own checks, then the views of revision C's database read back. Every part runs
# even after one fails, so the run lists all misses. Each run records its
# figures in runs/signoff.csv, which is committed.
SIGNOFF_FLAGS  ?= --record
SIGNOFF_INPUTS := design.json $(RTL) $(sort $(wildcard tb/*.sv)) model/rect_model.py $(SDC) $(sort $(wildcard signoff/*.toml))

# signoff_run NAME CONFIG DEFINES FLAGS INPUTS [THREADS] [SETTINGS]: one run
# of the command into build/NAME on THREADS cores. Its marker is written
# only on SIGNOFF PASS, so that a later make on the same inputs does not run
# it again.
define signoff_run
$(eval $(call stamp,$(1),$(SIGNOFF_INPUTS) $(5),,$(7)))
$(STAMP)/$(1).passed: $(STAMP)/$(1)
	@rm -f $$@
	$(SIGNOFF) run signoff/$(2).toml $(3) $(4) -j $(or $(6),$(THREADS)) --out build/$(1) 2>&1 | tee build/$(1).log
	@grep -q '^SIGNOFF PASS' build/$(1).log
	@touch $$@
endef

FROZEN_FILES := $(BUILD)/final.gds $(BUILD)/final.odb $(BUILD)/synth.v
GRID_FILES   := $(FROZEN_FILES) $(GRID_BUILD)/final.gds $(GRID_BUILD)/final.odb
SPARE_FILES  := $(GRID_FILES) $(SPARE_BUILD)/final.gds $(SPARE_BUILD)/final.odb
REVB_FILES   := $(SPARE_FILES) $(REVB_BUILD)/final.gds $(REVB_BUILD)/final.odb $(REVB_BUILD)/synth.v $(REVB_SOURCE)/design.json $(REVB_PATCHES)
GRID_DEFINES  = -D build=$(GRID_BUILD) -D frozen=$(BUILD)
SPARE_DEFINES = -D build=$(SPARE_BUILD) -D grid=$(GRID_BUILD) -D frozen=$(BUILD)
REVB_DEFINES  = -D build=$(REVB_BUILD) -D source=$(REVB_SOURCE) -D spare=$(SPARE_BUILD) -D frozen=$(BUILD)
REVC_FILES   := $(REVC_BUILD)/final.gds $(REVC_BUILD)/final.odb $(REVC_BUILD)/synth.v $(REVC_SOURCE)/design.json \
                $(REVC_PATCHES) $(REVB_BUILD)/final.odb
REVC_DEFINES  = -D build=$(REVC_BUILD) -D source=$(REVC_SOURCE) -D revb=$(REVB_BUILD)

$(eval $(call signoff_run,signoff_full,$(DESIGN),-D build=$(BUILD),$(SIGNOFF_FLAGS),$(FROZEN_FILES)))
$(eval $(call signoff_run,signoff_grid,$(DESIGN)_grid,$(GRID_DEFINES),$(SIGNOFF_FLAGS),$(GRID_FILES)))
$(eval $(call signoff_run,signoff_spare,$(DESIGN)_spare,$(SPARE_DEFINES),$(SIGNOFF_FLAGS),$(SPARE_FILES)))
$(eval $(call signoff_run,signoff_revb,$(DESIGN)_revb,$(REVB_DEFINES),$(SIGNOFF_FLAGS),$(REVB_FILES)))
$(eval $(call signoff_run,signoff_revc,$(DESIGN)_revc,$(REVC_DEFINES),$(SIGNOFF_FLAGS),$(REVC_FILES),$(REVC_THREADS),$(REVC_SETTINGS)))

signoff-frozen: $(BUILD)/final.gds
	status=0; \
	$(MAKE) $(STAMP)/signoff_full.passed || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

signoff-revb: $(REVB_BUILD)/final.gds $(REVB_BUILD)/synth.v
	status=0; \
	$(MAKE) $(STAMP)/signoff_revb.passed || status=1; \
	$(MAKE) -k $(REVB_CHECKS) || status=1; \
	exit $$status

# Revision C's [frozen] table starts from revision B's final database, so its
# run waits for revision B's chain
signoff-revc: $(REVC_BUILD)/final.gds $(REVB_BUILD)/final.gds
	status=0; \
	$(MAKE) $(STAMP)/signoff_revc.passed || status=1; \
	$(MAKE) -k $(REVC_CHECKS) || status=1; \
	exit $$status

signoff: $(REVB_BUILD)/final.gds $(REVC_BUILD)/final.gds
	status=0; \
	$(MAKE) -k signoff-frozen signoff-grid signoff-spare signoff-revb signoff-revc views-check || status=1; \
	$(MAKE) check-worktree || status=1; \
	exit $$status

# No file that the runs wrote may stand untracked in the working tree
check-worktree:
	@untracked=$$(git status --porcelain --untracked-files=all | grep '^??' || true); \
	if [ -n "$$untracked" ]; then echo "check-worktree: untracked files:"; echo "$$untracked" | head -20; exit 1; fi; \
	echo "check-worktree: no untracked file"

# A step that a stop cut short: its output is removed, so that make runs it
# again, and every finished step is listed
check-build:
	scripts/check_build.sh $(LOG)

# The release bars, in runs of their own after make signoff has recorded
# every configuration: nothing may be open, and the command compares each
# figure with the record (it refuses --release and --record in one run).
# The kit's extra DRC rules run in the sign-off runs themselves.
$(eval $(call signoff_run,release_full,$(DESIGN),-D build=$(BUILD),--release,$(FROZEN_FILES) runs/signoff.csv))
$(eval $(call signoff_run,release_grid,$(DESIGN)_grid,$(GRID_DEFINES),--release,$(GRID_FILES) runs/signoff.csv))
$(eval $(call signoff_run,release_spare,$(DESIGN)_spare,$(SPARE_DEFINES),--release,$(SPARE_FILES) runs/signoff.csv))
$(eval $(call signoff_run,release_revb,$(DESIGN)_revb,$(REVB_DEFINES),--release,$(REVB_FILES) runs/signoff.csv))
$(eval $(call signoff_run,release_revc,$(DESIGN)_revc,$(REVC_DEFINES),--release,$(REVC_FILES) runs/signoff.csv,$(REVC_THREADS),$(REVC_SETTINGS)))

RELEASES := $(foreach name,full grid spare revb revc,$(STAMP)/release_$(name).passed)

release: $(REVB_BUILD)/final.gds $(REVC_BUILD)/final.gds
	status=0; \
	$(MAKE) -k $(RELEASES) || status=1; \
	$(MAKE) manifest || status=1; \
	exit $$status

# SHA-256 of each configuration's synthesized netlist, final DEF, final
# netlist and GDS (with its time stamps cleared), for a byte-level compare
# of a later rebuild
MANIFEST_CONFIGS = frozen=$(BUILD) grid=$(GRID_BUILD) spare=$(SPARE_BUILD) revb=$(REVB_BUILD)
MANIFEST_SYNTH   = --synth grid=$(BUILD)/synth.v --synth spare=$(BUILD)/synth.v --synth revb=$(REVB_BUILD)/synth.v

manifest: $(REVB_BUILD)/final.gds $(REVC_BUILD)/final.gds
	scripts/manifest.py $(MANIFEST_CONFIGS) revc=$(REVC_BUILD) $(MANIFEST_SYNTH) --synth revc=$(REVC_BUILD)/synth.v \
	  --root . --output build/manifest.txt

# Revisions A and B against release 1.2's manifest, all 16 files
compare-release-1.2: $(REVB_BUILD)/final.gds
	scripts/manifest.py $(MANIFEST_CONFIGS) $(MANIFEST_SYNTH) --root . --compare runs/r20_manifest.txt

# Revision A's files against release 1.1's manifest
compare-release-1.1: $(SPARE_BUILD)/final.gds
	scripts/manifest.py frozen=$(BUILD) grid=$(GRID_BUILD) spare=$(SPARE_BUILD) \
	  --synth grid=$(BUILD)/synth.v --synth spare=$(BUILD)/synth.v --root . --compare runs/r18_manifest.txt

# Power at the virus load by group, from revision B's sign-off
power-breakdown:
	scripts/power_breakdown.py build/signoff_revb/power $(REVB_BUILD)/final.v doc/power_breakdown.rst \
	  --def $(REVB_BUILD)/final.def --config signoff/$(DESIGN)_revb.toml

# Revisions B and C side by side, revision C's clock network without the
# register clock pins held to 11.0 mW, and both clock trees
power-breakdown-revc:
	scripts/power_breakdown.py build/signoff_revb/power $(REVB_BUILD)/final.v \
	  build/signoff_revc/power $(REVC_BUILD)/final.v doc/power_breakdown_revc.rst \
	  --def $(REVB_BUILD)/final.def --config signoff/$(DESIGN)_revb.toml --label "revision B" \
	  --def $(REVC_BUILD)/final.def --config signoff/$(DESIGN)_revc.toml --label "revision C" \
	  --max-clock-mw 11.0 --clock-tree doc/clock_tree.rst \
	  --clock-log $(LOG)/check_clock_tree_revb.log --clock-log $(REVC_LOG)/check_clock_tree.log

# Revision C's spare groups and decap, all spare cells free
spare-table-revc:
	@test -n "$(RUN)" || { echo "spare-table-revc: name the run, RUN=..."; exit 1; }
	scripts/spare_table.py $(REVC_SPARE_GROUPS) $(REVC_BUILD)/reports/4_6_decap.txt - $(RUN) doc/spare_groups_revc.rst

# Register clock power that RTL clock gating of the load enables could save,
# from revision B's sign-off at the virus load
clock-gating:
	scripts/power_breakdown.py build/signoff_revb/power $(REVB_BUILD)/final.v $(REVB_BUILD)/power_breakdown.rst \
	  --def $(REVB_BUILD)/final.def --config signoff/$(DESIGN)_revb.toml --gating doc/clock_gating.rst

# Spare groups with their used and free cells, for the integration notes
spare-table:
	scripts/spare_table.py $(SPARE_BUILD)/reports/10_1_spares_groups.txt $(SPARE_BUILD)/reports/10_1_spares_decap.txt \
	  $(SPARE_BUILD)/reports/10_1_spares_decap_skipped.txt $(RUN) doc/spare_groups.rst $(REVB_BUILD)/12_spares_used.txt

# ----------------------------------------------------------------------------
# Picture and cleaning
# ----------------------------------------------------------------------------

PICTURE_STAGE ?= 3_place

picture: $(BUILD)/$(PICTURE_STAGE).odb
	@mkdir -p $(LOG)
	DATABASE=$< PICTURE=$(BUILD)/$(PICTURE_STAGE).png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(LOG)/picture.log 2>&1

# Revision B's database with the spare groups ringed and the used cells
# marked, the picture that opens the README
picture-revb: $(REVB_BUILD)/final.gds
	@mkdir -p $(LOG)
	DATABASE=$(REVB_BUILD)/final.odb PICTURE=$(REVB_BUILD)/layout.png SPARE_MARKS=1 \
	  SPARE_USED=$(REVB_BUILD)/12_spares_used.txt QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(LOG)/picture_revb.log 2>&1 \
	  || { tail -n 5 $(LOG)/picture_revb.log; exit 1; }
	@tail -n 3 $(LOG)/picture_revb.log

# Revision C's static drop at the virus load on revision B's colour scale
# (red at the frozen database's worst drop), from its sign-off run
ir-maps-revc:
	scripts/ir_map.py build/signoff_revc/ir/VSS.voltage.csv $(REVC_BUILD)/ir_vss.png --ground --red-mv 11.59
	scripts/ir_map.py build/signoff_revc/ir/VDD.voltage.csv $(REVC_BUILD)/ir_vdd.png --red-mv 11.59

# Revision C's database with the spare groups ringed, the picture that
# opens the README
picture-revc: $(REVC_BUILD)/final.gds
	@mkdir -p $(REVC_LOG)
	DATABASE=$(REVC_BUILD)/final.odb PICTURE=$(REVC_BUILD)/layout.png SPARE_MARKS=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(REVC_LOG)/picture.log 2>&1 \
	  || { tail -n 5 $(REVC_LOG)/picture.log; exit 1; }
	@tail -n 3 $(REVC_LOG)/picture.log

clean-layout:
	rm -rf $(BUILD)/stamp $(BUILD)/*.odb $(BUILD)/final.* $(BUILD)/views $(LOG) $(BUILD)/reports

FORCE:
