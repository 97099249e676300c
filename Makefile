# ============================================================================
# Makefile : implementation flow of dmap_tile and dmap_top
# ============================================================================

# Each block's runs repeat exactly only at a fixed thread count
threads_dmap_tile := 4
threads_dmap_top  := 14
FLOW_SDC    ?=
SHELL       := /bin/bash
MAKEFLAGS   += --no-print-directory

openroad     = openroad -exit -no_init -threads $(threads_$(1))
YOSYS       := yosys

.DELETE_ON_ERROR:
.PHONY: all synth-tile floorplan-tile place-tile views-tile
.PHONY: synth-top floorplan-top place-top groute-top ci-flow ci clean FORCE

all: views-tile place-top

# ============================================================================
# Stage inputs
# ============================================================================

# A stage reruns when the content of its inputs changes, so each output
# depends on a hash file that is rewritten only when the hashes differ.
yosys_run        := $(shell yosys -V 2>/dev/null)
openroad_version := $(shell openroad -version 2>/dev/null | head -1)
openroad_run      = $(openroad_version) threads=$(threads_$(1)) sdc=$(FLOW_SDC)
rtl_files    = $(shell grep -v '^//' flow/$(1)/rtl.f 2>/dev/null)
setup_files  = flow/lib/common.tcl flow/$(1)/setup.tcl
synth_files  = $(call setup_files,$(1)) flow/$(1)/rtl.f
# Flow files that a block's clock.tcl sources
clock_sources_dmap_top := flow/lib/scan.tcl flow/lib/scan_order.tcl
plan_files   = $(call setup_files,$(1)) flow/$(1)/floorplan.tcl $(wildcard flow/$(1)/pin_order.csv)
clock_files  = $(call setup_files,$(1)) flow/$(1)/clock.tcl $(clock_sources_$(1))
sdc_files    = $(sort $(wildcard constraints/$(1).*.sdc)) $(FLOW_SDC) /opt/signoff/sdc.tcl

