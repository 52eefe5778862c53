include tools/tools.mk

BUILD := build
SYNTH_DIR := $(BUILD)/synth

# LANE COUNT
# The slice's triplet lanes come from the package of that count, which every file list names in place of
# a parameter. The two-lane slice builds into folders of its own.
LANES ?= 1
LANE_PACKAGE := rtl/lanes$(LANES)/lane_count_pkg.sv
ifeq ($(wildcard $(LANE_PACKAGE)),)
$(error LANES=$(LANES) has no $(LANE_PACKAGE))
endif
LANE_SUFFIX := $(if $(filter 2,$(LANES)),_two_lane)
SLICE_DIR ?= $(BUILD)/slice$(LANE_SUFFIX)

# The one-lane slice keeps the die frozen with its RTL (width and height in um), whose area is the locked
# limit. The two-lane slice's outline is sized from its synthesized area.
SLICE_DIE := $(if $(filter 1,$(LANES)),210.06 218.16)

# Packages first, then the modules, one a file. The slice is built from its own modules only, so a
# change in the top's RTL leaves the slice's stages standing.
RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(LANE_PACKAGE) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
ifndef SLICE_RTL
SLICE_RTL := $(shell tclsh flow/lib/sources.tcl force_slice $(RTL))
endif
TILE_RTL ?= $(RTL)
SLICE_SDC ?= constraints/slice_func.sdc
TILE_SDC ?= constraints/tile_func.sdc
TILE_SHIFT_SDC ?= constraints/tile_shift.sdc
TILE_LIBERTY ?= views/pll/tile_pll_ss.lib

FLOW_LIB := flow/lib/setup.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/place.tcl $(LAYOUT_HOOK_FILE)
SLICE_SETUP := $(FLOW_LIB) flow/slice/setup.tcl

export SLICE_DIR SLICE_SDC SLICE_DIE

.PHONY: all ci signoff slice slice-synth slice-floorplan slice-place slice-cts slice-picture slice-gds-picture slice-views \
	slice-global-route slice-route \
	tile tile-plan tile-synth tile-floorplan pll-views tile-place tile-cts tile-global-route tile-route tile-picture tile-gds-picture \
	check-floorplan check-floorplan-bad \
	synth-counts FORCE
all: slice tile

include scripts/checks.mk
include tools/equivalence.mk

# Landing checks, as CI runs them.
ci:
	bash scripts/ci.sh

