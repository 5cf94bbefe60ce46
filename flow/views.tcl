# Hand-off views of one level

set platform $::env(FLOW_HOME)/platforms/asap7
set macro_names {fakeram7_64x256 fakeram_256x64 fakeram_256x128 fakeregfile_64x64}
set level $::env(VIEW_LEVEL)
set views $::env(VIEW_DIR)
set name moissanite_hpd_$level

# Give each corner a session of its own (VIEW_CORNER): with several loaded, the fast model takes the slow
# clock-to-output. A mode's session (VIEW_MODE) reads the SS wires.
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : ""}]
set corner [expr {$mode eq "" ? $::env(VIEW_CORNER) : "SS"}]
if {$corner ni {SS TT FF}} { error "VIEW_CORNER is SS, TT or FF, not $corner" }
file mkdir $views/work

# Read the corner's RVT, LVT and SLVT cells (the ECO stage swaps some to SLVT) and the macros' typical views
foreach vt {R L SL} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_${corner}_nldm_*.lib*]] {
    # The platform's corner lists name the 211120 SIMPLE library; the 250407 file beside it is not used
    if {[string match *_250407.* $lib]} continue
    read_liberty $lib
  }
}
foreach macro $macro_names {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1

# Mode session: the mode's constraints as read on the extracted wires, with every variable resolved
if {$mode ne ""} {
  read_spef $views/${name}_SS.spef
  read_sdc $::env(VIEW_SDC)
  write_sdc -no_timestamp $views/${name}_$mode.sdc
  puts "wrote $views/${name}_$mode.sdc"
  exit
}

# Write the netlist and the abstract before extraction, which drops the router's patches from the database
if {$corner eq "SS"} {
  write_verilog $views/$name.v
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
}

# Read the extraction back through its SPEF, because extract_parasitics alone leaves the timer without wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $views/${name}_$corner.spef
write_spef $spef
read_spef $spef
if {[[get_nets clk_core] wire_capacitance [sta::cmd_scene] max] <= 0.0} {
  error "no wire parasitics on clk_core after reading $spef"
}

# Drop set_driving_cell from the functional constraints: write_timing_model would count the port's driving
# cell into every arc, the clock port's too
set source [open $::env(VIEW_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\s}]
close $source
set undriven $views/work/func_undriven_$corner.sdc
set handle [open $undriven w]
puts $handle [join $lines "\n"]
close $handle
read_sdc $undriven

# Record each clock's mean arrival at its registers, the reference of the port budgets
set handle [open $views/${name}_${corner}_clocks.txt w]
puts $handle "# Mean clock arrival at the registers (ps), $name, corner $corner, extracted wires, no driving cell"
foreach clock {clk_core clk_fab} {
  puts $handle [format "%-10s %8.1f" $clock [mean_clock_arrival $clock]]
}
close $handle

set library $views/${name}_$corner.lib
write_timing_model -library_name ${name}_$corner -cell_name moissanite_hpd $library

# Turn the supply ports into pg_pins under a voltage map: write_timing_model writes them as signal inputs
set handle [open $library]
set text [read $handle]
close $handle
if {![regexp {\n([ \t]*)nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> indent voltage]} {
  error "no nom_voltage in $library"
}
set voltage_map ""
foreach bterm [[ord::get_db_block] getBTerms] {
  set signal [$bterm getSigType]
  if {$signal ni {POWER GROUND}} continue
  set supply [$bterm getName]
  set type [expr {$signal eq "POWER" ? "primary_power" : "primary_ground"}]
  set pattern [string map [list NAME $supply] {pin\("NAME"\)\s*\{\s*direction\s*:\s*input;\s*capacitance\s*:\s*[0-9.]+;\s*\}}]
  set group "pg_pin(\"$supply\") {\n      pg_type : $type;\n      voltage_name : $supply;\n    }"
  if {[regsub $pattern $text $group text] != 1} { error "no single pin group for $supply in $library" }
  append voltage_map "\n${indent}voltage_map ($supply, [expr {$signal eq "POWER" ? $voltage : 0.0}]);"
}
regsub {\n[ \t]*nom_voltage\s*:\s*[0-9.]+\s*;} $text "&$voltage_map" text
set handle [open $library w]
puts -nonewline $handle $text
close $handle
puts "wrote the $corner views of $level under $views"
