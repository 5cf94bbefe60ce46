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
