# PROJECT CHECKS
# The targets that sign-off doesn't measure. Each check keeps its whole log in CHECKS_DIR, prints
# what it measured, its verdict and FIGURE lines, and fails when a limit is missed or when it can't
# run. Make names every folder and file a check reads, and each check fails when what it reads has
# another lane count than LANES.

CHECKS_DIR = $(BUILD)/checks$(LANE_SUFFIX)
CHECKS_BAD := tests/cases/checks_bad
# The tile's design file at this lane count, for the checks of the RTL.
TILE_DESIGN = $(if $(LANE_SUFFIX),designs/tile$(LANE_SUFFIX).json,design.json)
# The slice abstract in SLICE_DIR, whose outline the tile's die must be.
SLICE_LEF_BUILT = $(SLICE_DIR)/force_slice.lef

# The bad inputs are of one lane, and their small tile's die is the outline of their slice view.
BAD_LANES := 1
BAD_TILE_DEF := $(CHECKS_BAD)/clock_tile.def
BAD_SLICE_LEF := $(CHECKS_BAD)/clock_slice_view.lef
CHECK_TARGETS := check-insertion check-skew check-slvt check-pll-rail check-fourstate check-scan-shift flat-timing

.PHONY: checks check-bad flat-timing-dry $(CHECK_TARGETS) $(addsuffix -bad,$(CHECK_TARGETS))

# $(call check_run,NAME,COMMANDS): the log ends with the exit status, which the target keeps.
check_run = mkdir -p $(CHECKS_DIR) && { $(2); } > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; \
	echo "exit $$status" >> $(CHECKS_DIR)/$(1).log; \
	grep -E '^(FIGURE|PASS|FAIL|ERROR|[a-z_]+: )' $(CHECKS_DIR)/$(1).log; exit $$status

# $(call check_fails,NAME,COMMANDS,TEXT): the check must fail on its bad input, with TEXT in its log.
check_fails = mkdir -p $(CHECKS_DIR)/bad && { $(2); } > $(CHECKS_DIR)/bad/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -- '$(3)' $(CHECKS_DIR)/bad/$(1).log; then \
		echo "PASS  $(1) fails on its bad input: $$(grep -m1 -- '$(3)' $(CHECKS_DIR)/bad/$(1).log)"; \
	else \
		echo "FAIL  $(1) passed its bad input or failed otherwise (exit $$status), see $(CHECKS_DIR)/bad/$(1).log"; \
		exit 1; \
	fi

