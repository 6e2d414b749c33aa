# Routed ECO on a final database. ECO_EDITS names the edits of a round:
# hold (hold misses get delay buffers), slew (data nets over the slew limit
# get a repeater) and violations (the nets of the last detailed route's
# violations in ECO_DRC_REPORT). ECO_NETS names further nets to route
# again. The nets that the edits change are routed again, and every other
# wire stays.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
set edits $::env(ECO_EDITS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
# A round of violations alone may go without parasitics.
if {[info exists ::env(ECO_SPEF)]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
} elseif {"hold" in $edits || "slew" in $edits} {
  error "eco_route: the edits $edits need ECO_SPEF"
}

proc report_eco {step} {
  puts [format "eco_route: %s, setup %.1f ps, hold %.1f ps, %d slew violations" $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count]]
}

report_eco start

# The router and the legaliser need the fill cells out of the rows. Every
# placed cell is locked, so that only the cells that the edits add or move
# are legalised.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# ECO_GRT_TCL names the design's global-route settings, which must be in
# force when the incremental route builds its capacities. It may define
# eco_grt_started and eco_grt_ended, which run after the two ends of the
# incremental route, the second with the nets that are routed again.
if {[info exists ::env(ECO_GRT_TCL)]} {
  source $::env(ECO_GRT_TCL)
}
global_route -start_incremental
if {[info procs eco_grt_started] ne ""} {
  eco_grt_started
}
# A new cell that abuts an old one can take away the old cell's pin access,
# and the router then stops (DRT-1231), so the new cells keep a site clear
# on each side.
set_placement_padding -global -left 1 -right 1
set_dont_use $::env(DONT_USE_CELLS)
set edited {}

# connection edits
# ECO_NETLIST_TCL names the design's own script of connection edits. It
# leaves the nets that it changed in eco_nets, which are routed again.
set eco_nets {}
if {[info exists ::env(ECO_NETLIST_TCL)]} {
  source $::env(ECO_NETLIST_TCL)
  report_eco "after [llength $eco_nets] nets changed by connection edits"
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found iterm_x iterm_y
    set x [expr {$x + $iterm_x}]
    set y [expr {$y + $iterm_y}]
  }
  return [list [expr {int($x / [llength $iterms])}] [expr {int($y / [llength $iterms])}]]
}

# insert_buffer may number the name that it is given, so the new buffer is
# found as the driver of a load that it took over.
proc driver_of {term} {
  return [[[$term getNet] getFirstOutput] getInst]
}

# hold misses
# Each endpoint within the hold margin at the fast corner gets delay
# buffers at its pin, as many as its miss needs at about 10 ps each, where
# its setup slack at the slow corner allows 25 ps for each. The margin is
# smaller than the flow's 15 ps, which was set against placement
# estimates. On the routed and swapped database of trial M20, this flow's
# timing read hold at -2.8 ps where sign-off read -7.9 ps.
set hold_margin 10.0
set hold_cell BUFx2_ASAP7_75t_R
set ends {}
foreach path [expr {"hold" in $edits ? [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_margin] : {}}] {
  lappend ends [get_property $path endpoint] [get_property $path slack]
}
set delayed 0
foreach {pin slack} $ends {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set buffers [expr {int(ceil(($hold_margin - $slack) / 10.0))}]
  if {$setup ne "" && $setup < 25.0 * $buffers} {
    puts [format "eco_route: %s misses hold by %.1f ps, setup slack %.1f ps leaves no room" $name $slack $setup]
    continue
  }
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL"} {
    puts "eco_route: $name is a port, left"
    continue
  }
  lassign [$term getAvgXY] found x y
  for {set buffer 0} {$buffer < $buffers} {incr buffer} {
    set name_buffer eco_hold_$delayed
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $name_buffer -net_name ${name_buffer}_net
    lappend edited [driver_of $term]
    incr delayed
  }
  puts [format "eco_route: %s within %.1f ps of the hold margin, %d buffers" $name [expr {$hold_margin - $slack}] $buffers]
}
report_eco "after $delayed hold buffers"

