# tclsh flow/lib/sources.tcl TOP FILES..
# Prints the files, of those given, that the module TOP is built from, in the order given. A module
# lives in the file of its own name, and one module uses another where its name stands in the code
# outside comments, so a stray mention costs a rerun at most.

set files [lassign $argv top]
set uses {}
foreach file $files {
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all -line {//.*$} $text "" text
    dict set uses [file rootname [file tail $file]] [lsort -unique [regexp -all -inline {\m[A-Za-z_][A-Za-z0-9_]*\M} $text]]
}
if {![dict exists $uses $top]} {
    puts stderr "sources.tcl: no file for module $top"
    exit 1
}

set needed [dict create $top 1]
set open [list $top]
while {[llength $open]} {
    set open [lassign $open module]
    foreach word [dict get $uses $module] {
        if {[dict exists $uses $word] && ![dict exists $needed $word]} {
            dict set needed $word 1
            lappend open $word
        }
    }
}
puts [join [lmap file $files {
    if {[dict exists $needed [file rootname [file tail $file]]]} { set file } else continue
}] " "]
