# linnet_txs power grid

# The block's mesh and supply pins are on M8 and M9. Below them power uses
# the M1 and M2 followpins, sparse M5 straps that cross the followpins and
# the banks' M4 supply bars, M6 straps that join M5 and the lanes' M5
# supply pins, and M7 straps that join M6 to M8. Signals keep M2 to M7.

# Supplies
# M5 over each lane belongs to the lane: close it before the grid is drawn.
source [file join [file dirname [info script]] lane_m5_obstruction.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell rows and mesh
# M5 pairs every 5.4 um cover about 6% of M5 (0.312 um a pair), and M6 pairs every
# 12.78 um under 4% of M6's.
# The lanes' M5 straps and the routing obstruction over them block the
# top's M5 there, while M6 runs on across the lanes and lands on their pins.
#
# Each lane draws about 15 mW through its M5 pins. The first grid joined
# M6 to the mesh only by stacks where M9 crossed it, every 21.6 um, and
# M6 (0.38 ohm a square) carried each lane's current up to 17 um sideways:
# the whole sign-off run read 4.1% of drop on VDD at the lanes, against 2%.
# Its stacks also drew M7 landings 1.6 um wide, over M7's 0.64 um limit.
# M7 straps every 2.7 um now join M6 to M8 at short steps, with no wide
# landing (run 12: 1.46% on VDD, 1.62% on VSS). Supply analysis puts a
# block's current on its pins' nodes nearest its centre line, so an M6 pair
# crosses each lane row on that line. The rows' centre lines, 18.63 um and
# 56.97 um, are 38.34 um apart, three times the M6 pitch of 12.78 um.
define_pdn_grid -name block -pins {M8 M9}
add_pdn_stripe -grid block -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -followpins
# TXS_M5_PITCH is the M5 pairs' pitch in um, 10.8 by default in config.mk.
# Run 24's worst drop was in the channel between the bank pairs, which one
# pair crossed; pairs every 5.4 um read 1.00% there on its tree database
# (runs 30 and 34 had them), but their via stacks slowed detailed routing,
# and one more pair in the channel (TXS_M5_EXTRA) now serves instead.
set m5_pitch $::env(TXS_M5_PITCH)
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 2.7
# TXS_M5_EXTRA lists single M5 pairs added to that grid, each by its
# offset in um from the core's west edge, like the grid's own 2.7: by
# default 159.3, in the middle of the channel between the bank pairs,
# where run 24's drop peaked, halfway between two pairs of the 10.8 um grid.
foreach offset [expr {[info exists ::env(TXS_M5_EXTRA)] ? $::env(TXS_M5_EXTRA) : {}}] {
  add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
    -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 12.78 -offset 5.244
add_pdn_stripe -grid block -layer M7 -width 0.288 -spacing 0.16 -pitch 2.7 -offset 1.08
add_pdn_stripe -grid block -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid block -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}

# Cuts above M6 stand 0.08 um apart (V6 and V7 spacing) and 0.114 um
# between M8 and M9, since the default via arrays break the cut spacing.
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid block -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks
# Their supply pins are horizontal M4 bars, 0.096 um wide, every 0.768 um
# across the whole half. The block's M5 pairs, then 10.8 um apart, left one
# pair over each 16.72 um half, whose single 0.12 um strap gathered the
# half's 2.5 mW from all the bars (run 21: 2.12% of drop on VDD at
# u_bank_0.u_high, against 2%). Each half now has three M5 pairs of its own,
# 5.4 um apart, which take the block's place over it, cross every bar and
# meet the block's M6. On run 18's placed database
# with run 21's power, sign-off's supply analysis read 0.88% on VDD and
# 0.86% on VSS with them, and 2.11% without (pairs every 2.7 um: 0.73%).
define_pdn_grid -name banks -macro -cells fakeram_256x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

# Lanes
# Their supply pins are the M5 straps, met by the block's M6.
define_pdn_grid -name lanes -macro -cells txs_lane
add_pdn_connect -grid lanes -layers {M5 M6}
