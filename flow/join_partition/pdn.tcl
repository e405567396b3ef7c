# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD-CELL GRID
# M6 straps are the partition's supply pins, so the top can land its M7 vias anywhere along them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The SRAMs reach the grid only through vias under the M5 straps, so M5 and M6 are twice the minimum
# width to hold their drop.
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.84
add_pdn_stripe -grid core -layer M6 -width 0.416 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM GRID
# The SRAMs bring their supplies up as M4 stripes. The core grid's M5 straps run over them, and this grid
# adds the M4 to M5 vias.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid sram -layers {M4 M5}
