# Supply rails without a via to the grid
#
# The power grid generator left one M2 followpin without a via stack in run
# 21's top: the VSS rail at y 75.33 um in the channel between the north
# bank pairs (x 150.6 to 162.4 um), whose 51 cells then had no path to
# VSS (PSM-0069 in the final report). The M5 VSS stripe at x 154.056 runs
# over it, and the stacks on that stripe stop at the rail below.
#
# The cause was the coefficient pins beside that stripe: the generator drops
# a stack that comes too near a pin (PDN-0195). The top's floorplan now
# keeps its M5 pins off the supply pairs' columns, and the generator then
# builds every stack (floorplan with the fix: no PDN-0195, and this script
# adds none). It stays in the ECO stage as a guard and prints what it adds;
# a stack added after routing can meet signal wires, as in run 23.
#
# For each supply net, every M2 rail that no M2-to-M3 via touches gets a
# stack where a stripe of its net crosses it, built from the block vias of
# a stack already on that stripe. Sourced by eco_timing.tcl before the
# database is written; it prints each stack it adds.

proc txs_supply_vias {} {
  set block [ord::get_db_block]
  set added 0
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set rails {}
    set stripes {}
    set lower_vias {}
    set stacks [dict create]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          set via [$shape getBlockVia]
          if {$via eq "NULL" || $via eq ""} continue
          set bottom [[$via getBottomLayer] getName]
          set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
          if {$bottom eq "M2"} { lappend lower_vias [list $cx $cy] }
          dict set stacks "$bottom $cx" $via
          continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer eq "M2" && [$shape getDX] > [$shape getDY]} {
          lappend rails [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        if {$layer eq "M5" && [$shape getDY] > [$shape getDX]} {
          lappend stripes [list $swire [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach rail $rails {
      lassign $rail rx0 ry0 rx1 ry1
      set joined 0
      foreach point $lower_vias {
        lassign $point cx cy
        if {$cx >= $rx0 && $cx <= $rx1 && $cy >= $ry0 && $cy <= $ry1} { set joined 1; break }
      }
      if {$joined} continue
      set cy [expr {($ry0 + $ry1) / 2}]
      foreach stripe $stripes {
        lassign $stripe swire sx0 sy0 sx1 sy1
        set cx [expr {($sx0 + $sx1) / 2}]
        if {$cx < $rx0 || $cx > $rx1 || $cy < $sy0 || $cy > $sy1} continue
        set vias {}
        foreach bottom {M2 M3 M4} {
          if {![dict exists $stacks "$bottom $cx"]} { set vias {}; break }
          lappend vias [dict get $stacks "$bottom $cx"]
        }
        if {[llength $vias] != 3} continue
        foreach via $vias {
          odb::dbSBox_create $swire $via $cx $cy STRIPE
        }
        puts "supply via stack added: $net_name rail at y [ord::dbu_to_microns $cy] um, x [ord::dbu_to_microns $cx] um"
        incr added
        break
      }
    }
  }
  puts "supply via stacks added: $added"
}
txs_supply_vias
