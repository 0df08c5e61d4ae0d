FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
BUILD_DIR := $(abspath $(BUILD))
ENGINE := $(BUILD_DIR)/qce_engine
TOP := $(BUILD_DIR)/qce_top

# Thread count is fixed so that runs repeat exactly.
NUM_CORES := 8
export NUM_CORES
export QCE_ROOT := $(CURDIR)
export FLOW_HOME
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Checksums name the build folder as build/, so that a build moved to another
# folder keeps its stamps.
CHECKSUM := sed 's| $(BUILD_DIR)/| build/|' >

.PHONY: all synth engine engine-final top top-final pins model formal ci ci-flow ci-signoff clean-engine clean-top FORCE
all: engine top

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the whole list goes on the
# command line. DFFHQx4 has no scan twin and is kept out.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk \
  RESULTS_DIR=$(BUILD_DIR)/$(1)/orfs/results \
  LOG_DIR=$(BUILD_DIR)/$(1)/orfs/logs \
  REPORTS_DIR=$(BUILD_DIR)/$(1)/orfs/reports \
  OBJECTS_DIR=$(BUILD_DIR)/$(1)/orfs/objects \
  DONT_USE_CELLS='$(DONT_USE)' \
  $(BUILD_DIR)/$(1)/orfs/results/1_2_yosys.v

rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))')

# Yosys writes the parameter values of the black-boxed engine onto its
# instances, which OpenROAD's Verilog reader rejects, so they are dropped.
# The netlist is copied only when it changed, so later stages keep their stamps.
define synthesis
$(BUILD_DIR)/$(1)/synth.sum: $(call rtl_files,$(2)) $(2) flow/$(1).mk flow/$(1).sdc FORCE
	@mkdir -p $$(@D)
	@sha256sum $(call rtl_files,$(2)) $(2) flow/$(1).mk flow/$(1).sdc | $(CHECKSUM) $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(BUILD_DIR)/$(1)/synth.v: $(BUILD_DIR)/$(1)/synth.sum
	TMPDIR=/tmp $$(call orfs,$(1))
	perl -0pe 's/\bqce_engine\s+#\(\n(?:\s*\.\w+\([^\n]*\),?\n)*\s*\)\s*(u_engine\d+)/qce_engine $$$$1/g' \
	  $(BUILD_DIR)/$(1)/orfs/results/1_2_yosys.v > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
	python3 scripts/cell_count.py $$@ > $(BUILD_DIR)/$(1)/synth_cells.txt
	cat $(BUILD_DIR)/$(1)/synth_cells.txt
endef

$(eval $(call synthesis,qce_engine,designs/qce_engine.json))
$(eval $(call synthesis,qce_top,design.json))

synth: $(ENGINE)/synth.v $(TOP)/synth.v

# ENGINE STAGES
# Each stage reads the previous database and writes its own. A stage reruns
# when the checksum of its inputs changes, not when a date does.
RULES := flow/rules/padding.tcl flow/rules/reserved_tracks.tcl flow/rules/clock_layers.tcl
COMMON := flow/load.tcl flow/qce_engine.sdc $(RULES)

define stage
$(ENGINE)/$(1).sum: $(3) $(COMMON) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) $(COMMON) | $(CHECKSUM) $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ENGINE)/$(2): $(ENGINE)/$(1).sum
	cd $(ENGINE) && QCE_BUILD=$(ENGINE) \
	  $(OPENROAD) -log $(1).log $(CURDIR)/flow/engine_$(1).tcl
endef

