add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# channel rails, M7 straps over the whole column, M8 and M9 mesh under the bumps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7

# One more pair stands astride x = 120.96, the middle of the engines' M6 pin straps, because the
# drop analysis draws each engine's whole current there.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 119.336 -starts_with POWER -number_of_straps 1

# 2 um is the widest M8 and M9 strap, and 1 um the spacing that wide straps need
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.88
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.88

# The default cut arrays break the V6 spacing rule in the stacks from M2 to M7 and the GDS wire
# check between M8 and M9.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# engines: their M6 pin straps meet every M7 strap that crosses them
define_pdn_grid -name engines -voltage_domains CORE -macro -cells ibc_engine
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch 0.078
