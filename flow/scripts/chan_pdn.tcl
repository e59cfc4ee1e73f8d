# Partition power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and M6 pins for the top
# The top feeds the partition at every crossing of its M7 straps with these M6 pins.
define_pdn_grid -name chan -voltage_domains CORE -pins M6
add_pdn_stripe -grid chan -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid chan -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid chan -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid chan -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid chan -layers {M1 M2}
add_pdn_connect -grid chan -layers {M2 M5}
add_pdn_connect -grid chan -layers {M5 M6}
