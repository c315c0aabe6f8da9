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
# M1/M2 rails and M5/M6 straps, with the supply pins on M6 for the top to reach.
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# M5 runs at a third of the M6 pitch. The M1/M2 rails are about 28 ohm per um, so a
# strong cell at a row end beside a macro halo drops most where the last M5 strap is far
# away. At 5.4 um a clock buffer there dropped 5 mV, at 2.7 um an inverter still 9 mV
# under the timer's own activity.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supply pins are M4 bars across each macro; the straps above reach them by vias.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

set_routing_layers -signal M2-M6 -clock M4-M6
