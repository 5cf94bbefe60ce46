# Power grid

source flow/load.tcl
load_stage $build/2_4_tapcell.odb

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps up to M7, and the wide M8 and M9 mesh that the bumps feed. M9 repeats every 10.8 um, so
# that a 16 um bump pad lands on at least one strap of its rail wherever it sits
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts at 78 nm: the default arrays break the V6 spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
# Space the M8 to M9 cuts at 114 nm: the default arrays break the layout's wire rules
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: the M5 straps pass over them and take their M4 rails
# The ingress FIFO's register file is 8.4 um wide, so the core grid's M5 pairs at 5.4 um cross its M4 supply
# rails once or twice, and its VSS read 7 mV more than the cells beside it (3.36% in all, run r09): over it, M5
# pairs come every 1.08 um and join M6
define_pdn_grid -name fifo_macro -voltage_domains CORE -macro -instances u_ingress/u_fifo_ram/u_mem \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid fifo_macro -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid fifo_macro -layers {M4 M5}
add_pdn_connect -grid fifo_macro -layers {M5 M6}
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0} \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 2_5_pdn
