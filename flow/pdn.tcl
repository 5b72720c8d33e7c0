# Power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps over logic and macros, and the top mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# The first M6 pair starts above the channel under the back-pointer strips, whose M6 tracks the wires round
# the strips need. At 0.513 um it took them in one gcell row there, which overflowed.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 3.6
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 2.0

# Join the layers
# Vias above M6 take wider cut pitches because the default arrays break the kit's via spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Strap the repeat-state file densely
# This register file draws more than twice the power per area of any other memory, and the
# core pitch leaves only two M5 straps of each net across its 8.4 um width. Straps at a fifth of
# that pitch join every M4 pin rail in several places and carry the current up to M6.
define_pdn_grid -name register_file -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo 1.08
add_pdn_stripe -grid register_file -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.84
add_pdn_connect -grid register_file -layers {M4 M5}
add_pdn_connect -grid register_file -layers {M5 M6}

# Reach the other macro pins on M4 from the straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 1.08
add_pdn_connect -grid macros -layers {M4 M5}