# ALL CHECKS
# Every check runs even after one fails; FIGURES.txt then has each verdict and figure, and those of
# the last flat timing dry run.
checks:
	@status=0; for check in $(CHECK_TARGETS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; \
	for check in $(CHECK_TARGETS) flat-timing-dry; do \
		log=$(CHECKS_DIR)/$$check.log; \
		echo "$$check: $$(tail -1 $$log 2>/dev/null || echo 'no log')"; \
		grep -E '^(measured|FIGURE|FAIL|PASS)' $$log 2>/dev/null | sed 's/^/    /'; \
	done > $(CHECKS_DIR)/FIGURES.txt; exit $$status

check-bad: $(addsuffix -bad,$(CHECK_TARGETS))

# CLOCK INSERTION AND SKEW
# The slice pass measures the slice's share on its own layout; the tile pass adds it to the
# arrivals at the slice clock pins.
clock_pass = CLOCK_LEVEL=$(2) CLOCK_LIMITS=$(1) CLOCK_LANES=$(LANES) CLOCK_DIR=$(if $(filter tile,$(2)),$(TILE_DIR),$(SLICE_DIR)) \
	SLICE_FIGURES=$(CHECKS_DIR)/clock_slice_$(1).txt SLICE_LEF=$(SLICE_LEF_BUILT) SLICE_LIB=$(SLICE_DIR)/force_slice_ss.lib \
	$(call draw,scripts/clock_insertion.tcl,$(CHECKS_DIR)/clock_$(1)_$(2).session.log); $(2)_status=$$?; \
	cat $(CHECKS_DIR)/clock_$(1)_$(2).session.log

clock_passes = rm -f $(CHECKS_DIR)/clock_slice_$(1).txt; $(call clock_pass,$(1),slice); $(call clock_pass,$(1),tile); \
	[ $$slice_status -eq 0 ] && [ $$tile_status -eq 0 ]

check-insertion:
	@$(call check_run,check-insertion,$(call clock_passes,insertion))

check-skew:
	@$(call check_run,check-skew,$(call clock_passes,skew))

# A slice whose clock passes 16 small buffers before its register, and the tile of check-skew-bad
# with its tree starting 60 ps after the PLL output.
check-insertion-bad:
	@$(call check_fails,check-insertion,CLOCK_LEVEL=slice CLOCK_LIMITS=insertion CLOCK_LANES=$(BAD_LANES) \
		CLOCK_DEF=$(CHECKS_BAD)/clock_slice.def CLOCK_SDC=$(CHECKS_BAD)/clock_slice.sdc \
		SLICE_FIGURES=$(CHECKS_DIR)/bad/clock_slice.txt \
		$(call draw,scripts/clock_insertion.tcl,$(CHECKS_DIR)/bad/insertion.session.log); status=$$?; \
		cat $(CHECKS_DIR)/bad/insertion.session.log; [ $$status -eq 0 ],FAIL  slice_insertion_max_ps)
	@$(call check_fails,check-insertion-top,CLOCK_LEVEL=tile CLOCK_LIMITS=insertion CLOCK_LANES=$(BAD_LANES) \
		CLOCK_DEF=$(BAD_TILE_DEF) CLOCK_SDC=$(CHECKS_BAD)/clock_tile_late.sdc \
		SLICE_FIGURES=$(CHECKS_BAD)/clock_slice_share.txt SLICE_LEF=$(BAD_SLICE_LEF) \
		SLICE_LIB=$(CHECKS_BAD)/clock_slice_view.lib \
		$(call draw,scripts/clock_insertion.tcl,$(CHECKS_DIR)/bad/insertion_top.session.log); status=$$?; \
		cat $(CHECKS_DIR)/bad/insertion_top.session.log; [ $$status -eq 0 ],FAIL  slice_pin_insertion_max_ps)

# A tile whose northeast slice hangs on eight more buffers than the other three.
check-skew-bad:
	@$(call check_fails,check-skew,CLOCK_LEVEL=tile CLOCK_LIMITS=skew CLOCK_LANES=$(BAD_LANES) \
		CLOCK_DEF=$(BAD_TILE_DEF) CLOCK_SDC=$(CHECKS_BAD)/clock_tile.sdc \
		SLICE_FIGURES=$(CHECKS_BAD)/clock_slice_share.txt SLICE_LEF=$(BAD_SLICE_LEF) \
		SLICE_LIB=$(CHECKS_BAD)/clock_slice_view.lib \
		$(call draw,scripts/clock_insertion.tcl,$(CHECKS_DIR)/bad/skew.session.log); status=$$?; \
		cat $(CHECKS_DIR)/bad/skew.session.log; [ $$status -eq 0 ],FAIL  slice_skew_ps)

# SLVT SHARE
check-slvt:
	@$(call check_run,check-slvt,python3 scripts/slvt_share.py --lanes $(LANES) --slice-dir $(SLICE_DIR) \
		--tile-dir $(TILE_DIR) --slice-lef $(SLICE_LEF_BUILT))

check-slvt-bad:
	@$(call check_fails,check-slvt,python3 scripts/slvt_share.py --lanes $(BAD_LANES) --slice $(CHECKS_BAD)/slvt/force_slice.v \
		--tile $(CHECKS_BAD)/slvt/tersoff_tile.v --tile-def $(BAD_TILE_DEF) --slice-lef $(BAD_SLICE_LEF),FAIL  slvt_share_slice_pct)

# PLL RAIL
# From the ir figures of a whole tile sign-off run at this lane count (TILE_SIGNOFF_RUN).
check-pll-rail:
	@$(call check_run,check-pll-rail,python3 scripts/pll_rail.py --run $(TILE_SIGNOFF_RUN) --lanes $(LANES))

check-pll-rail-bad:
	@$(call check_fails,check-pll-rail,python3 scripts/pll_rail.py --lanes $(BAD_LANES) \
		--run $(CHECKS_BAD)/pll_rail,FAIL  pll_rail_VDDPLL_drop_pct)

# FOUR-STATE SIMULATION
check-fourstate:
	@$(call check_run,check-fourstate,SIMULATE=$(SIMULATE) THREADS=$(THREADS) $(PIN) python3 scripts/fourstate.py \
		--design $(TILE_DESIGN) --lanes $(LANES) --out $(CHECKS_DIR)/fourstate)

# A ring station whose valid is not cleared by its reset, in the one-lane RTL.
check-fourstate-bad:
	@$(call check_fails,check-fourstate,SIMULATE=$(SIMULATE) THREADS=$(THREADS) $(PIN) python3 scripts/fourstate.py \
		--design design.json --lanes $(BAD_LANES) --out $(CHECKS_DIR)/bad/fourstate \
		--replace $(CHECKS_BAD)/fourstate/ring_station.sv,ring_out_valid is x)

# SCAN SHIFT
# The routed netlists, whose strong clock gates and hold buffers the placed ones lack.
SCAN_STAGE ?= final

check-scan-shift:
	@$(call check_run,check-scan-shift,SIMULATE=$(SIMULATE) THREADS=$(THREADS) $(PIN) python3 scripts/scan_shift.py \
		--level slice --lanes $(LANES) --netlist $(SLICE_DIR)/$(SCAN_STAGE).v --out $(CHECKS_DIR)/scan_slice; \
		slice_status=$$?; SIMULATE=$(SIMULATE) THREADS=$(THREADS) $(PIN) python3 scripts/scan_shift.py --level tile \
		--lanes $(LANES) --netlist $(TILE_DIR)/$(SCAN_STAGE).v --slice-netlist $(SLICE_DIR)/$(SCAN_STAGE).v \
		--slice-lef $(SLICE_LEF_BUILT) --out $(CHECKS_DIR)/scan_tile && [ $$slice_status -eq 0 ])

# A slice netlist in which one flop of chain 5 is left off the chain.
check-scan-shift-bad:
	@$(call check_fails,check-scan-shift,SIMULATE=$(SIMULATE) THREADS=$(THREADS) $(PIN) python3 scripts/scan_shift.py \
		--level slice --lanes $(BAD_LANES) --netlist $(CHECKS_BAD)/scan/force_slice.v \
		--out $(CHECKS_DIR)/bad/scan,15 of 16 scan flops)

# FLAT TIMING
# Both levels' final netlists with their extracted parasitics; FLAT_DRY_RUN=1 times the latest
# netlists without parasitics until then.
flat_mode = $(2) FLAT_MODE=$(1) FLAT_LANES=$(LANES) FLAT_TILE_DIR=$(TILE_DIR) FLAT_SLICE_DIR=$(SLICE_DIR) \
	FLAT_SLICE_LEF=$(SLICE_LEF_BUILT) FLAT_REPORT=$(CHECKS_DIR)/flat_$(1).rpt FLAT_PATHS=$(CHECKS_DIR)/flat_paths_$(1).rpt \
	$(call layout,scripts/flat_timing.tcl,$(CHECKS_DIR)/flat_$(1).session.log); $(1)_status=$$?; \
	cat $(CHECKS_DIR)/flat_$(1).session.log

flat-timing:
	@$(call check_run,flat-timing,$(call flat_mode,func,); $(call flat_mode,shift,); \
		[ $$func_status -eq 0 ] && [ $$shift_status -eq 0 ])

flat-timing-dry:
	@$(call check_run,flat-timing-dry,$(call flat_mode,func,FLAT_DRY_RUN=1); \
		$(call flat_mode,shift,FLAT_DRY_RUN=1); [ $$func_status -eq 0 ] && [ $$shift_status -eq 0 ])

# Two slice flops joined by a net whose extracted delay is far beyond the core period, and a small
# tile that meets timing but whose ring_out pins are tied low, away from the south station.
flat-timing-bad:
	@$(call check_fails,flat-timing,FLAT_MODE=func FLAT_LANES=$(BAD_LANES) FLAT_TILE_DEF=$(BAD_TILE_DEF) \
		FLAT_SLICE_LEF=$(BAD_SLICE_LEF) TILE_NETLIST=$(CHECKS_BAD)/flat/tersoff_tile.v \
		SLICE_NETLIST=$(CHECKS_BAD)/flat/force_slice.v TILE_SPEF=$(CHECKS_BAD)/flat/tersoff_tile.spef \
		SLICE_SPEF=$(CHECKS_BAD)/flat/force_slice.spef FLAT_SDC=$(CHECKS_BAD)/flat/tile.sdc \
		FLAT_REPORT=$(CHECKS_DIR)/bad/flat.rpt FLAT_PATHS=$(CHECKS_DIR)/bad/flat_paths.rpt \
		$(call layout,scripts/flat_timing.tcl,$(CHECKS_DIR)/bad/flat.session.log); status=$$?; \
		cat $(CHECKS_DIR)/bad/flat.session.log; [ $$status -eq 0 ],negative slack in func)
	@$(call check_fails,flat-timing-paths,FLAT_MODE=func FLAT_LANES=$(BAD_LANES) FLAT_TILE_DEF=$(BAD_TILE_DEF) \
		FLAT_SLICE_LEF=$(BAD_SLICE_LEF) TILE_NETLIST=$(CHECKS_BAD)/flat_paths/tersoff_tile.v \
		SLICE_NETLIST=$(CHECKS_BAD)/flat_paths/force_slice.v TILE_SPEF=$(CHECKS_BAD)/flat_paths/tersoff_tile.spef \
		SLICE_SPEF=$(CHECKS_BAD)/flat_paths/force_slice.spef FLAT_SDC=$(CHECKS_BAD)/flat_paths/tile.sdc \
		FLAT_REPORT=$(CHECKS_DIR)/bad/flat_ring.rpt FLAT_PATHS=$(CHECKS_DIR)/bad/flat_paths_ring.rpt \
		$(call layout,scripts/flat_timing.tcl,$(CHECKS_DIR)/bad/flat_ring.session.log); status=$$?; \
		cat $(CHECKS_DIR)/bad/flat_ring.session.log; [ $$status -eq 0 ],FAIL  flat_paths: ring_out matches no setup path)

# OTHER LANE COUNT
# Every check at the other lane count, pointed at this configuration's folders, must fail on its lane
# guard, as must the slice's placed layout and the tile in the floorplan check. The checks above run
# through make at that count. The floorplan check runs through its macro, since its target would
# rebuild this configuration's layouts from the other count's RTL. Last, the SLVT and flat timing
# checks take a slice abstract of the two-lane outline (224.10 x 231.93 um), which the tile's die does
# not fit.
OTHER_LANES := $(if $(filter 2,$(LANES)),1,2)
LANES_BAD := $(CHECKS_DIR)/bad/lanes
LANES_BAD_LEF := $(CHECKS_BAD)/lanes/force_slice.lef

# $(call other_lanes,TARGET)
other_lanes = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) LANES=$(OTHER_LANES) SLICE_DIR=$(SLICE_DIR) \
	TILE_DIR=$(TILE_DIR) TILE_SIGNOFF_RUN=$(TILE_SIGNOFF_RUN) TILE_DESIGN=$(TILE_DESIGN) CHECKS_DIR=$(LANES_BAD) $(1)

