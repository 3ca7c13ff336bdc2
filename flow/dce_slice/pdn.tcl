# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 rails, doubled on M2 as in the kit's grid, M5 and M6 straps. The M6 straps
# are the block's supply pins, which the top reaches from M7.
#
# Most of the drop is in the thin rails between M5 straps, and a tag macro's
# current enters through the few straps that cross its 8.36 um. At a 5.4 um
# M5 pitch the routed slice dropped 1.63% against its 0.7% share, with peaks
# at clock buffers and tag macros. The kit's block pitches (2.16 um on M5,
# 4.32 um on M6) cut a rail's span by 2.5 and give each tag macro four straps
# of each net.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRID
# The macros' VDD and VSS are M4 bars across their width. The core's M5 straps
# pass over the macros, whose obstructions stop at M4, and drop vias onto them.
define_pdn_grid -name macros -macro -cells $macro_masters -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}