# FINGERPRINTS
# A stage reruns when the content of its inputs changes: each stage has a fingerprint of its scripts,
# settings and the fingerprint of the stage before it, and the file is rewritten only when that changes.
fingerprint = mkdir -p $(dir $@) && { printf '%s\n' $(2); cat $(1); } | sha256sum > $@.new && \
	{ cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# SYNTHESIS
$(SLICE_DIR)/synth.fp: FORCE
	@$(call fingerprint,tools/synth.tcl $(SLICE_RTL) $(SLICE_SDC),force_slice)

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.fp
	rm -f $@
	$(call synthesize,force_slice,$(SLICE_DIR),$(SLICE_SDC),,,$(SLICE_RTL),$(SLICE_DIR)/synth.log)
	cp $(SLICE_SDC) $(SLICE_DIR)/synth.sdc

slice-synth: $(SLICE_DIR)/synth.v

TILE_SYNTH_DIR := $(SYNTH_DIR)/tile$(LANE_SUFFIX)

$(TILE_SYNTH_DIR)/synth.fp: FORCE
	@$(call fingerprint,tools/synth.tcl $(TILE_RTL) $(TILE_SDC) $(TILE_LIBERTY),tersoff_tile)

$(TILE_SYNTH_DIR)/synth.v: $(TILE_SYNTH_DIR)/synth.fp
	rm -f $@
	$(call synthesize,tersoff_tile,$(TILE_SYNTH_DIR),$(TILE_SDC),force_slice$(comma)tile_pll,$(TILE_LIBERTY),$(TILE_RTL),$(TILE_SYNTH_DIR)/synth.log)

tile-synth: $(TILE_SYNTH_DIR)/synth.v

comma := ,

# Cell counts of the slice at one and two lanes and of the top, for choosing LANES.
synth-counts:
	$(MAKE) $(SYNTH_DIR)/lanes1/synth.v $(SYNTH_DIR)/lanes2/synth.v $(SYNTH_DIR)/tile/synth.v
	for level in lanes1 lanes2 tile; do \
		printf '%s ' $$level; grep -E '^(cells|registers|area)' $(SYNTH_DIR)/$$level/synth_results.txt | tr '\n' ' '; echo; \
	done > $(SYNTH_DIR)/counts.txt
	cat $(SYNTH_DIR)/counts.txt

# $(call slice_sources,N): the slice's files with the package of N lanes
slice_sources = $(patsubst $(LANE_PACKAGE),rtl/lanes$(1)/lane_count_pkg.sv,$(SLICE_RTL))

$(SYNTH_DIR)/lanes%/synth.fp: FORCE
	@$(call fingerprint,tools/synth.tcl $(call slice_sources,$*) $(SLICE_SDC),force_slice)

$(SYNTH_DIR)/lanes%/synth.v: $(SYNTH_DIR)/lanes%/synth.fp
	rm -f $@
	$(call synthesize,force_slice,$(SYNTH_DIR)/lanes$*,$(SLICE_SDC),,,$(call slice_sources,$*),$(SYNTH_DIR)/lanes$*/synth.log)

# SLICE FLOORPLAN
$(SLICE_DIR)/floorplan.fp: FORCE | $(SLICE_DIR)/synth.v
	@$(call fingerprint,$(SLICE_DIR)/synth.fp $(SLICE_SETUP) flow/slice/floorplan.tcl flow/slice/pdn.tcl flow/scan/swap.tcl,$(SLICE_DIE))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/floorplan.fp
	rm -f $@ $(SLICE_DIR)/2_floorplan.def
	mkdir -p $(SLICE_DIR)/reports
	$(call layout,flow/slice/floorplan.tcl,$(SLICE_DIR)/2_floorplan.log)

slice-floorplan: $(SLICE_DIR)/2_floorplan.odb

# SLICE PLACEMENT
$(SLICE_DIR)/place.fp: FORCE | $(SLICE_DIR)/2_floorplan.odb
	@$(call fingerprint,$(SLICE_DIR)/floorplan.fp $(SLICE_SETUP) flow/slice/place.tcl flow/scan/stitch.tcl)

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/place.fp
	rm -f $@ $(SLICE_DIR)/3_place.def
	$(call layout,flow/slice/place.tcl,$(SLICE_DIR)/3_place.log)

slice-place: $(SLICE_DIR)/3_place.odb

# SLICE CLOCK TREE
$(SLICE_DIR)/cts.fp: FORCE | $(SLICE_DIR)/3_place.odb
	@$(call fingerprint,$(SLICE_DIR)/place.fp $(SLICE_SETUP) flow/lib/cts.tcl flow/slice/cts.tcl constraints/slice_shift.sdc)

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/cts.fp
	rm -f $@ $(SLICE_DIR)/4_cts.def
	$(call layout,flow/slice/cts.tcl,$(SLICE_DIR)/4_cts.log)

slice-cts: $(SLICE_DIR)/4_cts.odb

# SLICE ROUTING
# The floorplan is judged at global route, which stops on any overflow before detailed routing.
$(SLICE_DIR)/global_route.fp: FORCE | $(SLICE_DIR)/4_cts.odb
	@$(call fingerprint,$(SLICE_DIR)/cts.fp $(SLICE_SETUP) flow/lib/route.tcl flow/slice/global_route.tcl)

$(SLICE_DIR)/5_1_global_route.odb: $(SLICE_DIR)/global_route.fp
	rm -f $@ $(SLICE_DIR)/5_1_global_route.def
	$(call layout,flow/slice/global_route.tcl,$(SLICE_DIR)/5_1_global_route.log)

slice-global-route: $(SLICE_DIR)/5_1_global_route.odb

$(SLICE_DIR)/route.fp: FORCE | $(SLICE_DIR)/5_1_global_route.odb
	@$(call fingerprint,$(SLICE_DIR)/global_route.fp $(SLICE_SETUP) flow/lib/route.tcl flow/lib/eco.tcl flow/slice/route.tcl)

$(SLICE_DIR)/final.odb: $(SLICE_DIR)/route.fp
	rm -f $@ $(SLICE_DIR)/final.def $(SLICE_DIR)/final.v
	$(call layout,flow/slice/route.tcl,$(SLICE_DIR)/5_route.log)

# GDS
# The routed DEF with the cells' drawings merged in; the SRAMs have none.
PYTHON_EXE ?= python3
KIT := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram7_256x32 fakeram7_128x64 fakeram_256x128,$(KIT)/lef/$(sram).lef)
CELL_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_DIR)/final.gds: $(SLICE_DIR)/final.odb flow/lib/gds.py
	$(PYTHON_EXE) flow/lib/gds.py --def $(SLICE_DIR)/final.def --out $@ --top force_slice --tech $(KIT)/KLayout/asap7.lyt \
		--lef $(SLICE_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' > $(SLICE_DIR)/gds.log 2>&1

slice-route: $(SLICE_DIR)/final.gds

slice: slice-views

# PICTURES
slice-picture: $(SLICE_DIR)/3_place.odb
	STAGE=3_place DESIGN_DIR=$(SLICE_DIR) IMAGE=$(SLICE_DIR)/reports/3_place.png \
		CONGESTION_IMAGE=$(SLICE_DIR)/reports/3_place_congestion.png \
		$(call draw,flow/lib/picture.tcl,$(SLICE_DIR)/picture.log)

# The merged GDS in KLayout, where a slice shows its cells and wires instead of its abstract. The SRAMs
# and the PLL have no drawing there and take their outlines from their LEFs.
SLICE_SRAM_LEFS := $(foreach sram,fakeram7_256x32 fakeram7_128x64 fakeram_256x128,$(KIT)/lef/$(sram).lef)
SLICE_GDS_IMAGE ?= $(SLICE_DIR)/reports/final_gds.png
GDS_PICTURE_WIDTH ?= 1000
gds_picture = mkdir -p $(dir $(2)) && $(PIN) $(PYTHON_EXE) flow/lib/gds_picture.py --gds $(1) --out $(2) --lef $(3) \
	--threads $(THREADS) --width $(GDS_PICTURE_WIDTH) $(4) > $(basename $(2)).log 2>&1

slice-gds-picture: $(SLICE_DIR)/final.gds
	$(call gds_picture,$<,$(SLICE_GDS_IMAGE),$(SLICE_SRAM_LEFS))

# SLICE VIEWS
# Abstract and timing views for the tile, each corner in a session of its own, from the clock-tree
# stage, so that the clock pin carries the tree and its insertion rather than the whole clock net.
VIEW_STAGE := 4_cts
VIEW_CORNERS := ss tt ff

$(SLICE_DIR)/views.sdc: $(SLICE_DIR)/views.fp
	grep -v set_driving_cell $(SLICE_SDC) > $@

$(SLICE_DIR)/views.fp: FORCE | $(SLICE_DIR)/$(VIEW_STAGE).odb
	@$(call fingerprint,$(SLICE_DIR)/cts.fp $(SLICE_SETUP) flow/slice/views.tcl $(SLICE_SDC),$(VIEW_STAGE))

$(SLICE_DIR)/force_slice_%.lib: $(SLICE_DIR)/views.fp $(SLICE_DIR)/views.sdc
	CORNER=$$(echo $* | tr a-z A-Z) VIEW_STAGE=$(VIEW_STAGE) $(call layout,flow/slice/views.tcl,$(SLICE_DIR)/views_$*.log)

$(SLICE_DIR)/force_slice.lef $(SLICE_DIR)/force_slice_ss.latency: $(SLICE_DIR)/force_slice_ss.lib

slice-views: $(SLICE_DIR)/force_slice.lef $(addprefix $(SLICE_DIR)/force_slice_,$(addsuffix .lib,$(VIEW_CORNERS)))

# TILE
TILE_DIR ?= $(BUILD)/tile$(LANE_SUFFIX)
# The grid's feed points, which the floorplan stage writes and sign-off reads; the larger two-lane die
# has more bumps.
TILE_POWER := signoff/tile$(LANE_SUFFIX)_power.toml
TILE_NETLIST := $(TILE_SYNTH_DIR)/synth.v
PLL_LEF := views/pll/tile_pll.lef
PLL_LIB := views/pll/tile_pll_ss.lib
PLL_LIB_FAST := views/pll/tile_pll_ff.lib

# The PLL's views as their generator writes them now, for sign-off to compare with the committed ones.
# They are written on every call, so that a copy edited by hand never stands in for them.
PLL_VIEWS_BUILT := $(addprefix $(BUILD)/views/pll/,tile_pll.lef tile_pll_ss.lib tile_pll_tt.lib tile_pll_ff.lib)

$(PLL_VIEWS_BUILT) &: views/pll/make_views.py FORCE
	$(PYTHON_EXE) views/pll/make_views.py --out $(BUILD)/views/pll

pll-views: $(PLL_VIEWS_BUILT)

# The slice's views from its clock-tree stage, or with SLICE_VIEWS=plan the planned outline and
# boundary budgets of make tile-plan, so the tile can go ahead of the slice.
SLICE_VIEWS ?= slice
ifeq ($(SLICE_VIEWS),plan)
TILE_SLICE_LEF := $(TILE_DIR)/plan/force_slice.lef
TILE_SLICE_LIB := $(TILE_DIR)/plan/force_slice_budget.lib
TILE_SLICE_LIB_FAST := $(TILE_SLICE_LIB)
TILE_SLICE_LATENCY :=
TILE_SLICE_CHAINS :=
else
TILE_SLICE_LEF := $(SLICE_DIR)/force_slice.lef
TILE_SLICE_LIB := $(SLICE_DIR)/force_slice_ss.lib
TILE_SLICE_LIB_FAST := $(SLICE_DIR)/force_slice_ff.lib
TILE_SLICE_LATENCY := $(SLICE_DIR)/force_slice_ss.latency
TILE_SLICE_CHAINS := $(TILE_DIR)/slice_chains.txt
endif

TILE_ENV := TILE_DIR=$(TILE_DIR) TILE_SDC=$(TILE_SDC) TILE_SHIFT_SDC=$(TILE_SHIFT_SDC) TILE_NETLIST=$(TILE_NETLIST) \
	SLICE_LEF=$(TILE_SLICE_LEF) SLICE_LIB=$(TILE_SLICE_LIB) SLICE_LIB_FAST=$(TILE_SLICE_LIB_FAST) \
	SLICE_LATENCY=$(TILE_SLICE_LATENCY) SLICE_CHAINS=$(TILE_SLICE_CHAINS) PLL_LEF=$(PLL_LEF) PLL_LIB=$(PLL_LIB) \
	PLL_LIB_FAST=$(PLL_LIB_FAST)

# Planned slice views, sized from the slice's floorplan.
$(TILE_DIR)/plan/force_slice.lef: $(SLICE_DIR)/2_floorplan.odb flow/tile/slice_plan.tcl
	tclsh flow/tile/slice_plan.tcl $$(awk '/^DIEAREA/ { print $$7 / 1000, $$8 / 1000; exit }' $(SLICE_DIR)/2_floorplan.def) \
		$(TILE_DIR)/plan

$(TILE_DIR)/plan/force_slice_budget.lib: $(TILE_DIR)/plan/force_slice.lef

tile-plan: $(TILE_DIR)/plan/force_slice.lef

# The length of each chain of the stitched slice, which bounds the top's chains.
$(TILE_DIR)/slice_chains.txt: $(SLICE_DIR)/3_place.odb flow/tile/slice_chains.py
	mkdir -p $(TILE_DIR)
	$(PYTHON_EXE) flow/tile/slice_chains.py --netlist $(SLICE_DIR)/3_place.v --out $@

# TILE FLOORPLAN
$(TILE_DIR)/floorplan.fp: FORCE | $(TILE_NETLIST) $(TILE_SLICE_LEF)
	@$(call fingerprint,$(TILE_SYNTH_DIR)/synth.fp $(FLOW_LIB) flow/scan/swap.tcl flow/tile/setup.tcl flow/tile/regions.tcl \
		flow/tile/floorplan.tcl flow/tile/pdn.tcl $(TILE_SLICE_LEF) $(PLL_LEF),slice_views=$(SLICE_VIEWS))

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/floorplan.fp
	rm -f $@ $(TILE_DIR)/2_floorplan.def
	mkdir -p $(TILE_DIR)/reports
	$(TILE_ENV) $(call layout,flow/tile/floorplan.tcl,$(TILE_DIR)/2_floorplan.log)
	@cmp -s $(TILE_DIR)/power_sources.toml $(TILE_POWER) || \
		{ echo "$(TILE_POWER) differs from the grid's feed points in $(TILE_DIR)/power_sources.toml"; exit 1; }

tile-floorplan: $(TILE_DIR)/2_floorplan.odb

# TILE PLACEMENT
$(TILE_DIR)/place.fp: FORCE | $(TILE_DIR)/2_floorplan.odb $(TILE_SLICE_LIB) $(TILE_SLICE_CHAINS)
	@$(call fingerprint,$(TILE_DIR)/floorplan.fp $(FLOW_LIB) flow/scan/stitch.tcl flow/tile/setup.tcl flow/tile/regions.tcl \
		flow/tile/place.tcl flow/tile/scan.tcl $(TILE_SDC) $(TILE_SLICE_LIB) $(TILE_SLICE_CHAINS) $(PLL_LIB))

$(TILE_DIR)/3_place.odb: $(TILE_DIR)/place.fp
	rm -f $@ $(TILE_DIR)/3_place.def
	$(TILE_ENV) $(call layout,flow/tile/place.tcl,$(TILE_DIR)/3_place.log)

tile-place: $(TILE_DIR)/3_place.odb

# TILE CLOCK TREE
$(TILE_DIR)/cts.fp: FORCE | $(TILE_DIR)/3_place.odb $(TILE_SLICE_LIB_FAST) $(TILE_SLICE_LATENCY)
	@$(call fingerprint,$(TILE_DIR)/place.fp $(FLOW_LIB) flow/lib/cts.tcl flow/tile/setup.tcl flow/tile/regions.tcl flow/tile/cts.tcl \
		$(TILE_SHIFT_SDC) $(TILE_SLICE_LIB_FAST) $(TILE_SLICE_LATENCY) $(PLL_LIB_FAST))

$(TILE_DIR)/4_cts.odb: $(TILE_DIR)/cts.fp
	rm -f $@ $(TILE_DIR)/4_cts.def
	$(TILE_ENV) $(call layout,flow/tile/cts.tcl,$(TILE_DIR)/4_cts.log)

tile-cts: $(TILE_DIR)/4_cts.odb

# TILE ROUTING
# As at the slice, the floorplan is judged at global route, which stops on any overflow.
$(TILE_DIR)/global_route.fp: FORCE | $(TILE_DIR)/4_cts.odb
	@$(call fingerprint,$(TILE_DIR)/cts.fp $(FLOW_LIB) flow/tile/setup.tcl flow/lib/route.tcl flow/tile/global_route.tcl)

$(TILE_DIR)/5_1_global_route.odb: $(TILE_DIR)/global_route.fp
	rm -f $@ $(TILE_DIR)/5_1_global_route.def
	$(TILE_ENV) $(call layout,flow/tile/global_route.tcl,$(TILE_DIR)/5_1_global_route.log)

tile-global-route: $(TILE_DIR)/5_1_global_route.odb

$(TILE_DIR)/route.fp: FORCE | $(TILE_DIR)/5_1_global_route.odb
	@$(call fingerprint,$(TILE_DIR)/global_route.fp $(FLOW_LIB) flow/tile/setup.tcl flow/lib/route.tcl flow/lib/eco.tcl \
		flow/tile/route.tcl)

$(TILE_DIR)/final.odb: $(TILE_DIR)/route.fp
	rm -f $@ $(TILE_DIR)/final.def $(TILE_DIR)/final.v
	$(TILE_ENV) $(call layout,flow/tile/route.tcl,$(TILE_DIR)/5_route.log)

# The slices take their drawing from the routed slice's GDS. The PLL has a LEF view only and stays
# an empty cell, as do the SRAMs.
TILE_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach sram,fakeram7_256x256 fakeram7_2048x39,$(KIT)/lef/$(sram).lef) $(TILE_SLICE_LEF) $(PLL_LEF)

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.odb $(SLICE_DIR)/final.gds flow/lib/gds.py
	$(PYTHON_EXE) flow/lib/gds.py --def $(TILE_DIR)/final.def --out $@ --top tersoff_tile --tech $(KIT)/KLayout/asap7.lyt \
		--lef $(TILE_LEFS) --gds $(CELL_GDS) $(SLICE_DIR)/final.gds --allow-empty 'fakeram.*|tile_pll' > $(TILE_DIR)/gds.log 2>&1

