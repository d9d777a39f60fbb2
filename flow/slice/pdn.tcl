# Slice power grid: rails on M1 and M2 along the rows, M5 straps over the
# whole slice as its supply pins, and the SRAMs' M4 supply pins joined by the
# straps that cross them. M6 and above belong to the top.

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows and straps
# The straps are 5.4 um apart, 20 rows, and also cross every SRAM's M4 rails.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# bank SRAMs
define_pdn_grid -name sram -macro -cells fakeram_256x64 -halo 2.16 -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