# data slew
# The Liberty limit is 320 ps. A net with loads over 300 ps at the slow
# corner gets a repeater half-way between its driver and those loads,
# which then drives them.
set slew_target 300.0
set over {}
foreach pin [expr {"slew" in $edits ? [get_pins -hierarchical *] : {}}] {
  if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $slew_target} continue
  dict lappend over [get_nets -of_objects $pin] $pin
}
set repeated 0
dict for {net pins} $over {
  set terms {}
  foreach pin $pins {
    lappend terms [sta::sta_to_db_pin $pin]
  }
  set name [get_full_name $net]
  set driver [[[lindex $terms 0] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    puts "eco_route: $name has no driving cell, left"
    continue
  }
  lassign [centre $terms] load_x load_y
  lassign [$driver getAvgXY] found driver_x driver_y
  set name_buffer eco_slew_$repeated
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pins \
    -location [list [expr {($load_x + $driver_x) / 2.0 / $dbu}] [expr {($load_y + $driver_y) / 2.0 / $dbu}]] \
    -buffer_name $name_buffer -net_name ${name_buffer}_net
  lappend edited [driver_of [lindex $terms 0]]
  puts "eco_route: $name repeated half-way by $name_buffer for [llength $pins] loads"
  incr repeated
}
report_eco "after $repeated data repeaters"

# legalise the new and moved cells
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets to route again
# The nets of the edited cells, and those of the detailed route's last
# violations, lose their wires and get new guides.
set nets {}
foreach net $eco_nets {
  dict set nets [$net getName] $net
}
foreach inst $edited {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
set lines {}
if {"violations" in $edits} {
  set stream [open $::env(ECO_DRC_REPORT)]
  set lines [split [read $stream] \n]
  close $stream
}
if {[info exists ::env(ECO_NETS)]} {
  foreach name $::env(ECO_NETS) {
    lappend lines "  srcs: net:$name"
  }
}
foreach line $lines {
  if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
  foreach source [split [string trim $sources] " "] {
    if {![string match net:* $source]} continue
    set net [$block findNet [string range $source 4 end]]
    if {$net eq "NULL"} {
      error "eco_route: no net [string range $source 4 end]"
    }
    if {![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
# The router reroutes the nets that the new cells break, and stopped on a
# pin of such a net without an access point (DRT-1231) in the first trials
# of this stage. The signal nets of the cells within a micron of a new or
# moved cell, in its row and the rows beside it, are routed again with the
# edited ones, up to 100 pins a net.
set reach [expr {$dbu * 1}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  dict lappend rows [expr {[$box yMin] / $row_height}] $inst
}
foreach edited_inst $edited {
  set box [$edited_inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    if {![dict exists $rows $near_row]} continue
    foreach inst [dict get $rows $near_row] {
      set other [$inst getBBox]
      if {[$other xMax] < [$box xMin] - $reach || [$other xMin] > [$box xMax] + $reach} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} continue
        if {[llength [$net getITerms]] > 100} continue
        dict set nets [$net getName] $net
      }
    }
  }
}

# A wire of another net on M1 or M2 over a new or moved cell is a short
# that the router cannot take away, since it keeps the wires of the nets
# that it does not route: a first top round without this step stayed at
# 4,743 violations for ten passes. Those nets are routed again too. Nets
# are first chosen by their pins' box, 2 um wider, in 10 um bins.
set bin [expr {10 * $dbu}]
set margin [expr {$dbu / 10}]
set cells {}
foreach inst $edited {
  set box [$inst getBBox]
  set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  for {set x [expr {[lindex $rect 0] / $bin}]} {$x <= [lindex $rect 2] / $bin} {incr x} {
    for {set y [expr {[lindex $rect 1] / $bin}]} {$y <= [lindex $rect 3] / $bin} {incr y} {
      dict lappend cells $x,$y $rect
    }
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc near_rects {rect} {
  set found {}
  lassign $rect x0 y0 x1 y1
  for {set x [expr {$x0 / $::bin}]} {$x <= $x1 / $::bin} {incr x} {
    for {set y [expr {$y0 / $::bin}]} {$y <= $y1 / $::bin} {incr y} {
      if {[dict exists $::cells $x,$y]} {
        foreach other [dict get $::cells $x,$y] {
          if {[overlaps $rect $other]} {
            lappend found $other
          }
        }
      }
    }
  }
  return $found
}

set crossing 0
set reach [expr {2 * $dbu}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $nets [$net getName]]} continue
  set box [$net getTermBBox]
  set rect [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  if {![llength [near_rects $rect]]} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  set hit 0
  while {!$hit && [$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      if {[[$path_shape cget -layer] getRoutingLevel] > 2} continue
      set shape [$path_shape cget -shape]
      if {[llength [near_rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]]} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    dict set nets [$net getName] $net
    incr crossing
  }
}
utl::info FLW 952 "eco_route: $crossing nets with M1 or M2 wires over the edited cells."

dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 950 "eco_route: [dict size $nets] nets to route again."
global_route -end_incremental -verbose
if {[info procs eco_grt_ended] ne ""} {
  eco_grt_ended [dict values $nets]
}

# fill and route
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
# The router can stop on a pin without an access point (DRT-1231) on a net
# that no edit touched. That net loses its wires too, and the route is run
# again.
set report $::env(REPORTS_DIR)/[file rootname [file tail $::env(ECO_OUT)]]_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
  if {$attempt == 4 || ![llength $pins]} {
    error "eco_route: detailed route failed: $message"
  }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::info FLW 951 "eco_route: [$net getName] of $pin routed again."
  }
}
report_eco "routed, the new nets without parasitics"

if {![design_is_routed]} {
  error "eco_route: nets without wires after the detailed route"
}
orfs_write_db $::env(ECO_OUT)
orfs_write_sdc [file rootname $::env(ECO_OUT)].sdc
puts "eco_route: done"
