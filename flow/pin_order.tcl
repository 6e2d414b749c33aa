read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# pins by edge
# The edges are those of the die's bounding box, so a pin on an edge of
# the top's notch stops the script.
set edges {west east south north}
foreach edge $edges {
  set pins($edge) {}
}
set shapes [dict create]
set counts [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "pin_order: $name has [llength $boxes] pin shapes, not one"
  }
  set box [lindex $boxes 0]
  set on {}
  if {[$box xMin] == [$die xMin]} { lappend on west }
  if {[$box xMax] == [$die xMax]} { lappend on east }
  if {[$box yMin] == [$die yMin]} { lappend on south }
  if {[$box yMax] == [$die yMax]} { lappend on north }
  if {[llength $on] != 1} {
    error "pin_order: $name lies on [llength $on] edges of the die box, not one"
  }
  set edge [lindex $on 0]
  if {$edge in {west east}} {
    set low [$box yMin]
    set high [$box yMax]
    set depth [$box getDX]
  } else {
    set low [$box xMin]
    set high [$box xMax]
    set depth [$box getDY]
  }
  set layer [[$box getTechLayer] getName]
  set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]
  lappend pins($edge) [list $low $high $name $direction $layer]

  set shape [list [expr {$high - $low}] $depth]
  if {[dict exists $shapes $layer] && [dict get $shapes $layer] ne $shape} {
    error "pin_order: pins on $layer differ in size, $name is [um [lindex $shape 0]] by [um $depth] um"
  }
  dict set shapes $layer $shape
  dict incr counts $layer
}

# document up to the generated section
set path $::env(PIN_ORDER_DOC)
set marker ".. generated pin order of $design"
set stream [open $path]
set kept {}
set found 0
while {[gets $stream line] >= 0} {
  if {$line eq $marker} {
    set found 1
    break
  }
  lappend kept $line
}
close $stream
if {!$found} {
  error "pin_order: $path has no line '$marker'"
}

# generated section
set lines $kept
lappend lines $marker "" \
  "The tables below are written by ``flow/pin_order.tcl`` from the floorplan" \
  "database of ``$design`` and are not edited by hand." \
  "Each edge is read from its south or west end, and a pin's span is its" \
  "extent along the edge, in y on the west and east edges and in x on the" \
  "south and north edges." \
  "" \
  ".. list-table:: Pin shapes" \
  "   :header-rows: 1" \
  "" \
  "   * - Layer" \
  "     - Along the edge (um)" \
  "     - Into the die (um)" \
  "     - Pins"
foreach layer [lsort [dict keys $shapes]] {
  lassign [dict get $shapes $layer] along depth
  lappend lines "   * - $layer" "     - [um $along]" "     - [um $depth]" "     - [dict get $counts $layer]"
}
set headings {west "West edge, from south to north" east "East edge, from south to north"
  south "South edge, from west to east" north "North edge, from west to east"}
set empty {}
foreach edge $edges {
  if {![llength $pins($edge)]} {
    lappend empty $edge
    continue
  }
  lappend lines "" ".. csv-table:: [dict get $headings $edge]" \
    "   :header: Port, Direction, Layer, Span (um)" ""
  foreach pin [lsort -integer -index 0 $pins($edge)] {
    lassign $pin low high name direction layer
    lappend lines "   ``$name``, $direction, $layer, [um $low] to [um $high]"
  }
}
if {[llength $empty]} {
  lappend lines "" "No pin lies on the [join $empty { or }] edge."
}

set stream [open $path w]
puts $stream [join $lines \n]
close $stream
set total 0
foreach edge $edges {
  incr total [llength $pins($edge)]
}
puts "pin_order: $total pins of $design written to $path"