$(eval $(call stage,floorplan,floorplan.odb,flow/engine_floorplan.tcl $(ENGINE)/synth.v))
$(eval $(call stage,scan,scan.odb,flow/engine_scan.tcl $(ENGINE)/floorplan.odb))
$(eval $(call stage,taps,taps.odb,flow/engine_taps.tcl $(ENGINE)/scan.odb))
$(eval $(call stage,grid,grid.odb,flow/engine_grid.tcl $(ENGINE)/taps.odb))
$(eval $(call stage,place,placed.odb,flow/engine_place.tcl $(ENGINE)/grid.odb))
$(eval $(call stage,resize,resized.odb,flow/engine_resize.tcl $(ENGINE)/placed.odb))
$(eval $(call stage,stitch,stitched.odb,flow/engine_stitch.tcl $(ENGINE)/resized.odb))
$(eval $(call stage,cts,cts.odb,flow/engine_cts.tcl flow/clock_leaves.tcl $(ENGINE)/stitched.odb))
$(eval $(call stage,groute,grouted.odb,flow/engine_groute.tcl flow/trunk_guides.tcl $(ENGINE)/cts.odb))
$(eval $(call stage,route,routed.odb,flow/engine_route.tcl flow/trunk_routing.tcl $(ENGINE)/grouted.odb))
$(eval $(call stage,eco,eco.odb,flow/engine_eco.tcl flow/clock_leaves.tcl flow/trunk_guides.tcl flow/trunk_routing.tcl flow/extract.tcl flow/vt_swap.tcl $(ENGINE)/routed.odb))
$(eval $(call stage,final,final.odb,flow/engine_final.tcl $(ENGINE)/eco.odb))

# The final stage writes the DEF, netlist and SPEF beside its database.
$(ENGINE)/final.def $(ENGINE)/final.v $(ENGINE)/final.spef: $(ENGINE)/final.odb

# GDS
# KLayout streams the final DEF and merges the kit's cell GDS. The kit has
# no GDS for the fakeram macros, so their cells stay empty, as the
# platform's own GDS_ALLOW_EMPTY allows.
KIT := $(FLOW_HOME)/platforms/asap7
KIT_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram_256x128.lef $(KIT)/lef/fakeram_256x64.lef
KIT_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The LEF paths in the layer file count from the DEF's folder.
# The stream runs in a folder of its own, because KLayout also reads the LEF
# files beside the DEF, and the engine's own abstract lies in the build folder.
$(ENGINE)/final.gds: $(ENGINE)/final.odb
	mkdir -p $(ENGINE)/stream
	cp $(ENGINE)/final.def $(ENGINE)/stream/final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(ENGINE)/stream/klayout.lyt --lef-files $(KIT_LEFS) --reference-dir $(ENGINE)/stream
	cd $(ENGINE)/stream && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=qce_engine \
	  -rd in_def=$(ENGINE)/stream/final.def -rd in_files="$(KIT_GDS)" -rd seal_file= \
	  -rd out_file=$(ENGINE)/final.gds -rd tech_file=$(ENGINE)/stream/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE)/gds.log 2>&1 || (tail -20 $(ENGINE)/gds.log; exit 1)

engine: $(ENGINE)/resized.odb

# TOP STAGES
# The engine's views for the top come from its final database, one OpenROAD
# session for each corner and mode. The abstract is written in the slow
# functional one. Shift-mode views carry a _shift suffix. The typical views
# serve the top's hand-off views.
VIEW_SESSIONS := slow-func fast-func slow-shift fast-shift typical-func typical-shift
ENGINE_VIEWS := $(ENGINE)/qce_engine.lef $(ENGINE)/qce_engine_slow.lib $(ENGINE)/qce_engine_fast.lib \
  $(ENGINE)/qce_engine_slow_shift.lib $(ENGINE)/qce_engine_fast_shift.lib $(ENGINE)/qce_engine_typical.lib \
  $(ENGINE)/qce_engine_typical_shift.lib

$(ENGINE)/views.sum: flow/engine_views.tcl $(COMMON) $(ENGINE)/final.odb $(ENGINE)/final.spef FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | $(CHECKSUM) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The sessions are independent, so they run side by side at two threads each.
VIEW_OPENROAD := openroad -no_init -no_splash -exit -threads 2

