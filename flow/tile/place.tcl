source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/place.tcl
source flow/tile/regions.tcl
source flow/tile/setup.tcl
source flow/scan/stitch.tcl
source flow/tile/scan.tcl

read_physical_views
read_lef $slice_lef
read_lef $pll_lef
read_timing_views SS
read_liberty $slice_lib
if {$pll_lib ne ""} {
    read_liberty $pll_lib
}
read_db $tile_dir/2_floorplan.odb
read_sdc $tile_sdc
set_wire_settings $top_layer
set_layout_dont_use

# GLOBAL PLACEMENT
# Timing-driven placement buffers nets of high fanout, scan_en among them, although the functional
# constraints hold it constant; its tree is built after the chains are stitched.
set_dont_touch [get_nets scan_en]
place_cells $place_density

# SCAN
if {[info exists ::env(SLICE_CHAINS)] && $::env(SLICE_CHAINS) ne ""} {
    set channel [open $::env(SLICE_CHAINS)]
    set slice_chain_length 0
    foreach {chain flops} [read $channel] {
        set slice_chain_length [expr {max($slice_chain_length, $flops)}]
    }
    close $channel
}
map_flop_clocks {core_clk fabric_clk apb_clk}
puts "scan: slice chains hold up to $slice_chain_length flops"
stitch_domain core_clk 32 5 $slice_chain_length scan_in scan_out
stitch_domain fabric_clk 37 2 $slice_chain_length scan_in scan_out
stitch_domain apb_clk 39 1 $slice_chain_length scan_in scan_out
scan_enable_tree scan_en $scan_enable_buffer $scan_enable_fanout
puts "place: [bind_buffers_to_regions scan_enable_*] scan-enable buffers join regions"
connect_supplies
detailed_placement

# PORTS
# Every input that switches meets a buffer of its own, as at the slice. scan_en keeps the tree built
# above, whose first level of buffers stands at the port, and the reference clock, which buffer_ports
# leaves out as a clock input, gets a clock buffer in front of the PLL and the bypass mux.
hook port_buffers
set_dont_touch [get_nets {scan_en test_mode}]
buffer_ports -inputs -verbose
unset_dont_touch [get_nets {scan_en test_mode}]

# The test ports are constants in the functional constraints, which buffer_ports leaves alone. The
# loads on them that are not buffers (a scan flop, the slices' test_mode pins) get one buffer each.
foreach port {scan_en test_mode} {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $port]] {
        if {[get_property $pin direction] ne "input"} continue
        if {![string match BUF* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend loads $pin
        }
    }
    if {[llength $loads]} {
        insert_buffer -load_pins $loads -buffer_cell $test_port_buffer -buffer_name ${port}_buffer \
            -net_name ${port}_buffered
    }
}
# The port buffers of a region's inputs join its group, or legalizing pushes them out past the
# region's cells: the atom inputs then ran east to their buffers and back west to the flops.
foreach group [[ord::get_db_block] getGroups] {
    puts "place: [bind_loads_only $group 1 1] port buffers join region [$group getName]"
}
set reference_pin [[[ord::get_db_block] findBTerm pll_ref_clk] getBBox]
insert_buffer -net pll_ref_clk -buffer_cell $reference_buffer -buffer_name reference_clock_buffer \
    -net_name reference_clock -location [list [ord::dbu_to_microns [$reference_pin xMin]] \
    [expr {[ord::dbu_to_microns [$reference_pin yMax]] + 4.0}]]
connect_supplies
detailed_placement

# TEST PORTS
# The functional constraints hold scan_en and test_mode constant, so repair passes their nets by, and
# test_mode's long wire to the slices at the tile centre reached their pins at 451 ps against 320.
# Slew, capacitance and wire length of both are repaired here with the constants lifted.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# REPAIR
repair_placed

# BARE OUTPUTS
# Every output port is driven by a buffer or an inverter. The last flop of a scan chain can drive its
# port together with functional logic, and repair leaves that port alone where its wire is short, as it
# did scan_out[39] on the two-lane tile. Only such ports get a buffer, and only then is the placement
# legalized again.
set bare_outputs {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || $net eq "NULL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getMaster] }
    }
    if {$driver eq "" || [regexp {^(BUF|INV)} [$driver getName]]} continue
    lappend bare_outputs [$bterm getName]
}
foreach port $bare_outputs {
    insert_buffer -load_pins [get_ports $port] -buffer_cell $output_port_buffer -buffer_name output_port_buffer \
        -net_name output_port_net
}
if {[llength $bare_outputs]} {
    detailed_placement
}
puts "place: [llength $bare_outputs] output ports buffered ([lrange $bare_outputs 0 9])"
report_placement $tile_dir/reports/3_place.txt
report_to $tile_dir/reports/3_place_clocks.txt {
    foreach group {core_clk fabric_clk apb_clk {path delay}} {
        set path [lindex [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1] 0]
        if {$path eq ""} {
            puts [format "%-12s no paths" $group]
        } else {
            puts [format "%-12s worst slack %8.1f ps" $group [get_property $path slack]]
        }
    }
}
save_stage $tile_dir 3_place
write_verilog $tile_dir/3_place.v

# CONGESTION
report_congestion $tile_dir/reports/3_place_congestion.rpt
