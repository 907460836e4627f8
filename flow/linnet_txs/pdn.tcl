# linnet_txs power grid

# The block's mesh and supply pins are on M8 and M9. Below them power uses
# only the M1 and M2 followpins, sparse M5 straps that cross the followpins
# and the banks' M4 supply bars, sparse M6 straps that join M5 and the
# lanes' M5 supply pins to the mesh, and via stacks through M7 and M8.
# Signals keep M2 to M7.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell rows and mesh
# M5 and M6 pairs every 10.8 um take under 4% of either layer's tracks.
# The lanes' M5 straps block the top's M5 over them, while M6 runs on
# across the lanes and lands on their pins.
define_pdn_grid -name block -pins {M8 M9}
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}

# M6 and M8 both run east-west, so M6 reaches the mesh by via stacks up to
# M9. The default via arrays above M6 break the cut spacing rules, so the
# cut pitch is set by hand on those stacks and between M8 and M9.
add_pdn_connect -grid block -layers {M6 M9} -cut_pitch {0.114 0.114}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks
# Their supply pins are horizontal M4 bars under the block's M5 straps.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

# Lanes
# Their supply pins are the M5 straps, met by the block's M6.
define_pdn_grid -name lanes -macro -cells txs_lane
add_pdn_connect -grid lanes -layers {M5 M6}
