set passed 0
set failed 0

proc result {ok name text} {
  upvar #0 passed passed failed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $text"
  } else {
    incr failed
    puts "FAIL $name: $text"
  }
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    error "check: the configuration has no $name"
  }
  return $::env($name)
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc limit {file section key} {
  set stream [open $file]
  set current ""
  set found ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*\[([^\]]+)\]} $line -> current]} {
      continue
    }
    if {$current eq $section && [regexp "^\\s*$key\\s*=\\s*\"(\[^\"\]*)\"" $line -> found]} {
      break
    }
  }
  close $stream
  if {$found eq ""} {
    error "check: $file has no $key under \[$section\]"
  }
  return $found
}

proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_WELLTAP BLOCK} || [$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {[um [$core dx]] * [um [$core dy]]}]
}

proc finish {} {
  upvar #0 passed passed failed failed
  puts "floorplan check: $passed passed, $failed failed"
  exit [expr {$failed > 0 || $passed == 0}]
}

proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  set more [expr {[llength $items] > 5 ? " and [expr {[llength $items] - 5}] more" : ""}]
  return ": [join [lrange $items 0 4] {, }]$more"
}

source flow/lib/scan.tcl

read_db [setting CHECK_DB]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set ::dbu [$block getDbUnitsPerMicron]

