include tools/tools.mk

BUILD := build
SLICE_DIR ?= $(BUILD)/slice
SYNTH_DIR := $(BUILD)/synth

# Packages first, then the modules, one a file.
RTL := $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
SLICE_RTL ?= $(RTL)
TILE_RTL ?= $(RTL)
SLICE_SDC ?= constraints/slice_func.sdc
TILE_SDC ?= constraints/tile_func.sdc
TILE_LIBERTY ?= views/pll/tile_pll_ss.lib
LANES ?=

FLOW_LIB := flow/lib/setup.tcl flow/lib/floorplan.tcl flow/lib/pdn.tcl flow/lib/place.tcl
SLICE_SETUP := $(FLOW_LIB) flow/slice/setup.tcl

export SLICE_DIR SLICE_SDC

.PHONY: all slice slice-synth slice-floorplan slice-place slice-cts slice-picture slice-views tile-synth synth-counts FORCE
all: slice

# FINGERPRINTS
# A stage reruns when the content of its inputs changes: each stage has a fingerprint of its scripts,
# settings and the fingerprint of the stage before it, and the file is rewritten only when that changes.
fingerprint = mkdir -p $(dir $@) && { printf '%s\n' $(2); cat $(1); } | sha256sum > $@.new && \
	{ cmp -s $@.new $@ && rm $@.new || mv $@.new $@; }

# SYNTHESIS
$(SLICE_DIR)/synth.fp: FORCE
	@$(call fingerprint,tools/synth.tcl $(SLICE_RTL) $(SLICE_SDC),force_slice lanes=$(LANES))

$(SLICE_DIR)/synth.v: $(SLICE_DIR)/synth.fp
	rm -f $@
	$(call synthesize,force_slice,$(SLICE_DIR),$(SLICE_SDC),$(LANES),,,$(SLICE_RTL),$(SLICE_DIR)/synth.log)
	cp $(SLICE_SDC) $(SLICE_DIR)/synth.sdc

slice-synth: $(SLICE_DIR)/synth.v

$(SYNTH_DIR)/tile/synth.fp: FORCE
	@$(call fingerprint,tools/synth.tcl $(TILE_RTL) $(TILE_SDC) $(TILE_LIBERTY),tersoff_tile)

$(SYNTH_DIR)/tile/synth.v: $(SYNTH_DIR)/tile/synth.fp
	rm -f $@
	$(call synthesize,tersoff_tile,$(SYNTH_DIR)/tile,$(TILE_SDC),,force_slice$(comma)tile_pll,$(TILE_LIBERTY),$(TILE_RTL),$(SYNTH_DIR)/tile/synth.log)

tile-synth: $(SYNTH_DIR)/tile/synth.v

comma := ,

# Cell counts of the slice at one and two lanes and of the top, for choosing LANES.
synth-counts:
	$(MAKE) $(SYNTH_DIR)/lanes1/synth.v $(SYNTH_DIR)/lanes2/synth.v $(SYNTH_DIR)/tile/synth.v
	for level in lanes1 lanes2 tile; do \
		printf '%s ' $$level; grep -E '^(cells|registers|area)' $(SYNTH_DIR)/$$level/synth_results.txt | tr '\n' ' '; echo; \
	done > $(SYNTH_DIR)/counts.txt
	cat $(SYNTH_DIR)/counts.txt

$(SYNTH_DIR)/lanes%/synth.fp: FORCE
	@$(call fingerprint,tools/synth.tcl $(SLICE_RTL) $(SLICE_SDC),force_slice lanes=$*)

$(SYNTH_DIR)/lanes%/synth.v: $(SYNTH_DIR)/lanes%/synth.fp
	rm -f $@
	$(call synthesize,force_slice,$(SYNTH_DIR)/lanes$*,$(SLICE_SDC),$*,,,$(SLICE_RTL),$(SYNTH_DIR)/lanes$*/synth.log)

# SLICE FLOORPLAN
$(SLICE_DIR)/floorplan.fp: FORCE | $(SLICE_DIR)/synth.v
	@$(call fingerprint,$(SLICE_DIR)/synth.fp $(SLICE_SETUP) flow/slice/floorplan.tcl flow/slice/pdn.tcl flow/scan/swap.tcl)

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
	@$(call fingerprint,$(SLICE_DIR)/place.fp $(SLICE_SETUP) flow/lib/cts.tcl flow/slice/cts.tcl)

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/cts.fp
	rm -f $@ $(SLICE_DIR)/4_cts.def
	$(call layout,flow/slice/cts.tcl,$(SLICE_DIR)/4_cts.log)

slice-cts: $(SLICE_DIR)/4_cts.odb

slice: slice-place

# PICTURES
slice-picture: $(SLICE_DIR)/3_place.odb
	STAGE=3_place DESIGN_DIR=$(SLICE_DIR) IMAGE=$(SLICE_DIR)/reports/3_place.png \
		CONGESTION_IMAGE=$(SLICE_DIR)/reports/3_place_congestion.png \
		$(call draw,flow/lib/picture.tcl,$(SLICE_DIR)/picture.log)

# SLICE VIEWS
# Abstract and timing views for the tile, each corner in a session of its own, from the latest stage built.
VIEW_STAGE ?= 3_place
VIEW_CORNERS := ss tt ff

$(SLICE_DIR)/views.sdc: $(SLICE_SDC)
	grep -v set_driving_cell $< > $@

$(SLICE_DIR)/views.fp: FORCE | $(SLICE_DIR)/$(VIEW_STAGE).odb
	@$(call fingerprint,$(SLICE_DIR)/place.fp $(SLICE_SETUP) flow/slice/views.tcl $(SLICE_SDC),$(VIEW_STAGE))

$(SLICE_DIR)/force_slice_ss.lib: $(SLICE_DIR)/views.fp $(SLICE_DIR)/views.sdc
	CORNER=SS VIEW_STAGE=$(VIEW_STAGE) $(call layout,flow/slice/views.tcl,$(SLICE_DIR)/views_ss.log)

$(SLICE_DIR)/force_slice_tt.lib: $(SLICE_DIR)/views.fp $(SLICE_DIR)/views.sdc
	CORNER=TT VIEW_STAGE=$(VIEW_STAGE) $(call layout,flow/slice/views.tcl,$(SLICE_DIR)/views_tt.log)

$(SLICE_DIR)/force_slice_ff.lib: $(SLICE_DIR)/views.fp $(SLICE_DIR)/views.sdc
	CORNER=FF VIEW_STAGE=$(VIEW_STAGE) $(call layout,flow/slice/views.tcl,$(SLICE_DIR)/views_ff.log)

$(SLICE_DIR)/force_slice.lef: $(SLICE_DIR)/force_slice_ss.lib

slice-views: $(SLICE_DIR)/force_slice.lef $(addprefix $(SLICE_DIR)/force_slice_,$(addsuffix .lib,$(VIEW_CORNERS)))
