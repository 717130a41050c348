# Top power grid
#
# The top's own cells get M1 and M2 rails with M5 and M6 straps as in the partition. M7, M8 and M9 run
# over the whole die and join the partitions' M6 grid, and M9 takes the bumps.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# die grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and between M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 straps are pins, joined from the M7 straps above. The top's own rails and M5 and M6
# straps stop 2.16 um short of the partitions' east and west edges, where the chain pins stand on M4 and M6:
# ended right at the edge, M6 straps left the router no room to reach those pins (24 markers and two
# shorts at u_part0's east edge in run top_route_1). No cell stands there anyway (the rows are cut 2 um
# around macros).
define_pdn_grid -name partition -macro -cells zls_part -voltage_domains CORE -halo {2.16 0 2.16 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# payload register files: their supply pins run on M4 across the whole macro
define_pdn_grid -name payload -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid payload -layers {M4 M5}
