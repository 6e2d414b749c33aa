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