# $(1) tool and settings, $(2) input files
define refresh
	@mkdir -p $(@D)
	@{ echo "$(1)"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one stage with its log in BUILD/logs; $(1) block, $(2) stage name,
# $(3) command, $(4) extra environment, $(5) build folder if not build/BLOCK.
define run
	@mkdir -p $(or $(5),build/$(1))/logs
	@printf '  %-12s %-10s' $(2) $(1)
	@start=$$(date +%s); \
	if env BLOCK=$(1) BUILD=$(or $(5),build/$(1)) FLOW_SDC=$(FLOW_SDC) $(4) $(3) > $(or $(5),build/$(1))/logs/$(2).log 2>&1; then \
	  printf ' %5d s\n' $$(( $$(date +%s) - start )); \
	else \
	  printf ' failed, see $(or $(5),build/$(1))/logs/$(2).log\n'; \
	  grep -E -A4 '^(\[ERROR|Error|ERROR)' $(or $(5),build/$(1))/logs/$(2).log | head -20; \
	  exit 1; \
	fi
endef

# ============================================================================
# Stages of one block
# ============================================================================

# $(1) block, $(2) views of hardened blocks that it instantiates
define block_stages

build/$(1)/synth.hash: $(2) FORCE
	$$(call refresh,$$(yosys_run),flow/lib/synth.tcl $$(call synth_files,$(1)) $$(call rtl_files,$(1)) $(2))

build/$(1)/1_synth.v: build/$(1)/synth.hash
	$$(call run,$(1),synth,$(YOSYS) -c flow/lib/synth.tcl)

build/$(1)/floorplan.hash: build/$(1)/1_synth.v $(2) FORCE
	$$(call refresh,$$(call openroad_run,$(1)),build/$(1)/1_synth.v flow/lib/floorplan.tcl $$(call plan_files,$(1)) $$(call sdc_files,$(1)) $(2))

build/$(1)/2_floorplan.odb: build/$(1)/floorplan.hash
	$$(call run,$(1),floorplan,$$(call openroad,$(1)) flow/lib/floorplan.tcl)

build/$(1)/place.hash: build/$(1)/2_floorplan.odb $(2) FORCE
	$$(call refresh,$$(call openroad_run,$(1)),build/$(1)/2_floorplan.odb flow/lib/place.tcl flow/lib/scan.tcl $$(call setup_files,$(1)) $$(call sdc_files,$(1)) $(2))

build/$(1)/3_place.odb: build/$(1)/place.hash
	$$(call run,$(1),place,$$(call openroad,$(1)) flow/lib/place.tcl)

build/$(1)/groute.hash: build/$(1)/3_place.odb FORCE
	$$(call refresh,$$(call openroad_run,$(1)),build/$(1)/3_place.odb flow/lib/groute.tcl $$(call setup_files,$(1)) $$(call sdc_files,$(1)))

build/$(1)/3_groute.guide: build/$(1)/groute.hash
	$$(call run,$(1),groute,$$(call openroad,$(1)) flow/lib/groute.tcl)

endef

# ============================================================================
# dmap_tile
# ============================================================================

tile        := build/dmap_tile
tile_source ?= $(firstword $(wildcard $(tile)/6_final.odb) $(tile)/3_place.odb)
tile_views  := $(tile)/views/dmap_tile.lef $(foreach corner,ss tt ff,$(tile)/views/dmap_tile_$(corner).lib)

$(eval $(call block_stages,dmap_tile,))

# Timing views with tables (flow/lib/view_tables.tcl, scripts/tile_view.py)
tile_view_files := flow/lib/views.tcl flow/lib/view_tables.tcl scripts/tile_view.py scripts/min_view.py

$(tile)/views.hash: $(tile_source) FORCE
	$(call refresh,$(call openroad_run,dmap_tile),$(tile_source) $(tile_view_files) $(call setup_files,dmap_tile) $(call sdc_files,dmap_tile))

$(tile)/views/dmap_tile.lef: $(tile)/views.hash
	$(call run,dmap_tile,views_lef,$(call openroad,dmap_tile) flow/lib/views.tcl,VIEW=lef VIEW_SOURCE=$(tile_source))

$(tile)/views/dmap_tile_%.lib: $(tile)/views.hash
	$(call run,dmap_tile,views_$*,$(call openroad,dmap_tile) flow/lib/views.tcl,VIEW=$* VIEW_SOURCE=$(tile_source))

synth-tile:     $(tile)/1_synth.v
floorplan-tile: $(tile)/2_floorplan.odb
place-tile:     $(tile)/3_place.odb
views-tile:     $(tile_views)

# ============================================================================
# dmap_top
# ============================================================================

top := build/dmap_top

$(eval $(call block_stages,dmap_top,$(tile_views)))

synth-top:      $(top)/1_synth.v
floorplan-top:  $(top)/2_floorplan.odb
place-top:      $(top)/3_place.odb
groute-top:     $(top)/3_groute.guide
	@openroad -python -exit scripts/pin_access.py $(top)/3_place.odb $(top)/3_groute.guide flow/dmap_top/pin_order.csv \
	  > $(top)/reports/pin_access.txt 2>&1; status=$$?; grep '^pin_access' $(top)/reports/pin_access.txt; exit $$status

# ============================================================================
# Continuous integration
# ============================================================================

# Each stage stops on a constraint that matches nothing, an unconstrained
# endpoint, an illegal macro or an unconnected supply pin.
ci-flow: place-tile
	@grep -h -E '^(worst slack|tns|Design area)' $(tile)/reports/3_place.rpt | sed 's/^/  /'

# The project's test command: model, bench, flow and floorplan checks.
ci:
	@scripts/ci.sh

clean:
	rm -rf $(tile) $(top)

FORCE:

# ============================================================================
# Back end of one block
# ============================================================================

.PHONY: cts-tile route-tile final-tile signoff-tile cts-top route-top eco-top final-top

klayout_version := $(shell klayout -v 2>/dev/null)
backend_files    = flow/lib/corners.tcl $(call clock_files,$(1)) $(call sdc_files,$(1))

# $(1) block, $(2) views of hardened blocks that it instantiates, $(3) their
# GDS, $(4) "split" for a detailed route in a stage of its own
define block_backend

build/$(1)/cts.hash: build/$(1)/3_place.odb $(2) FORCE
	$$(call refresh,$$(call openroad_run,$(1)),build/$(1)/3_place.odb flow/lib/cts.tcl $$(call backend_files,$(1)) $(2))

build/$(1)/4_cts.odb: build/$(1)/cts.hash
	$$(call run,$(1),cts,$$(call openroad,$(1)) flow/lib/cts.tcl)

build/$(1)/route.hash: build/$(1)/4_cts.odb FORCE
	$$(call refresh,$$(call openroad_run,$(1)),build/$(1)/4_cts.odb flow/lib/route.tcl flow/lib/droute.tcl $$(call backend_files,$(1)) $(2))

ifeq ($(4),split)
build/$(1)/5_1_fill.odb: build/$(1)/route.hash
	$$(call run,$(1),route,$$(call openroad,$(1)) flow/lib/route.tcl)

build/$(1)/5_1_fill.guide: build/$(1)/5_1_fill.odb

build/$(1)/droute.hash: build/$(1)/5_1_fill.odb FORCE
	$$(call refresh,$$(call openroad_run,$(1)),build/$(1)/5_1_fill.odb build/$(1)/5_1_fill.guide flow/lib/droute.tcl $$(call backend_files,$(1)) $(2))

build/$(1)/5_route.odb: build/$(1)/droute.hash
	$$(call run,$(1),droute,$$(call openroad,$(1)) flow/lib/droute.tcl)
else
build/$(1)/5_route.odb: build/$(1)/route.hash
	$$(call run,$(1),route,$$(call openroad,$(1)) flow/lib/route.tcl)
endif

build/$(1)/eco.hash: build/$(1)/5_route.odb FORCE
	$$(call refresh,$$(call openroad_run,$(1)),build/$(1)/5_route.odb flow/lib/eco.tcl flow/lib/eco.sh $(wildcard flow/$(1)/shift.tcl) $$(call backend_files,$(1)) $(2))

# One openroad session a repair round (flow/lib/eco.sh)
build/$(1)/5_3_eco.odb: build/$(1)/eco.hash
	$$(call run,$(1),eco,flow/lib/eco.sh $$(call openroad,$(1)))

build/$(1)/final.hash: build/$(1)/5_3_eco.odb FORCE
	$$(call refresh,$$(call openroad_run,$(1)) $$(klayout_version),build/$(1)/5_3_eco.odb flow/lib/finish.tcl $$(call backend_files,$(1)) $(2) $(3))

build/$(1)/6_final.odb: build/$(1)/final.hash
	$$(call run,$(1),final,$$(call openroad,$(1)) flow/lib/finish.tcl)

build/$(1)/6_final.def build/$(1)/6_final.gds build/$(1)/6_final.v build/$(1)/6_final.spef: build/$(1)/6_final.odb

endef

# The top routes in two stages, so that a detailed route restarts from its
# global route. The tile routes in one session.
$(eval $(call block_backend,dmap_tile,,,))
$(eval $(call block_backend,dmap_top,$(tile_views),$(tile)/6_final.gds,split))

cts-tile:   $(tile)/4_cts.odb
route-tile: $(tile)/5_route.odb
final-tile: $(tile)/6_final.gds
	@$(MAKE) views-tile

signoff-tile: final-tile
	signoff run signoff/dmap_tile.toml -j 4 --out build/signoff/dmap_tile

cts-top:    $(top)/4_cts.odb
route-top:  $(top)/5_route.odb
eco-top:    $(top)/5_3_eco.odb
final-top:  $(top)/6_final.gds

# ============================================================================
# Vt recovery ECO of the tile
# ============================================================================

.PHONY: vt-tile signoff-tile-vt

tile_vt       := build/dmap_tile_vt
tile_vt_views := $(tile_vt)/views/dmap_tile.lef $(foreach corner,ss tt ff,$(tile_vt)/views/dmap_tile_$(corner).lib)

# The closed tile is taken as it stands: its stages are not targets here, so
# the ECO never rebuilds them.
$(tile_vt)/eco.hash: FORCE
	$(call refresh,$(call openroad_run,dmap_tile),$(tile)/6_final.odb $(tile)/6_final.spef eco/vt_tile.tcl eco/vt_common.tcl signoff/dmap_tile_vt.toml flow/lib/corners.tcl $(call clock_files,dmap_tile) $(call sdc_files,dmap_tile))

# The finish stage takes the swapped database as its repaired one
$(tile_vt)/5_3_eco.odb: $(tile_vt)/eco.hash
	$(call run,dmap_tile,eco,$(call openroad,dmap_tile) eco/vt_tile.tcl,ECO_START=$(tile),$(tile_vt))

$(tile_vt)/final.hash: $(tile_vt)/5_3_eco.odb FORCE
	$(call refresh,$(call openroad_run,dmap_tile) $(klayout_version),$(tile_vt)/5_3_eco.odb flow/lib/finish.tcl $(call backend_files,dmap_tile))

$(tile_vt)/6_final.odb: $(tile_vt)/final.hash
	$(call run,dmap_tile,final,$(call openroad,dmap_tile) flow/lib/finish.tcl,,$(tile_vt))

$(tile_vt)/6_final.def $(tile_vt)/6_final.gds $(tile_vt)/6_final.v $(tile_vt)/6_final.spef: $(tile_vt)/6_final.odb

$(tile_vt)/views.hash: $(tile_vt)/6_final.odb FORCE
	$(call refresh,$(call openroad_run,dmap_tile),$(tile_vt)/6_final.odb $(tile_view_files) $(call setup_files,dmap_tile) $(call sdc_files,dmap_tile))

$(tile_vt)/views/dmap_tile.lef: $(tile_vt)/views.hash
	$(call run,dmap_tile,views_lef,$(call openroad,dmap_tile) flow/lib/views.tcl,VIEW=lef VIEW_SOURCE=$(tile_vt)/6_final.odb,$(tile_vt))

$(tile_vt)/views/dmap_tile_%.lib: $(tile_vt)/views.hash
	$(call run,dmap_tile,views_$*,$(call openroad,dmap_tile) flow/lib/views.tcl,VIEW=$* VIEW_SOURCE=$(tile_vt)/6_final.odb,$(tile_vt))

# The ECO must refuse a start whose setup is short of its margin
vt-tile: $(tile_vt)/6_final.gds $(tile_vt_views)
	@cat $(tile_vt)/reports/eco_vt.rpt
	@openroad -python -exit scripts/vt_mix.py $(tile)/6_final.odb $(tile_vt)/6_final.odb 2>/dev/null | grep '^vt_mix'
	@mkdir -p build/ci/vt_eco
	@if env BLOCK=dmap_tile BUILD=build/ci/vt_eco FLOW_SDC=tests/cases/vt_eco/setup_short.sdc ECO_START=$(tile) \
	  openroad -exit -no_init -threads 1 eco/vt_tile.tcl > build/ci/vt_eco/eco.log 2>&1; then \
	  echo "vt_eco: tests/cases/vt_eco/setup_short.sdc was accepted"; exit 1; fi
	@grep -h -o 'the closed tile already breaks.*' build/ci/vt_eco/eco.log | sed 's/^/vt_eco: bad case refused: /' | grep .

signoff-tile-vt: vt-tile
	signoff run signoff/dmap_tile_vt.toml -j 4 --out build/signoff/dmap_tile_vt

# ============================================================================
# Vt recovery ECO of the top
# ============================================================================

.PHONY: vt-top signoff-top-vt leakage-record

top_vt := build/dmap_top_vt

# The closed top is taken as it stands: its stages are not targets here, so
# the ECO never rebuilds them. It is timed against the views of the tile
# after the tile's own ECO, and the finish stage streams that tile's GDS.
$(top_vt)/eco.hash: $(tile_vt_views) FORCE
	$(call refresh,$(call openroad_run,dmap_top),$(top)/6_final.odb $(top)/6_final.spef eco/vt_top.tcl eco/vt_common.tcl signoff/dmap_top_vt.toml flow/lib/corners.tcl $(call clock_files,dmap_top) $(call sdc_files,dmap_top) $(tile_vt_views))

$(top_vt)/5_3_eco.odb: $(top_vt)/eco.hash
	$(call run,dmap_top,eco,$(call openroad,dmap_top) eco/vt_top.tcl,ECO_START=$(top) TILE_VIEWS=$(tile_vt)/views,$(top_vt))

$(top_vt)/final.hash: $(top_vt)/5_3_eco.odb $(tile_vt)/6_final.gds FORCE
	$(call refresh,$(call openroad_run,dmap_top) $(klayout_version),$(top_vt)/5_3_eco.odb eco/vt_top_finish.tcl eco/use_tile_vt.tcl flow/lib/finish.tcl $(call backend_files,dmap_top) $(tile_vt_views) $(tile_vt)/6_final.gds)

$(top_vt)/6_final.odb: $(top_vt)/final.hash
	$(call run,dmap_top,final,$(call openroad,dmap_top) eco/vt_top_finish.tcl,TILE_VT=$(tile_vt),$(top_vt))

$(top_vt)/6_final.def $(top_vt)/6_final.gds $(top_vt)/6_final.v $(top_vt)/6_final.spef: $(top_vt)/6_final.odb

# The ECO must refuse a closed top whose setup is short of its margin
vt-top: $(top_vt)/6_final.gds
	@cat $(top_vt)/reports/eco_vt.rpt
	@set -o pipefail; openroad -python -exit scripts/vt_mix.py $(top)/6_final.odb $(top_vt)/6_final.odb 2>/dev/null | grep '^vt_mix'
	@mkdir -p build/ci/vt_eco_top
	@if env BLOCK=dmap_top BUILD=build/ci/vt_eco_top FLOW_SDC=tests/cases/vt_eco/top_setup_short.sdc ECO_START=$(top) TILE_VIEWS=$(tile_vt)/views \
	  openroad -exit -no_init -threads 4 eco/vt_top.tcl > build/ci/vt_eco_top/eco.log 2>&1; then \
	  echo "vt_eco: tests/cases/vt_eco/top_setup_short.sdc was accepted"; exit 1; fi
	@grep -h -o 'the closed top already breaks.*' build/ci/vt_eco_top/eco.log | sed 's/^/vt_eco: bad case refused: /' | grep .

# TT leakage of both levels and the whole block, before and after the ECOs
leakage-record: vt-top
	python3 scripts/leakage_record.py --out build/leakage

signoff-top-vt: vt-top
	signoff run signoff/dmap_top_vt.toml -j 8 --out build/signoff/dmap_top_vt

# ============================================================================
# Hand-off views of dmap_top
# ============================================================================

# The views come from the top after its Vt ECO, the database that the
# dmap_top_vt configuration signs off, with the tile after its own ECO.
.PHONY: views views-check

top_views := $(top_vt)/views/dmap_top.lef $(foreach corner,ss ff,$(top_vt)/views/dmap_top_$(corner).lib)
handoff   := build/handoff

$(top_vt)/views.hash: $(top_vt)/6_final.odb FORCE
	$(call refresh,$(call openroad_run,dmap_top),$(top_vt)/6_final.odb flow/lib/views.tcl eco/vt_top_views.tcl eco/use_tile_vt.tcl $(call setup_files,dmap_top) $(call sdc_files,dmap_top) $(tile_vt_views))

$(top_vt)/views/dmap_top.lef: $(top_vt)/views.hash
	$(call run,dmap_top,views_lef,$(call openroad,dmap_top) eco/vt_top_views.tcl,VIEW=lef VIEW_SOURCE=$(top_vt)/6_final.odb TILE_VT=$(tile_vt),$(top_vt))

$(top_vt)/views/dmap_top_%.lib: $(top_vt)/views.hash
	$(call run,dmap_top,views_$*,$(call openroad,dmap_top) eco/vt_top_views.tcl,VIEW=$* VIEW_SOURCE=$(top_vt)/6_final.odb TILE_VT=$(tile_vt),$(top_vt))

# Min-analysis companions of the timing models (eco/vt_top_min_views.tcl,
# scripts/min_view.py), for read_liberty -min beside each corner's view
# Static pattern rules, so that the pattern rule of the views above, which
# matches these names too, is not taken for them
min_views      := $(foreach corner,ss ff,$(top_vt)/views/dmap_top_$(corner)_min.lib)
min_caps_views := $(foreach corner,ss ff,$(top_vt)/min_caps/views/dmap_top_$(corner).lib)

$(top_vt)/min_caps/views.hash: $(top_vt)/6_final.odb FORCE
	$(call refresh,$(call openroad_run,dmap_top),$(top_vt)/6_final.odb flow/lib/views.tcl eco/vt_top_min_views.tcl eco/use_tile_vt.tcl $(call setup_files,dmap_top) $(call sdc_files,dmap_top) $(tile_vt_views))

$(min_caps_views): $(top_vt)/min_caps/views/dmap_top_%.lib: $(top_vt)/min_caps/views.hash
	$(call run,dmap_top,views_$*,$(call openroad,dmap_top) eco/vt_top_min_views.tcl,VIEW=$* VIEW_SOURCE=$(top_vt)/6_final.odb TILE_VT=$(tile_vt) MIN_CAPS_DIR=$(top_vt)/min_caps/libs_$*,$(top_vt)/min_caps)

$(min_views): $(top_vt)/views/dmap_top_%_min.lib: $(top_vt)/views/dmap_top_%.lib $(top_vt)/min_caps/views/dmap_top_%.lib scripts/min_view.py
	python3 scripts/min_view.py $(top_vt)/views/dmap_top_$*.lib $(top_vt)/min_caps/views/dmap_top_$*.lib $@ dmap_top_$*_min

# GDS, LEF, Liberty at SS and FF with their min-analysis companions, netlist,
# SPEF, constraints standing alone, pin order and the leakage record
views: $(top_views) $(min_views) $(top_vt)/6_final.gds
	@rm -rf $(handoff) && mkdir -p $(handoff)
	scripts/handoff_sdc.sh --build $(top_vt) --tile-vt $(tile_vt) --out $(top_vt)/handoff_sdc
	python3 scripts/leakage_record.py --out $(top_vt)/leakage
	cp $(top_vt)/6_final.gds $(handoff)/dmap_top.gds
	cp $(top_vt)/views/dmap_top.lef $(top_vt)/views/dmap_top_ss.lib $(top_vt)/views/dmap_top_ff.lib $(min_views) $(handoff)/
	cp $(top_vt)/6_final.v $(handoff)/dmap_top.v
	cp $(top_vt)/6_final.spef $(handoff)/dmap_top.spef
	cp $(top_vt)/handoff_sdc/dmap_top.func.sdc $(top_vt)/handoff_sdc/dmap_top.shift.sdc flow/dmap_top/pin_order.csv $(handoff)/
	cp $(top_vt)/leakage/leakage.csv $(handoff)/dmap_top.leakage.csv
	@ls -l $(handoff)

# Each view opened once as a user would
views-check: views
	scripts/handoff_check.sh --handoff $(handoff) --tile-vt $(tile_vt)

# ============================================================================
# Path classes and scan hop hold
# ============================================================================

# Worst func path of each class at SS (setup) and FF (hold), the tiles timed
# by their views as the sign-off times them
.PHONY: path-classes path-classes-tile shift-hold shift-hold-tile
path-classes:
	scripts/path_classes.sh --level top --tiles views

path-classes-tile:
	scripts/path_classes.sh --level tile

# Hold at FF in shift of every hop of every chain, flat on both netlists
shift-hold:
	scripts/shift_hold.sh --level top

shift-hold-tile:
	scripts/shift_hold.sh --level tile

# ============================================================================
# Power and area by cell class
# ============================================================================

# Each configuration's sign-off run and database, split by level and class
.PHONY: power-breakdown

power_configs ?= dmap_tile dmap_top dmap_tile_vt dmap_top_vt

power-breakdown:
	python3 scripts/power_breakdown.py $(foreach name,$(power_configs),--config signoff/$(name).toml) --out build/power_breakdown

# ============================================================================
# Clock tree picture
# ============================================================================

# The top's tree from its final database, coloured by arrival at SS
.PHONY: clock-picture

clock_table := $(top)/reports/clock_tree_ss.csv

clock-picture:
	BLOCK=dmap_top BUILD=$(top) CORNER=ss OUT=$(clock_table) $(call openroad,dmap_top) scripts/clock_tree_arrivals.tcl
	openroad -python -exit scripts/clock_tree_picture.py $(top)/6_final.odb $(clock_table) $(top)/reports/clock_tree_ss.png

# ============================================================================
# Sign-off of every level
# ============================================================================

# Rebuilds both levels as far as their inputs changed, runs the signoff
# command on each and then the project's own checks. Phony, since the
# folder signoff/ would otherwise make the target look up to date.
.PHONY: signoff
signoff:
	@SIGNOFF_RELEASE=$(or $(RELEASE),0) scripts/signoff.sh
