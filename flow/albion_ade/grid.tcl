add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# lower mesh, over the macros too
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5

# M7 carries a VSS and a VDD strap on the two free tracks between two reserved
# ones, a pair every 28 reserved tracks.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 5.376 -offset 0.032

# upper mesh, power only
# Each M8 strap lies over an M6 strap of its net, so that the current reaches
# M6 through stacked vias and not along the narrow M7 straps.
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 0.5 -nets VSS
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 10.8 -offset 6.284 -nets VDD
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.776 -pitch 10.752 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros take the M5 straps that cross their M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $design(keepout)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen {*}$design(pdngen_options)
