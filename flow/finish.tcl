# Fill, supply connection and the final database, DEF and netlist

source flow/load.tcl
load_stage $build/5_3_eco.odb

# Fillers only: decap cells placed after routing can break spacing to the wires
# Fillers of each Vt the layout holds: the rows take the Vt of their cells, and a row of LVT cells needs LVT
# fillers (DPL-0050); SLVT cells come from the ECO stage's Vt swaps
set fillers {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] ne "NULL"} {
  lappend fillers FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
}
filler_placement $fillers
global_connect
check_placement -verbose

set results $build/results/asap7/moissanite_hpd/base
save_stage 6_final
write_def $results/6_final.def
write_verilog $results/6_final.v
puts "wrote $results/6_final.def and 6_final.v"