.PHONY: checks-lanes-bad

checks-lanes-bad:
	@mkdir -p $(LANES_BAD); status=0; \
	$(foreach check,$(CHECK_TARGETS),( $(call check_fails,lanes-$(check),$(call other_lanes,$(check)),FAIL  lanes) ) || status=1;) \
	( $(call check_fails,lanes-check-floorplan-slice,$(call floorplan_check,slice,$(SLICE_DIR)/3_place.def,,\
		$(LANES_BAD)/floorplan_slice.session.log,$(OTHER_LANES)),FAIL  lanes) ) || status=1; \
	( $(call check_fails,lanes-check-floorplan-tile,$(call floorplan_check,tile,$(TILE_DIR)/3_place.def,,\
		$(LANES_BAD)/floorplan_tile.session.log,$(OTHER_LANES)),FAIL  lanes) ) || status=1; \
	( $(call check_fails,lanes-check-slvt-outline,python3 scripts/slvt_share.py --lanes $(LANES) --slice-dir $(SLICE_DIR) \
		--tile-dir $(TILE_DIR) --slice-lef $(LANES_BAD_LEF),FAIL  lanes: .* the outline of) ) || status=1; \
	( $(call check_fails,lanes-flat-timing-outline,FLAT_MODE=func FLAT_LANES=$(LANES) FLAT_TILE_DIR=$(TILE_DIR) \
		FLAT_SLICE_DIR=$(SLICE_DIR) FLAT_SLICE_LEF=$(LANES_BAD_LEF) FLAT_REPORT=$(LANES_BAD)/flat_outline.rpt \
		FLAT_PATHS=$(LANES_BAD)/flat_paths_outline.rpt $(call layout,scripts/flat_timing.tcl,$(LANES_BAD)/flat_outline.session.log); \
		status=$$?; cat $(LANES_BAD)/flat_outline.session.log; [ $$status -eq 0 ],FAIL  lanes: .* the outline of) ) || status=1; \
	exit $$status

