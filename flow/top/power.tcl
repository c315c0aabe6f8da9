# TAPS
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 \
    -halo_width_y 2

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# GRID
# M1/M2 rails and M5/M6 straps serve the top's own cells, and an M8/M9 mesh covers the
# die with its pins on M9. M6 and M8 both run east-west, so sparse M7 straps join them,
# and the same M7 straps reach down to the partitions' M6 supply pins. The banks' M4
# bars take vias from the M5 straps.
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 to M7 and M8 to M9 vias get a wider cut pitch than the generator's default, which
# breaks the via spacing rules of the kit.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 at half the M6 pitch keeps the rail ends beside the partitions and banks short.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 20.0 -offset 1.0
# M8 and M9 carry only supply, so they take a third of each layer for each net. The
# 1.0 um gaps are the kit's spacing for straps wider than 1 um. M9's offset puts each
# point of the assumed bump grid (every 60 um, VSS 3.2 um west of VDD) within 0.1 um of
# the centre of a strap of its own net, so the two must change together.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 4.1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -macro -cells zdec_engine -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name banks -macro -cells fakeram7_256x256 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

set_routing_layers -signal M2-M7 -clock M4-M7
