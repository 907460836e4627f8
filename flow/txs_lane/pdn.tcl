# txs_lane power grid

# The lane has followpins on M1 and M2 and vertical M5 straps, which are its
# supply pins. The top lands its M6 straps on them, so the lane uses no
# layer above M5 and leaves M6 and M7 over it to the top.

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Followpins and straps
# A VDD and VSS pair every 5.4 um gives each row a strap within 2.7 um and
# crosses each memory at least three times.
define_pdn_grid -name lane -pins M5
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.08
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

# Cost memories
# Their supply pins are horizontal M4 bars. The memories leave M5 free, so
# the lane's own straps run over them and the memory grid only adds the
# M4 to M5 vias. Straps of a memory grid of their own would stop inside the
# halo, where the lane's straps are cut, and leave both memories floating.
define_pdn_grid -name memories -macro -cells {fakeram7_128x64 fakeregfile_64x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}
