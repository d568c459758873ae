# Partition power grid

# Draw rails and straps, with the M6 straps as the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Drop the M5 straps onto the macros' M4 supply rails
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid macros -layers {M4 M5}
