# Libraries, layers and constraints for every stage

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/flow
set macro_names {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
set vt_tags {R L}
file mkdir $build/reports

# Read the slow corner, RVT and LVT, and the macros' typical views
proc read_libraries {} {
  global platform macro_names vt_tags
  foreach tag $vt_tags {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${tag}VT_SS_nldm_*.lib*]] {
      read_liberty $lib
    }
  }
  foreach name $macro_names {
    read_liberty $platform/lib/NLDM/$name.lib
  }
}

proc read_physical {} {
  global platform macro_names vt_tags
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach name $macro_names {
    read_lef $platform/lef/$name.lef
  }
}

# Open a stage's database with its libraries and the functional constraints
proc load_stage {odb} {
  global platform
  read_libraries
  read_db $odb
  source $platform/setRC.tcl
  read_sdc constraints/func.sdc
  apply_dont_use
}

# Keep the platform's bars, and DFFHQx4, which has no scan twin
proc apply_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_*}
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  puts "saved $build/$name.odb"
}

# Stop on an unconstrained endpoint, a constraint that names nothing, an unplaced or illegal macro,
# or a cell off the supply grid. The scan inputs (SI) stay unconnected until the chains are stitched,
# so they are left out of the endpoint check until then.
proc check_stage_rules {log} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
  set lines [split [sta::redirect_string_end] "\n"]
  set failures {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "*/SI" $line] || [string match "Warning: There are * unconstrained endpoints." $line]} {
      continue
    }
    lappend failures $line
  }
  set unstitched [llength [lsearch -all $lines "*/SI"]]
  puts "check: $unstitched scan inputs wait for stitching"

  set handle [open $log r]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {\[WARNING STA-[0-9]+\]} $line] && ![string match "*STA-1212*" $line]} {
      lappend failures $line
    }
  }
  close $handle

  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ([lsearch {FIRM LOCKED FIXED} [$inst getPlacementStatus]] < 0 || [lsearch {R0 MY MX R180} [$inst getOrient]] < 0)} {
      lappend failures "macro [$inst getName] is [$inst getPlacementStatus] [$inst getOrient]"
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "supply $net: $message"
    }
  }

  if {[llength $failures] > 0} {
    foreach failure $failures { puts "check failed: $failure" }
    error "[llength $failures] stage rule failures"
  }
  puts "check: constraints, macros and supplies clean"
}
