# Replicated structures of finding R9 and their flow-only setup targets

# Endpoints of each structure by register name: the MAC lanes with their accumulators, the S2 registers that
# the latent decoder's S1 compares feed, and the scale quantizer's threshold compare
set replicated_structures {
  "MAC lanes"              {u_hsyn/g_lane*/* u_hsyn/g_accumulator*/* u_hsyn/g_digit_group*/*}
  "CDF comparators"        {u_ldec/s2_entries* u_ldec/s2_group_end* u_ldec/s2_below* u_ldec/s2_group[*}
  "threshold comparators"  {u_sq/b_above*}
}

# Data pins of the registers that match a pattern list
proc replicated_endpoints {patterns} {
  set pins {}
  foreach cell [get_cells -quiet $patterns] {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} continue
    lappend pins [get_pins -of_objects $cell -filter "name == D"]
  }
  return $pins
}

# Each structure must keep 10% setup slack at 1.0 GHz, since a B0 ECO that touches one copy touches all of
# them. The repair stages therefore hold its endpoints to 900 ps, which is 1.0 GHz less 10%; the uncertainty
# and setup time count against it as they do against the period, and the stages' 20 ps repair margin comes on
# top. The sign-off constraints never read this file.
proc apply_replicated_targets {} {
  global replicated_structures
  foreach {label patterns} $replicated_structures {
    set pins [replicated_endpoints $patterns]
    if {![llength $pins]} {
      error "replicated structure '$label' matches no register"
    }
    # Flow-only target of finding R9: 1.0 GHz less 10% on this structure's endpoints
    set_max_delay 900 -to $pins
    puts "target: $label, [llength $pins] endpoints held to 900 ps"
  }
}
