# Procedures shared by the repairs on routed parasitics (flow/global_route.tcl and flow/eco.tcl)

# Worst slacks, total negative slack and slew and load violators, under a label
proc report_stage {label} {
  puts "--- $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
}

# Each cell's master, by name, so that the cells a repair leaves unchanged can be held in place
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Slew and load first, then setup, then hold, with the HB delay cells freed during hold repair only, as at the
# tree stage
proc repair_stage {setup_margin hold_margin} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
  repair_timing -hold -hold_margin $hold_margin
  apply_dont_use
}

# Legalize so that only new and resized cells move: every other placed cell is locked while the placer runs.
# Returns the new and resized cells.
proc legalize_changed {before} {
  set locked {}
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  return $changed
}
