# Tools of the flow. The top-level Makefile reaches them only through these variables.

THREADS ?= 8
CPUS ?= 0-7
PIN := taskset -c $(CPUS)

# synthesis: $(call synthesize,TOP,OUT_DIR,SDC,BLACK_BOXES,EXTRA_LIBERTY,SOURCES,LOG[,STAGES_DIR])
synthesize = $(PIN) gatesyn tools/synth.tcl top=$(1) out=$(2) sdc=$(3) blackbox=$(4) lib=$(5) \
	threads=$(THREADS) $(if $(strip $(8)),stages=$(strip $(8))) $(6) > $(7) 2>&1

# layout step in the router: $(call layout,SCRIPT,LOG); the hooks count among every stage's inputs
LAYOUT_HOOK_FILE := tools/hooks.tcl
layout = THREADS=$(THREADS) LAYOUT_HOOKS=$(LAYOUT_HOOK_FILE) $(PIN) laypnr -exit $(1) > $(2) 2>&1

# simulation in four states, for the checks: $(SIMULATE) FILE_LIST TOP SEED [netlist]
SIMULATE := tools/simulate.sh

# the tile bench in two states, as sign-off builds it: $(BENCH_BUILD) FILE_LIST TOP OUT_DIR
BENCH_BUILD := tools/bench.sh

# pictures and DEF reading in the open viewer: $(call draw,SCRIPT,LOG)
draw = QT_QPA_PLATFORM=offscreen $(PIN) openroad -no_init -no_splash -exit $(1) > $(2) 2>&1

# short excerpt of a run's messages for the run records
log_excerpt = grep -E "^(Error|ERROR|Warning: \[(FLOW|DPL|GPL|RSZ)|Note: \[FLOW-04)" $(1) | head -40
