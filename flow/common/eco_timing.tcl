# Timing ECO on the routed database by threshold-voltage swaps, either level
#
# Detailed routing repairs nothing, and timing on extracted wires differs
# from the global-route estimate that the last repair saw. This stage
# extracts the routed wires, reads them at both corners, and mends setup
# and hold that miss by more than the ECO margins by swapping cells on the
# failing paths, and the drivers of pins over a slew limit, between the R,
# L and SL flavours of the same cell. The
# flavours share their layout and pins, so no wire changes and the stage
# needs no routing: the final stage only writes the GDS again. A swap that
# would take the other check below its margin is undone. With nothing to
# mend the database is written out unchanged.
#
# Routing the nets of new buffers again on a routed database was tried
# first (the lane, 239 hold buffers): the detailed router met 132,795
# markers in a third of its first pass and crashed, with and without the
# global routes read back. That route ECO is not used.
#
#   in:  ECO_IN_DB (the routed, filled database)
#   out: ECO_SWAPS (instance and new master, one a line, applied to the
#        routed database by eco_apply.tcl), ECO_OUT_REPORT (each swap, and
#        the slack before and after)
#   margins (ps): ECO_SETUP_MARGIN, ECO_HOLD_MARGIN; ECO_SLEW_LIMIT, the
#   slew (ps) above which a pin's driver takes a faster flavour
#
# Run through the flow's Makefile ('run' with RUN_SCRIPT), which sets the
# platform's variables and the level's SDC (TXS_SDC).

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_IN_DB)] 5_1_grt.sdc

# Routed wires, extracted and read at each corner
# (the same extraction as sign-off's: run 21's SPEF from both differed only
# in the names of swapped cells)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/eco_in.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# The project's SDC, read once the wires are: its port budgets refer to the
# register whose clock arrival is nearest the mean (at_mean_arrival), and
# read before the SPEF it chose another register than sign-off, 12 ps later
# at FF. So run 21's ECO read the scan-in hold path to
# u_decision.u_costs.gen_skip_size[0].gen_ctx[2].gen_value[0].value_q[7] at
# +11.6 ps, and left it, where sign-off read -0.4 ps; in this order the
# same session reads -0.9 ps (two corners loaded move the choice a little).
set ::clock_tree_built 1
source $::env(TXS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set report [open $::env(ECO_OUT_REPORT) w]

proc eco_log {text} {
  puts $text
  puts $::report $text
}

# Worst slacks in ps
proc eco_slack {kind} {
  # worst_slack_cmd returns seconds; the SDC's unit is ps.
  return [expr {[sta::worst_slack_cmd $kind] * 1e12}]
}

# The flavour of a master, and its sibling in another flavour
proc eco_flavour {name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} { return $flavour }
  return ""
}
proc eco_sibling {master flavour} {
  set name [$master getName]
  regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$flavour" sibling
  return [$::db findMaster $sibling]
}

# Data-path cells of a path end: instances driving a pin on the path,
# leaving out clock-network cells and macros.
proc eco_path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    if {![string match *dbITerm* $iterm]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} continue
    if {[eco_flavour [[$inst getMaster] getName]] eq ""} continue
    if {[lsearch -exact $insts $inst] < 0} { lappend insts $inst }
  }
  return $insts
}

proc eco_swap {inst master} {
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  return $old
}

set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

set setup_before [eco_slack max]
set hold_before [eco_slack min]
eco_log [format "before: setup %.1f ps, hold %.1f ps (margins %s and %s ps)" \
  $setup_before $hold_before $setup_margin $hold_margin]

set swaps 0
set undone 0

# Failing paths as endpoint names with their data-path cells, gathered
# before any swap (a swap invalidates the paths that the timer returned).
proc eco_failing {kind margin} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set endpoint [get_full_name [lindex [[$path_end path] pins] 0]]
    lappend found $endpoint [eco_path_insts $path_end]
  }
  return $found
}
proc eco_endpoint_slack {name kind} {
  return [get_property [get_pins $name] slack_$kind]
}

# Setup: faster flavours along the failing paths, while hold keeps its
# margin (or its slack before the stage, where that is lower).
set hold_floor [expr {min($hold_margin, $hold_before)}]
set faster {R L L SL}
for {set round 0} {$round < 4 && [eco_slack max] < $setup_margin} {incr round} {
  foreach {endpoint insts} [eco_failing max $setup_margin] {
    foreach inst $insts {
      if {[eco_endpoint_slack $endpoint max] >= $setup_margin} break
      set master [$inst getMaster]
      set flavour [eco_flavour [$master getName]]
      if {![dict exists $faster $flavour]} continue
      set sibling [eco_sibling $master [dict get $faster $flavour]]
      if {$sibling eq "NULL"} continue
      set old [eco_swap $inst $sibling]
      if {[eco_slack min] < $hold_floor} {
        eco_swap $inst [$::db findMaster $old]
        incr undone
      } else {
        eco_log "setup: [$inst getName] $old -> [$sibling getName]"
        incr swaps
      }
    }
  }
}

