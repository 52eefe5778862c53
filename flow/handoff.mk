# HAND-OFF
# Both routed levels as integration takes them, in HANDOFF_DIR (build/handoff at one lane): GDS,
# abstracts, timing models at SS, TT and FF, netlists with and without supplies, parasitics, the
# signed-off constraints of each mode and corner with their port delays resolved, and the tile's port
# budgets. Each lane count has its own folder, feed points and limits.
HANDOFF_DIR := $(BUILD)/handoff$(LANE_SUFFIX)
HANDOFF_WORK := $(HANDOFF_DIR)/work
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
POWER_SOURCES := $(TILE_POWER)
TILE_LIMITS := signoff/tile$(LANE_SUFFIX).limits.toml

.PHONY: handoff

# The flow's files that the hand-off reads are made by their own targets only when they are missing,
# so a hand-off never rebuilds a layout that stands. Its stages rerun when those files' content changes.
routed = $(foreach file,$(1),$(if $(wildcard $(file)),,$(file)))

SLICE_VIEWS_BUILT := $(SLICE_DIR)/force_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_DIR)/force_slice_$(corner).lib \
	$(SLICE_DIR)/force_slice_$(corner).latency)

# SLICE
# Parasitics and netlists from the routed slice, whose abstract must equal the one the tile was built with.
$(HANDOFF_DIR)/slice.fp: FORCE | $(call routed,$(SLICE_DIR)/final.odb $(SLICE_DIR)/force_slice.lef)
	@$(call fingerprint,$(SLICE_DIR)/final.odb $(SLICE_DIR)/force_slice.lef flow/lib/setup.tcl flow/slice/setup.tcl \
		flow/handoff/slice.tcl)

HANDOFF_SLICE_LAYOUT := $(addprefix $(HANDOFF_DIR)/slice/force_slice,.spef .v _pg.v)

$(HANDOFF_SLICE_LAYOUT) &: $(HANDOFF_DIR)/slice.fp
	rm -f $(HANDOFF_SLICE_LAYOUT)
	mkdir -p $(HANDOFF_DIR)/slice $(HANDOFF_WORK)
	HANDOFF_DIR=$(HANDOFF_DIR) $(call layout,flow/handoff/slice.tcl,$(HANDOFF_WORK)/slice.log)

# The slice's GDS, abstract, timing views and register latencies as the tile was built and signed off
# with them.
$(HANDOFF_DIR)/slice_copies.fp: FORCE | $(call routed,$(SLICE_DIR)/final.gds $(SLICE_VIEWS_BUILT))
	@$(call fingerprint,$(SLICE_DIR)/final.gds $(SLICE_VIEWS_BUILT))

HANDOFF_SLICE_COPIES := $(HANDOFF_DIR)/slice/force_slice.gds $(addprefix $(HANDOFF_DIR)/slice/,$(notdir $(SLICE_VIEWS_BUILT)))

$(HANDOFF_SLICE_COPIES) &: $(HANDOFF_DIR)/slice_copies.fp $(HANDOFF_SLICE_LAYOUT)
	mkdir -p $(HANDOFF_DIR)/slice
	cp $(SLICE_DIR)/final.gds $(HANDOFF_DIR)/slice/force_slice.gds
	cp $(SLICE_VIEWS_BUILT) $(HANDOFF_DIR)/slice/

# TILE
# Parasitics, netlists and the abstract, with supply pins at the bumps, from the routed tile.
$(HANDOFF_DIR)/tile.fp: FORCE | $(call routed,$(TILE_DIR)/final.odb $(TILE_SLICE_LEF))
	@$(call fingerprint,$(TILE_DIR)/final.odb $(TILE_SLICE_LEF) $(PLL_LEF) $(POWER_SOURCES) flow/lib/setup.tcl \
		flow/lib/floorplan.tcl flow/tile/setup.tcl flow/handoff/tile.tcl)

HANDOFF_TILE_LAYOUT := $(addprefix $(HANDOFF_DIR)/tile/tersoff_tile,.spef .v _pg.v .lef)

