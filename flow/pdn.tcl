# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails on M1 and M2, straps on M5 and M6, sparse M7 up to
# the M8 and M9 top grid. The block's supply pins are its M9 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4

# The default via arrays break the cut spacing rules above M6 (V6 and V7 at
# 45 nm, V8 at 57 nm), so those connections get an explicit cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} \
  -cells {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
add_pdn_connect -grid macros -layers {M4 M5}
