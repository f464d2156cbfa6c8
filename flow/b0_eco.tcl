# Repair of revision B0 on the routed A0 database, and the third repair of
# the routed A0 layout: the repair of flow/eco.tcl with one step more
#
# The resizer's slew repair buffers a net by its estimated Steiner tree, and
# after the A0 routes some short nets run far longer than that tree: in the
# B0 layout of run 18 a BUFx4 net of six loads in a 23 um box carried 122 um
# of wire, 53 um of it on M7, with 21.6 fF of wire and 110 ps at its
# far loads on the extraction against 33 ps on the estimate. repair_design
# reports such pins but buffers none of them, and 15 pins stayed over the
# 90 ps limit (worst 115.2 ps). Here every data net with a pin over
# B0_SPLIT_SLEW ps (set by mk/b0.mk, from A0_SPLIT_SLEW for the A0
# repair) after repair_design gets one buffer,
# halfway from its driver to the middle of its far loads, which then drive
# the far loads, so that each half carries about half the wire. The new
# buffers are cells added to the repair like its own, so flow/eco.tcl
# legalizes them and routes their nets with the rest.
#
# The step runs inside the repair_design call of flow/eco.tcl, which is
# sourced unchanged, so that the first two A0 repairs, which run that
# script alone, stay as they are.

set split_slew $::env(B0_SPLIT_SLEW)
set split_cell BUFx6f_ASAP7_75t_L

# Buffer the far loads of each data net with a pin over the threshold
proc split_slow_nets {threshold cell_name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell [lindex [get_lib_cells $cell_name] 0]
  if {$cell eq ""} { error "No lib cell $cell_name" }

  # Pins over the threshold at the worst corner, by net. A frozen net (clock,
  # block pin or, where frozen, scan), a supply net and a net without one
  # driving cell pin are left out and named.
  array unset over
  set skipped {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $threshold} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
      lappend skipped [format "%s (%s %.1f ps)" [$net getName] [get_full_name $pin] $slew]
      continue
    }
    lappend over([$net getName]) [list $iterm $slew]
  }
  foreach line [lsort -unique $skipped] { puts "Slew split: net left alone: $line" }

  set added 0
  foreach name [lsort [array names over]] {
    set net [$block findNet $name]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      puts "Slew split: net $name left alone: [llength $drivers] drivers"
      continue
    }
    set driver [lindex $drivers 0]
    lassign [$driver getAvgXY] - dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      lassign [$iterm getAvgXY] - x y
      lappend loads [list $iterm [expr {abs($x - $dx) + abs($y - $dy)}] $x $y]
    }

    # The loads over the threshold, or all of them when only the driver's
    # own pin is over it, and the farthest of those
    set slow [lmap entry $over($name) {lindex $entry 0}]
    set worst [tcl::mathfunc::max {*}[lmap entry $over($name) {lindex $entry 1}]]
    set slow_loads [lmap load $loads {expr {[lindex $load 0] in $slow ? $load : [continue]}}]
    if {![llength $slow_loads]} { set slow_loads $loads }
    set reach [tcl::mathfunc::max 0 {*}[lmap load $slow_loads {lindex $load 1}]]
    if {$reach <= 0} {
      puts "Slew split: net $name left alone: its loads are at the driver"
      continue
    }

    # The far loads are those farther than half that reach; the buffer goes
    # halfway from the driver to their mean place
    set far [lmap load $loads {expr {[lindex $load 1] > $reach / 2.0 ? $load : [continue]}}]
    set cx 0.0
    set cy 0.0
    foreach load $far {
      set cx [expr {$cx + [lindex $load 2] / double([llength $far])}]
      set cy [expr {$cy + [lindex $load 3] / double([llength $far])}]
    }
    set bx [expr {($dx + $cx) / 2.0 / $dbu}]
    set by [expr {($dy + $cy) / 2.0 / $dbu}]
    set pins {}
    foreach load $far {
      set iterm [lindex $load 0]
      set pin [sta::find_pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
      if {$pin eq "NULL" || $pin eq ""} { error "Slew split: the timer has no pin for a load of $name" }
      lappend pins $pin
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $bx $by] -buffer_name b0_slew_]
    set inst [$block findInst [get_full_name $buffer]]
    if {$inst eq "NULL"} { error "Slew split: no instance made on net $name" }
    $inst setPlacementStatus PLACED
    incr added
    puts [format "Slew split: net %s (%s, %d loads, worst %.1f ps): %s at %.1f %.1f um drives %d far loads" \
      $name [[[$driver getInst] getMaster] getName] [llength $loads] $worst [$inst getName] $bx $by [llength $far]]
  }
  puts "Slew split: $added buffers on nets with a pin over $threshold ps"
  return $added
}

# Run it after the resizer's own slew repair
rename repair_design eco_repair_design
proc repair_design {args} {
  eco_repair_design {*}$args
  split_slow_nets $::split_slew $::split_cell
}

source flow/eco.tcl
