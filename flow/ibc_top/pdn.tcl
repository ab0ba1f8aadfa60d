add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel rails, M7 straps over the whole column, M8 and M9 mesh under the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# the default cut array between M8 and M9 breaks the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engines: their M6 pin straps meet the M7 straps that cross them
# the default vias between M6 and M7 stand closer than the V6 spacing rule
define_pdn_grid -name engines -voltage_domains CORE -macro -cells ibc_engine
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
