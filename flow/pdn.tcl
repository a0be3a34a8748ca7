# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 carry the SM's grid over the block, and the M9 straps are the
# block's supply pins. Their pitch sets the drop: with bumps 40 um apart on
# each rail, 10.8 um kept both rails near 2% at 164 mW, where 21.6 um gave
# up to 4.5%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0

# Vias
# The default via arrays on M6-M7 and M8-M9 put cuts closer than the
# deck's spacing, so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The M5 straps of the core grid cross each macro's M4 supply stripes.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_128x64} \
    -orient {R0 MY} -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