$(HANDOFF_TILE_LAYOUT) &: $(HANDOFF_DIR)/tile.fp
	rm -f $(HANDOFF_TILE_LAYOUT)
	mkdir -p $(HANDOFF_DIR)/tile $(HANDOFF_WORK)
	HANDOFF_DIR=$(HANDOFF_DIR) POWER_SOURCES=$(POWER_SOURCES) $(TILE_ENV) \
		$(call layout,flow/handoff/tile.tcl,$(HANDOFF_WORK)/tile.log)

# Timing models of the functional mode, a corner a session, over the extracted tile, and the port
# budgets at the pins that each corner's clock arrivals give.
$(HANDOFF_WORK)/tersoff_tile_views.sdc $(HANDOFF_WORK)/tersoff_tile_drivers.sdc &: $(TILE_SDC)
	mkdir -p $(HANDOFF_WORK)
	grep -v set_driving_cell $(TILE_SDC) > $(HANDOFF_WORK)/tersoff_tile_views.sdc
	grep set_driving_cell $(TILE_SDC) > $(HANDOFF_WORK)/tersoff_tile_drivers.sdc

HANDOFF_TIMING_IN := $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_DIR)/force_slice_$(corner).lib views/pll/tile_pll_$(corner).lib)

$(HANDOFF_DIR)/tile_timing.fp: FORCE | $(call routed,$(HANDOFF_TIMING_IN))
	@$(call fingerprint,$(HANDOFF_DIR)/tile.fp $(HANDOFF_TIMING_IN) $(TILE_SDC) flow/lib/setup.tcl flow/tile/setup.tcl \
		flow/handoff/timing.tcl)

$(HANDOFF_DIR)/tile/tersoff_tile_%.lib: $(HANDOFF_DIR)/tile_timing.fp $(HANDOFF_DIR)/tile/tersoff_tile.spef \
		$(HANDOFF_WORK)/tersoff_tile_views.sdc $(HANDOFF_WORK)/tersoff_tile_drivers.sdc
	rm -f $@
	CORNER=$$(echo $* | tr a-z A-Z) HANDOFF_DIR=$(HANDOFF_DIR) $(TILE_ENV) SLICE_LIB=$(SLICE_DIR)/force_slice_$*.lib \
		PLL_LIB=views/pll/tile_pll_$*.lib $(call layout,flow/handoff/timing.tcl,$(HANDOFF_WORK)/timing_$*.log)

$(HANDOFF_DIR)/tile/tersoff_tile_budgets_%.sdc $(HANDOFF_DIR)/tile/tersoff_tile_budgets_%.tsv: \
		$(HANDOFF_DIR)/tile/tersoff_tile_%.lib flow/handoff/budgets.py $(TILE_LIMITS)
	$(PYTHON_EXE) flow/handoff/budgets.py --sdc $(HANDOFF_WORK)/tersoff_tile_func_$*.sdc \
		--arrivals $(HANDOFF_WORK)/tersoff_tile_arrivals_$*.tsv --limits $(TILE_LIMITS) --corner $* --cell tersoff_tile \
		--sdc-out $(HANDOFF_DIR)/tile/tersoff_tile_budgets_$*.sdc --table-out $(HANDOFF_DIR)/tile/tersoff_tile_budgets_$*.tsv

# The tile's GDS, with the slices' drawings merged in.
$(HANDOFF_DIR)/tile_copies.fp: FORCE | $(call routed,$(TILE_DIR)/final.gds)
	@$(call fingerprint,$(TILE_DIR)/final.gds)

HANDOFF_TILE_COPIES := $(HANDOFF_DIR)/tile/tersoff_tile.gds

$(HANDOFF_TILE_COPIES) &: $(HANDOFF_DIR)/tile_copies.fp
	mkdir -p $(HANDOFF_DIR)/tile
	cp $(TILE_DIR)/final.gds $(HANDOFF_DIR)/tile/tersoff_tile.gds