$(ENGINE_VIEWS) &: $(ENGINE)/views.sum
	cd $(ENGINE) && pids=; for session in $(VIEW_SESSIONS); do \
	  QCE_BUILD=$(ENGINE) QCE_CORNER=$${session%-*} QCE_MODE=$${session#*-} \
	    $(VIEW_OPENROAD) -log views_$$session.log $(CURDIR)/flow/engine_views.tcl > views_$$session.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for session in $(VIEW_SESSIONS); do tail -3 views_$$session.out; done; exit $$status

# Prerequisites expand where a rule stands, so this rule follows the views.
engine-final: $(ENGINE)/final.gds $(ENGINE_VIEWS)

$(TOP)/floorplan.sum: flow/top_floorplan.tcl flow/top_reserved_tracks.tcl flow/load.tcl \
  $(ENGINE)/qce_engine.lef $(TOP)/synth.v FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | $(CHECKSUM) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	cd $(TOP) && QCE_BUILD=$(TOP) QCE_ENGINE=$(ENGINE) \
	  $(OPENROAD) -log floorplan.log $(CURDIR)/flow/top_floorplan.tcl

# Later stages time the top with the engine's slow view.
TOP_COMMON := flow/top_load.tcl flow/engine_latency.tcl flow/qce_top.sdc $(ENGINE)/qce_engine_slow.lib

define top_stage
$(TOP)/$(1).sum: $(3) $(TOP_COMMON) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) $(TOP_COMMON) | $(CHECKSUM) $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP)/$(2): $(TOP)/$(1).sum
	cd $(TOP) && QCE_BUILD=$(TOP) QCE_ENGINE=$(ENGINE) \
	  $(OPENROAD) -log $(1).log $(CURDIR)/flow/top_$(1).tcl
endef

$(eval $(call top_stage,taps,taps.odb,flow/top_taps.tcl $(TOP)/floorplan.odb))
$(eval $(call top_stage,grid,grid.odb,flow/top_grid.tcl $(TOP)/taps.odb))
$(eval $(call top_stage,place,placed.odb,flow/top_place.tcl flow/rules/padding.tcl $(TOP)/grid.odb))

# From the scan stitch on, both corners are timed. The tree and the later
# stages read copies of the engine views with the engine's clock latency,
# which QCE_ENGINE_LATENCY (ps) overrides.
TOP_LATE := flow/rules/padding.tcl $(ENGINE)/qce_engine_fast.lib
$(eval $(call top_stage,stitch,stitched.odb,flow/top_stitch.tcl flow/rules/padding.tcl $(TOP)/placed.odb))
$(eval $(call top_stage,cts,cts.odb,flow/top_cts.tcl $(TOP_LATE) $(TOP)/stitched.odb))
$(eval $(call top_stage,route,routed.odb,flow/top_route.tcl flow/trunk_guides.tcl flow/trunk_routing.tcl flow/reserved_positions.tcl \
  $(ENGINE)/final.odb $(TOP_LATE) $(TOP)/cts.odb))
$(eval $(call top_stage,eco,eco.odb,flow/top_eco.tcl flow/extract.tcl flow/vt_swap.tcl $(TOP_LATE) $(TOP)/routed.odb))
$(eval $(call top_stage,final,final.odb,flow/top_final.tcl $(TOP_LATE) $(TOP)/eco.odb))

# GDS
# KLayout streams the final DEF with the kit's cell GDS and the engine's
# GDS. Until the engine has a GDS of its own, its cell stays empty. The
# engine's GDS holds the fakeram cells empty, as the engine's stream left
# them, so the top allows them empty too.
ENGINE_GDS ?= $(ENGINE)/final.gds
CELL_GDS := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
CELL_LEF := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

$(TOP)/final.gds: $(TOP)/final.odb $(wildcard $(ENGINE_GDS))
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $(TOP)/klayout.lyt \
	  --lef-files $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(CELL_LEF) $(ENGINE)/qce_engine.lef \
	  --reference-dir $(TOP)
	@if [ -f $(ENGINE_GDS) ]; then echo "gds: engine from $(ENGINE_GDS)"; \
	  else echo "gds: no engine GDS at $(ENGINE_GDS), qce_engine stays an empty cell"; fi
	GDS_ALLOW_EMPTY='fakeram.*$(if $(wildcard $(ENGINE_GDS)),,|qce_engine)' QT_QPA_PLATFORM=offscreen \
	  klayout -zz -rd design_name=qce_top -rd in_def=$(TOP)/final.def \
	  -rd in_files="$(CELL_GDS) $(wildcard $(ENGINE_GDS))" -rd seal_file= \
	  -rd out_file=$(TOP)/final.gds -rd tech_file=$(TOP)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP)/gds.log 2>&1 || (cat $(TOP)/gds.log; exit 1)
	tail -4 $(TOP)/gds.log

top-final: $(TOP)/final.gds
	QCE_BUILD=$(TOP) QCE_ENGINE=$(ENGINE) QCE_CHECK_INPUT=$(TOP)/final.odb \
	  $(OPENROAD) flow/top_checks.tcl

