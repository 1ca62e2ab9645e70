# Partition power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps and the M6 straps that become the supply pins. The
# straps stand 2.7 um apart, because at 5.4 um the register files, fed
# through one or two M5 straps each, dropped 0.8% against the 0.4% that the
# partition is given.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop the M5 straps onto the register files' M4 stripes
define_pdn_grid -name register_files -macro -cells fakeregfile_128x64 \
  -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid register_files -layers {M4 M5}
