read_db $::env(RESULTS_DIR)/$::env(VIEW_DB)
set block [ord::get_db_block]

# lef
# Every routing layer of the block is closed over the whole die, so the top
# routes only above it. The whole-layer obstruction that OpenROAD writes
# also covers the pins, which the top's router then cannot reach, so the pin
# layer keeps an opening two pitches to each side of each pin and one pitch
# above it. An obstruction wider than 24 nm needs 72 nm of spacing on M5,
# so the top's router finds no access point on a pin with one nearer than
# that (DRT-0073), and an opening of one pitch is not enough.
if {[info exists ::env(VIEW_LEF)]} {
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [$top getRoutingLevel]} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }
  # The abstract is edited in a scratch file, so that a failed check below
  # leaves no view behind.
  set scratch $::env(VIEW_LEF).tmp
  write_abstract_lef -bloat_occupied_layers $scratch

  set pin_layer [$tech findLayer $::env(PIN_LAYER)]
  set pitch [$pin_layer getPitch]
  set reach 0
  set pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $pin_layer && [$box yMin] == [$die yMin]} {
          set reach [expr {max($reach, [$box yMax] + $pitch)}]
          lappend pins [list [$box xMin] [$box xMax] [$bterm getNet]]
        }
      }
    }
  }

  # pin layer metal of the routed layout along the pin edge
  # A via is taken at the pin layer's wire width around its centre.
  set width [$pin_layer getWidth]
  set edge_shapes {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set low [$shape xMin]
        set high [$shape xMax]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[$via getTopLayer] ne $pin_layer && [$via getBottomLayer] ne $pin_layer} continue
          set low [expr {($low + $high - $width) / 2}]
          set high [expr {$low + $width}]
        } elseif {[$shape getTechLayer] ne $pin_layer} {
          continue
        }
        if {[$shape yMin] < $reach} {
          lappend edge_shapes [list $low $high [$shape yMin] $net]
        }
      }
    }
  }

  # openings
  # Metal of another net in an opening's outer pitch is drawn into the
  # abstract as it lies, from its lowest point up, so that the obstruction
  # stays as narrow as the wire, except where it stands on that net's own
  # pin. Metal of another net in the inner pitch stops the view.
  proc on_own_pin {low high net pins} {
    foreach pin $pins {
      lassign $pin pin_low pin_high owner
      if {$owner eq $net && $high > $pin_low && $low < $pin_high} {
        return 1
      }
    }
    return 0
  }
  set openings {}
  set caps {}
  foreach pin $pins {
    lassign $pin pin_low pin_high owner
    lappend openings [list [expr {$pin_low - 2 * $pitch}] [expr {$pin_high + 2 * $pitch}]]
    foreach shape $edge_shapes {
      lassign $shape shape_low shape_high shape_bottom net
      if {$net eq $owner} continue
      if {$shape_high > $pin_low - $pitch && $shape_low < $pin_high + $pitch} {
        error "views: [$net getName] has $::env(PIN_LAYER) metal at $shape_low $shape_bottom beside the pin of [$owner getName]"
      }
      if {$shape_high > $pin_low - 2 * $pitch && $shape_low < $pin_high + 2 * $pitch
          && ![on_own_pin $shape_low $shape_high $net $pins]} {
        dict set caps [list $shape_low $shape_bottom $shape_high $reach] 1
      }
    }
  }
  set caps [dict keys $caps]
  puts "views: [llength $openings] openings, [llength $caps] shapes of other nets in them, [llength $edge_shapes] shapes along the pin edge"

  set rects [list [list [$die xMin] $reach [$die xMax] [$die yMax]]]
  set from [$die xMin]
  foreach opening [lsort -integer -index 0 $openings] {
    lassign $opening low high
    if {$low > $from} {
      lappend rects [list $from [$die yMin] $low $reach]
    }
    set from [expr {max($from, $high)}]
  }
  if {$from < [$die xMax]} {
    lappend rects [list $from [$die yMin] [$die xMax] $reach]
  }
  lappend rects {*}$caps
  set text ""
  foreach rect $rects {
    append text "     RECT "
    foreach value $rect {
      append text " [format %.3f [expr {double($value) / $dbu}]]"
    }
    append text " ;\n"
  }

  set stream [open $scratch]
  set lef [read $stream]
  close $stream
  file delete $scratch
  set pattern "(\n    LAYER $::env(PIN_LAYER) ;\n)     RECT \[^\n\]*\n"
  if {![regsub $pattern $lef "\\1$text" lef]} {
    error "views: no whole-layer obstruction on $::env(PIN_LAYER) in $scratch"
  }
  set stream [open $::env(VIEW_LEF) w]
  puts -nonewline $stream $lef
  close $stream
  exit
}

# liberty
# A session loads one corner only, because with several corners loaded
# every view gets the slow corner's clock-to-output.
switch $::env(VIEW_CORNER) {
  slow { set libraries $::env(WC_NLDM_LIB_FILES) }
  typical { set libraries $::env(TC_NLDM_LIB_FILES) }
  fast { set libraries $::env(BC_NLDM_LIB_FILES) }
  default { error "views: unknown corner $::env(VIEW_CORNER)" }
}
foreach library $libraries {
  read_liberty $library
}

# The timing model counts a driving cell on the clock port into every arc,
# so the SDC is read with set_driving_cell turned off.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell ""
rename views_set_driving_cell set_driving_cell

# OpenSTA writes no check on a port that case analysis holds, so a model
# that serves several modes of the level above frees the ports that one
# mode's constraints hold. Each mode's constraints at that level then hold
# the port at the block's own pin where the mode requires it.
if {[info exists ::env(VIEW_FREE_PORTS)]} {
  unset_case_analysis [get_ports $::env(VIEW_FREE_PORTS)]
}

source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {[regexp {^[4-6]_} $::env(VIEW_DB)]} {
  set_propagated_clock [all_clocks]
}

# The top times the tile's clock from its own port, so the source latency
# in the view is zero.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_LIB)

# timed ports
# Every port or bus named in VIEW_TIMED_PORTS needs a setup and a hold arc
# on each of its pins, or the model is removed.
set checks [dict create]
set pin ""
set stream [open $::env(VIEW_LIB)]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    dict set checks $pin {}
  } elseif {$pin ne "" && [regexp {^\s*timing_type : (setup|hold)_(rising|falling)\s*;} $line -> kind]} {
    dict lappend checks $pin $kind
  }
}
close $stream
set missing {}
foreach port $::env(VIEW_TIMED_PORTS) {
  set found 0
  dict for {pin kinds} $checks {
    regsub {\[[0-9]+\]$} $pin {} base
    if {$base ne $port} continue
    incr found
    foreach kind {setup hold} {
      if {$kind ni $kinds} {
        lappend missing "$kind on $pin"
      }
    }
  }
  if {$found == 0} {
    lappend missing "pin $port"
  }
}
if {[llength $missing]} {
  file delete $::env(VIEW_LIB)
  error "views: the model has no [join [lrange $missing 0 9] {, }] ([llength $missing] missing)"
}
puts "views: wrote $::env(VIEW_LIB) with setup and hold on [llength $::env(VIEW_TIMED_PORTS)] timed ports"
