# usage: LEVEL=ddc_lane DATABASE=build/ddc_lane/final.odb OUTPUT=build/checks/scan openroad -no_init -exit scripts/scan_chains.tcl
# writes OUTPUT/LEVEL.chains, a line for each chain: its number, its flops and the inversions along it
# The top also needs LANE_CHAINS, the lane's table, for the chains that pass through the lanes.

set level $::env(LEVEL)
set database $::env(DATABASE)
set output $::env(OUTPUT)
set chain_counts {ddc_lane 10 fulda_ddc 56}

proc fail {text} {
    puts "ERROR: $text"
    exit 2
}

if {![dict exists $chain_counts $level]} {
    fail "LEVEL is ddc_lane or fulda_ddc, not $level"
}
if {![file exists $database]} {
    fail "$database does not exist"
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $level} {
    fail "$database holds [$block getName], not $level"
}

# lane chains, for the chains that pass through a lane
set lane_chains {}
if {$level eq "fulda_ddc"} {
    if {![info exists ::env(LANE_CHAINS)] || ![file exists $::env(LANE_CHAINS)]} {
        fail "the top needs LANE_CHAINS, the lane's chain table"
    }
    set file [open $::env(LANE_CHAINS)]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match #* $line]} {
            continue
        }
        if {![regexp {^(\d+) (\d+) (\d+)$} $line -> chain length inversions]} {
            fail "unparsed line in $::env(LANE_CHAINS): $line"
        }
        dict set lane_chains $chain [list $length $inversions]
    }
    close $file
    if {[dict size $lane_chains] != [dict get $chain_counts ddc_lane]} {
        fail "$::env(LANE_CHAINS) holds [dict size $lane_chains] chains"
    }
}

file mkdir $output

# The scan input pins, block scan pins and scan output ports that a net reaches through repeaters, each with the
# number of inverters on the way.
proc scan_loads {net inversions} {
    set found {}
    if {$net eq "NULL"} {
        return $found
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|HB\d)} $master] || [regexp {^(INV|CKINV)} $master]} {
            set next [expr {$inversions + [regexp {^(INV|CKINV)} $master]}]
            foreach iterm_out [$inst getITerms] {
                if {[$iterm_out isOutputSignal]} {
                    lappend found {*}[scan_loads [$iterm_out getNet] $next]
                }
            }
        } elseif {$pin eq "SI" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
            lappend found [list $iterm $inversions]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list $bterm $inversions]
        }
    }
    return $found
}

# chain table
set table [open $output/$level.chains w]
puts $table "# chain flops inversions, from $database"
set faults 0
for {set chain 0} {$chain < [dict get $chain_counts $level]} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
        puts "FAIL chain $chain: no port scan_in\[$chain\]"
        incr faults
        continue
    }
    set loads [scan_loads [$port getNet] 0]
    set length 0
    set inversions 0
    set through {}
    set fault ""
    while {$fault eq ""} {
        if {[llength $loads] != 1} {
            set fault "forks or stops after $length flops ([llength $loads] scan loads)"
            break
        }
        lassign [lindex $loads 0] load path_inversions
        incr inversions $path_inversions
        if {[string match *BTerm* $load]} {
            if {[$load getName] ne "scan_out\[$chain\]"} {
                set fault "ends at [$load getName]"
            }
            break
        }
        set inst [$load getInst]
        if {[[$inst getMaster] isBlock]} {
            set inner_name [[$load getMTerm] getName]
            if {![regexp {^scan_in\[(\d+)\]$} $inner_name -> inner] || ![dict exists $lane_chains $inner]} {
                set fault "enters [$inst getName]/$inner_name, which has no lane chain"
                break
            }
            lassign [dict get $lane_chains $inner] inner_length inner_inversions
            incr length $inner_length
            incr inversions $inner_inversions
            lappend through "[$inst getName] chain $inner"
            set outer [$inst findITerm "scan_out\[$inner\]"]
            set loads [scan_loads [expr {$outer eq "NULL" ? "NULL" : [$outer getNet]}] 0]
            continue
        }
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            set fault "SI of [$inst getName] is on a [[$inst getMaster] getName], not a scan flop"
            break
        }
        incr length
        incr inversions
        if {$length > 100000} {
            set fault "loops"
            break
        }
        set loads [scan_loads [[$inst findITerm QN] getNet] 0]
    }
    if {$fault ne ""} {
        puts "FAIL chain $chain: $fault"
        incr faults
        continue
    }
    if {$length == 0} {
        puts "FAIL chain $chain: no flop between scan_in and scan_out"
        incr faults
        continue
    }
    puts $table "$chain $length $inversions"
    puts "chain $chain: $length flops, $inversions inversions[expr {[llength $through] ? " through [join $through {, }]" : ""}]"
}
close $table

if {$faults} {
    file delete $output/$level.chains
    puts "scan_chains $level: $faults chains could not be traced"
    exit 1
}
