source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {![design_is_routed]} {
  error "ECO: $::env(ECO_DB) is not routed"
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [expr {100.0 * $slvt / max($cells, 1)}]
}

proc report_eco {step} {
  set setup_failing 0
  set hold_failing 0
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    incr setup_failing
  }
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    incr hold_failing
  }
  utl::info FLW 913 [format "ECO %s: setup %.1f ps on %d endpoints, hold %.1f ps on %d endpoints,\
    %d slew and %d capacitance violations, %.1f%% SLVT." $step \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] $setup_failing \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $hold_failing \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [slvt_share]]
}

# extracted parasitics
# Extraction puts every net's wire in the order of its resistance network
# and drops the router's patch shapes (88,062 on the base tile), and a
# database written after it breaks corner spacing and via enclosure on M2
# to M6. The stage therefore reads the final stage's extraction of the
# same routed database.
set spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# port budgets against the routed clock
# The budgets in the routed database's SDC were set against the clock tree
# on placement parasitics, which left hold at the ports 4 ps better than on
# the extracted clock. The SDC is read again, and the parasitics after it.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
report_eco start

# nets without wires
# A swap must leave every wire in place. In a trial, the global router's
# incremental mode took the wires off 6,378 nets of swapped cells, so it is
# not used here.
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}
set unrouted [unrouted_nets]

# setup
# ASAP7 draws the flavours of a cell with one outline, pins and metal, so a
# change of flavour needs no new wire and the extracted parasitics stand.
# RVT is kept out of the tile, so a cell can only go from LVT to SLVT. Each
# round moves every cell on a failing path, the capturing register aside,
# unless one of its pins has less than the hold margin at the fast corner.
# A launching register counts its data pins too, since SLVT raised the hold
# time of in_row_index[1] in a trial and broke hold at SS by 2.1 ps.
proc pin_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc failing_cells {} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0] {
    foreach point [lrange [get_property $path points] 0 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  return [dict keys $cells]
}

set hold_margin $::env(HOLD_SLACK_MARGIN)
for {set round 1} {$round <= 10} {incr round} {
  set chosen {}
  foreach name [failing_cells] {
    set cell [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} target]} continue
    if {[pin_slack $cell min] < $hold_margin} continue
    lappend chosen $name $target
  }
  foreach {name target} $chosen {
    replace_cell $name $target
  }
  report_eco "setup round $round, [expr {[llength $chosen] / 2}] cells to SLVT"
  if {![llength $chosen]} break
}

# slew
# The driver of each pin over the Liberty slew limit of 320 ps goes to
# SLVT, whose stronger output stage makes the edge faster.
set slew_limit 320
set drivers {}
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || [sta::is_clock $pin]} continue
  if {[get_property $pin slew_max] eq "" || [get_property $pin slew_max] <= $slew_limit} continue
  foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set swapped 0
foreach name [dict keys $drivers] {
  set master [get_property [get_lib_cells -of_objects [get_cells $name]] name]
  if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} target]} {
    replace_cell $name $target
    incr swapped
  }
}
utl::info FLW 915 "ECO: [dict size $drivers] drivers over the slew limit, $swapped moved to SLVT."
report_eco "after slew repair"

if {[unrouted_nets] != $unrouted} {
  error "ECO: [expr {[unrouted_nets] - $unrouted}] nets lost their wires"
}

# wires as routed
# The flag is set on every net that extraction has ordered.
set ordered 0
foreach net [$block getNets] {
  if {[$net isWireOrdered]} {
    incr ordered
  }
}
if {$ordered} {
  error "ECO: the wires of $ordered nets were ordered by extraction"
}

# The specification allows SLVT on at most 35% of the cells.
if {[slvt_share] > 35.0} {
  error "ECO: [format %.1f [slvt_share]]% of the cells are SLVT, more than 35%"
}

orfs_write_db $::env(ECO_OUT)
orfs_write_sdc [file rootname $::env(ECO_OUT)].sdc