# BENCH ON PLANTED FAULTS
# Each patch of tests/cases/port_faults goes onto a copy of rtl/, the tile bench is built on the copy
# through BENCH_BUILD, and the run given must fail with the message given. The unpatched copy must
# pass the same runs first. Runs get the first clock's period, as sign-off adds it.
BENCH_FAULTS_DIR = $(BUILD)/bench_faults
PORT_FAULTS := tests/cases/port_faults
BENCH_FAULT_RUNS := test=cases test=stalls,seed=1 test=workload test=core_reset,seed=3 test=table_reset

# A faulty copy can wait out frame after frame up to the bench's watchdog, so its run is cut short. The
# messages printed until then are kept, and a cut run never passes.
BENCH_TIME_OUT := 180

.PHONY: bench-faults bench-fault-control

# $(call bench_copy,NAME,PATCH): rtl/ copied, the patch applied where one is given, the bench built
bench_copy = rm -rf $(BENCH_FAULTS_DIR)/$(1) && mkdir -p $(BENCH_FAULTS_DIR)/$(1) && cp -r rtl $(BENCH_FAULTS_DIR)/$(1)/rtl && \
	$(if $(2),patch -s -d $(BENCH_FAULTS_DIR)/$(1) -p1 < $(2) &&) \
	python3 scripts/bench_files.py --rtl $(BENCH_FAULTS_DIR)/$(1)/rtl > $(BENCH_FAULTS_DIR)/$(1)/files.f && \
	THREADS=$(THREADS) $(PIN) $(BENCH_BUILD) $(BENCH_FAULTS_DIR)/$(1)/files.f tersoff_tile_tb $(BENCH_FAULTS_DIR)/$(1) \
		> $(BENCH_FAULTS_DIR)/$(1)/build.log 2>&1