tile-route: $(TILE_DIR)/final.gds

tile: tile-cts

# TILE PICTURE
TILE_PICTURE_STAGE ?= 3_place

tile-picture: $(TILE_DIR)/$(TILE_PICTURE_STAGE).odb
	STAGE=$(TILE_PICTURE_STAGE) DESIGN_DIR=$(TILE_DIR) EXTRA_LEFS="$(TILE_SLICE_LEF) $(PLL_LEF)" WIDTH=1000 \
		IMAGE=$(TILE_DIR)/reports/$(TILE_PICTURE_STAGE).png \
		CONGESTION_IMAGE=$(TILE_DIR)/reports/$(TILE_PICTURE_STAGE)_congestion.png \
		$(call draw,flow/lib/picture.tcl,$(TILE_DIR)/picture.log)

TILE_GDS_IMAGE ?= $(TILE_DIR)/reports/final_gds.png

tile-gds-picture: $(TILE_DIR)/final.gds
	$(call gds_picture,$<,$(TILE_GDS_IMAGE),$(SLICE_SRAM_LEFS) \
		$(foreach sram,fakeram7_256x256 fakeram7_2048x39,$(KIT)/lef/$(sram).lef) $(PLL_LEF),--regions $(TILE_DIR)/final.def)

# FLOORPLAN AND SCAN TARGETS
# The placed layouts of both levels against the specification's floorplan and scan figures. Each must
# have the configuration's lane count, which the tile takes from the slice netlist whose abstract it holds.
# $(call floorplan_check,LEVEL,DEF,ENVIRONMENT,LOG[,LANES])
floorplan_check = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_LANES=$(or $(5),$(LANES)) SLICE_LEF=$(TILE_SLICE_LEF) \
	CHECK_SLICE_NETLIST=$(SLICE_DIR)/synth.v SLICE_CHAINS=$(TILE_SLICE_CHAINS) PLL_LEF=$(PLL_LEF) $(3) \
	$(call draw,scripts/check_floorplan.tcl,$(4)); status=$$?; cat $(4); [ $$status -eq 0 ]