# STAND-ALONE CONSTRAINTS
# The signed-off constraints count port budgets from a clock's mean register arrival through a
# procedure of the sign-off installation, which an integrator's tools lack. The open timer reads
# them as sign-off does, a level, mode and corner a session, over the hand-off's netlist and
# parasitics, and each port delay is then written as a number against the clock at the pin.
HANDOFF_SDC_slice_func := constraints/slice_func.sdc
HANDOFF_SDC_slice_shift := constraints/slice_shift.sdc
HANDOFF_SDC_tile_func := $(TILE_SDC)
HANDOFF_SDC_tile_shift := $(TILE_SHIFT_SDC)
HANDOFF_SDC_WORK := $(HANDOFF_WORK)/sdc

$(HANDOFF_DIR)/slice_constraints.fp: FORCE
	@$(call fingerprint,$(HANDOFF_SDC_slice_func) $(HANDOFF_SDC_slice_shift) flow/lib/setup.tcl flow/handoff/constraints.tcl)

$(HANDOFF_DIR)/tile_constraints.fp: FORCE
	@$(call fingerprint,$(HANDOFF_SDC_tile_func) $(HANDOFF_SDC_tile_shift) $(PLL_LEF) \
		$(foreach corner,$(HANDOFF_CORNERS),views/pll/tile_pll_$(corner).lib) flow/lib/setup.tcl flow/handoff/constraints.tcl)

# A stem names the mode and the corner, as func_ss.
stem_mode = $(word 1,$(subst _, ,$(1)))
stem_corner = $(word 2,$(subst _, ,$(1)))

# $(call handoff_constraints,LEVEL,DESIGN,STEM)
handoff_constraints = mkdir -p $(HANDOFF_SDC_WORK) && HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(call stem_mode,$(3)) \
	CORNER=$$(echo $(call stem_corner,$(3)) | tr a-z A-Z) HANDOFF_SDC=$(HANDOFF_SDC_$(1)_$(call stem_mode,$(3))) \
	HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_SDC_WORK) SLICE_LEF=$(HANDOFF_DIR)/slice/force_slice.lef \
	SLICE_LIB=$(HANDOFF_DIR)/slice/force_slice_$(call stem_corner,$(3)).lib PLL_LEF=$(PLL_LEF) \
	PLL_LIB=views/pll/tile_pll_$(call stem_corner,$(3)).lib THREADS=$(THREADS) \
	$(call draw,flow/handoff/constraints.tcl,$(HANDOFF_SDC_WORK)/$(2)_$(3).log)

# The constraints as read, the reference registers' arrivals and the port groups' slack of a session.
handoff_sdc_tables = $(addprefix $(HANDOFF_SDC_WORK)/$(1)_%.,as_read.sdc references.tsv slack.tsv)

$(call handoff_sdc_tables,force_slice): $(HANDOFF_DIR)/slice_constraints.fp $(HANDOFF_SLICE_LAYOUT) $(HANDOFF_SLICE_COPIES)
	$(call handoff_constraints,slice,force_slice,$*)

$(call handoff_sdc_tables,tersoff_tile): $(HANDOFF_DIR)/tile_constraints.fp $(HANDOFF_TILE_LAYOUT) $(HANDOFF_SLICE_COPIES)
	$(call handoff_constraints,tile,tersoff_tile,$*)

handoff_modes = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(mode)_$(corner).sdc))
HANDOFF_SLICE_SDC := $(addprefix $(HANDOFF_DIR)/slice/,$(call handoff_modes,force_slice))
HANDOFF_TILE_SDC := $(addprefix $(HANDOFF_DIR)/tile/,$(call handoff_modes,tersoff_tile))

# $(call standalone,LEVEL,DESIGN,STEM)
standalone = tclsh flow/handoff/standalone.tcl $(HANDOFF_SDC_$(1)_$(call stem_mode,$(3))) \
	$(HANDOFF_SDC_WORK)/$(2)_$(3).references.tsv $(2) $(call stem_mode,$(3)) $(call stem_corner,$(3)) $@

