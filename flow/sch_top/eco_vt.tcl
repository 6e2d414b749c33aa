# Threshold-voltage ECO on the routed and filled top. The three flavours of
# a cell share one layout apart from their implant layers, so a swap needs
# no new routing and the database keeps its wires, fill and parasitics.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# The second routed round still gained 5.4 ps in its fifth setup round.
set rounds 10
set faster {R L L SL}
set slower {SL L L R}

proc flavour {cell} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property [get_lib_cells -of_objects $cell] name] -> flavour]} {
    return $flavour
  }
  return ""
}

proc swap {cell to} {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  regsub {_(SL|L|R)$} $master "_$to" target
  replace_cell $cell $target
}

proc output_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# cells on the data part of failing paths
# The capturing register is left out, since its flavour moves both its
# setup and its hold time.
proc path_cells {kind limit} {
  set cells {}
  foreach path [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $limit] {
    foreach point [lrange [get_property $path points] 0 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_hierarchical] || [get_property $cell is_macro]} continue
      dict set cells [get_full_name $cell] 1
    }
  }
  return [dict keys $cells]
}

proc worst {kind} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
}

proc report_slack {step} {
  puts [format "eco_vt: %s setup %.1f ps tns %.1f ps, hold %.1f ps" $step \
    [worst max] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [worst min]]
}
report_slack start

# setup
# Each round takes the cells of every path that fails setup one step
# faster, unless the cell's hold slack is within the margin.
set hold_margin 15
set swapped 0
for {set round 1} {$round <= $rounds} {incr round} {
  set chosen {}
  foreach name [path_cells max 0] {
    set cell [get_cells $name]
    set from [flavour $cell]
    if {$from eq "" || $from eq "SL"} continue
    if {[output_slack $cell min] < $hold_margin} continue
    lappend chosen $cell $from
  }
  foreach {cell from} $chosen {
    swap $cell [dict get $faster $from]
  }
  set count [expr {[llength $chosen] / 2}]
  incr swapped $count
  report_slack "setup round $round, $count cells faster,"
  if {$count == 0} break
}

# hold
# A cell on a failing hold path goes one step slower where its setup slack
# stays above the margin. A round that makes setup worse is taken back.
set setup_margin 40
set slowed 0
for {set round 1} {$round <= $rounds} {incr round} {
  set before [worst max]
  set changed {}
  foreach name [path_cells min 0] {
    set cell [get_cells $name]
    set from [flavour $cell]
    if {$from eq "" || $from eq "R"} continue
    if {[output_slack $cell max] < $setup_margin} continue
    lappend changed $cell $from
  }
  foreach {cell from} $changed {
    swap $cell [dict get $slower $from]
  }
  set count [expr {[llength $changed] / 2}]
  if {[worst max] < $before} {
    foreach {cell from} $changed {
      swap $cell $from
    }
    report_slack "hold round $round, $count cells taken back,"
    break
  }
  incr slowed $count
  report_slack "hold round $round, $count cells slower,"
  if {$count == 0} break
}

utl::info FLW 940 "eco_vt: $swapped swaps for setup, $slowed for hold."
report_slack end

write_db $::env(ECO_OUT)
puts "eco_vt: done"
