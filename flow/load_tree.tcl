# Libraries and constraints for the stages from the clock tree on

source flow/load.tcl

# Read the slow corner for setup and the fast corner for hold, RVT and LVT. The macros have only a typical
# view, which serves both corners.
proc read_corner_libraries {} {
  global platform macro_names vt_tags
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $vt_tags {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*]] {
        # The platform's corner lists name the 211120 SIMPLE library; the 250407 file beside it is not used
        if {[string match *_250407.* $lib]} continue
        read_liberty -corner $corner $lib
      }
    }
    foreach name $macro_names {
      read_liberty -corner $corner $platform/lib/NLDM/$name.lib
    }
  }
}

# Open a stage's database at both corners with the functional constraints. With the tree built, clocks
# propagate and the port budgets count from the mean arrival at the registers.
# scan_en is left free, unlike at sign-off, so that the shift paths between chained flops get hold repair.
proc load_tree_stage {odb tree_built} {
  global platform
  read_corner_libraries
  read_db $odb
  source $platform/setRC.tcl
  set ::clock_tree_built $tree_built
  read_sdc constraints/func.sdc
  unset_case_analysis [get_ports scan_en]
  # The chain's lockup latch (clk_fab) feeds the first clk_core scan flop's SI. Sign-off's functional mode times
  # its hold between the two clocks (-314.2 ps at SS in run r10), so the flow times it the same way and hold
  # repair delays it; a delay there only adds to the shift mode's hold margin on that path.
  # scan_en as the shift mode budgets it, from 0 after each clock's mean arrival, so that hold repair delays it
  # where a register's clock comes later than the mean. Its setup belongs to the 5 ns shift period, not to the
  # functional one that the flow times, so its setup paths are left out here (flow-only, like the above)
  foreach clock {clk_core clk_fab} add {{} -add_delay} {
    set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports scan_en] {*}$add
    set_input_delay {*}[at_mean_arrival $clock] -max 0 [get_ports scan_en] -add_delay
  }
  set_false_path -setup -from [get_ports scan_en]
  # As in the shift mode's SDC: each domain's registers take scan_en's hold against their own clock only
  set_false_path -hold -from [get_clocks clk_fab] -through [get_ports scan_en] -to [get_clocks clk_core]
  set_false_path -hold -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_fab]
  apply_dont_use
  set_wire_rc -clock -layer M5
}