# The top fails here on an unconstrained endpoint, an illegal engine or an
# unconnected supply. A constraint that matches nothing stops every stage.
top: $(TOP)/placed.odb
	QCE_BUILD=$(TOP) QCE_ENGINE=$(ENGINE) $(OPENROAD) flow/top_checks.tcl

# PIN TABLE
# doc/pins.rst is written from whatever final database of the top stands
# in the build folder. It has no prerequisite, because a stale stamp would
# otherwise start a rebuild of the whole top.
pins:
	QCE_CHECK_INPUT=$(TOP)/final.odb QCE_PINS=$(CURDIR)/doc/pins.rst $(OPENROAD) scripts/pin_table.tcl

# HAND-OFF
# The chip places qce_top four times, so the top is handed off as a hard
# macro. Its Liberty is written one OpenROAD session for each corner and
# mode, with the SDC of each mode beside the slow views, and its abstract in
# a session of its own. The LEF and Liberty committed in handoff/ are these
# files, copied by make handoff-update.
HANDOFF := $(BUILD_DIR)/handoff
TOP_VIEW_SESSIONS := slow-func fast-func typical-func slow-shift fast-shift typical-shift
TOP_VIEWS := $(foreach corner,slow fast typical,$(HANDOFF)/qce_top_$(corner).lib $(HANDOFF)/qce_top_$(corner)_shift.lib)
TOP_MODE_SDC := $(HANDOFF)/qce_top_func.sdc $(HANDOFF)/qce_top_shift.sdc

$(TOP)/views.sum: flow/top_views.tcl $(TOP_COMMON) $(ENGINE_VIEWS) \
  $(TOP)/final.odb $(TOP)/final_slow.spef $(TOP)/final_fast.spef FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | $(CHECKSUM) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_VIEWS) $(TOP_MODE_SDC) &: $(TOP)/views.sum
	mkdir -p $(HANDOFF)
	cd $(TOP) && pids=; for session in $(TOP_VIEW_SESSIONS); do \
	  QCE_BUILD=$(TOP) QCE_ENGINE=$(ENGINE) QCE_HANDOFF=$(HANDOFF) \
	    QCE_CORNER=$${session%-*} QCE_MODE=$${session#*-} \
	    $(VIEW_OPENROAD) -log views_$$session.log $(CURDIR)/flow/top_views.tcl > views_$$session.out 2>&1 & \
	  pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for session in $(TOP_VIEW_SESSIONS); do tail -3 views_$$session.out; done; exit $$status

$(TOP)/abstract.sum: flow/top_abstract.tcl flow/reserved_positions.tcl $(TOP)/final.odb $(ENGINE)/final.odb FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | $(CHECKSUM) $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF)/qce_top.lef: $(TOP)/abstract.sum
	mkdir -p $(HANDOFF)
	cd $(TOP) && QCE_BUILD=$(TOP) QCE_ENGINE=$(ENGINE) QCE_HANDOFF=$(HANDOFF) \
	  $(OPENROAD) -log abstract.log $(CURDIR)/flow/top_abstract.tcl

# Netlists, parasitics and GDS go out as built. The engine has one
# extraction, which serves both corners, as the top's does.
HANDOFF_FILES := $(HANDOFF)/qce_top.v $(HANDOFF)/qce_engine.v $(HANDOFF)/qce_top.gds \
  $(foreach corner,slow fast,$(HANDOFF)/qce_top_$(corner).spef $(HANDOFF)/qce_engine_$(corner).spef)

