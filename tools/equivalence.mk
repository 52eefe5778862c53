# EQUIVALENCE
# The RTL is synthesized again with its stages, which guide the check. The flow's own synthesis writes
# none, and a new run gives its netlist byte for byte while the RTL stands.

EQCHECK_DIR = $(BUILD)/eqcheck
EQCHECK_STAGE ?= $(or $(EQUIVALENCE_STAGE),3_place)
EQCHECK_WALL ?= 600
# Further options of the slice's job, such as --reset core_rst_n=0, --allow-cloned-gates or --chosen-after-reset.
EQUIVALENCE_OPTIONS ?=

.PHONY: eqcheck eqcheck-slice eqcheck-tile eqcheck-slice-bad

# $(call eqcheck_netlist,LAYOUT_DIR,SYNTHESIZED): the stage's netlist where it exists
eqcheck_netlist = $(firstword $(wildcard $(1)/$(EQCHECK_STAGE).v) $(2))

# $(call equivalence,NAME,TOP,NETLIST,FLOW_SYNTHESIS,SDC,LANES,BLACK_BOXES,EXTRA_LIBERTY,SOURCES,OPTIONS)
equivalence = started=$$(date +%s); rm -rf $(EQCHECK_DIR)/$(1) && mkdir -p $(EQCHECK_DIR)/$(1)/in && \
	$(call synthesize,$(2),$(EQCHECK_DIR)/$(1)/in/synth,$(5),$(6),$(7),$(8),$(9),$(EQCHECK_DIR)/$(1)/synth.log, \
		$(EQCHECK_DIR)/$(1)/in/synth/stages); \
	$(PIN) python3 tools/eqcheck.py --name $(1) --top $(2) --netlist $(3) --flow-synthesis $(4) \
		--work $(EQCHECK_DIR)/$(1) --blackbox '$(7)' --threads $(THREADS) --wall $(EQCHECK_WALL) \
		--started $$started --results $(EQCHECK_DIR)/RESULTS.txt $(10) $(9)

# $(call slice_equivalence,NAME,OPTIONS) and $(call tile_equivalence,NAME,OPTIONS)
slice_equivalence = $(call equivalence,$(1),force_slice,$(call eqcheck_netlist,$(SLICE_DIR),$(SLICE_DIR)/synth.v), \
	$(SLICE_DIR)/synth.v,$(SLICE_SDC),$(LANES),,,$(SLICE_RTL),--clock core_clk \
	$(EQUIVALENCE_OPTIONS) $(2))

# The slices and the PLL are black boxes here, compared at their pins like the SRAMs.
eqcheck_tile_boxes := force_slice,tile_pll
tile_equivalence = $(call equivalence,$(1),tersoff_tile,$(call eqcheck_netlist,$(TILE_DIR),$(TILE_NETLIST)), \
	$(TILE_NETLIST),$(TILE_SDC),,$(eqcheck_tile_boxes),$(TILE_LIBERTY),$(TILE_RTL), \
	--clock fabric_clk --clock apb_pclk --clock pll_ref_clk $(2))

eqcheck: eqcheck-slice eqcheck-tile

eqcheck-slice:
	@$(call slice_equivalence,slice)

eqcheck-tile:
	@$(call tile_equivalence,tile)

# The slice's netlist with the output buffer of partial_valid turned into an inverter. The check must
# find the difference there and exit 1, so this target fails.
eqcheck-slice-bad:
	@$(call slice_equivalence,slice-bad,--flip partial_valid)

# Tool-free names for the Makefile's users: the stage is EQUIVALENCE_STAGE.
.PHONY: equivalence equivalence-slice equivalence-tile equivalence-slice-bad
equivalence: eqcheck
equivalence-slice: eqcheck-slice
equivalence-tile: eqcheck-tile
equivalence-slice-bad: eqcheck-slice-bad