# $(call bench_passes,NAME,PLUSARGS): prints the run, and succeeds only when it ends in BENCH PASS with no error
bench_passes = log=$(BENCH_FAULTS_DIR)/$(1)/run.$$(echo "$(2)" | tr -d '+' | tr ' ' ',').log; \
	$(PIN) timeout $(BENCH_TIME_OUT) stdbuf -oL $(BENCH_FAULTS_DIR)/$(1)/obj/bench $(2) +period_ns=10 > $$log 2>&1; \
	cat $$log; grep -q '^BENCH PASS' $$log && ! grep -qE '^(BENCH FAIL|ERROR)' $$log

# $(call bench_fault,NAME,PLUSARGS,TEXT)
bench_fault = $(call check_fails,bench-fault-$(1),$(call bench_copy,$(1),$(PORT_FAULTS)/$(1).patch) && \
	$(call bench_passes,$(1),$(2)),$(3))

bench-fault-control:
	@$(call check_run,bench-fault-control,$(call bench_copy,control,) && status=0 && \
		for run in $(BENCH_FAULT_RUNS); do \
			args=$$(echo +$$run | sed 's/$(comma)/ +/g'); \
			if { $(call bench_passes,control,$$args); } > /dev/null; then \
				echo "PASS  bench-fault-control $$run"; else echo "FAIL  bench-fault-control $$run"; status=1; fi; \
		done; [ $$status -eq 0 ])

