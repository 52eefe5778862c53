set design force_slice
set slice_dir $::env(SLICE_DIR)
set slice_sdc $::env(SLICE_SDC)

# LAYERS
# Signals route on M1 to M6 and the grid ends on M6, where the tile joins it.
set top_layer M6

# FLOORPLAN
# Utilization counts cells, taps and macros over the core, on the placed slice before the clock tree.
# The core is sized from the synthesized area with scan flops; placement_growth is what port buffers, the
# scan_en tree and timing repair added in the placed runs (4.2% at one and at two lanes), so that the
# placed slice lands on the target.
set utilization 0.63
set placement_growth 1.04
# The tile is 2w + 93 um wide and 2h + 76 um high, so a slice 8.5 um taller than wide keeps it square.
set height_over_width 8.5
set core_margin 2.16
set row_height 0.27
set site_width 0.054

# Ports sit on the east edge, in the third nearest the tile centre (the top third in R0).
set port_edge right
set port_band {0.667 1.0}
set port_layers {M4 M6}

# PLACEMENT
set place_density 0.70

# SRAMs of a column stand five M4 pitches apart.
set sram_gap 0.24

# SRAM CLASSES
# Force banks are the 256x128 SRAMs of the force accumulator (u_force); the other two are the pair vectors.
set force_bank_patterns {u_force.*}

# SCAN ENABLE
# The scan-enable tree's buffers and how many pins each drives.
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 24

# CLOCK TREE
# SLVT buffers and gates, leaf groups of 30 registers and a gate copy for every 30 registers within
# 30 um keep the slice's share of the insertion near the 280 ps that the specification gives it.
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
# Clock buffers keep this far from a macro in their row, two M5 strap pitches.
set clock_buffer_clearance 2.7
set clock_cluster_size 30
set clock_gate_span 30.0
set hold_margin 10
set shift_hold_margin 15
set slice_shift_sdc [expr {[info exists ::env(SLICE_SHIFT_SDC)] ? $::env(SLICE_SHIFT_SDC) : "constraints/slice_shift.sdc"}]

# ROUTING
# A quarter of M2's tracks is held back at global route for the detailed router, less on M3 to M5, and
# none on M6, the one layer that crosses the SRAM columns from east to west. M3 and M5 take the SRAM
# pins' wires up and down the columns, and the supply grid's stacks from the rails to M5 every 1.35 um
# already block part of M3 and M4, which the router counts. Two to five gcell edges at the pin edges of
# the SRAM columns stay a track over that capacity with free tracks left, for any grid pitch from 1.35 to
# 5.4 um and from one routing pass to the next; the detailed router closes them, so eight may stand.
set route_adjustments {M2 0.25 M3 0.1 M4 0.15 M5 0.1 M6 0.0}
set route_overflow_limit 8

# Setup is repaired at global route with a margin for what the detailed routes add (about 20 ps).
set route_setup_margin 20
# Sign-off's hold at FF reads up to 10 ps under the flow's own figure on the routed slice (a scan chain
# link at -3.3 ps where the flow read +7.1), so routing repair keeps 10 ps of hold in hand.
set route_hold_margin 10

# Filler and decap cells of every Vt flavour.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
