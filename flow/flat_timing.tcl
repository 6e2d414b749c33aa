suppress_msg 1212

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "flat_timing: cannot read '$path'"
  }
  return $path
}

proc section {file title} {
  set stream [open $file a]
  puts $stream "\n$title\n"
  close $stream
}

proc in_scope {pin scopes} {
  foreach scope $scopes {
    if {$scope eq "" || [string first $scope $pin] == 0} {
      return 1
    }
  }
  return 0
}

proc load_count {net} {
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set count 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tiles $::env(FLAT_TILES)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set sdc $::env(FLAT_SDC)
set path_count $::env(FLAT_PATHS)

# libraries
foreach lib $::env(FLAT_LIBS) {
  read_liberty [readable $lib]
}

# netlists
read_verilog [readable $top_netlist]
read_verilog [readable $tile_netlist]
if {![link_design -no_black_boxes sch_top]} {
  error "flat_timing: sch_top does not link to $tile_netlist and the libraries"
}

# tile instances
set found {}
foreach cell [get_cells -quiet -filter "ref_name == sch_tile" *] {
  lappend found [get_full_name $cell]
}
if {[lsort $found] ne [lsort $tiles]} {
  error "flat_timing: the top holds the sch_tile instances {$found}, not {$tiles}"
}
foreach tile $tiles {
  if {![get_property [get_cells $tile] is_hierarchical] || ![llength [get_cells -quiet $tile/*]]} {
    error "flat_timing: $tile is not linked to a sch_tile module of $tile_netlist"
  }
}

# parasitics
# A SPEF read with -path joins the nets that cross the instance's pins to the
# networks already read for them, while a top-level read replaces them. The
# top's SPEF therefore goes first.
if {$top_spef ne "none"} {
  read_spef [readable $top_spef]
}
foreach tile $tiles {
  read_spef -path $tile [readable $tile_spef]
}

# annotation
# Without the top's SPEF only the tiles' drivers and loads are held to it. A
# driver without a load, such as a clock tree's dummy load, needs none.
if {$top_spef eq "none"} {
  set scopes [lmap tile $tiles {string cat $tile /}]
} else {
  set scopes [list ""]
}
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set missing {}
set part ""
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated]} {
    set part drivers
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial]} {
    set part loads
  } elseif {$part eq "drivers" && [regexp {^ (\S+)$} $line -> pin]} {
    if {[in_scope $pin $scopes]} {
      set object [get_pins -quiet $pin]
      if {$object ne ""} {
        set net [$object net]
      } elseif {[get_ports -quiet $pin] ne ""} {
        # a port's net carries its name
        set net [get_nets -quiet $pin]
      } else {
        error "flat_timing: report_parasitic_annotation names $pin, which is not found"
      }
      if {[load_count $net] > 0} {
        lappend missing "$pin has no parasitics"
      }
    }
  } elseif {$part eq "loads" && [regexp {^ (\S+)$} $line -> driver]} {
    continue
  } elseif {$part eq "loads" && [regexp {^  (\S+)$} $line -> pin]} {
    if {[in_scope $pin $scopes] && [in_scope $driver $scopes]} {
      lappend missing "$pin is not annotated from its driver $driver"
    }
  } elseif {$line ne ""} {
    error "flat_timing: unparsed line of report_parasitic_annotation: '$line'"
  }
}
if {$part ne "loads"} {
  error "flat_timing: report_parasitic_annotation gave no counts"
}
if {[llength $missing]} {
  puts [join [lrange $missing 0 19] "\n"]
  error "flat_timing: [llength $missing] pins are not annotated"
}

# constraints
# The SDC measures the mean clock arrival of a built tree. In sta the counter
# macros count among the registers of that mean, while openroad leaves them out.
set ::clock_tree_built 1
read_sdc [readable $sdc]
set_propagated_clock [all_clocks]

# reference of the port budgets
# The top's sign-off reads the tiles as timing views, so its mean clock
# arrival counts the top's registers only. Here the tiles' registers count
# too, and both means are reported for each clock that reaches registers.
set means {}
dict for {clock pins} [::clock_arrival::latencies] {
  foreach group {all top} {
    set sum 0.0
    set count 0
    dict for {pin corners} $pins {
      if {$group eq "top" && [string match u_tile*/* [get_full_name $pin]]} continue
      set sum [expr {$sum + [lindex $corners 1]}]
      incr count
    }
    if {$count == 0} {
      error "flat_timing: no register of the top on $clock"
    }
    lappend means $clock $group [sta::time_sta_ui [expr {$sum / $count}]] $count
  }
}
if {![llength $means]} {
  error "flat_timing: no clock reaches a register"
}

# figures
foreach {check kind} {setup max hold min} {
  set worst($check) [worst_slack -$kind]
  if {$worst($check) > 1e20} {
    error "flat_timing: no $check check is timed in mode $mode"
  }
  set total($check) [total_negative_slack -$kind]
  set violations($check) [sta::endpoint_violation_count $kind]
}
set figures [format "%-6s %-6s %12.1f %12.1f %12.1f %12.1f %16d %15d" $mode $corner \
  $worst(setup) $total(setup) $worst(hold) $total(hold) $violations(setup) $violations(hold)]
puts $figures

# report
set report $::env(FLAT_REPORT)
set stream [open $report.tmp w]
puts $stream "flat timing of sch_top in mode $mode at the $corner corner, OpenSTA [sta::version]"
puts $stream ""
puts $stream "constraints   $sdc"
puts $stream "top netlist   $top_netlist"
puts $stream "top SPEF      $top_spef"
puts $stream "tile netlist  $tile_netlist"
puts $stream "tile SPEF     $tile_spef, on [join $tiles {, }]"
puts $stream "libraries     [join $::env(FLAT_LIBS) "\n              "]"
puts $stream ""
puts $stream "report_parasitic_annotation found $unannotated unannotated and $partial partially unannotated drivers."
if {$top_spef eq "none"} {
  puts $stream "The top's nets carry no parasitics in this run, and only the tiles' nets were held to their SPEF."
} else {
  puts $stream "Every driver with a load is annotated to all of its loads."
}
foreach {clock group mean count} $means {
  if {$group eq "all"} {
    puts $stream [format "Port budgets count from the mean clock arrival of %s, %.1f ps over all %d registers," $clock $mean $count]
  } else {
    puts $stream [format "where the top's registers alone have %.1f ps over %d." $mean $count]
  }
}
puts $stream ""
foreach check {setup hold} {
  puts $stream [format "%-5s worst slack %.1f ps, total negative slack %.1f ps, %d violating endpoints" \
    $check $worst($check) $total($check) $violations($check)]
}
close $stream

set fields {slew capacitance fanout}
section $report.tmp "worst setup paths"
report_checks -path_delay max -format full_clock_expanded -group_path_count $path_count \
  -endpoint_path_count 1 -fields $fields -digits 1 >> $report.tmp
section $report.tmp "worst hold paths"
report_checks -path_delay min -format full_clock_expanded -group_path_count $path_count \
  -endpoint_path_count 1 -fields $fields -digits 1 >> $report.tmp

foreach direction {input output} {
  set pins [get_pins -of_objects [get_cells $tiles] -filter "direction == $direction"]
  section $report.tmp "worst hold paths through the tiles' ${direction}s"
  report_checks -path_delay min -through $pins -format full_clock_expanded \
    -group_path_count $path_count -endpoint_path_count 1 -fields $fields -digits 1 >> $report.tmp
}

set stream [open $::env(FLAT_FIGURES) w]
puts $stream $figures
close $stream
file rename -force $report.tmp $report
