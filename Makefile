# ============================================================================
# Makefile    Synthesis, layout, views and sign-off of maltase_rect
# ============================================================================

DESIGN       := maltase_rect
BUILD        ?= build/$(DESIGN)_revd
SOURCE       := $(BUILD)/source
NETLIST      := $(BUILD)/synth.v
THREADS      ?= 8
FLOW_THREADS ?= 7
FLOW_SDC     ?= constraints/func.sdc
SCAN         ?= 1

OPENROAD ?= openroad
YOSYS    ?= yosys
KLAYOUT  ?= klayout
SIGNOFF  ?= signoff

export BUILD NETLIST FLOW_SDC SCAN

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Revision D is laid out by the stage scripts in flow/maltase_rect_revd/,
# with revision A's floorplan, scan, naming, slew, sink and finish scripts
# and settings from flow/maltase_rect/. Its sources are rtl/, tb/ and model/
# with the identification patches in eco/ applied, in a copy.
FLOW      := flow/$(DESIGN)_revd
BASE_FLOW := flow/$(DESIGN)
PATCHES   := eco/revision_d_rtl.patch eco/revision_d_bench.patch
STAMP     := $(BUILD)/stamp
LOG       := $(BUILD)/logs
SDC       := $(sort $(filter-out constraints/views.sdc,$(wildcard constraints/*.sdc)))
COMMON    := $(FLOW)/setup.tcl $(FLOW)/repair_limits.sdc $(sort $(wildcard $(FLOW)/lib/*.tcl)) \
             $(BASE_FLOW)/setup.tcl $(sort $(wildcard flow/lib/*.tcl)) $(sort $(SDC) $(FLOW_SDC))
RTL       := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SETTINGS  := FLOW_THREADS=$(FLOW_THREADS) SCAN=$(SCAN) FLOW_SDC=$(FLOW_SDC)
STAGE_RUN  = BUILD=$(BUILD) NETLIST=$(NETLIST) THREADS=$(FLOW_THREADS)

.PHONY: all ci ci-flow early source synth place cts route finish views views-check signoff release manifest \
        check-build check-worktree check-floorplan check-clock-stage check-clock-tree check-ir-rails \
        check-scan-shift check-bist check-four-state check-latency check-four-state-rtl check-latency-rtl \
        report-paths picture ir-maps power-breakdown spare-table clock-gating reference clean-layout FORCE

all: finish

# ----------------------------------------------------------------------------
# Stage stamps and sessions
# ----------------------------------------------------------------------------

# A stamp holds the hash of its stage's input files and settings, and is
# rewritten only when that hash changes, so a stage reruns on new content and
# never on a new date alone.
define stamp
$(STAMP)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(or $(3),$(SETTINGS))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# run_openroad STAGE SCRIPT [ENVIRONMENT] [THREADS]: the start marker names
# the target, and the done marker is written only when the session has ended
# well, so that make check-build finds a step that a stop cut short
define run_openroad
	@mkdir -p $(LOG)
	@echo "[$(1)] $(2)"
	@rm -f $(LOG)/$(1).done
	@echo "$@" > $(LOG)/$(1).start
	@$(STAGE_RUN) $(3) /usr/bin/time -f "%e s, %M kB" -o $(LOG)/$(1).time \
	  $(OPENROAD) -no_init -exit -threads $(or $(4),$(FLOW_THREADS)) $(2) > $(LOG)/$(1).log 2>&1 \
	  || { tail -n 25 $(LOG)/$(1).log; echo "[$(1)] failed, see $(LOG)/$(1).log"; exit 1; }
	@scripts/move_strays.sh $(LOG)/$(1).start $(LOG)/$(1).stray
	@touch $(LOG)/$(1).done
	@echo "[$(1)] done in $$(cat $(LOG)/$(1).time)"
endef

# stream_gds DEF GDS LOG: KLayout streams the layout, under a temporary name
# until it is whole
define stream_gds
	@echo "[gds] $(2)"
	@$(KLAYOUT) -zz -rd def_file=$(1) -rd gds_file=$(2).tmp.gds \
	  -r scripts/stream_gds.py > $(LOG)/$(3).log 2>&1 \
	  || { tail -n 25 $(LOG)/$(3).log; exit 1; }
	@mv $(2).tmp.gds $(2)
endef

$(eval $(call stamp,source,design.json $(RTL) $(sort $(wildcard tb/*.sv)) model/rect_model.py $(PATCHES) scripts/revision_copy.sh))
$(eval $(call stamp,synth,$(SOURCE)/design.json $(RTL) $(PATCHES) $(FLOW)/synth.tcl))
$(eval $(call stamp,floorplan,$(NETLIST) $(COMMON) $(BASE_FLOW)/floorplan.tcl $(BASE_FLOW)/scan.tcl))
$(eval $(call stamp,pdn,$(BUILD)/2_1_floorplan.odb $(COMMON) $(FLOW)/pdn.tcl))
$(eval $(call stamp,place,$(BUILD)/2_floorplan.odb $(COMMON) $(FLOW)/place.tcl $(FLOW)/spares_settings.tcl $(BASE_FLOW)/scan.tcl))
$(eval $(call stamp,tree,$(BUILD)/3_place.odb $(COMMON) $(FLOW)/clock.tcl))
$(eval $(call stamp,balance,$(BUILD)/4_1_tree.odb $(COMMON) $(FLOW)/balance.tcl))
$(eval $(call stamp,clock_repair,$(BUILD)/4_2_balance.odb $(COMMON) $(FLOW)/clock_repair.tcl $(FLOW)/checks.tcl))
$(eval $(call stamp,hold_capture,$(BUILD)/4_3_repair.odb $(COMMON) $(FLOW)/hold.tcl))
$(eval $(call stamp,hold_shift,$(BUILD)/4_4_hold_capture.odb $(COMMON) $(FLOW)/hold.tcl))
$(eval $(call stamp,decap,$(BUILD)/4_cts.odb $(COMMON) $(FLOW)/decap.tcl $(FLOW)/spares_settings.tcl scripts/decap_cap.sh))
$(eval $(call stamp,route,$(BUILD)/4_6_decap.odb $(COMMON) $(FLOW)/route.tcl))
$(eval $(call stamp,eco_repair,$(BUILD)/5_route.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,eco_capture,$(BUILD)/6_1_eco_repair.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,eco_shift,$(BUILD)/6_2_eco_capture.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,names,$(BUILD)/6_eco.odb $(COMMON) $(BASE_FLOW)/names.tcl))
$(eval $(call stamp,eco_final,$(BUILD)/6_4_names.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,slew,$(BUILD)/6_5_eco_final.odb $(COMMON) $(BASE_FLOW)/slew.tcl))
$(eval $(call stamp,eco_last,$(BUILD)/6_6_slew.odb $(COMMON) $(FLOW)/eco.tcl))
$(eval $(call stamp,sinks,$(BUILD)/6_7_eco_last.odb $(COMMON) $(BASE_FLOW)/sinks.tcl))
$(eval $(call stamp,loads,$(BUILD)/6_8_sinks.odb $(COMMON) $(FLOW)/loads.tcl))
$(eval $(call stamp,fanout,$(BUILD)/6_9_loads.odb $(COMMON) $(FLOW)/fanout.tcl))
$(eval $(call stamp,finish,$(BUILD)/6_10_fanout.odb $(COMMON) $(BASE_FLOW)/finish.tcl scripts/stream_gds.py))

# ----------------------------------------------------------------------------
# Sources and synthesis
# ----------------------------------------------------------------------------

source: $(SOURCE)/design.json
synth:  $(NETLIST)

$(SOURCE)/design.json: $(STAMP)/source
	scripts/revision_copy.sh $(SOURCE) $(PATCHES)

$(NETLIST): $(STAMP)/synth
	@mkdir -p $(LOG)
	@echo "[synth] $(FLOW)/synth.tcl"
	@DESIGN_JSON=$(SOURCE)/design.json SYNTH_DIR=$(BUILD) /usr/bin/time -f "%e s, %M kB" -o $(LOG)/1_synth.time \
	  $(YOSYS) -c $(FLOW)/synth.tcl -l $(LOG)/1_synth.log > /dev/null \
	  || { tail -n 25 $(LOG)/1_synth.log; exit 1; }
	@echo "[synth] done in $$(cat $(LOG)/1_synth.time)"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

place:  $(BUILD)/3_place.odb
cts:    $(BUILD)/4_6_decap.odb
route:  $(BUILD)/5_route.odb
finish: $(BUILD)/final.gds

# Outline, macros, pins and scan swap as revision A's floorplan
$(BUILD)/2_1_floorplan.odb: $(STAMP)/floorplan
	$(call run_openroad,2_1_floorplan,$(BASE_FLOW)/floorplan.tcl)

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

$(BUILD)/4_6_decap.odb: $(STAMP)/decap
	$(call run_openroad,4_6_decap,$(FLOW)/decap.tcl)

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
	$(call run_openroad,6_4_names,$(BASE_FLOW)/names.tcl,NAMES_IN=6_eco NAMES_OUT=6_4_names)

$(BUILD)/6_5_eco_final.odb: $(STAMP)/eco_final
	$(call run_openroad,6_5_eco_final,$(FLOW)/eco.tcl,ECO_MODE=repair ECO_IN=6_4_names ECO_OUT=6_5_eco_final)

$(BUILD)/6_6_slew.odb: $(STAMP)/slew
	$(call run_openroad,6_6_slew,$(BASE_FLOW)/slew.tcl,SLEW_IN=6_5_eco_final SLEW_OUT=6_6_slew)

$(BUILD)/6_7_eco_last.odb: $(STAMP)/eco_last
	$(call run_openroad,6_7_eco_last,$(FLOW)/eco.tcl,ECO_MODE=repair ECO_IN=6_6_slew ECO_OUT=6_7_eco_last)

# A register clock pin that the last routing left over the antenna ratio
# moves to the nearest leaf of the same clock with room
$(BUILD)/6_8_sinks.odb: $(STAMP)/sinks
	$(call run_openroad,6_8_sinks,$(BASE_FLOW)/sinks.tcl,SINKS_IN=6_7_eco_last SINKS_OUT=6_8_sinks)

# A driver that the routed database leaves over its Liberty slew or load
# limit gets a buffer at its pin, since repair on the routed database only
# reports such nets
$(BUILD)/6_9_loads.odb: $(STAMP)/loads
	$(call run_openroad,6_9_loads,$(FLOW)/loads.tcl,LOADS_IN=6_8_sinks LOADS_OUT=6_9_loads)

# Clock nets over the fanout limit, split behind buffers of equal depth
$(BUILD)/6_10_fanout.odb: $(STAMP)/fanout
	$(call run_openroad,6_10_fanout,$(FLOW)/fanout.tcl,FANOUT_IN=6_9_loads FANOUT_OUT=6_10_fanout)

# finish.tcl writes final.odb, final.def, final.v and final.sdc, and KLayout
# streams the GDS from the DEF
$(BUILD)/final.gds: $(STAMP)/finish
	$(call run_openroad,7_finish,$(BASE_FLOW)/finish.tcl,FINISH_IN=6_10_fanout)
	$(call stream_gds,$(BUILD)/final.def,$@,7_gds)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.gds

# ----------------------------------------------------------------------------
# Footprint reference
# ----------------------------------------------------------------------------

# Revision D takes revision C's place on the chip. Sign-off compares its
# die, ports, pin shapes and pin order with revision C's floorplan database,
# built from release 1.3's commit in a clone of its own.
REFERENCE_COMMIT := c9eb5f199bdd6ddd530776410601e7bddddbda7b
REFERENCE        := build/revc_reference
REFERENCE_ODB    := $(REFERENCE)/build/maltase_rect_revc/2_1_floorplan.odb

reference: $(REFERENCE_ODB)

$(REFERENCE_ODB):
	rm -rf $(REFERENCE)
	git clone -q --no-checkout . $(REFERENCE)
	git -C $(REFERENCE) checkout -q --detach $(REFERENCE_COMMIT)
	$(MAKE) -C $(REFERENCE) build/maltase_rect_revc/2_1_floorplan.odb \
	  BUILD=build/maltase_rect NETLIST=build/maltase_rect/synth.v REVC_THREADS=7

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views are those of the final database, whose spare cells are all free
VIEW_BUILD   ?= $(BUILD)
VIEWS        := $(VIEW_BUILD)/views
VIEW_CORNERS := slow typ fast
VIEW_MODES   := func scan_shift scan_capture
SPARE_GROUPS := $(BUILD)/reports/3_place_spares_groups.txt
VIEW_RUN      = BUILD=$(VIEW_BUILD) NETLIST=$(VIEW_BUILD)/synth.v SPARE_GROUPS=$(SPARE_GROUPS) SPARES_USED=

$(eval $(call stamp,views,$(VIEW_BUILD)/final.odb $(COMMON) $(BASE_FLOW)/views.tcl constraints/views.sdc))

views: $(VIEWS)/$(DESIGN).lef \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef $(VIEWS)/$(DESIGN)_$(corner).lib) \
       $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN)_$(mode).sdc) \
       $(VIEW_BUILD)/final.gds

# One session writes the netlist, each corner's parasitics and the abstract
$(VIEWS)/$(DESIGN)_slow.spef: $(STAMP)/views
	$(call run_openroad,8_1_abstract,$(BASE_FLOW)/views.tcl,$(VIEW_RUN) VIEW=abstract,$(THREADS))

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_typ.spef $(VIEWS)/$(DESIGN)_fast.spef: $(VIEWS)/$(DESIGN)_slow.spef

# Each corner's timing model, on that corner's parasitics alone, and each
# mode's SDC come from a session of their own
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef
	$(call run_openroad,8_2_model_$*,$(BASE_FLOW)/views.tcl,$(VIEW_RUN) VIEW=model VIEW_CORNER=$*,$(THREADS))

$(VIEWS)/$(DESIGN)_%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef)
	$(call run_openroad,8_3_sdc_$*,$(BASE_FLOW)/views.tcl,$(VIEW_RUN) VIEW=sdc VIEW_MODE=$*,$(THREADS))

# Every view read back once: the abstract, the netlist and the func SDC, then
# each scan mode's SDC, then each corner's SPEF and model, which must carry
# the capacitance scale of that corner's SPEF in the sign-off run
views-check: views
	$(call run_openroad,9_views_check_func,scripts/check_views.tcl,$(VIEW_RUN) VIEW_MODE=func,$(THREADS))
	$(call run_openroad,9_views_check_scan_shift,scripts/check_views.tcl,$(VIEW_RUN) VIEW_MODE=scan_shift,$(THREADS))
	$(call run_openroad,9_views_check_scan_capture,scripts/check_views.tcl,$(VIEW_RUN) VIEW_MODE=scan_capture,$(THREADS))
	$(call run_openroad,9_views_check_slow,scripts/check_views.tcl,$(VIEW_RUN) VIEW_CORNER=slow,$(THREADS))
	$(call run_openroad,9_views_check_typ,scripts/check_views.tcl,$(VIEW_RUN) VIEW_CORNER=typ,$(THREADS))
	$(call run_openroad,9_views_check_fast,scripts/check_views.tcl,$(VIEW_RUN) VIEW_CORNER=fast,$(THREADS))
	@grep -h "VIEWS CHECK" $(LOG)/9_views_check_*.log

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Every check run on a landing: function, own simulations, flow through
# placement, floorplan check and early sign-off
ci:
	THREADS=$(THREADS) scripts/run_ci.sh

ci-flow: $(BUILD)/3_place.odb check-floorplan

check-floorplan: $(BUILD)/3_place.odb
	$(call run_openroad,check_floorplan,scripts/check_floorplan.tcl)
	@tail -n 3 $(LOG)/check_floorplan.log

early: $(BUILD)/3_place.odb $(SOURCE)/design.json
	$(SIGNOFF) run signoff/$(DESIGN)_revd.toml --early $(BUILD)/3_place.odb -D build=$(BUILD) -D source=$(SOURCE) \
	  -j $(THREADS) --out build/signoff_early

# The clk tree on a global route, balanced and repaired, before routing
TREE_STAGE ?= 4_6_decap

check-clock-stage: $(BUILD)/$(TREE_STAGE).odb
	$(call run_openroad,check_clock_$(TREE_STAGE),scripts/check_clock_tree.tcl,DATABASE=$<)
	@tail -n 4 $(LOG)/check_clock_$(TREE_STAGE).log

check-build:
	scripts/check_build.sh $(LOG)

# Each rail's drop against the goal, the clk tree at both corners, the scan
# shift through every chain, BIST with revision D's identification read
# through the TAP and the ring, four-state and latency on the RTL as built
# and on rtl/, the placement, and the path excerpts
IR_MV      ?= 8.37
OWN_CHECKS := check-ir-rails check-clock-tree check-clock-stage check-scan-shift check-bist check-four-state \
              check-latency check-four-state-rtl check-latency-rtl check-floorplan report-paths

check-ir-rails:
	scripts/ir_rails.py build/signoff_revd/ir --max-mv VDD=$(IR_MV) --max-mv VSS=$(IR_MV)

check-clock-tree: $(BUILD)/final.gds
	$(call run_openroad,check_clock_tree,scripts/check_clock_tree.tcl,DATABASE=$(BUILD)/final.odb)
	@tail -n 4 $(LOG)/check_clock_tree.log

check-scan-shift: $(BUILD)/final.gds
	SCAN_SHIFT_DIR=$(BUILD)/scan_shift SCAN_CHAINS=$(BUILD)/scan_chains.txt scripts/check_scan_shift.sh $(BUILD)/final.v

check-bist: $(BUILD)/final.gds $(SOURCE)/design.json
	BIST_DIR=$(BUILD)/bist BENCH_DIR=$(SOURCE)/tb scripts/check_bist.sh $(BUILD)/final.v

check-four-state: $(SOURCE)/design.json
	FOUR_STATE_DIR=$(BUILD)/four_state scripts/check_four_state.sh $(SOURCE)/rtl

check-latency: $(SOURCE)/design.json
	LATENCY_DIR=$(BUILD)/latency scripts/check_latency.sh $(SOURCE)/rtl

check-four-state-rtl:
	scripts/check_four_state.sh

check-latency-rtl:
	scripts/check_latency.sh

report-paths: $(BUILD)/final.gds
	$(call run_openroad,report_paths,scripts/report_paths.tcl,DATABASE=$(BUILD)/final.odb SIGNOFF_DIR=build/signoff_revd OUT=$(BUILD)/paths)
	@sed -n '/^Worst slacks against/,/^$$/p' $(BUILD)/paths/summary.rpt
	@tail -n 1 $(LOG)/report_paths.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The record run of the final database and its own checks, then the views
# read back. Every part runs even after one fails, so the run lists all
# misses. The record run adds its figures to runs/signoff.csv, which is
# committed.
SIGNOFF_INPUTS := design.json $(RTL) $(sort $(wildcard tb/*.sv)) model/rect_model.py $(SDC) \
                  $(sort $(wildcard signoff/*.toml))
SIGNOFF_FILES  := $(BUILD)/final.gds $(BUILD)/final.odb $(NETLIST) $(SOURCE)/design.json $(PATCHES) $(REFERENCE_ODB)
SIGNOFF_DEFINE  = -D build=$(BUILD) -D source=$(SOURCE) -D reference=$(REFERENCE)/build/maltase_rect_revc

# signoff_run NAME FLAGS INPUTS: one run of the command into build/NAME. Its
# marker is written only on SIGNOFF PASS, so that a later make on the same
# inputs does not run it again.
define signoff_run
$(eval $(call stamp,$(1),$(SIGNOFF_INPUTS) $(3),THREADS=$(THREADS)))
$(STAMP)/$(1).passed: $(STAMP)/$(1)
	@rm -f $$@
	$(SIGNOFF) run signoff/$(DESIGN)_revd.toml $(SIGNOFF_DEFINE) $(2) -j $(THREADS) --out build/$(1) 2>&1 | tee build/$(1).log
	@grep -q '^SIGNOFF PASS' build/$(1).log
	@touch $$@
endef

$(eval $(call signoff_run,signoff_revd,--record,$(SIGNOFF_FILES)))
$(eval $(call signoff_run,release_revd,--release,$(SIGNOFF_FILES) runs/signoff.csv))

signoff: $(BUILD)/final.gds $(REFERENCE_ODB)
	status=0; \
	$(MAKE) $(STAMP)/signoff_revd.passed || status=1; \
	$(MAKE) -k $(OWN_CHECKS) views-check || status=1; \
	$(MAKE) check-worktree || status=1; \
	exit $$status

# No file that the runs wrote may stand untracked in the working tree
check-worktree:
	@untracked=$$(git status --porcelain --untracked-files=all | grep '^??' || true); \
	if [ -n "$$untracked" ]; then echo "check-worktree: untracked files:"; echo "$$untracked" | head -20; exit 1; fi; \
	echo "check-worktree: no untracked file"

# The release bars, in a run of its own after make signoff has recorded the
# figures: nothing may be open, and the command compares each figure with
# the record (it refuses --release and --record in one run)
release: $(BUILD)/final.gds $(REFERENCE_ODB)
	status=0; \
	$(MAKE) $(STAMP)/release_revd.passed || status=1; \
	$(MAKE) manifest || status=1; \
	exit $$status

# SHA-256 of the synthesized netlist, final DEF, final netlist and GDS (with
# its time stamps cleared), for a byte-level compare of a later rebuild
manifest: $(BUILD)/final.gds
	scripts/manifest.py revd=$(BUILD) --synth revd=$(NETLIST) --root . --output build/manifest.txt

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# Power at the virus load by group, the clock network held to 11.0 mW, and
# the clock tree tables
power-breakdown:
	scripts/power_breakdown.py build/signoff_revd/power $(BUILD)/final.v doc/power_breakdown.rst \
	  --def $(BUILD)/final.def --config signoff/$(DESIGN)_revd.toml --label "revision D" \
	  --max-clock-mw 11.0 --clock-tree doc/clock_tree.rst --clock-log $(LOG)/check_clock_tree.log

# Spare groups and decap, all spare cells free
spare-table:
	@test -n "$(RUN)" || { echo "spare-table: name the run, RUN=..."; exit 1; }
	scripts/spare_table.py $(SPARE_GROUPS) $(BUILD)/reports/4_6_decap.txt - $(RUN) doc/spare_groups.rst

# Register clock power that RTL clock gating of the load enables could save
clock-gating:
	scripts/power_breakdown.py build/signoff_revd/power $(BUILD)/final.v $(BUILD)/power_breakdown.rst \
	  --def $(BUILD)/final.def --config signoff/$(DESIGN)_revd.toml --gating doc/clock_gating.rst

# Static drop at the virus load, red at 11.59 mV as in earlier releases' maps
ir-maps:
	scripts/ir_map.py build/signoff_revd/ir/VSS.voltage.csv $(BUILD)/ir_vss.png --ground --red-mv 11.59
	scripts/ir_map.py build/signoff_revd/ir/VDD.voltage.csv $(BUILD)/ir_vdd.png --red-mv 11.59

# The final database with the spare groups ringed, the picture that opens
# the README
picture: $(BUILD)/final.gds
	@mkdir -p $(LOG)
	DATABASE=$(BUILD)/final.odb PICTURE=$(BUILD)/layout.png SPARE_MARKS=1 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(LOG)/picture.log 2>&1 \
	  || { tail -n 5 $(LOG)/picture.log; exit 1; }
	@tail -n 3 $(LOG)/picture.log

clean-layout:
	rm -rf $(STAMP) $(BUILD)/*.odb $(BUILD)/final.* $(BUILD)/views $(LOG) $(BUILD)/reports

FORCE:
