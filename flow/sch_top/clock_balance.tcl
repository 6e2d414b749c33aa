# Procedures shared by the clock tree and global route stages to balance
# the top's clock network. Arrivals are read at the slow corner on whatever
# parasitics the stage last estimated.

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc is_tile {inst} {
    return [expr {[string match u_tile* [$inst getName]] && [[$inst getMaster] isBlock]}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc clock_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
        if {[output_net $inst] ne "NULL"} {
            lappend nets {*}[clock_nets [output_net $inst]]
        }
    }
    return $nets
}

proc sta_pin {iterm} {
    return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc iterm_arrival {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [iterm_arrival $iterm]}]
    }
    return [expr {$sum / [llength $iterms]}]
}

proc percentile {values fraction} {
    set values [lsort -real $values]
    return [lindex $values [expr {int([llength $values] * $fraction)}]]
}

proc clock_root {} {
    return [[[[ord::get_db_block] findInst u_clk_mux.u_select] findITerm Y] getNet]
}

# insertion delay of the tile
# The slow view gives the tile's clock tree path in a max_clock_tree_path
# group, as written by write_timing_model; the rising edge is taken.
proc tile_latency {} {
    foreach library $::env(SLOW_LIB_FILES) {
        if {[file tail $library] ne "sch_tile_slow.lib"} continue
        set stream [open $library]
        set text [read $stream]
        close $stream
        if {[regexp {max_clock_tree_path;[^\}]*?values\("([0-9.]+)"\)} $text match value]} {
            return $value
        }
    }
    error "clock balance: no max_clock_tree_path in the tile's slow view"
}

# loads of each clock net: its registers and macros together, and each tile
# on its own
proc clock_loads {root} {
    set loads {}
    foreach net [clock_nets $root] {
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tile $inst]} {
                lappend loads [list $net [list $iterm] 1]
            } elseif {[is_register $inst] || [[$inst getMaster] isBlock]} {
                lappend registers $iterm
            }
        }
        if {[llength $registers] > 0} {
            lappend loads [list $net $registers 0]
        }
    }
    return $loads
}

proc load_arrivals {loads latency} {
    set values {}
    foreach load $loads {
        lassign $load net iterms tile
        foreach iterm $iterms {
            if {$tile} {
                lappend values [expr {[iterm_arrival $iterm] + $latency}]
            } elseif {[is_register [$iterm getInst]]} {
                lappend values [iterm_arrival $iterm]
            }
        }
    }
    return $values
}

proc report_loads {label latency} {
    set values [load_arrivals [clock_loads [clock_root]] $latency]
    puts [format "clock balance: %s, %d loads, %.1f to %.1f ps, middle 80%% %.1f to %.1f ps, median %.1f ps" \
        $label [llength $values] [percentile $values 0.0] [lindex [lsort -real $values] end] \
        [percentile $values 0.1] [percentile $values 0.9] [percentile $values 0.5]]
    return $values
}

# A chain is a BUFx4f for each stage but the last, a BUFx12f that drives
# the loads, about 18 ps a stage at the slow corner.
proc delay_chain {iterms stages} {
    set pins {}
    foreach iterm $iterms {
        lappend pins [sta_pin $iterm]
    }
    for {set stage 0} {$stage < $stages} {incr stage} {
        set cell BUFx4f_ASAP7_75t_L
        if {$stage == $stages - 1} {
            set cell BUFx12f_ASAP7_75t_L
        }
        set name clkdelay_${::clock_balance_stage}_$::delay_count
        insert_buffer -buffer_cell $cell -load_pins $pins -buffer_name $name -net_name ${name}_net
        incr ::delay_count
    }
    return $stages
}

# The median register arrival below a tap, or below a feed of clock gates
# the latest of the gates' medians, found through any repeaters on the way, since a gate that runs early can still
# be delayed on its own and one that runs late cannot be hurried.
proc first_gates {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend gates $inst
        } elseif {![is_register $inst] && ![[$inst getMaster] isBlock] && [output_net $inst] ne "NULL"} {
            lappend gates {*}[first_gates [output_net $inst]]
        }
    }
    return $gates
}

proc branch_median {inst latency} {
    set gates [first_gates [output_net $inst]]
    if {[llength $gates] == 0} {
        return [percentile [load_arrivals [clock_loads [output_net $inst]] $latency] 0.5]
    }
    set medians {}
    foreach gate $gates {
        lappend medians [percentile [load_arrivals [clock_loads [output_net $gate]] $latency] 0.5]
    }
    return [lindex [lsort -real $medians] end]
}

