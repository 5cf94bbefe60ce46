# Hand-off views of the final layout at one corner: Liberty timing model, abstract LEF, netlist, SPEF and SDC
#
# VIEW_CORNER is slow or fast; each corner is written in a session of its own, because with both loaded the
# fast model takes the slow clock-to-output. The timing model is written without the SDC's driving cells,
# which would otherwise count a port driver into every arc.

set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
set tag [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
set views build/flow/views
file mkdir $views

foreach vt {R L} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${tag}_nldm_*.lib*]] {
    # The platform's corner lists name the 211120 SIMPLE library; the 250407 file beside it is not used
    if {[string match *_250407.* $lib]} continue
    read_liberty $lib
  }
}
foreach name $macro_names {
  read_liberty $platform/lib/NLDM/$name.lib
}
read_db build/flow/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/moissanite_hpd_$corner.spef

# The shared views, once
if {$corner eq "slow"} {
  write_verilog $views/moissanite_hpd.v
  write_abstract_lef -bloat_occupied_layers $views/moissanite_hpd.lef
  write_sdc -no_timestamp $views/moissanite_hpd_func.sdc
}

# Timing model: an input transition replaces the SDC's driving cells
set_input_transition 0 [all_inputs]
write_timing_model -library_name moissanite_hpd_$corner -cell_name moissanite_hpd $views/moissanite_hpd_$corner.lib
puts "wrote the $corner views under $views"
