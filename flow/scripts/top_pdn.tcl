# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 to M7 and the M8 and M9 mesh
# The M7 straps run in the gaps between the reserved M7 stripes. The cut
# pitches keep the V6 and V8 arrays at the spacing that the kit's rules need.
# Each M7 strap is a pair of 0.544 um wires, the widest in the layer's width
# table, since the deck allows M7 640 nm wide at most (M7.W.2: 22 markers on
# the single 1.056 um straps of top_route_04).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.0 -pitch 19.2 -offset 16.064
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.0 -pitch 19.2 -offset 16.704
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 19.2 -offset 8.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the lanes' M6 pins to the M7 straps that cross them
define_pdn_grid -name lanes -macro -cells sgr_lane -voltage_domains CORE
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# Join the SRAMs' M4 pins to the M5 straps that cross them
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}