$(HANDOFF_SLICE_SDC): $(HANDOFF_DIR)/slice/force_slice_%.sdc: $(HANDOFF_SDC_WORK)/force_slice_%.references.tsv \
		flow/handoff/standalone.tcl
	$(call standalone,slice,force_slice,$*)

$(HANDOFF_TILE_SDC): $(HANDOFF_DIR)/tile/tersoff_tile_%.sdc: $(HANDOFF_SDC_WORK)/tersoff_tile_%.references.tsv \
		flow/handoff/standalone.tcl
	$(call standalone,tile,tersoff_tile,$*)

# NOTE AND MANIFEST
HANDOFF_FILES := $(HANDOFF_SLICE_LAYOUT) $(HANDOFF_SLICE_COPIES) $(HANDOFF_SLICE_SDC) $(HANDOFF_TILE_LAYOUT) \
	$(HANDOFF_TILE_COPIES) $(HANDOFF_TILE_SDC) $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_DIR)/tile/tersoff_tile_,\
	$(corner).lib budgets_$(corner).sdc budgets_$(corner).tsv))

# Files of an earlier hand-off that this one no longer writes go first, so that the note and the
# manifest cover the folder.
$(HANDOFF_DIR)/README.rst: $(HANDOFF_FILES) flow/handoff/readme.py
	rm -f $(filter-out $(HANDOFF_FILES),$(wildcard $(HANDOFF_DIR)/slice/* $(HANDOFF_DIR)/tile/*))
	$(PYTHON_EXE) flow/handoff/readme.py --dir $(HANDOFF_DIR) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --out $@

$(HANDOFF_DIR)/MANIFEST.sha256: $(HANDOFF_DIR)/README.rst
	cd $(HANDOFF_DIR) && sha256sum README.rst $(patsubst $(HANDOFF_DIR)/%,%,$(sort $(HANDOFF_FILES))) > MANIFEST.sha256

handoff: $(HANDOFF_DIR)/MANIFEST.sha256

# READ-BACK CHECK
# The tile's abstract and timing model in a fresh session of the open timer at each corner, over a
# wrapper that instantiates the tile, with its ports timed against the budgets of that corner. Each
# stand-alone constraint file in a session of its own over its level's netlist and parasitics, where
# it must read without another file and give the signed-off port delays and port slacks again.
HANDOFF_WRAPPER := tests/cases/handoff/tile_wrapper.v

.PHONY: handoff-check handoff-check-bad

# $(call handoff_read_back,CORNER,LEF,BUDGETS,LOG)
handoff_read_back = HANDOFF_CORNER=$(1) HANDOFF_LEF=$(2) HANDOFF_LIB=$(HANDOFF_DIR)/tile/tersoff_tile_$(1).lib \
	HANDOFF_BUDGETS=$(3) HANDOFF_WRAPPER=$(HANDOFF_WRAPPER) POWER_SOURCES=$(POWER_SOURCES) \
	$(call draw,scripts/check_handoff.tcl,$(4)); read_status=$$?; cat $(4); [ $$read_status -eq 0 ]

# $(call handoff_sdc_read_back,LEVEL,MODE,CORNER,SDC,LOG)
handoff_sdc_read_back = HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(4) HANDOFF_DIR=$(HANDOFF_DIR) \
	HANDOFF_WORK=$(HANDOFF_SDC_WORK) HANDOFF_READ=$(basename $(5)).sdc HANDOFF_PLL_LEF=$(PLL_LEF) \
	HANDOFF_PLL_LIB=views/pll/tile_pll_$(3).lib THREADS=$(THREADS) \
	$(call draw,scripts/check_handoff_sdc.tcl,$(5)); read_status=$$?; cat $(5); [ $$read_status -eq 0 ]

HANDOFF_LEF := $(HANDOFF_DIR)/tile/tersoff_tile.lef
handoff_budgets = $(HANDOFF_DIR)/tile/tersoff_tile_budgets_$(1).sdc
handoff_design = $(if $(filter tile,$(1)),tersoff_tile,force_slice)

handoff-check: $(HANDOFF_DIR)/MANIFEST.sha256
	@$(call check_run,handoff-check,failed=0; for corner in $(HANDOFF_CORNERS); do \
		$(call handoff_read_back,$$corner,$(HANDOFF_LEF),$(call handoff_budgets,$$corner),$(CHECKS_DIR)/handoff_$$corner.session.log) \
		|| failed=1; done; \
		$(foreach level,slice tile,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
		$(call handoff_sdc_read_back,$(level),$(mode),$(corner),$(HANDOFF_DIR)/$(level)/$(call handoff_design,$(level))_$(mode)_$(corner).sdc,\
		$(CHECKS_DIR)/handoff_sdc_$(level)_$(mode)_$(corner).session.log) || failed=1;))) [ $$failed -eq 0 ])

# The tile's abstract cut off halfway, atom_in_data's latest input set past the fabric clock's period,
# the tile's functional constraints as signed off, which source the sign-off's procedures, and the
# stand-alone ones with the stream inputs' latest delay 5 ps later.
HANDOFF_BAD := $(CHECKS_DIR)/bad/handoff
HANDOFF_BAD_LEF := $(HANDOFF_BAD)/tersoff_tile.lef
HANDOFF_BAD_BUDGETS := $(HANDOFF_BAD)/tersoff_tile_budgets_ss.sdc
HANDOFF_BAD_SOURCED := $(HANDOFF_BAD)/tile_func.sdc
HANDOFF_GOOD_SDC := $(HANDOFF_DIR)/tile/tersoff_tile_func_ss.sdc
HANDOFF_BAD_SDC := $(HANDOFF_BAD)/tersoff_tile_func_ss.sdc

handoff-check-bad: $(HANDOFF_DIR)/MANIFEST.sha256
	@mkdir -p $(HANDOFF_BAD)
	@head -c $$(($$(stat -c %s $(HANDOFF_LEF)) / 2)) $(HANDOFF_LEF) > $(HANDOFF_BAD_LEF)
	@sed 's/^set_input_delay -clock fabric_clk -max [0-9.]* \[get_ports {atom_in_data\[\*\]}\]$$/set_input_delay -clock fabric_clk -max 900.0 [get_ports {atom_in_data[*]}]/' \
		$(call handoff_budgets,ss) > $(HANDOFF_BAD_BUDGETS)
	@grep -q -- '-max 900.0 \[get_ports {atom_in_data' $(HANDOFF_BAD_BUDGETS) || \
		{ echo "FAIL  handoff-check-bad: no atom_in_data budget to move in $(call handoff_budgets,ss)"; exit 1; }
	@$(call check_fails,handoff-check-lef,$(call handoff_read_back,ss,$(HANDOFF_BAD_LEF),$(call handoff_budgets,ss),$(HANDOFF_BAD)/lef.session.log),FAIL  lef)
	@$(call check_fails,handoff-check-budget,$(call handoff_read_back,ss,$(HANDOFF_LEF),$(HANDOFF_BAD_BUDGETS),$(HANDOFF_BAD)/budget.session.log),FAIL  slack)
	@cp $(HANDOFF_SDC_tile_func) $(HANDOFF_BAD_SOURCED)
	@$(call check_fails,handoff-check-sourced,$(call handoff_sdc_read_back,tile,func,ss,$(HANDOFF_BAD_SOURCED),$(HANDOFF_BAD)/sourced.session.log),FAIL  sdc)
	@awk '/^set_input_delay -clock fabric_clk -max [0-9.]+ \$$stream_inputs$$/ { $$5 = sprintf("%.3f", $$5 + 5); moved = 1 } \
		{ print } END { exit !moved }' $(HANDOFF_GOOD_SDC) > $(HANDOFF_BAD_SDC) || \
		{ echo "FAIL  handoff-check-bad: no stream input delay to move in $(HANDOFF_GOOD_SDC)"; exit 1; }
	@$(call check_fails,handoff-check-delays,$(call handoff_sdc_read_back,tile,func,ss,$(HANDOFF_BAD_SDC),$(HANDOFF_BAD)/delays.session.log),FAIL  delays)
