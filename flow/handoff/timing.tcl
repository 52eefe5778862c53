source flow/lib/setup.tcl
source flow/tile/setup.tcl

# One corner a session: with several loaded, every view takes the slow clock-to-output.
set corner $::env(CORNER)
set name [string tolower $corner]
set out $::env(HANDOFF_DIR)/tile
set work $::env(HANDOFF_DIR)/work
read_physical_views
read_lef $slice_lef
read_lef $pll_lef
read_timing_views $corner
read_liberty $slice_lib
read_liberty $pll_lib
read_db $tile_dir/final.odb

# The extracted wires come first, so that the port budgets count from the registers' extracted
# clock arrival. The SDC has no driving cells, which would be counted into every arc of the model.
read_spef $out/$design.spef
set ::clock_tree_built 1
read_sdc $work/${design}_views.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_timing_model -library_name ${design}_$name $out/${design}_$name.lib

# PORT BUDGETS
# The constraints as read, with each port's clock and reference register, and the early and late
# clock arrival of each reference register at this corner, from which the budgets at the pins follow.
# The driving cells come back first: in sign-off the budgets count from arrivals behind the clock
# pins' drivers.
read_sdc $work/${design}_drivers.sdc
write_sdc -digits 4 $work/${design}_func_$name.sdc
set channel [open $work/${design}_func_$name.sdc]
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} [read $channel]]]
close $channel

set arrivals [open $work/${design}_arrivals_$name.tsv w]
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set found 0
    foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
        puts $arrivals [join [list $pin $clock $early $late] \t]
        incr found
    }
    if {!$found} {
        error "handoff: no rising clock arrival at the reference register $pin"
    }
}
close $arrivals
puts "handoff: [llength $references] reference registers"
