source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set routed [design_is_routed]

# parasitics
# A routed database is repaired against extracted parasitics, read once for
# each corner, and a placed one against placement estimates. They are read
# again after the clock moves below.
if {$routed && ![info exists ::env(ECO_SPEF_DIR)]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set ::eco_spef [file rootname $::env(ECO_OUT)]_before.spef
  write_spef $::eco_spef
}
proc read_parasitics {routed} {
  if {[info exists ::env(ECO_SPEF_DIR)]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
    }
  } elseif {$routed} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::eco_spef
    }
  } else {
    estimate_parasitics -placement
  }
}
read_parasitics $routed
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
if {$routed} {
  remove_fillers
  global_route -start_incremental
}

# register tree delay
# The tree builder balanced the free registers against the clock gates'
# branches with a chain of delay buffers at the register tree's root, which
# clocked many of them over 100 ps after the gated registers they feed.
# Each buffer named in ECO_BYPASS_BUFFERS is taken out, its loads joined to
# its input.
set moved_clocks {}
if {[info exists ::env(ECO_BYPASS_BUFFERS)]} {
  foreach name $::env(ECO_BYPASS_BUFFERS) {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      error "ECO: no buffer $name"
    }
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    lappend moved_clocks $input_net
    utl::info FLW 912 "ECO: $name bypassed onto [$input_net getName]."
  }
}

# useful skew
# Each register named in ECO_EARLY_REGISTERS is clocked from the input of
# its leaf buffer, one level up the tree, which launches its paths earlier.
# Hold repair below covers the short paths that this shortens.
if {[info exists ::env(ECO_EARLY_REGISTERS)]} {
  foreach name $::env(ECO_EARLY_REGISTERS) {
    set register [$block findInst $name]
    if {$register eq "NULL"} {
      error "ECO: no register $name"
    }
    set clock_pin [$register findITerm CLK]
    set leaf_net [$clock_pin getNet]
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_buffer [$iterm getInst]
      }
    }
    set upper_net [[$leaf_buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $upper_net
    lappend moved_clocks $leaf_net $upper_net
    utl::info FLW 911 "ECO: $name clocked from [$upper_net getName]."
  }
}

if {[llength $moved_clocks]} {
  read_parasitics $routed
}

# repair
repair_design
repair_timing_helper

# legalisation of new and resized cells
# Cells that repair left alone are locked, so that only new and resized
# cells move and the rest of the routing stands.
set kept {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

if {$routed} {
  # wires of changed nets
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net $moved_clocks {
    dict set changed [$net getName] $net
  }

  # The first routed ECO stopped after the router's first pass on a port
  # net whose old wire it kept (checkConnectivity break, cand_data[174]), so
  # every port net is routed again too.
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 910 "ECO: [dict size $changed] nets rerouted."
  global_route -end_incremental

  # detailed route
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas
  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
}
global_connect

orfs_write_db $::env(ECO_OUT)
orfs_write_sdc [file rootname $::env(ECO_OUT)].sdc