# The capture clock's cells of a register pin, from the leaf up: the
# buffers between the register and its clock gate and the gate itself, at
# most three cells. Behind a gate their subtree is the gate's branch, so a
# faster flavour there moves only that branch's clock.
proc eco_capture_clock_insts {endpoint} {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} { return {} }
  set data_pin [sta::sta_to_db_pin $pin]
  if {![string match *dbITerm* $data_pin]} { return {} }
  set iterm [[$data_pin getInst] findITerm CLK]
  if {$iterm eq "NULL" || $iterm eq ""} { return {} }
  set found {}
  for {set level 0} {$level < 4} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[eco_flavour $master] eq ""} break
    lappend found $cell
    if {[string match ICG* $master] || [llength $found] >= 3} break
    set iterm [$cell findITerm A]
    if {$iterm eq "NULL" || $iterm eq ""} break
  }
  return $found
}

# Hold: slower flavours along the failing paths, nearest the endpoint
# first, while setup keeps its margin (or its slack at this point). Where
# no data cell can slow further (a scan-in path of hold buffers already
# R, run 21), the capture clock's cells take a faster flavour, so that the
# register's branch is clocked earlier, while setup keeps its floor and
# the worst hold does not fall.
set setup_floor [expr {min($setup_margin, [eco_slack max])}]
set slower {SL L L R}
set faster_clock {R L L SL}
for {set round 0} {$round < 4 && [eco_slack min] < $hold_margin} {incr round} {
  foreach {endpoint insts} [eco_failing min $hold_margin] {
    foreach inst $insts {
      if {[eco_endpoint_slack $endpoint min] >= $hold_margin} break
      set master [$inst getMaster]
      set flavour [eco_flavour [$master getName]]
      if {![dict exists $slower $flavour]} continue
      set sibling [eco_sibling $master [dict get $slower $flavour]]
      if {$sibling eq "NULL"} continue
      set old [eco_swap $inst $sibling]
      if {[eco_slack max] < $setup_floor} {
        eco_swap $inst [$::db findMaster $old]
        incr undone
      } else {
        eco_log "hold: [$inst getName] $old -> [$sibling getName]"
        incr swaps
      }
    }
    foreach inst [eco_capture_clock_insts $endpoint] {
      set before [eco_endpoint_slack $endpoint min]
      if {$before >= $hold_margin} break
      set worst [eco_slack min]
      set master [$inst getMaster]
      set flavour [eco_flavour [$master getName]]
      if {![dict exists $faster_clock $flavour]} continue
      set sibling [eco_sibling $master [dict get $faster_clock $flavour]]
      if {$sibling eq "NULL"} continue
      set old [eco_swap $inst $sibling]
      if {[eco_slack max] < $setup_floor || [eco_slack min] < $worst
          || [eco_endpoint_slack $endpoint min] <= $before} {
        eco_swap $inst [$::db findMaster $old]
        incr undone
      } else {
        eco_log "hold, capture clock: [$inst getName] $old -> [$sibling getName] (for $endpoint)"
        incr swaps
      }
    }
  }
}

# Slew: the driver of each pin over ECO_SLEW_LIMIT (ps) takes a faster,
# stronger flavour, while hold keeps its floor. Sign-off's limit is 320 ps;
# run 21 read up to 330.7 ps at SS on pins that the repair at global route
# had left under its 300 ps aim.
set slew_limit $::env(ECO_SLEW_LIMIT)
sta::redirect_string_begin
report_check_types -max_slew -violators -format end
set slew_text [sta::redirect_string_end]
set hold_floor [expr {min($hold_margin, [eco_slack min])}]
foreach line [split $slew_text \n] {
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin_name limit slew slack]} continue
  if {$slew < $slew_limit} continue
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL"} {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {![string match *dbITerm* $iterm]} continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} continue
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} continue
  set master [$inst getMaster]
  set flavour [eco_flavour [$master getName]]
  if {![dict exists $faster $flavour]} continue
  set sibling [eco_sibling $master [dict get $faster $flavour]]
  if {$sibling eq "NULL"} continue
  set old [eco_swap $inst $sibling]
  if {[eco_slack min] < $hold_floor} {
    eco_swap $inst [$::db findMaster $old]
    incr undone
  } else {
    eco_log "slew: [$inst getName] $old -> [$sibling getName] ($pin_name at $slew ps)"
    incr swaps
  }
}

eco_log [format "after: setup %.1f ps, hold %.1f ps; %d swaps kept, %d undone" \
  [eco_slack max] [eco_slack min] $swaps $undone]
report_check_types -max_slew -max_capacitance -violators -format end
close $report

# The swaps, for eco_apply.tcl. This session's database is not written:
# extract_parasitics drops the detailed router's patch wires, and run 21's
# database written after it read 7,028 M2 minimum-area and 3,561 corner
# spacing markers at sign-off.
set file [open $::env(ECO_SWAPS) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne $master} {
    puts $file [list $name $master]
  }
}
close $file