# Each of the trunk's taps and clock-gate feeds, which the trunk stage
# lists, is brought with chains of buffers from the median of its registers
# to the latest tile's flops. The stages that every branch needs stand in
# one chain at the registers' root, and each branch gets the rest at its
# input. The earlier tiles are brought there with the loads below.
proc balance_taps {root taps latency prepare refresh} {
    set ::delay_count 0
    set tiles {}
    foreach load [clock_loads [clock_root]] {
        lassign $load net iterms tile
        if {$tile} {
            lappend tiles [expr {[iterm_arrival [lindex $iterms 0]] + $latency}]
        }
    }
    set target [lindex [lsort -real $tiles] end]
    set needs {}
    foreach tap $taps {
        set inst [[ord::get_db_block] findInst $tap]
        set median [branch_median $inst $latency]
        set stages [expr {max(0, int(round(($target - $median) / 18.0)))}]
        puts [format "clock balance: %s, registers at %.1f ps, tiles at %.1f ps, %d stages" \
            [$inst getName] $median $target $stages]
        lappend needs [list $inst $stages]
    }
    set shared [lindex [lsort -integer -index 1 $needs] 0 1]
    set chains {}
    if {$shared > 0} {
        lappend chains [list [list [[[ord::get_db_block] findInst $root] findITerm A]] $shared]
    }
    foreach need $needs {
        lassign $need inst stages
        if {$stages > $shared} {
            lappend chains [list [list [$inst findITerm A]] [expr {$stages - $shared}]]
        }
    }
    puts "clock balance: $shared stages shared by all registers"
    puts "clock balance: taps delayed by [insert_chains $chains $prepare $refresh] buffers"
}

# Each clock gate is first delayed by the least that the loads below it
# need, so that its enable keeps the most setup time. Every load then gets
# the rest, in one or more rounds, each on the arrivals that the last left,
# since the new buffers also load the nets above them. The buffers of each
# step are chosen on the parasitics of the last, and the prepare and
# refresh commands are run around their insertion.
proc balance_loads {target latency rounds prepare refresh} {
    if {![info exists ::delay_count]} {
        set ::delay_count 0
    }
    set chains {}
    foreach net [clock_nets [clock_root]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || ![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
            set need ""
            foreach load [clock_loads [output_net [$iterm getInst]]] {
                lassign $load load_net iterms tile
                set short [expr {$target - [mean_arrival $iterms]}]
                if {$need eq "" || $short < $need} {
                    set need $short
                }
            }
            if {$need ne "" && int($need / 18.0) > 0} {
                lappend chains [list [list $iterm] [expr {int($need / 18.0)}]]
            }
        }
    }
    puts "clock balance: clock gates delayed by [insert_chains $chains $prepare $refresh] buffers"

    for {set round 1} {$round <= $rounds} {incr round} {
        set chains {}
        foreach load [clock_loads [clock_root]] {
            lassign $load net iterms tile
            set arrival [mean_arrival $iterms]
            if {$tile} {
                set arrival [expr {$arrival + $latency}]
            }
            set stages [expr {int(round(($target - $arrival) / 18.0))}]
            if {$stages > 0} {
                lappend chains [list $iterms $stages]
            }
        }
        set added [insert_chains $chains $prepare $refresh]
        report_loads "round $round added $added buffers" $latency
    }
}

proc insert_chains {chains prepare refresh} {
    {*}$prepare
    set added 0
    foreach chain $chains {
        lassign $chain iterms stages
        incr added [delay_chain $iterms $stages]
    }
    {*}$refresh
    report_worst_slack -max > /dev/null
    return $added
}

# A clock net whose far loads sit more than 50 ps of wire from the driver
# gets a buffer at the centre of the loads that are more than 25 ps away.
# The trunk's nets, driven by the clock_* buffers, keep their repeaters.
# The splits are chosen before any is made.
proc long_net_splits {} {
    set splits {}
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach net [clock_nets [clock_root]] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match clock_* [[$driver getInst] getName]]} continue
        set start [iterm_arrival $driver]
        set far {}
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set wire [expr {[iterm_arrival $iterm] - $start}]
            set worst [expr {max($worst, $wire)}]
            if {$wire > 25.0} {
                lappend far $iterm
            }
        }
        if {$worst <= 50.0 || [llength $far] == 0} continue
        set x 0.0
        set y 0.0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            set x [expr {$x + $inst_x}]
            set y [expr {$y + $inst_y}]
        }
        set x [expr {$x / [llength $far] / $dbu}]
        set y [expr {$y / [llength $far] / $dbu}]
        lappend splits [list $net $far $x $y $worst]
    }
    return $splits
}

proc split_nets {splits} {
    set count 0
    foreach split $splits {
        lassign $split net far x y worst
        set pins {}
        foreach iterm $far {
            lappend pins [sta_pin $iterm]
        }
        set name clksplit_$count
        insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $pins -location [list $x $y] \
            -buffer_name $name -net_name ${name}_net
        puts [format "clock balance: %s split, %d of its loads behind %s, wire delay %.1f ps" \
            [$net getName] [llength $far] $name $worst]
        incr count
    }
    return $count
}
