# Partition power grid: rails on M1 and M2, straps on M5 as the top's hook

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M5 straps are the partition's supply pins, so the top reaches them
# from M6 wherever its straps cross the abstract.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The macros' supply pins are M4 bars across their width; the M5 straps
# pass over them and drop vias where they cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {2 2 2 2} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
