# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, stripes on M5 and M6, and M7 straps that are the block's
# supply pins, fed by the parent from above.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via array between M6 and M7 breaks the cut spacing rule of the
# kit's deck, so the cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM GRID
# The SRAM supply pins are M4 straps, joined to the M5 stripes that cross them.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [[$inst getMaster] getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $srams] \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