# pin order
# The order document lists every signal port by edge, in order, with its
# layer and its span along the edge, as written from the floorplan database.
# CHECK_SCOPE=pins stops the check after this part, for a level that has no
# utilisation or scan settings of its own.
set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "all"}]
if {$scope ni {all pins}} {
  error "check: CHECK_SCOPE is $scope, not all or pins"
}
if {[info exists ::env(PIN_ORDER_DOC)] || $scope eq "pins"} {
  set marker ".. generated pin order of [$block getName]"
  set stream [open [setting PIN_ORDER_DOC]]
  set in_section 0
  set edge ""
  set order [dict create]
  set documented [dict create]
  set doubled {}
  set unparsed {}
  while {[gets $stream line] >= 0} {
    if {$line eq $marker} {
      set in_section 1
      continue
    }
    if {!$in_section} {
      continue
    }
    if {[regexp {^\.\. csv-table::} $line]} {
      set edge ""
      if {[regexp {^\.\. csv-table:: (West|East|South|North) edge} $line -> heading]} {
        set edge [string tolower $heading]
      } else {
        lappend unparsed $line
      }
      continue
    }
    if {[string match "..*" $line] || ($line ne "" && ![string match "   *" $line])} {
      set edge ""
      continue
    }
    if {$edge eq "" || $line eq "" || [string match "   :*" $line]} {
      continue
    }
    if {![regexp {^   ``([^`]+)``, (in|out|inout), (\w+), ([0-9.]+) to ([0-9.]+)$} $line \
        -> name direction layer low high]} {
      lappend unparsed [string trim $line]
      continue
    }
    if {[dict exists $documented $name]} {
      lappend doubled $name
    }
    dict set documented $name [list $edge $direction $layer [expr {round($low * $::dbu)}] \
      [expr {round($high * $::dbu)}]]
    dict lappend order $edge $name
  }
  close $stream
  set marker_note [expr {$in_section ? "" : ", which has no line '$marker'"}]

  # placed pins
  set die [$block getDieArea]
  set placed [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
    if {[llength $boxes] != 1} {
      dict set placed [$bterm getName] [list "[llength $boxes] shapes" $direction "" 0 0]
      continue
    }
    set box [lindex $boxes 0]
    set on {}
    if {[$box xMin] == [$die xMin]} { lappend on west }
    if {[$box xMax] == [$die xMax]} { lappend on east }
    if {[$box yMin] == [$die yMin]} { lappend on south }
    if {[$box yMax] == [$die yMax]} { lappend on north }
    set side [expr {[llength $on] == 1 ? [lindex $on 0] : "no edge"}]
    if {$side in {west east}} {
      set span [list [$box yMin] [$box yMax]]
    } else {
      set span [list [$box xMin] [$box xMax]]
    }
    dict set placed [$bterm getName] [list $side $direction [[$box getTechLayer] getName] {*}$span]
  }

  # every port listed once, with its direction
  set unlisted {}
  set turned {}
  dict for {name pin} $placed {
    if {![dict exists $documented $name]} {
      lappend unlisted $name
    } elseif {[lindex $pin 1] ne [lindex [dict get $documented $name] 1]} {
      lappend turned $name
    }
  }
  set absent {}
  foreach name [dict keys $documented] {
    if {![dict exists $placed $name]} {
      lappend absent $name
    }
  }
  set faults [concat [lmap name $unlisted {string cat $name " unlisted"}] \
    [lmap name $absent {string cat $name " not in the design"}] \
    [lmap name $doubled {string cat $name " listed twice"}] \
    [lmap name $turned {string cat $name " of another direction"}] \
    [lmap text $unparsed {string cat "unparsed line '" $text "'"}]]
  result [expr {[dict size $documented] && ![llength $faults]}] pin_order_ports \
    "[dict size $placed] signal ports, [dict size $documented] in [setting PIN_ORDER_DOC]$marker_note[examples $faults]"

  # edge and layer
  set wrong {}
  set spans {}
  set compared 0
  dict for {name pin} $placed {
    if {![dict exists $documented $name]} {
      continue
    }
    incr compared
    lassign $pin side direction layer low high
    lassign [dict get $documented $name] want_side want_direction want_layer want_low want_high
    if {$side ne $want_side || $layer ne $want_layer} {
      lappend wrong "$name on $side $layer"
    }
    if {$low != $want_low || $high != $want_high} {
      lappend spans [format "%s at %.3f to %.3f, listed %.3f to %.3f" $name [um $low] [um $high] \
        [um $want_low] [um $want_high]]
    }
  }
  result [expr {$compared && ![llength $wrong]}] pin_order_edges \
    "[expr {$compared - [llength $wrong]}] of $compared ports on their listed edge and layer[examples $wrong]"

  # order along each edge
  set sequence {}
  foreach side {west east south north} {
    set along {}
    dict for {name pin} $placed {
      if {[lindex $pin 0] eq $side} {
        lappend along [list [lindex $pin 3] $name]
      }
    }
    set found [lmap item [lsort -integer -index 0 $along] {lindex $item 1}]
    set wanted [expr {[dict exists $order $side] ? [dict get $order $side] : {}}]
    for {set i 0} {$i < max([llength $found], [llength $wanted])} {incr i} {
      if {[lindex $found $i] ne [lindex $wanted $i]} {
        set here [expr {[lindex $found $i] eq "" ? "nothing" : [lindex $found $i]}]
        set there [expr {[lindex $wanted $i] eq "" ? "nothing" : [lindex $wanted $i]}]
        lappend sequence "$side pin [expr {$i + 1}] is $here where the list has $there"
        break
      }
    }
  }
  result [expr {$compared && ![llength $sequence]}] pin_order_sequence \
    "[expr {4 - [llength $sequence]}] of 4 edges in the listed order[examples $sequence]"

  # span along the edge
  result [expr {$compared && ![llength $spans]}] pin_order_spans \
    "[expr {$compared - [llength $spans]}] of $compared pins at their listed span[examples $spans]"

  if {$scope eq "pins"} {
    finish
  }
}

# utilisation
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db [setting CHECK_FLOORPLAN_DB]
set floorplan_block [[$floorplan_db getChip] getBlock]
set target [setting UTILIZATION_TARGET]
set tolerance [setting UTILIZATION_TOLERANCE]
set scan_netlist [expr {100 * [cell_area $floorplan_block] / [core_area $floorplan_block]}]
result [expr {abs($scan_netlist - $target) <= $tolerance}] utilisation_floorplan \
  [format "%.1f%% of the core with the scan netlist, target %s%% within %s" $scan_netlist $target $tolerance]
set placed [expr {100 * [cell_area $block] / [core_area $block]}]
set ceiling [setting UTILIZATION_PLACED_MAX]
result [expr {$placed <= $ceiling}] utilisation_placed \
  [format "%.1f%% of the core, at most %s%%" $placed $ceiling]

# pin sides and layers
set die [$block getDieArea]
set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr counted
  set side ""
  foreach rule [setting PIN_SIDES] {
    lassign [split $rule :] pattern wanted layer
    if {[string match $pattern [$bterm getName]]} {
      set side $wanted
      break
    }
  }
  set bpins [$bterm getBPins]
  if {$side eq "" || ![llength $bpins]} {
    lappend wrong [$bterm getName]
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      switch $side {
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
        west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        default { set on_edge 0 }
      }
      if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
        lappend wrong [$bterm getName]
      }
    }
  }
}
set shown [expr {[llength $wrong] ? ", not [lrange $wrong 0 4]" : ""}]
result [expr {$counted > 0 && ![llength $wrong]}] pin_sides \
  "[expr {$counted - [llength $wrong]}] of $counted signal pins on their edge and layer$shown"

# routing layers
set limits [setting SIGNOFF_LIMITS]
set top_layer [limit $limits routing top_layer]
set supply_layer [limit $limits routing top_supply_layer]
result [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] routing_layer \
  "MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER], limit $top_layer"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
result [expr {![llength $high]}] signal_wires "[llength $high] signal nets above $top_layer"
set supply_pins 0
set supply_wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        lappend supply_wrong [$bterm getName]
      }
    }
  }
}
result [expr {$supply_pins > 0 && ![llength $supply_wrong] && [setting SUPPLY_PIN_LAYER] eq $supply_layer}] supply_pins \
  "$supply_pins supply pin shapes, [llength $supply_wrong] off $supply_layer, SUPPLY_PIN_LAYER [setting SUPPLY_PIN_LAYER]"
set supply_level [[$tech findLayer $supply_layer] getRoutingLevel]
set supply_high 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $supply_level} {
        incr supply_high
      }
    }
  }
}
result [expr {!$supply_high}] supply_wires "$supply_high supply shapes above $supply_layer"

# macros and keep-outs
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set rules [setting MACRO_ORIENTATIONS]
if {![llength $rules]} {
  result [expr {![llength $macros]}] macros "[llength $macros] macros, none in this block's plan"
} else {
  set misplaced {}
  foreach inst $macros {
    set allowed {}
    foreach rule $rules {
      lassign [split $rule :] pattern orients
      if {[string match $pattern [$inst getName]]} {
        set allowed [split $orients ,]
        break
      }
    }
    if {[$inst getOrient] ni $allowed || ![$inst isFixed]} {
      lappend misplaced "[$inst getName] [$inst getOrient]"
    }
  }
  result [expr {[llength $macros] && ![llength $misplaced]}] macro_orientation \
    "[llength $macros] macros, [llength $misplaced] not fixed in their orientation [lrange $misplaced 0 3]"

  set halo [expr {round([setting MACRO_KEEPOUT] * $::dbu)}]
  set intruders 0
  foreach inst $macros {
    set box [$inst getBBox]
    set xmin [expr {[$box xMin] - $halo}]
    set ymin [expr {[$box yMin] - $halo}]
    set xmax [expr {[$box xMax] + $halo}]
    set ymax [expr {[$box yMax] + $halo}]
    foreach other [$block getInsts] {
      if {[[$other getMaster] getType] ne "CORE"} {
        continue
      }
      set cell [$other getBBox]
      if {[$cell xMax] > $xmin && [$cell xMin] < $xmax && [$cell yMax] > $ymin && [$cell yMin] < $ymax} {
        incr intruders
      }
    }
  }
  result [expr {!$intruders}] macro_keepout "$intruders cells within [setting MACRO_KEEPOUT] um of a macro"

  # channels between facing macros of one kind
  set widest 0.0
  set channels 0
  foreach first $macros {
    set a [$first getBBox]
    set nearest {}
    foreach second $macros {
      if {$first eq $second || [[$first getMaster] getName] ne [[$second getMaster] getName]} {
        continue
      }
      set b [$second getBBox]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
        lappend nearest [expr {[$b yMin] - [$a yMax]}]
      }
      if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
        lappend nearest [expr {[$b xMin] - [$a xMax]}]
      }
    }
    foreach gap $nearest {
      incr channels
      set widest [expr {max($widest, [um $gap])}]
    }
  }
  result [expr {$widest <= [setting CHANNEL_MAX]}] channels \
    [format "%d facing gaps, widest %.2f um, at most %s um" $channels $widest [setting CHANNEL_MAX]]
}

# scan chains
set chains [setting SCAN_CHAINS]
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
result [expr {!$plain}] scan_flops "$plain flops without scan, [llength [scan_flops $block]] scan flops"
set first [expr {[info exists ::env(SCAN_FIRST)] ? $::env(SCAN_FIRST) : 0}]
if {[catch {scan_trace $chains [setting SCAN_IN_PATTERN] [setting SCAN_OUT_PATTERN] $first} lengths]} {
  result 0 scan_chains $lengths
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set stitched [tcl::mathop::+ {*}$lengths]
  result [expr {$stitched == [llength [scan_flops $block]] && $shortest > 0}] scan_chains \
    "$chains chains hold $stitched of [llength [scan_flops $block]] scan flops"
  result [expr {$longest - $shortest <= 1}] scan_balance "lengths [join $lengths {, }]"
}

finish
