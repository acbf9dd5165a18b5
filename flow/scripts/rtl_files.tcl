# Prints the RTL files of a module and everything under it. Each module has a
# file of its own name, so the files follow from the instantiations.
set pending [list [lindex $argv 0]]
set files {}
while {[llength $pending]} {
    set module [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set path rtl/$module.v
    if {$path in $files || ![file exists $path]} continue
    lappend files $path
    set channel [open $path]
    set text [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline -line {^\s*(ddc_\w+)\s+(?:#|\w)} $text] {
        lappend pending $name
    }
}
puts [lsort $files]
