# global route settings of the routed ECO
# The routed ECO's incremental route builds its capacities as the global
# route stage does, with M8 named as a top layer without capacity, so that
# M7 keeps its tracks over the tiles, and with every via but VIA78 as a
# default for that first route. Without these settings a top round
# sent its rerouted nets through the channels on M2 to M4, and the data
# nets of its hold buffers reached 0.77 ns edges.
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10
set eco_grt_tagged {}
foreach via [[ord::get_db_tech] getVias] {
  if {[$via getName] ne "VIA78"} {
    lappend eco_grt_tagged [odb::dbStringProperty_create $via OR_DEFAULT 1]
  }
}

proc eco_grt_started {} {
  foreach property $::eco_grt_tagged {
    odb::dbProperty_destroy $property
  }
}

# wider guides
# A guide that runs on M7 over a tile under a supply strap leaves the
# router no track in its column, and a change of track over the tile needs
# M6, which the tile closes. The pass over the last violations therefore
# (ECO_WIDE_GUIDES) gives each of its nets a guide one gcell wider on every
# side on M3 to M7, so that the change of track can be made in a channel.
proc eco_grt_ended {nets} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  if {![info exists ::env(ECO_WIDE_GUIDES)]} return

  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set widened 0
  foreach net $nets {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] < 3 || [$layer getRoutingLevel] > 7} continue
      set box [$guide getBox]
      foreach dx [list -$step 0 $step] {
        foreach dy [list -$step 0 $step] {
          if {$dx == 0 && $dy == 0} continue
          set shifted [odb::new_Rect [expr {max([$box xMin] + $dx, [$die xMin])}] \
            [expr {max([$box yMin] + $dy, [$die yMin])}] [expr {min([$box xMax] + $dx, [$die xMax])}] \
            [expr {min([$box yMax] + $dy, [$die yMax])}]]
          if {[$shifted xMin] >= [$shifted xMax] || [$shifted yMin] >= [$shifted yMax]} continue
          odb::dbGuide_create $net $layer [$guide getViaLayer] $shifted 0
          incr widened
        }
      }
    }
  }
  utl::info FLW 953 "eco_grt: $widened guide boxes added beside those of [llength $nets] nets."
}
