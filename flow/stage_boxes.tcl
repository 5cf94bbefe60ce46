# Boxes of a stage's database for flow/image.py: core, soft blockages, macros, and standard cells by kind
# (hold buffers, clock tree cells, other cells). Run: STAGE=4_2_cts_repair openroad -no_init -exit flow/stage_boxes.tcl

source flow/load.tcl
read_physical
read_db $build/$::env(STAGE).odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes [open $build/reports/$::env(STAGE)_boxes.txt w]
puts $boxes "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $boxes "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
    continue
  } elseif {[string match hold* $name]} {
    set kind hold
  } elseif {[string match clkbuf* $name] || [string match *_macro_* $name] || [string match clktop_* $name] || [string match clkfree_* $name] || [string match ICG* [$master getName]]} {
    set kind clock
  } else {
    set kind cell
  }
  dict incr counts $kind
  set box [$inst getBBox]
  puts $boxes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $boxes
puts "wrote $build/reports/$::env(STAGE)_boxes.txt: $counts"
