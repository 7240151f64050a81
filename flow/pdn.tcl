# Power grid: M1 and M2 rails, M5 and M6 straps, and an M8 and M9 mesh with the supply pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513


# M6 and M8 run parallel, and pdngen joins them only through M7 straps. Each rail has one every
# 10.8 um, less than a macro's width of 16.72 um, so that both rails come down over every macro
# column. At 21.6 um in R5, lanes 0 and 3 of the line buffer had a VDD strap over them but no
# VSS strap, and VSS dropped 3.36% against 2.51% on VDD.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 5.528

# M8 and M9 carry nothing else and are as resistive as the lower metals, so their straps are
# as wide as the deck allows (2 um, less a margin) and one wide gap apart.
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.8 -pitch 7.2 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.8 -pitch 7.2 -offset 5.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the deck's cut spacing on V6 and V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins on M4 reach the M5 straps above them
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -default
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every strap, rail and supply pin must reach the M9 pins.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