check-floorplan: $(SLICE_DIR)/3_place.odb $(TILE_DIR)/3_place.odb $(TILE_SLICE_CHAINS)
	@$(call check_run,check-floorplan,$(call floorplan_check,slice,$(SLICE_DIR)/3_place.def,,$(CHECKS_DIR)/floorplan_slice.session.log); \
		slice_status=$$?; $(call floorplan_check,tile,$(TILE_DIR)/3_place.def,,$(CHECKS_DIR)/floorplan_tile.session.log) && \
		[ $$slice_status -eq 0 ])

# The placed tile with its northwest slice turned to R0, with chain 33 cut from its input, with chain 32
# run on through chain 33's flops (also as with the planned views, with the slice's chains taken from
# its netlist), and with an atom port cell and an atom FIFO cell moved beside the northeast slice; the
# placed slice with a cell of one lane more than it has.
check-floorplan-bad: $(TILE_DIR)/3_place.odb $(SLICE_DIR)/3_place.odb $(TILE_SLICE_CHAINS)
	@$(call check_fails,check-floorplan,$(call floorplan_check,tile,$(TILE_DIR)/3_place.def,CHECK_BREAK=orientation,\
		$(CHECKS_DIR)/bad/floorplan_tile.session.log),FAIL  orientation u_slice_nw)
	@$(call check_fails,check-floorplan-chain,$(call floorplan_check,tile,$(TILE_DIR)/3_place.def,CHECK_BREAK=chain,\
		$(CHECKS_DIR)/bad/floorplan_chain.session.log),FAIL  scan_chains)
	@$(call check_fails,check-floorplan-length,$(call floorplan_check,tile,$(TILE_DIR)/3_place.def,CHECK_BREAK=length,\
		$(CHECKS_DIR)/bad/floorplan_length.session.log),FAIL  scan_chain_length)
	@$(call check_fails,check-floorplan-length-planned,$(call floorplan_check,tile,$(TILE_DIR)/3_place.def,CHECK_BREAK=length \
		SLICE_CHAINS=,$(CHECKS_DIR)/bad/floorplan_length_planned.session.log),FAIL  scan_chain_length)
	@$(call check_fails,check-floorplan-atom-port,$(call floorplan_check,tile,$(TILE_DIR)/3_place.def,CHECK_BREAK=atom_port,\
		$(CHECKS_DIR)/bad/floorplan_atom_port.session.log),FAIL  atom_port_at_pins)
	@$(call check_fails,check-floorplan-atom-fifo,$(call floorplan_check,tile,$(TILE_DIR)/3_place.def,CHECK_BREAK=atom_fifo,\
		$(CHECKS_DIR)/bad/floorplan_atom_fifo.session.log),FAIL  atom_fifo_region)
	@$(call check_fails,check-floorplan-lanes,$(call floorplan_check,slice,$(SLICE_DIR)/3_place.def,CHECK_BREAK=lanes,\
		$(CHECKS_DIR)/bad/floorplan_slice.session.log),FAIL  lanes)

