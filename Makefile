FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
BUILD_DIR := $(abspath $(BUILD))
ENGINE := $(BUILD_DIR)/qce_engine
TOP := $(BUILD_DIR)/qce_top

# Thread count is fixed so that runs repeat exactly.
NUM_CORES := 4
export NUM_CORES
export QCE_ROOT := $(CURDIR)
export FLOW_HOME
export QT_QPA_PLATFORM := offscreen

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_CORES)

.PHONY: all synth engine top model ci ci-flow ci-signoff clean-engine clean-top FORCE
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
	@sha256sum $(call rtl_files,$(2)) $(2) flow/$(1).mk flow/$(1).sdc > $$@.new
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
	@sha256sum $(3) $(COMMON) > $$@.new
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

engine: $(ENGINE)/resized.odb

# TOP STAGES
# The engine's views for the top come from its placed database, each corner
# in an OpenROAD session of its own. The abstract is written with the slow one.
ENGINE_VIEWS := $(ENGINE)/qce_engine.lef $(ENGINE)/qce_engine_slow.lib $(ENGINE)/qce_engine_fast.lib

$(ENGINE)/views.sum: flow/engine_views.tcl flow/qce_engine.sdc $(ENGINE)/placed.odb FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENGINE_VIEWS) &: $(ENGINE)/views.sum
	cd $(ENGINE) && QCE_BUILD=$(ENGINE) QCE_CORNER=slow \
	  $(OPENROAD) -log views_slow.log $(CURDIR)/flow/engine_views.tcl
	cd $(ENGINE) && QCE_BUILD=$(ENGINE) QCE_CORNER=fast \
	  $(OPENROAD) -log views_fast.log $(CURDIR)/flow/engine_views.tcl

$(TOP)/floorplan.sum: flow/top_floorplan.tcl flow/top_reserved_tracks.tcl flow/load.tcl \
  $(ENGINE)/qce_engine.lef $(TOP)/synth.v FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	cd $(TOP) && QCE_BUILD=$(TOP) QCE_ENGINE=$(ENGINE) \
	  $(OPENROAD) -log floorplan.log $(CURDIR)/flow/top_floorplan.tcl

# Later stages time the top with the engine's slow view.
TOP_COMMON := flow/top_load.tcl flow/qce_top.sdc $(ENGINE)/qce_engine_slow.lib

define top_stage
$(TOP)/$(1).sum: $(3) $(TOP_COMMON) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(3) $(TOP_COMMON) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(TOP)/$(2): $(TOP)/$(1).sum
	cd $(TOP) && QCE_BUILD=$(TOP) QCE_ENGINE=$(ENGINE) \
	  $(OPENROAD) -log $(1).log $(CURDIR)/flow/top_$(1).tcl
endef

$(eval $(call top_stage,taps,taps.odb,flow/top_taps.tcl $(TOP)/floorplan.odb))
$(eval $(call top_stage,grid,grid.odb,flow/top_grid.tcl $(TOP)/taps.odb))
$(eval $(call top_stage,place,placed.odb,flow/top_place.tcl flow/rules/padding.tcl $(TOP)/grid.odb))

# The top fails here on an unconstrained endpoint, an illegal engine or an
# unconnected supply. A constraint that matches nothing stops every stage.
top: $(TOP)/placed.odb
	QCE_BUILD=$(TOP) QCE_ENGINE=$(ENGINE) $(OPENROAD) flow/top_checks.tcl

# MODELS
# The Murphi models run outside CI. rumur comes from the distribution.
model:
	command -v rumur >/dev/null || (apt-get update -q && apt-get install -y -q rumur)
	$(MAKE) -C model model

# CONTINUOUS INTEGRATION
# The bench, coverage and mutants run beside the flow. Each sign-off run
# has its own folder, since a run empties it.
SIGNOFF_OUT := $(BUILD)/signoff

ci:
	$(MAKE) -j2 ci-signoff ci-flow

ci-signoff:
	signoff run signoff/qce_engine.toml --only lock,design,bench -j 4 --out $(SIGNOFF_OUT)/ci_engine
	signoff run signoff/qce_top.toml --only lock,design,bench,mutants -j 6 --out $(SIGNOFF_OUT)/ci_top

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