$(HANDOFF)/qce_top.v: $(TOP)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/qce_engine.v: $(ENGINE)/final.v
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/qce_top.gds: $(TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/qce_top_%.spef: $(TOP)/final_%.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/qce_engine_%.spef: $(ENGINE)/final.spef
	@mkdir -p $(@D)
	cp $< $@

.PHONY: handoff handoff-update handoff-trial
handoff: $(HANDOFF)/qce_top.lef $(TOP_VIEWS) $(TOP_MODE_SDC) $(HANDOFF_FILES)
	python3 scripts/check_abstract.py $(HANDOFF)/qce_top.lef --build $(BUILD_DIR)

handoff-update: $(HANDOFF)/qce_top.lef $(TOP_VIEWS)
	cp $^ handoff/

# A new user's first look: the hand-off LEF and Liberty alone, one top on a
# larger die, two chip nets over it and the port budgets. Outside CI.
handoff-trial: $(HANDOFF)/qce_top.lef $(TOP_VIEWS)
	mkdir -p $(HANDOFF)/trial
	cd $(HANDOFF)/trial && QCE_HANDOFF=$(HANDOFF) \
	  $(OPENROAD) -log trial.log $(CURDIR)/scripts/handoff_trial.tcl

# MODELS
# The Murphi models run outside CI. rumur comes from the distribution.
model:
	command -v rumur >/dev/null || (apt-get update -q && apt-get install -y -q rumur)
	$(MAKE) -C model model

# The equivalence proofs of the top's timing changes and the encoder's promise proof run outside CI too.
formal:
	$(MAKE) -C tb/formal formal

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants run beside the flow. Each sign-off run
# has its own folder, since a run empties it.
SIGNOFF_OUT := $(BUILD)/signoff

ci:
	$(MAKE) -j2 ci-signoff ci-flow

ci-signoff:
	signoff run signoff/qce_engine.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/ci_engine
	signoff run signoff/qce_top.toml --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_OUT)/ci_top

# The flow fails here on an unconstrained endpoint, an illegal macro or an
# unconnected supply. A constraint that matches nothing stops every stage.
ci-flow: $(ENGINE)/placed.odb $(TOP)/synth.v
	QCE_BUILD=$(ENGINE) $(OPENROAD) flow/engine_checks.tcl
	QCE_BUILD=$(ENGINE) $(OPENROAD) scripts/check_floorplan.tcl
	signoff run signoff/qce_engine.toml --early $(ENGINE)/placed.odb -j 4 --out $(SIGNOFF_OUT)/early_engine
	signoff run signoff/qce_top.toml --early $(TOP)/synth.v -j 4 --out $(SIGNOFF_OUT)/early_top

clean-engine:
	rm -rf $(ENGINE)

clean-top:
	rm -rf $(TOP)

# SIGN-OFF
# Both levels are built to GDS first, the engine's views for the top with
# them. The command judges each level as soon as its files stand, so with
# make -j2 the engine's run goes on beside the top's flow. The project's
# scripts then cover the targets that the command does not measure. Flat
# timing reads the netlists and parasitics that the two sign-off runs wrote,
# so it sees their extraction. Every step runs even when an earlier one
# fails, and the summary decides the verdict. The engine's run takes four
# jobs, since it shares the machine with the top's flow.
ENGINE_SIGNOFF_JOBS := 4
TOP_SIGNOFF_JOBS := $(NUM_CORES)
ENGINE_SIGNOFF_INPUTS := $(ENGINE)/final.odb $(ENGINE)/final.gds $(ENGINE)/final.v $(ENGINE)/final.spef \
  $(ENGINE_VIEWS)
TOP_SIGNOFF_INPUTS := $(TOP)/final.odb $(TOP)/final.gds $(TOP)/final.v \
  $(TOP)/final_slow.spef $(TOP)/final_fast.spef $(HANDOFF)/qce_top.lef $(TOP_VIEWS)
# Extra flags of each level's run, such as --record or --release.
ENGINE_SIGNOFF_FLAGS :=
TOP_SIGNOFF_FLAGS :=
# The top's final stage writes its netlist and SPEF beside its database.
$(TOP)/final.v $(TOP)/final_slow.spef $(TOP)/final_fast.spef: $(TOP)/final.odb

OWN := $(SIGNOFF_OUT)/own
STA := sta -no_init -exit -threads $(NUM_CORES)
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast

# A step's log and exit code go to OWN/NAME.log and OWN/NAME.rc, with the
# pending key that a failure without a MISS line of its own stands under.
own_step = ( $(3) ) > $(OWN)/$(1).log 2>&1; echo "$$? $(2)" > $(OWN)/$(1).rc