bench-faults: bench-fault-control
	@$(call bench_fault,pin_valid_raw,+test=cases,force beat [0-9]* differs)
	@$(call bench_fault,ready_retimed,+test=cases,atom beat taken 1 edges after a frame)
	@$(call bench_fault,done_offered,+test=cases,atom beat taken [0-9][0-9]* edges after a frame)
	@$(call bench_fault,done_direct,+test=cases,atom_in_ready high on the first edge after a frame)
	@$(call bench_fault,done_retimed,+test=cases,atom_in_ready still low on the second edge after a frame)
	@$(call bench_fault,reserve_0,+test=stalls +seed=1,of [0-9]* force beats after)
	@$(call bench_fault,reserve_1,+test=stalls +seed=1,small: 0 of 42 force beats after)
	@$(call bench_fault,reserve_3,+test=workload,365 atom beats took [0-9]* fabric cycles at the atom port)
	@$(call bench_fault,port_fabric_reset,+test=core_reset +seed=3,dense frame 0: 0 of 158 force beats after)
	@$(call bench_fault,port_core_reset,+test=fabric_reset +seed=2,port open while its logic is in reset)
	@$(call bench_fault,rearm_unsent,+test=table_reset,each entry alone$(comma) lose: CUTOFF T0 86 T1 86 T2 1 T3 2 G 10)
	@$(call bench_fault,rearm_none,+test=table_reset,each entry alone$(comma) lose: CUTOFF T0 86 T1 86 T2 1 T3 2 G 10)

# PHASE OF THE WORKLOAD FIGURE
# The bench's phase test at one and two lanes, each built from its design file's list. Its 24 and 12
# pairs of workload frames run longer than sign-off's bench budget allows, so sign-off does not run it.
# The bad input goes back to one shift for the figure, a slope that moves with the phase.
BENCH_PHASE_DIR = $(BUILD)/bench_phase
BENCH_PHASE_RUNS := one_lane:design.json two_lane:designs/tile_two_lane.json

.PHONY: bench-phase bench-phase-bad

# $(call phase_build,NAME,DESIGN,TB_DIR): the bench of DESIGN's file list with the bench files of TB_DIR
phase_build = mkdir -p $(BENCH_PHASE_DIR)/$(1) && \
	python3 scripts/bench_files.py --design $(2) --tb $(3) > $(BENCH_PHASE_DIR)/$(1)/files.f && \
	THREADS=$(THREADS) $(PIN) $(BENCH_BUILD) $(BENCH_PHASE_DIR)/$(1)/files.f tersoff_tile_tb $(BENCH_PHASE_DIR)/$(1) \
		> $(BENCH_PHASE_DIR)/$(1)/build.log 2>&1

# $(call phase_passes,NAME): prints the run, and succeeds only when it ends in BENCH PASS with no error
phase_passes = log=$(BENCH_PHASE_DIR)/$(1)/run.log; \
	$(PIN) timeout $(BENCH_TIME_OUT) stdbuf -oL $(BENCH_PHASE_DIR)/$(1)/obj/bench +test=phase +period_ns=10 > $$log 2>&1; \
	cat $$log; grep -q '^BENCH PASS' $$log && ! grep -qE '^(BENCH FAIL|ERROR)' $$log

bench-phase:
	@$(call check_run,bench-phase,status=0; \
		for run in $(BENCH_PHASE_RUNS); do \
			name=$${run%%:*}; design=$${run#*:}; rm -rf $(BENCH_PHASE_DIR)/$$name; \
			if { $(call phase_build,$$name,$$design,tb) && $(call phase_passes,$$name); } > /dev/null 2>&1; then \
				echo "PASS  bench-phase $$name: $$(grep -m1 -o 'cycles_per_atom from .*' $(BENCH_PHASE_DIR)/$$name/run.log)"; \
			else echo "FAIL  bench-phase $$name: see $(BENCH_PHASE_DIR)/$$name/run.log"; status=1; fi; \
		done; [ $$status -eq 0 ])

bench-phase-bad:
	@$(call check_fails,bench-phase,rm -rf $(BENCH_PHASE_DIR)/bad && mkdir -p $(BENCH_PHASE_DIR)/bad && \
		cp -r tb $(BENCH_PHASE_DIR)/bad/tb && patch -s -d $(BENCH_PHASE_DIR)/bad -p1 < $(CHECKS_BAD)/bench_phase/one_shift.patch && \
		$(call phase_build,bad,design.json,$(BENCH_PHASE_DIR)/bad/tb) && $(call phase_passes,bad),over 24 shifts$(comma) more than)
