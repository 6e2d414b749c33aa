proc register_members {iterms dbu} {
  set members {}
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {![regexp {^S?DF} [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
      error "cts: [$inst getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName] is no register clock pin"
    }
    set box [$inst getBBox]
    lappend members [list $iterm [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  return $members
}

# Halves a group across its longer side until each part holds at most size
# registers within span um both ways.
proc register_groups {members size span} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= $size && max($width, $height) <= $span} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [register_groups [lrange $sorted $half end] $size $span]]
}

proc group_center {group dbu} {
  set xs [lmap member $group {lindex $member 1}]
  set ys [lmap member $group {lindex $member 2}]
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] * $dbu)}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] * $dbu)}]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc move_group {group net} {
  foreach member $group {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  error "cts: no clock net clk"
}
set size $::env(TILE_CLOCK_GROUP_SIZE)
set span $::env(TILE_CLOCK_GROUP_SPAN)
set gate_master [[ord::get_db] findMaster $::env(TILE_CLOCK_GATE)]
set buffer_master [[ord::get_db] findMaster $::env(TILE_CLOCK_GROUP_BUFFER)]
if {$gate_master eq "NULL" || $buffer_master eq "NULL"} {
  error "cts: no master $::env(TILE_CLOCK_GATE) or $::env(TILE_CLOCK_GROUP_BUFFER)"
}

# clock gates and free registers
set gates {}
set free {}
foreach iterm [loads $clock_net] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  } else {
    lappend free $iterm
  }
}

# gated leaves
# A clock gate's registers hold one field of all 32 output slices and are
# spread over the whole tile. Gated ahead of a tree of its own, a branch
# runs a gate and its long leaf nets longer than a free one, so the tree is
# gated at its leaves instead. Each group of nearby registers gets a copy of
# its gate at the group's centre, and the tree builder stops at the copies.
set leaf_nets {}
set gate_count 0
foreach gate $gates {
  set output_net [[$gate findITerm GCLK] getNet]
  set groups [register_groups [register_members [loads $output_net] $dbu] $size $span]
  $gate swapMaster $gate_master
  $gate setLocation {*}[group_center [lindex $groups 0] $dbu]
  lappend leaf_nets $output_net
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $gate_master "[$gate getName]_$index"]
    set net [odb::dbNet_create $block "[$output_net getName]_$index"]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    move_group $group $net
    $copy setLocation {*}[group_center $group $dbu]
    $copy setPlacementStatus PLACED
    lappend leaf_nets $net
  }
  incr gate_count [llength $groups]
}

# free leaves
set index 0
foreach group [register_groups [register_members $free $dbu] $size $span] {
  set buffer [odb::dbInst_create $block $buffer_master "clkgroup_$index"]
  set net [odb::dbNet_create $block "clkgroup_${index}_clk"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  move_group $group $net
  $buffer setLocation {*}[group_center $group $dbu]
  $buffer setPlacementStatus PLACED
  lappend leaf_nets $net
  incr index
}
puts "cts: [llength $gates] clock gates drive $gate_count register groups, $index groups have no gate"

# legal places ahead of the tree
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

foreach net $leaf_nets {
  cts::set_skip_clock_nets $net
}
