set design tersoff_tile
set tile_dir $::env(TILE_DIR)
set tile_sdc $::env(TILE_SDC)
set tile_shift_sdc $::env(TILE_SHIFT_SDC)
set tile_netlist $::env(TILE_NETLIST)

# VIEWS OF THE SLICE AND THE PLL
# The placed slice's abstract and timing view once they exist, the planned ones before.
set slice_lef $::env(SLICE_LEF)
set slice_lib $::env(SLICE_LIB)
set pll_lef $::env(PLL_LEF)
set pll_lib [expr {[info exists ::env(PLL_LIB)] ? $::env(PLL_LIB) : ""}]
set slice_lib_fast [expr {[info exists ::env(SLICE_LIB_FAST)] ? $::env(SLICE_LIB_FAST) : $slice_lib}]
set pll_lib_fast [expr {[info exists ::env(PLL_LIB_FAST)] ? $::env(PLL_LIB_FAST) : $pll_lib}]

# LAYERS
# Signals route on M1 to M7; M8 and M9 carry only the supplies.
set top_layer M7

# FLOORPLAN
# Slices 2 x 2 around the spine, standing in from the west and east edges so that the stream
# pins can escape, with the east-west channels between north and south slices.
set edge_inset 4.0
set spine_width 85.0
set channel_width 12.0
set south_strip 64.0

# Rows and straps stop this far inside the die. The north slices keep the same margin to the
# north edge, so they lie inside the core.
set core_margin 2.16

# The slices' ports lie in the third of their east edge nearest the tile centre. The spine's
# SRAMs keep this far clear of that band, so the port wires reach the spine logic directly.
set port_band_clearance 2.0

# Placement regions of the ring stations keep this far from the SRAMs and the south slices. The
# north station's cells, drawn south towards the other station, packed against the top of the
# position cache at 2 um and overflowed global routing there by 45 tracks, so it keeps 10 um.
set region_clearance 2.0
set ring_north_clearance 10.0

# The atom port's register stands in the west channel within this length of the pins. At 40 um its
# cells and the port buffers filled the channel's rows. The atom FIFO's region is this tall, in the
# spine's middle column between the neighbor lists, and stands this far below the port band. Right
# under the band it displaced the reduction southwards, and the force FIFO's read side followed.
# At 60 um tall, its storage flops and their clock leaves drew the static drop on VSS to 2.73% at
# the region's northeast corner (2.6% allowed); at 80 um it read 2.24% there.
set atom_port_length 60.0
set atom_fifo_height 80.0
set atom_fifo_drop 60.0

# The force FIFO's region in the spine's middle column, reaching this far south of the channels'
# centre line.
set force_fifo_height 80.0
set force_fifo_south 20.0

# The last stretch of the west channel before the spine is kept free of placed cells (taps stand in
# it, so the blockage is soft). With repeaters of the atom port's wires there, global routing
# overflowed M2 and M4 at the channel's mouth by 926 tracks.
set west_mouth_length 24.0
set east_mouth_length 24.0

# PLL in the southwest corner, inset so that its keep-out lies inside the die.
set pll_inset 8.0
set pll_keepout 8.0

# Macro origins on the 0.432 um x grid (sites, M3 and M4 tracks) and the 2.16 um y grid (rows, M4 tracks).
set macro_grid_x 0.432

# The spine's SRAMs keep this gap to the slices: abutted within 18 nm, their M4 obstructions broke
# the spacing rule.
set spine_macro_gap 0.3
set macro_grid_y 2.16

# PINS
# Pins are four tracks apart; the ring pins two, to keep the 513 of them within the spine.
set pin_tracks 4
set ring_pin_tracks 2

# SCAN ENABLE
# The scan-enable tree's buffers and how many pins each drives. At 24, the nets into the atom FIFO's
# dense region and the distributor's feed registers reached 0.335 ns of slew at sign-off (0.32 allowed).
# At 16, placement repair later moved a flop of one group 90 um from its buffer, and the net reached
# 0.333 ns on the routed tile; a 20 ps slew margin in the test ports' repair left 17 such pins.
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_fanout 12

# PLACEMENT
# A low target density spreads the top's logic from the spine centre into the south strip and
# the channels. At 0.6 the spine centre overflowed global routing by 8,000 tracks, at 0.42 by 1,200.
set place_density 0.42

# The scan serpentine runs over bands of ten rows. With four bands a chain, each 67 um tall, the
# links of the core chains zigzagged over 175,000 um, most of it up and down the spine, against
# 19,000 um with bands of ten rows.
set scan_band_height 2.7

