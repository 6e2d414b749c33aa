set block [ord::get_db_block]

# shorter delay chain at the register tree root
# The register tree's root buffer is fed through a chain of delay buffers
# from the clock port. The TILE_CLOCK_BYPASS buffers nearest the root are
# taken out, each buffer's loads joined to its input.
set root [$block findInst clkbuf_regs_0_clk]
if {$root eq "NULL"} {
  error "cts: no register tree root clkbuf_regs_0_clk"
}
set chain {}
set net [[$root findITerm A] getNet]
while {1} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} break
  lappend chain [$driver getInst]
  set net [[[$driver getInst] findITerm A] getNet]
}
if {[llength $chain] < $::env(TILE_CLOCK_BYPASS)} {
  error "cts: [llength $chain] delay buffers at the register tree root, fewer than $::env(TILE_CLOCK_BYPASS)"
}
foreach buffer [lrange $chain 0 [expr {$::env(TILE_CLOCK_BYPASS) - 1}]] {
  set name [$buffer getName]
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
  puts "cts: $name bypassed onto [$input_net getName]"
}

# early clock for the step register
# in_stage4 gates the whole resolution network, and after the first global
# route 1,231 of the 1,253 failing endpoints started there, with its own
# buffer tree taking 100 ps. Registers matching TILE_EARLY_REGISTERS are
# clocked TILE_EARLY_LEVELS tree levels above their leaf, and hold repair
# below pads the short paths that this shortens.
foreach inst [$block getInsts] {
  if {![string match $::env(TILE_EARLY_REGISTERS) [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  for {set level 0} {$level < $::env(TILE_EARLY_LEVELS)} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
      error "cts: [$inst getName] has no clock buffer $level levels above its leaf"
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $clock_pin disconnect
  $clock_pin connect $net
  puts "cts: [$inst getName] clocked from [$net getName]"
}

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement

# setup and hold repair
repair_timing_helper
detailed_placement
check_placement -verbose
