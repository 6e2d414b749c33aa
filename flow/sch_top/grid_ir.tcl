# Grid-only static IR run before placement, at 1.25 times the power that the
# last sign-off run measured with the sustained workload. The tiles and the
# counter macros draw their measured power, and the top's own cells draw the
# power that they drew in each region of the floorplan, evenly over its rows.
# The bumps feed the M9 straps under their pads. Fails when a rail drops more
# than the top's share.

read_db $::env(RESULTS_DIR)/2_floorplan.odb
read_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
source [file join [file dirname [info script]] setup.tcl]
::floorplan::derive
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The specification's 3% at 1.25 times peak power is shared as 2.5% for the
# top and 0.5% for the tile, which are 2.0% and 0.4% at the workload's power.
set scale 1.25
set supply 0.70
set budget_pct 2.5

# sheet and cut resistances in ohms: setRC.tcl's per-micron figures at each
# layer's minimum width; the kit gives none for M8 and M9, which take M7's
set ohms {
    M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
    V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3
}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# measured power: the tile's own sign-off run, and the top's per-instance
# table with the place of each instance's supply pin in the routed database
set top_signoff $::env(TOP_SIGNOFF)
set tile_signoff $::env(TILE_SIGNOFF)
set file [open $tile_signoff/report.json]
set found [regexp {"power_mw": ([0-9.eE+-]+)} [read $file] -> tile_mw]
close $file
if {!$found} {
    error "grid_ir: no power_mw in $tile_signoff/report.json"
}

# sign-off adds the limits file's figure to the Liberty power of each
# counter macro
set file [open [file join [file dirname [info script]] ../../signoff/sch_top.limits.toml]]
set found [regexp -line {^macro_mw\.fakeregfile_32x46 = ([0-9.]+)} [read $file] -> ram_added_mw]
close $file
if {!$found} {
    error "grid_ir: no macro_mw for the counter macros in sch_top.limits.toml"
}

set places [dict create]
set file [open $top_signoff/ir/VDD.voltage.csv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line ,] name terminal layer x y
    dict set places [string map {\\ {}} $name] [list $x $y]
}
close $file

set cells {}
set total_mw 0.0
set file [open $top_signoff/power/instances.tsv]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] name master internal switching leakage watts
    if {![string is double -strict $watts]} {
        error "grid_ir: unreadable line in instances.tsv: $line"
    }
    set mw [expr {1e3 * $watts}]
    set leaf [lindex [split $name /.] end]
    if {$master eq "sch_tile"} {
        set class tiles
        set mw $tile_mw
    } elseif {$master eq "fakeregfile_32x46"} {
        set class macros
        set mw [expr {$mw + $ram_added_mw}]
    } elseif {$mw == 0.0} {
        continue
    } elseif {[string match ICG* $master] || [regexp {^(clkbuf|clkdelay|delaybuf|clkload|clksplit)} $leaf]} {
        set class clock
    } elseif {[regexp {^hold} $leaf]} {
        set class hold
    } elseif {[regexp {^(place|wire|rebuffer|split|max_length|max_cap|load_slew|input|output|scan_out_buffer)} $leaf]} {
        set class repair
    } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        set class registers
    } else {
        set class logic
    }
    if {![dict exists $places $name]} {
        error "grid_ir: $name has no place in the sign-off's voltage table"
    }
    lassign [dict get $places $name] x y
    lappend cells [list $name $class $mw $x $y]
    set total_mw [expr {$total_mw + $mw}]
}
close $file
puts [format "grid_ir: measured power %.2f mW, tiles at %.3f mW, macros with %.1f mW added" $total_mw $tile_mw $ram_added_mw]

# breakdown by region and class
set classes {clock hold repair registers logic macros tiles}
set regions {"west column" trunk channels "column and row gaps" "east strip" "north region"}
set sums [dict create]
foreach cell $cells {
    lassign $cell name class mw x y
    if {$class eq "tiles"} {
        set where tiles
    } else {
        set where [::floorplan::region $x $y]
    }
    dict set sums "$where,$class" [expr {$mw + ([dict exists $sums "$where,$class"] ? [dict get $sums "$where,$class"] : 0.0)}]
}
puts [format "grid_ir: %-20s %8s %8s %8s %8s %8s %8s %8s %8s" "mW by region" {*}$classes total]
foreach where [concat $regions tiles] {
    set row {}
    set all 0.0
    foreach class $classes {
        set value [expr {[dict exists $sums "$where,$class"] ? [dict get $sums "$where,$class"] : 0.0}]
        lappend row [format %.2f $value]
        set all [expr {$all + $value}]
    }
    puts [format "grid_ir: %-20s %8s %8s %8s %8s %8s %8s %8s %8.2f" $where {*}$row $all]
}

