# EQUIVALENCE
# The RTL is synthesized again with its stages, which guide the check. The flow's own synthesis writes
# none, and a new run gives its netlist byte for byte while the RTL stands.

# Each lane count proves its own netlists, so a two-lane job never overwrites the one-lane results.
EQCHECK_DIR = $(BUILD)/eqcheck$(LANE_SUFFIX)
EQCHECK_STAGE ?= $(or $(EQUIVALENCE_STAGE),3_place)
EQCHECK_WALL ?= 600
# Further options of the slice's job, such as --reset core_rst_n=0, --allow-cloned-gates or --chosen-after-reset.
EQUIVALENCE_OPTIONS ?=

.PHONY: eqcheck eqcheck-slice eqcheck-tile eqcheck-slice-bad eqcheck-tile-bad eqcheck-slice-routed-bad

# $(call eqcheck_netlist,LAYOUT_DIR,SYNTHESIZED[,STAGE]): the stage's netlist where it exists
eqcheck_netlist = $(firstword $(wildcard $(1)/$(or $(3),$(EQCHECK_STAGE)).v) $(2))

# $(call equivalence,NAME,TOP,NETLIST,FLOW_SYNTHESIS,SDC,BLACK_BOXES,EXTRA_LIBERTY,SOURCES,OPTIONS)
equivalence = started=$$(date +%s); rm -rf $(EQCHECK_DIR)/$(1) && mkdir -p $(EQCHECK_DIR)/$(1)/in && \
	$(call synthesize,$(2),$(EQCHECK_DIR)/$(1)/in/synth,$(5),$(6),$(7),$(8),$(EQCHECK_DIR)/$(1)/synth.log, \
		$(EQCHECK_DIR)/$(1)/in/synth/stages); \
	$(PIN) python3 tools/eqcheck.py --name $(1) --top $(2) --netlist $(3) --flow-synthesis $(4) \
		--work $(EQCHECK_DIR)/$(1) --blackbox '$(6)' --threads $(THREADS) --wall $(EQCHECK_WALL) \
		--started $$started --results $(EQCHECK_DIR)/RESULTS.txt $(9) $(8)

# $(call netlist_equivalence,NAME,TOP,GOLDEN,NETLIST,LIBRARIES,OPTIONS): a netlist against an earlier one
netlist_equivalence = started=$$(date +%s); rm -rf $(EQCHECK_DIR)/$(1) && mkdir -p $(EQCHECK_DIR)/$(1)/in && \
	$(PIN) python3 tools/eqcheck.py --name $(1) --top $(2) --golden $(3) --netlist $(4) --libraries $(5) \
		--work $(EQCHECK_DIR)/$(1) --threads $(THREADS) --wall $(EQCHECK_WALL) --started $$started \
		--results $(EQCHECK_DIR)/RESULTS.txt $(6)

# SLICE CHAIN
# The clock-tree stage makes a copy of a clock gate for every 30 registers (939 gates from 100). The copies
# have no partner in the RTL's reference, so the registers behind them find none either and a job against
# the RTL ends without an answer. A later stage is therefore proved against the placed netlist, register
# by register with the copies allowed, and the placed netlist against the RTL.
EQCHECK_AFTER_PLACE := 4_cts final
eqcheck_slice_chained = $(filter $(EQCHECK_AFTER_PLACE),$(EQCHECK_STAGE))

# $(call slice_equivalence,NAME,OPTIONS) and $(call tile_equivalence,NAME,OPTIONS)
slice_equivalence = $(call equivalence,$(1),force_slice, \
	$(call eqcheck_netlist,$(SLICE_DIR),$(SLICE_DIR)/synth.v,$(if $(eqcheck_slice_chained),3_place)), \
	$(SLICE_DIR)/synth.v,$(SLICE_SDC),,,$(SLICE_RTL),--clock core_clk \
	$(EQUIVALENCE_OPTIONS) $(2))

# $(call slice_stage_equivalence,NAME,STAGE,OPTIONS): the stage's netlist against the placed one
slice_stage_equivalence = $(call netlist_equivalence,$(1),force_slice,$(SLICE_DIR)/3_place.v,$(SLICE_DIR)/$(2).v, \
	$(SLICE_DIR)/synth_libraries.txt,--clock core_clk --allow-cloned-gates $(3))

# The slices and the PLL are black boxes here, compared at their pins like the SRAMs.
# The reduction's buffers hold five entries behind three-bit pointers, so the RTL reads an x for pointer
# values 5 to 7, which no reset reaches. Taken as a free value that the netlist must match, that x leaves
# the search with no register relation (no answer at 600 s; with four entries a proof in 46 s), so the
# tile's job lets an x of the RTL stand for any value.
eqcheck_tile_boxes := force_slice,tile_pll
tile_equivalence = $(call equivalence,$(1),tersoff_tile,$(call eqcheck_netlist,$(TILE_DIR),$(TILE_NETLIST)), \
	$(TILE_NETLIST),$(TILE_SDC),$(eqcheck_tile_boxes),$(TILE_LIBERTY),$(TILE_RTL), \
	--clock fabric_clk --clock apb_pclk --clock pll_ref_clk --golden-x dont_care $(2))

eqcheck: eqcheck-slice eqcheck-tile

eqcheck-slice:
	@$(call slice_equivalence,slice)$(if $(eqcheck_slice_chained),; status=$$?; \
		$(call slice_stage_equivalence,slice-$(EQCHECK_STAGE),$(EQCHECK_STAGE)) || status=1; exit $$status)

eqcheck-tile:
	@$(call tile_equivalence,tile)

# PLANTED FAULTS
# The output buffer of partial_valid turned into an inverter. A target fails, as a bad input must, only
# when its job ends without a proof at partial_valid. Any other end, a check that could not run among
# them, lets the target pass, so that CI's expected failure reports it. The job's own result.txt is read,
# since RESULTS.txt keeps the line of an earlier run.
eqcheck_planted = status=$$?; grep -q 'planted: .*, found$$' $(EQCHECK_DIR)/$(1)/result.txt && exit $$status; \
	echo "$(1): the planted fault was not found"; exit 0

# The placed netlist (EQCHECK_STAGE) against the RTL, which ends in NOT-EQUIVALENT (exit 1).
eqcheck-slice-bad:
	@$(call slice_equivalence,slice-bad,--flip partial_valid); $(call eqcheck_planted,slice-bad)

# The tile's netlist (EQCHECK_STAGE) against the RTL, with the driver of force_out_valid turned over.
eqcheck-tile-bad:
	@$(call tile_equivalence,tile-bad,--flip force_out_valid); $(call eqcheck_planted,tile-bad)

# The routed netlist against the placed one. With the gate copies allowed the checker gives no answer
# (exit 2) and names partial_valid as the point that differs.
eqcheck-slice-routed-bad:
	@$(call slice_stage_equivalence,slice-routed-bad,final,--flip partial_valid); \
		$(call eqcheck_planted,slice-routed-bad)

# Tool-free names for the Makefile's users: the stage is EQUIVALENCE_STAGE.
.PHONY: equivalence equivalence-slice equivalence-tile equivalence-slice-bad equivalence-tile-bad equivalence-slice-routed-bad
equivalence: eqcheck
equivalence-slice: eqcheck-slice
equivalence-tile: eqcheck-tile
equivalence-slice-bad: eqcheck-slice-bad
equivalence-tile-bad: eqcheck-tile-bad
equivalence-slice-routed-bad: eqcheck-slice-routed-bad
