source flow/lib/scan.tcl
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

switch $::env(DAMAGE) {
  pin_north {
    set bpin [lindex [[$block findBTerm {wb_weight[0]}] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [$box xMin]
    set width [$box getDX]
    set height [$box getDY]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]
  }
  chain_break {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  chain_unbalanced {
    # the first flop of chain 1 moves to the end of chain 0
    set out [$block findBTerm {scan_out[0]}]
    set tail_net [$out getNet]
    set head [[lindex [scan_reach [[$block findBTerm {scan_in[1]}] getNet]] 0] getInst]
    set head_in [[$head findITerm SI] getNet]
    set head_out [[$head findITerm QN] getNet]
    foreach item [scan_reach $head_out] {
      if {[string match *dbITerm* $item]} {
        $item connect $head_in
      }
    }
    [$head findITerm SI] connect $tail_net
    $out disconnect
    $out connect $head_out
  }
  pin_moved {
    # clk moves two M5 tracks east and stays between its neighbours
    set bpin [lindex [[$block findBTerm clk] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set shape [list [expr {[$box xMin] + 96}] [$box yMin] [expr {[$box xMax] + 96}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$shape
  }
  pin_swapped {
    set first [lindex [[$block findBTerm {arr_data[5]}] getBPins] 0]
    set second [lindex [[$block findBTerm {arr_data[6]}] getBPins] 0]
    set first_box [lindex [$first getBoxes] 0]
    set second_box [lindex [$second getBoxes] 0]
    set layer [$first_box getTechLayer]
    set first_shape [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
    set second_shape [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
    odb::dbBox_destroy $first_box
    odb::dbBox_destroy $second_box
    odb::dbBox_create $first $layer {*}$second_shape
    odb::dbBox_create $second $layer {*}$first_shape
  }
  default {
    error "damage: unknown kind $::env(DAMAGE)"
  }
}
write_db $::env(DAMAGED_DB)