# The top's cells are not placed yet, apart from the tie cells that the
# floorplan puts beside their loads, and would count as unconnected loads.
# They leave this session, and load cells every 2.7 um along every row draw
# each region's own power evenly instead. Given to the tap cells and
# endcaps, the same power ran along the M1 rails to endcaps beyond the last
# vias of their rails, which dropped up to twelve times what sign-off finds.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
    }
}
foreach cell $cells {
    lassign $cell name class mw x y
    if {$class in {tiles macros}} {
        if {[$block findInst $name] eq "NULL"} {
            error "grid_ir: $name is not in the floorplan"
        }
        set_pdnsim_inst_power -inst $name -power [expr {$mw * $scale * 1e-3}]
    }
}

set units [$tech getDbUnitsPerMicron]
set load_master ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        set load_master [$inst getMaster]
        break
    }
}
if {$load_master eq ""} {
    error "grid_ir: no tap cell master to serve as a load"
}
set step [expr {round(2.7 * $units)}]
set loads [dict create]
set count 0
foreach row [$block getRows] {
    set box [$row getBBox]
    for {set x [expr {[$box xMin] + $step / 2}]} {$x + [$load_master getWidth] <= [$box xMax]} {incr x $step} {
        set inst [odb::dbInst_create $block $load_master ir_load_[incr count]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type eq "POWER"} {
                $iterm connect [$block findNet VDD]
            } elseif {$type eq "GROUND"} {
                $iterm connect [$block findNet VSS]
            }
        }
        dict lappend loads [::floorplan::region [expr {double($x) / $units}] [expr {double([$box yMin]) / $units}]] $inst
    }
}

foreach where $regions {
    set mw 0.0
    foreach class $classes {
        if {$class ni {tiles macros} && [dict exists $sums "$where,$class"]} {
            set mw [expr {$mw + [dict get $sums "$where,$class"]}]
        }
    }
    if {$mw == 0.0} continue
    if {![dict exists $loads $where]} {
        error "grid_ir: no rows in the $where to carry its [format %.2f $mw] mW"
    }
    set share [expr {$mw * $scale * 1e-3 / [llength [dict get $loads $where]]}]
    foreach inst [dict get $loads $where] {
        set_pdnsim_inst_power -inst [$inst getName] -power $share
    }
    puts [format "grid_ir: %s draws %.2f mW at %d loads" $where $mw [llength [dict get $loads $where]]]
}

# The bump pads are the supply pins that the floorplan put on the M9 straps
# under them, and the solver feeds each net over its pins.
set worst {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
        error "grid_ir: $net has no supply pins under its bump pads"
    }
    puts "grid_ir: $net fed over [llength [$bterm getBPins]] M9 pins under its pads"

    set voltages $::env(WORK_HOME)/ir_$net.csv
    analyze_power_grid -net $net -voltage_file $voltages
    set kinds [dict create macros {0.0 ""} tiles {0.0 ""} rows {0.0 ""}]
    set nodes 0
    set ram_drops {}
    set file [open $voltages]
    gets $file
    while {[gets $file line] >= 0} {
        lassign [split $line ,] name terminal layer x y volts
        if {![string is double -strict $volts]} continue
        incr nodes
        set drop [expr {abs($net eq "VDD" ? $supply - $volts : $volts)}]
        if {[regexp {u_ram\d\.u_macro$} $name]} {
            set kind macros
            lappend ram_drops [format "%s %.2f" [lindex [split $name .] end-1] [expr {1e3 * $drop}]]
        } elseif {[regexp {^u_tile\d$} $name]} {
            set kind tiles
        } elseif {[string match ir_load_* $name]} {
            set kind rows
        } else {
            continue
        }
        if {$drop > [lindex [dict get $kinds $kind] 0]} {
            dict set kinds $kind [list $drop "$name ($x, $y)"]
        }
    }
    close $file
    if {$nodes == 0} {
        error "grid_ir: no node voltages for $net in $voltages"
    }
    puts "grid_ir: $net counter macros, mV: [join [lsort -dictionary $ram_drops] {, }]"
    set drop 0.0
    dict for {kind found} $kinds {
        lassign $found kind_drop place
        puts [format "grid_ir: %s worst at the %s %.2f mV, at %s" $net $kind [expr {1e3 * $kind_drop}] $place]
        if {$kind_drop > $drop} {
            set drop $kind_drop
            set worst_place $place
        }
    }
    set pct [expr {100 * $drop / $supply}]
    puts [format "grid_ir: %s worst drop %.2f mV, %.2f%% of %.2f V at 1.25 times, budget %.1f%% (%.2f%% at the workload's power, budget %.1f%%), %d nodes, at %s" \
        $net [expr {1e3 * $drop}] $pct $supply $budget_pct [expr {$pct / $scale}] [expr {$budget_pct / $scale}] $nodes $worst_place]
    lappend worst $pct
}

if {[tcl::mathfunc::max {*}$worst] > $budget_pct} {
    puts "grid_ir: FAIL, a rail drops more than $budget_pct%"
    exit 1
}
puts "grid_ir: PASS"