# SIGN-OFF
# Both levels from their sources to GDS and the hand-off views, the sign-off command on each level's
# configuration of this lane count, slice first (SIGNOFF_FLAGS=--release adds the release bars), and the
# project's own checks with the views read back. Every step runs after a failure too, and the target
# fails unless all pass. A configuration's run is written to SIGNOFF_DIR under its own name.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_THREADS ?= 8
SIGNOFF_CONFIGURATIONS := slice$(LANE_SUFFIX) tile$(LANE_SUFFIX)
TILE_SIGNOFF_RUN ?= $(SIGNOFF_DIR)/tile$(LANE_SUFFIX)

SIGNOFF_FLAGS ?=

signoff:
	@status=0; $(MAKE) --no-print-directory slice-route slice-views tile-route pll-views handoff || status=1; \
	mkdir -p $(SIGNOFF_DIR); \
	for level in $(SIGNOFF_CONFIGURATIONS); do \
		$(PIN) signoff run signoff/$$level.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/$$level.log 2>&1; \
		tail -1 $(SIGNOFF_DIR)/$$level.log; \
		tail -1 $(SIGNOFF_DIR)/$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	$(MAKE) --no-print-directory checks check-floorplan handoff-check || status=1; \
	exit $$status

include flow/handoff.mk
