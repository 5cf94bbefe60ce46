# SLVT views and the held clock tree, shared by the repairs that swap Vt on a routed layout: the A0 timing ECO
# (flow/eco.tcl) and the B0 rounds (eco/rounds.tcl)

set slvt_lef asap7sc7p5t_28_SL_1x_220121a

# Add the SLVT cells, which the flow up to the routed layout does not use, at the given corners ({slow SS fast FF}
# in a two-corner session, {"" TT} in a session without corners). The LEF goes first: cells read without a master
# are barred for the session (ORD-2056). A layout that holds SLVT cells already carries the LEF.
proc read_slvt_views {corners} {
  global platform slvt_lef
  if {[[ord::get_db] findLib $slvt_lef] eq "NULL"} {
    read_lef -library $platform/lef/$slvt_lef.lef
  }
  foreach {corner tag} $corners {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${tag}_nldm_*.lib*]] {
      # The platform's corner lists name the 211120 SIMPLE library; the 250407 file beside it is not used
      if {[string match *_250407.* $lib]} continue
      if {$corner eq ""} {
        read_liberty $lib
      } else {
        read_liberty -corner $corner $lib
      }
    }
  }
}

# Master, place and orientation of a held cell
proc held_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Hold every buffer, inverter and clock gate from the clock ports to the clock pins (dont_touch), so that the Vt
# swaps and sizing leave the tree alone: in B0 round 1's first routed run, repair_timing's Vt swaps took 19 of its
# buffers to SLVT and moved clk_core's mean arrival by 105 ps. Returns the held cells' states.
proc hold_clock_tree {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk_core clk_fab} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set held [dict create]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
        $inst setDoNotTouch 1
        dict set held [$inst getName] [held_state $inst]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  puts "clock tree: [dict size $held] cells held"
  return $held
}

# Stop if a repair changed a held clock-tree cell's master or place
proc check_clock_tree {held} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name state} $held {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [held_state $inst] ne $state} {
      lappend changed $name
    }
  }
  if {[llength $changed]} {
    error "the repairs changed [llength $changed] clock-tree cells, such as [lindex $changed 0]"
  }
  puts "clock tree: all [dict size $held] held cells unchanged"
}

# Free the held cells again, so that a later stage may size them
proc release_clock_tree {held} {
  set block [ord::get_db_block]
  foreach name [dict keys $held] {
    [$block findInst $name] setDoNotTouch 0
  }
}