# No top chain may hold more flops than the slice's longest chain, which sets the shift time of
# every pattern. The stitched slice's chains give the figure at placement; with the planned views
# the one-lane slice of 8ec5bbe stands in (19,099 flops on 8 chains, runs/2026-12-23-one-lane-build.rst).
set slice_chain_length 2388

# POWER GRID
# M8 and M9 straps at their widest (2 um) alternate VSS and VDD, a pair every 6.154 um (80/13), so
# that two or three straps of each net lie under every 16 um bump pad (bump centres at 20 + 40k um).
# At that pitch the straps under one bump column are shifted by half a pair from the next: columns
# alternate between three VDD and two VSS straps under a pad and the reverse. With a pair every
# 6 um, two columns in three gave VDD three straps and VSS two. The offset is the first VSS strap's
# centre from the core edge, for bumps that start 20 um in from the die's corner; the grid moves with
# the bumps where they start elsewhere (flow/tile/pdn.tcl).
set strap_width 2.0
set strap_spacing 1.077
set strap_pitch 6.154
set strap_offset [expr {16.923 - $core_margin}]
set bump_pitch 40.0
set bump_offset 20.0
set bump_pad 16.0

# The PLL's own M9 straps over its M8 pins.
set pll_strap_width 1.6
set pll_strap_pitch 4.0
set pll_strap_offset 1.2

# CLOCK TREE
# The core trunk: strong SLVT buffers every 130 um, 2 um above the bypass mux along the south strip.
# A stage of 120 um took 50 ps, 0.41 ps a micron against 0.53 at 60 um, and the slew stayed near 20 ps.
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_step 130.0
set trunk_clearance 2.0
set branch_buffer BUFx16f_ASAP7_75t_SL
set reference_buffer BUFx12f_ASAP7_75t_SL
# test_mode runs from the south edge to the slices' pins at the tile centre, and repair leaves it alone
# as a constant: a BUFx4 left 514 ps of slew at the slices' pins.
set test_port_buffer BUFx16f_ASAP7_75t_L
# An output port driven by a cell other than a buffer or an inverter gets this buffer.
set output_port_buffer BUFx4f_ASAP7_75t_R
set tree_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_cluster_size 30
set leaf_distance 15.0
set clock_gate_span 30.0
set hold_margin 10
# The scan inputs' paths into the top chains are false in the functional mode and have the whole 10 ns
# shift period for setup, so their hold repair keeps more in hand: with 10 ps two of them ended 6 and
# 8.5 ps short at FF on the routed tile, and with 30 ps one ended 3.3 ps short.
set shift_hold_margin 45

# The top's core registers wait behind a line of small buffers for the slices' register latency,
# which the slice's views give; a planned figure stands in with the planned views.
set slice_latency 250.0
if {[info exists ::env(SLICE_LATENCY)] && $::env(SLICE_LATENCY) ne ""} {
    set channel [open $::env(SLICE_LATENCY)]
    set slice_latency [string trim [read $channel]]
    close $channel
}
set delay_buffer BUFx4f_ASAP7_75t_L
set delay_step 15.0

# The ports on the fabric clock, whose registers are balanced after the tree, and the buffer that
# delays a leaf of them. A BUFx12f in front of a leaf of 23 to 30 registers added about 13 ps, a
# BUFx4f about 27.
set fabric_inputs {atom_in_valid atom_in_data* force_out_ready ring_in_valid ring_in_data*}
set fabric_outputs {atom_in_ready force_out_valid force_out_data* ring_out_valid ring_out_data*}
set port_delay_buffer BUFx12f_ASAP7_75t_SL
set port_delay_step 13.0

# ROUTING
# A quarter of the tracks on M2 and M4 is held back at global route for the detailed router, less
# on the vertical layers, which carry the spine's traffic, and none on M6, as at the slice. With 10
# to 15% held back on M6, one gcell edge at the mouth of the west channel stayed a track over.
# Some gcell edges stay a track over that held-back capacity with free tracks left: where the slices'
# ports meet the spine, and at the south slices' inner corners, which the distributor's feed wires
# pass (seven in each global route once the tile was synthesized with 40 scan chains, on M3 at the
# global-route stage and on M7 at the detailed-route stage). The detailed router closes them, so
# eight may stand, as at the slice.
set route_adjustments {M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.0 M7 0.15}
set route_overflow_limit 8

# Setup is repaired at global route with a margin for what the detailed routes add.
set route_setup_margin 20
set route_hold_margin 5
# The scan inputs' hold is repaired again on the extracted wires. With 45 ps in hand at the clock-tree
# stage, one of them ended 0.4 ps short at FF in sign-off, where the flow's timer read 2.7 ps.
set route_shift_hold_margin 15
set route_slew_margin 3

# Filler and decap cells of every Vt flavour.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
