source [file join [file dirname [info script]] geometry.tcl]
read_db $::env(HOLD_DB)
::floorplan::derive
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc hold_buffer {inst} {
    return [string match hold* [$inst getName]]
}

proc sink_class {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
        if {[$master getName] eq "sch_tile"} {
            return "tile input"
        }
        return "macro input"
    }
    if {[regexp {^(S?DF|DHL|DLL)} [$master getName]]} {
        if {$pin eq "SI"} {
            return "register scan input"
        }
        if {$pin eq "SE"} {
            return "register scan enable"
        }
        return "register data"
    }
    if {[string match ICG* [$master getName]]} {
        return "clock gate enable"
    }
    return "logic"
}

# pins that a buffer's chain ends at
proc chain_sinks {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set other [$load getInst]
            if {[hold_buffer $other]} {
                lappend found {*}[chain_sinks $other]
            } else {
                lappend found [sink_class $load]
            }
        }
        if {[llength [$net getBTerms]]} {
            lappend found "output port"
        }
    }
    return $found
}

# count by region and class
set regions {"west column" trunk channels "column and row gaps" "east strip" "north region"}
set classes {"register data" "register scan input" "register scan enable" "macro input" "tile input" \
    "clock gate enable" "output port" logic}
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![hold_buffer $inst]} continue
    set box [$inst getBBox]
    set where [::floorplan::region [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
    set sinks [lsort -unique [chain_sinks $inst]]
    if {[llength $sinks] != 1} {
        set class "mixed"
    } else {
        set class [lindex $sinks 0]
    }
    if {$class ni $classes} {
        lappend classes $class
    }
    dict incr counts "$where/$class"
    incr total
}
if {$total == 0} {
    error "hold report: no hold buffer in $::env(HOLD_DB)"
}

puts [format "hold_report: %d hold buffers in %s" $total $::env(HOLD_DB)]
set labels {"register data" data "register scan input" "scan in" "register scan enable" "scan en" \
    "macro input" macro "tile input" tile "clock gate enable" "gate en" "output port" port}
puts -nonewline [format "hold_report: %-22s" region]
foreach class $classes {
    puts -nonewline [format " %8s" [expr {[dict exists $labels $class] ? [dict get $labels $class] : $class}]]
}
puts [format " %8s" total]
foreach where $regions {
    puts -nonewline [format "hold_report: %-22s" $where]
    set sum 0
    foreach class $classes {
        set count [expr {[dict exists $counts "$where/$class"] ? [dict get $counts "$where/$class"] : 0}]
        puts -nonewline [format " %8d" $count]
        incr sum $count
    }
    puts [format " %8d" $sum]
}
puts "hold_report: classes [join $classes {, }]"
