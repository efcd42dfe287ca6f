# Store queue power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps, block pins on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 runs parallel to M6, so pdngen finds no crossing between them (PDN-0179).
# The M8 straps are fed from the M5 straps instead, through stacked vias, and
# each one sits in the middle of a gap between M6 pairs, because a stack that
# meets an M6 strap is dropped. VSS and VDD lie one M6 pitch apart.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 3.405
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V5 to V7 and the V8 cuts wider than the default arrays, which
# break the kit's via spacing rules
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Register file macros, supply pins on M4 under the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} \
  -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
