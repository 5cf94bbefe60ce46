# Scan flop swap, chains left for later

source flow/load.tcl
load_stage $build/2_5_pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

# Replace every DFFHQN (DFFLQN) by the SDFH (SDFL) of its drive and Vt, and tie its shift enable to scan_en.
# dbInst swapMaster refuses masters with other pins, so each flop is made again under its own name.
# The reset synchronizers' flops have an asynchronous reset and no scan twin, so they stay.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> edge drive vt]} {
    dict incr kept [$master getName]
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set report [open $build/reports/scan_swap.txt w]
puts $report "swapped to scan flops  $swapped"
dict for {name count} $kept { puts $report "kept $name  $count" }
close $report
puts "swapped $swapped flops; kept $kept"

save_stage 2_6_scan_swap
