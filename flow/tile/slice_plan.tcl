# tclsh flow/tile/slice_plan.tcl WIDTH HEIGHT DIR
# The placed slice's views stand in until then: an abstract from the planned outline and pin
# band, and a timing view from the boundary budgets.

lassign $argv width height dir
if {$dir eq ""} {
    error "usage: slice_plan.tcl WIDTH HEIGHT DIR"
}
file mkdir $dir

# PORTS
# Order along the east edge from north to south, in the slice's own (R0) frame.
set ports {}
lappend ports {feed_valid input}
for {set bit 127} {$bit >= 0} {incr bit -1} { lappend ports [list feed_data\[$bit\] input] }
lappend ports {feed_ready output}
lappend ports {core_rst_n input}
lappend ports {core_clk clock}
lappend ports {test_mode input}
lappend ports {scan_en input}
for {set bit 7} {$bit >= 0} {incr bit -1} { lappend ports [list scan_in\[$bit\] input] }
for {set bit 7} {$bit >= 0} {incr bit -1} { lappend ports [list scan_out\[$bit\] output] }
lappend ports {partial_ready input}
lappend ports {partial_valid output}
for {set bit 159} {$bit >= 0} {incr bit -1} { lappend ports [list partial_data\[$bit\] output] }

# PIN PLAN
# All pins on M4 at the east edge, in the third of it nearest the tile center (the north
# third at R0), four tracks apart.
set pitch 0.192
set top [expr {$height - 4.0}]
if {[llength $ports] * $pitch > $height / 3.0} {
    error "slice_plan.tcl: [llength $ports] pins do not fit in a third of a $height um edge"
}

# ABSTRACT
set lef [open $dir/force_slice.lef w]
puts $lef "VERSION 5.7 ;\nBUSBITCHARS \"\[\]\" ;\nMACRO force_slice\n  CLASS BLOCK ;\n  FOREIGN force_slice 0 0 ;"
puts $lef "  ORIGIN 0 0 ;\n  SIZE [format %.3f $width] BY [format %.3f $height] ;\n  SYMMETRY X Y ;"
set index 0
foreach port $ports {
    lassign $port name kind
    set y [expr {round(($top - $index * $pitch - 0.012) / 0.048) * 0.048 + 0.012}]
    set direction [expr {$kind eq "output" ? "OUTPUT" : "INPUT"}]
    set use [expr {$kind eq "clock" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name\n    DIRECTION $direction ;\n    USE $use ;\n    PORT\n      LAYER M4 ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$width - 0.5}] [expr {$y - 0.012}] $width [expr {$y + 0.012}]]
    puts $lef "    END\n  END $name"
    incr index
}

# Supply straps on M6 as the slice grid leaves them: 0.288 um wide, a VDD and VSS pair every 5.4 um.
foreach {net offset use} {VDD 0.513 POWER VSS 0.897 GROUND} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set y $offset} {$y + 0.288 < $height} {set y [expr {$y + 5.4}]} {
        puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" 1.0 $y [expr {$width - 1.0}] [expr {$y + 0.288}]]
    }
    puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5} {
    puts $lef "    LAYER $layer ;\n      RECT 0 0 [format %.3f $width] [format %.3f $height] ;"
}
puts $lef "    LAYER M6 ;\n      RECT 0 0 [format %.3f [expr {$width - 1.5}]] [format %.3f $height] ;"
puts $lef "  END\nEND force_slice\nEND LIBRARY"
close $lef

# BUDGET TIMING VIEW
# Both sides register every boundary signal, so an input needs 357 ps before the edge and an
# output comes 357 ps after it: half of the 714 ps period each way.
set lib [open $dir/force_slice_budget.lib w]
puts $lib "library (force_slice_budget) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  capacitive_load_unit (1, ff) ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  nom_process : 1 ;
  nom_voltage : 0.63 ;
  nom_temperature : 100 ;
  default_max_transition : 320 ;
  voltage_map (VDD, 0.63) ;
  voltage_map (VSS, 0) ;"
foreach width {8 128 160} {
    puts $lib "  type (bus$width) { base_type : array ; data_type : bit ; bit_width : $width ; bit_from : [expr {$width - 1}] ; bit_to : 0 ; downto : true ; }"
}
puts $lib "  cell (force_slice) {
    area : [format %.3f [expr {$width * $height}]] ;
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;
    pg_pin (VDD) { voltage_name : VDD ; pg_type : primary_power ; }
    pg_pin (VSS) { voltage_name : VSS ; pg_type : primary_ground ; }
    pin (core_clk) { direction : input ; clock : true ; capacitance : 2 ; related_power_pin : VDD ; related_ground_pin : VSS ; }"
set input_timing "related_power_pin : VDD ; related_ground_pin : VSS ;
      timing () { related_pin : core_clk ; timing_type : setup_rising ;
        rise_constraint (scalar) { values (\"357\") ; } fall_constraint (scalar) { values (\"357\") ; } }
      timing () { related_pin : core_clk ; timing_type : hold_rising ;
        rise_constraint (scalar) { values (\"0\") ; } fall_constraint (scalar) { values (\"0\") ; } }"
set output_timing "related_power_pin : VDD ; related_ground_pin : VSS ; max_capacitance : 40 ;
      timing () { related_pin : core_clk ; timing_type : rising_edge ;
        cell_rise (scalar) { values (\"357\") ; } cell_fall (scalar) { values (\"357\") ; }
        rise_transition (scalar) { values (\"20\") ; } fall_transition (scalar) { values (\"20\") ; } }"
foreach name {core_rst_n feed_valid partial_ready test_mode scan_en} {
    puts $lib "    pin ($name) { direction : input ; capacitance : 1 ; $input_timing }"
}
foreach name {feed_ready partial_valid} {
    puts $lib "    pin ($name) { direction : output ; $output_timing }"
}
foreach {name width direction} {feed_data 128 input scan_in 8 input partial_data 160 output scan_out 8 output} {
    set timing [expr {$direction eq "input" ? "capacitance : 1 ; $input_timing" : $output_timing}]
    puts $lib "    bus ($name) { bus_type : bus$width ; direction : $direction ; $timing }"
}
puts $lib "  }\n}"
close $lib