.PHONY: signoff signoff-engine signoff-top signoff-own signoff-summary
signoff-engine: $(ENGINE_SIGNOFF_INPUTS)
	mkdir -p $(OWN)
	rm -f $(OWN)/signoff_qce_engine.*
	$(call own_step,signoff_qce_engine,qce_engine,signoff run signoff/qce_engine.toml $(ENGINE_SIGNOFF_FLAGS) -j $(ENGINE_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/qce_engine)

signoff-top: $(TOP_SIGNOFF_INPUTS)
	mkdir -p $(OWN)
	rm -f $(OWN)/signoff_qce_top.*
	$(call own_step,signoff_qce_top,qce_top,signoff run signoff/qce_top.toml $(TOP_SIGNOFF_FLAGS) -j $(TOP_SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/qce_top)

signoff: signoff-engine signoff-top
	$(MAKE) --no-print-directory signoff-own
	$(MAKE) --no-print-directory signoff-summary

# The project's own scripts, also on their own once both runs have written
# their files.
signoff-own:
	mkdir -p $(OWN)
	$(call own_step,slvt_qce_engine,slvt_share,python3 scripts/slvt_share.py $(ENGINE)/final.v)
	$(call own_step,slvt_qce_top,slvt_share,python3 scripts/slvt_share.py $(TOP)/final.v)
	$(call own_step,layout_qce_engine,check_layout,QCE_LEVEL=qce_engine QCE_CHECK_INPUT=$(ENGINE)/final.odb \
	  $(OPENROAD) scripts/check_layout.tcl)
	$(call own_step,layout_qce_top,check_layout,QCE_LEVEL=qce_top QCE_CHECK_INPUT=$(TOP)/final.odb \
	  $(OPENROAD) scripts/check_layout.tcl)
	for session in $(FLAT_SESSIONS); do \
	  mode=$${session%-*}; corner=$${session#*-}; \
	  $(call own_step,flat_$$session,flat_timing,QCE_MODE=$$mode QCE_CORNER=$$corner QCE_SIGNOFF=$(SIGNOFF_OUT) \
	    QCE_WORK=$(OWN)/flat_$$session $(STA) scripts/flat_timing.tcl); \
	done
	$(call own_step,scan_shift,scan_chains,python3 scripts/gatesim/scan_shift.py $(TOP)/final.v $(ENGINE)/final.v \
	  --top qce_top --work $(OWN)/scan_shift --threads $(NUM_CORES))
	$(call own_step,four_state,four_state_sim,python3 scripts/gatesim/four_state.py $(TOP)/final.v $(ENGINE)/final.v \
	  --top qce_top --work $(OWN)/four_state)
	$(call own_step,abstract_qce_top,check_abstract,$(MAKE) --no-print-directory $(HANDOFF)/qce_top.lef && \
	  python3 scripts/check_abstract.py $(HANDOFF)/qce_top.lef --build $(BUILD_DIR))

# SUMMARY
# A sign-off run counts as open when it says SIGNOFF OPEN. A script's miss
# counts as open when its key stands in signoff/pending, and a step that
# failed without a MISS line stands under the key of the step.
signoff-summary:
	@ls $(OWN)/*.rc > /dev/null
	@status=PASS; \
	for rc in $(OWN)/*.rc; do \
	  step=$$(basename $$rc .rc); log=$(OWN)/$$step.log; read code key < $$rc; \
	  case $$step in \
	  signoff_*) \
	    verdict=$$(grep -o '^SIGNOFF [A-Z]*' $$log | tail -1); \
	    case "$$verdict" in \
	    "SIGNOFF PASS") result=pass ;; \
	    "SIGNOFF OPEN") result=open; [ $$status = PASS ] && status=OPEN ;; \
	    *) result=fail; status=FAIL; verdict="$${verdict:-no verdict, exit $$code}" ;; \
	    esac; \
	    echo "$$step: $$result ($$verdict)" ;; \
	  *) \
	    grep -h '^FIGURE' $$log | sed "s/^/$$step: /"; \
	    if [ $$code -eq 0 ]; then echo "$$step: pass"; continue; fi; \
	    keys=$$(sed -n 's/^MISS \([a-z_]*\): .*/\1/p' $$log | sort -u); \
	    for miss in $${keys:-$$key}; do \
	      if grep -q "^$$miss[[:space:]]" signoff/pending; then result=open; [ $$status = PASS ] && status=OPEN; \
	      else result=fail; status=FAIL; fi; \
	      echo "$$step: $$result ($$miss)"; \
	    done; \
	    grep -h '^MISS' $$log | head -5 | sed "s/^/$$step:   /" ;; \
	  esac; \
	done > $(SIGNOFF_OUT)/summary.txt; \
	echo "SIGN-OFF $$status" >> $(SIGNOFF_OUT)/summary.txt; \
	cat $(SIGNOFF_OUT)/summary.txt; \
	[ $$status != FAIL ]
