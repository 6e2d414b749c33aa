# Stitches the top's own chains, which take scan ports first to first +
# count - 1 because the tiles' chains come first. The library's scan_stitch
# numbers chains from 0, so this is its counterpart with an offset. As
# there, each scan port gets a buffer beside its pin, since the port buffers
# were inserted before the chains existed.
proc scan_stitch_from {first chain_count in_pattern out_pattern buffer} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {$master eq "NULL"} {
        error "scan: no master $buffer"
    }
    set flops {}
    foreach inst [scan_flops $block] {
        lappend flops [list $inst {*}[inst_center $inst]]
    }
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    if {$total < $chain_count} {
        error "scan: $total scan flops for $chain_count chains"
    }

    set lengths {}
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set end [expr {($chain + 1) * $total / $chain_count}]
        set strip [lmap entry [lrange $flops $start [expr {$end - 1}]] {lindex $entry 0}]
        set start $end

        # the chain runs so that its last flop is the one nearer scan_out
        set port [expr {$first + $chain}]
        set order [scan_order_strip $strip]
        set out_port [$block findBTerm [format $out_pattern $port]]
        if {$out_port eq "NULL"} {
            error "scan: no port [format $out_pattern $port]"
        }
        set out_box [[lindex [$out_port getBPins] 0] getBBox]
        set out_x [expr {([$out_box xMin] + [$out_box xMax]) / 2}]
        set out_y [expr {([$out_box yMin] + [$out_box yMax]) / 2}]
        lassign [inst_center [lindex $order 0]] first_x first_y
        lassign [inst_center [lindex $order end]] last_x last_y
        if {abs($first_x - $out_x) + abs($first_y - $out_y) < abs($last_x - $out_x) + abs($last_y - $out_y)} {
            set order [lreverse $order]
        }
        set in_name [format $in_pattern $port]
        set previous [odb::dbNet_create $block scan_in_buffered_$port]
        insert_buffer_cell $block $master scan_in_buffer_$port [port_net $block $in_name] $previous \
            [pin_location [$block findBTerm $in_name]]
        foreach inst $order {
            connect_pin $inst SI $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                connect_pin $inst QN $previous
            }
        }

        set tie_net [$out_port getNet]
        $out_port disconnect
        if {$tie_net ne "NULL"} {
            remove_dangling_tie $tie_net
        }
        set scan_out [odb::dbNet_create $block scan_out_buffered_$port]
        $out_port connect $scan_out
        insert_buffer_cell $block $master scan_out_buffer_$port $previous $scan_out [pin_location $out_port]
        lappend lengths [llength $strip]
    }
    global_connect
    utl::info FLW 903 "Scan: top chains $first to [expr {$first + $chain_count - 1}] of [join $lengths {, }] flops."
    return $lengths
}

# Flops of one chain in their order, from its scan input port.
proc scan_chain_flops {in_name out_name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_name] getNet]
    set flops {}
    while 1 {
        set reached [scan_reach $net]
        set next {}
        set at_end 0
        foreach item $reached {
            if {[string match *dbBTerm* $item]} {
                set at_end [expr {$at_end || [$item getName] eq $out_name}]
            } else {
                lappend next [$item getInst]
            }
        }
        if {$at_end && ![llength $next]} {
            return $flops
        }
        if {$at_end || [llength $next] != 1} {
            error "scan: $in_name reaches [llength $next] scan inputs after [llength $flops] flops"
        }
        lappend flops [lindex $next 0]
        set net [[[lindex $next 0] findITerm QN] getNet]
    }
}

# Orders each top chain so that the flops of one clock leaf follow each
# other, in the order in which the chain first reaches each leaf. Stitched
# at placement, a chain ran by position across the leaves of the balanced
# tree, and every link between two leaves took hold buffers: on the clock
# tree database of the chain order by position, 4,842 of the 10,847 hold
# buffers ended at a scan input. A buffer that fed only a moved scan input
# is removed.
proc scan_order_by_leaf {first chain_count in_pattern out_pattern} {
    set block [ord::get_db_block]
    set links 0
    set leaves 0
    set removed 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port [expr {$first + $chain}]
        set out_name [format $out_pattern $port]
        set flops [scan_chain_flops [format $in_pattern $port] $out_name]

        # leaf groups in order of first reach
        set groups [dict create]
        foreach inst $flops {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set order [concat {*}[dict values $groups]]
        incr leaves [dict size $groups]

        # the chain's two ends
        # Repair may have put buffers between the last flop and the scan
        # output's buffer, which then lose their load and are removed.
        set head [[[lindex $flops 0] findITerm SI] getNet]
        set tail [[$block findInst scan_out_buffer_$port] findITerm A]
        set last [[[lindex $flops end] findITerm QN] getNet]
        set net [$tail getNet]
        while {$net ne $last} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
                error "scan: chain $port reaches its output through more than buffers"
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }

        # stitch again
        set stale {}
        set previous $head
        foreach inst $order {
            set pin [$inst findITerm SI]
            if {[$pin getNet] ne $previous} {
                lappend stale [[$pin getNet] getName]
                $pin disconnect
                $pin connect $previous
                incr links
            }
            set previous [[$inst findITerm QN] getNet]
        }
        if {[$tail getNet] ne $previous} {
            lappend stale [[$tail getNet] getName]
            $tail disconnect
            $tail connect $previous
        }

        # buffers left without a load
        while {[llength $stale]} {
            set net [$block findNet [lindex $stale 0]]
            set stale [lrange $stale 1 end]
            if {$net eq "NULL"} continue
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                incr loads [$iterm isInputSignal]
            }
            if {$loads} continue
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} continue
            set inst [$driver getInst]
            lappend stale [[[$inst findITerm A] getNet] getName]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    utl::info FLW 904 "Scan: top chains ordered by clock leaf over $leaves leaves, $links scan inputs moved,\
        $removed buffers removed."
}
