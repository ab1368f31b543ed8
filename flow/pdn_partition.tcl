add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and the supply pins on M6
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um, as in the lane. At 5.4 um the drop gathered between straps in the top rows: 0.82 mV
# under an M5 strap and 1.12 mV midway between two (run 182, 0.528% on VDD and 0.551% on VSS against 0.5%).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
# M6 pairs every 5.4 um, the lowest 1.9 um above the core's bottom edge, so that the highest lies over the top
# rows, which hold the port buffers of the 2,847 pins on the top edge. With the lowest pair at the core's edge,
# the top rows were 2.6 um from the last pair and gathered the hub's IR drop (0.761% on VDD, 0.805% on VSS,
# run 176), with no M6 track more or less.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.029
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM supply pins run on M4 across the macro
if {[llength $macros]} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macros -halo {2 2 2 2}
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen
