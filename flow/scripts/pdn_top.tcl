# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid: rails, then M5 and M6 straps in the top's own area and M7 straps over the whole die.
# M5 and M6 stand at half the slice's pitch and M7 at 5.4 um: at the slice's pitch the top's cells dropped up to
# 1.42% and the west queue macro 1.71% against the top's 1.0% (runs/top-closure-1.rst)
# the M6 to M7 vias get a wider cut pitch, since pdngen's default array breaks the via spacing rule
define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}

# slices: their M6 supply pins are taken up by the M7 straps that cross them
define_pdn_grid -name slices -voltage_domains CORE -macro -cells hiz_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}

# level 2: its M4 supply bars are picked up by the top grid's M5 straps that cross it
define_pdn_grid -name level2 -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid level2 -layers {M4 M5}

# queue halves: M5 straps of their own at a closer pitch under the top grid's M6 straps
define_pdn_grid -name queues -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid queues -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}
