# Clock trees

source flow/setup.tcl
read_stage 3_2_legal
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5, which has under half the resistance of the
# platform's average clock wire
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the clock net. The tree builder would put the
# nine SRAMs on a macro tree of their own and clock them well ahead of the
# registers that they talk to.
set macro_pins {}
foreach bterm [list [$block findBTerm clk]] {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { lappend macro_pins $iterm }
  }
}
foreach iterm $macro_pins { $iterm disconnect }
puts "Took [llength $macro_pins] SRAM clock pins off clk"

# Build both trees from their pins on the west edge
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -apply_ndr none
set_propagated_clock [all_clocks]

# A clock net that reaches its port through buffers alone, with no clock
# gate on the way
proc ungated {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return 1 }
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set next [[$iterm getInst] findITerm A]
      }
    }
    if {$next eq "NULL"} { return 0 }
    set net [$next getNet]
  }
  return 0
}

# Hang each SRAM clock pin on the leaf net of the nearest register that no
# clock gate drives, so that the SRAM is clocked with the bank logic beside it
set leaves {}
set checked {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {![dict exists $checked $net]} { dict set checked $net [ungated $net] }
  if {[dict get $checked $net]} {
    set box [$inst getBBox]
    lappend leaves [list [$box xMin] [$box yMin] $net]
  }
}
foreach iterm $macro_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set distance inf
  foreach leaf $leaves {
    lassign $leaf lx ly net
    set d [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $net
    }
  }
  $iterm connect $best
  puts [format "%s/%s on %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] [expr {$distance / double($dbu)}]]
}

# Centre of an instance terminal, in database units
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve a group of {x y iterm} sinks along its longer side until each part
# spans at most the given length (half perimeter)
proc split_sinks {sinks span} {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < 2} { return [list $sinks] }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $span] [split_sinks [lrange $sorted $half end] $span]]
}

# Place an instance with its centre on a point
proc centre_on {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
  $inst setPlacementStatus PLACED
}

# Bring each leaf buffer to its registers. The tree builder places the leaf
# buffers of a small gated tree on a grid over the tree's whole area, so on
# run 05 the leaves of bank 3's stage clock stood 45 to 70 um from their
# registers, and 44 register clock pins were over 60 ps at TT. A leaf whose
# registers spread over more than 30 um is split between copies of its
# buffer, each at the centre of its part; the others move to the centre.
set leaf_span [expr {30 * $dbu}]
set split 0
set moved 0
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]]} continue
  set driver NULL
  set sinks {}
  set dummies {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
    } elseif {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      lappend sinks [concat [pin_centre $iterm] [list $iterm]]
    } elseif {[[$inst findITerm Y] getNet] eq "NULL"} {
      lappend dummies $inst
    } else {
      set leaf 0
    }
  }
  if {!$leaf || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} continue
  if {[llength $sinks] < 2} continue
  set input [[$driver findITerm A] getNet]

  # Give the SRAM clock pins of a leaf a buffer of their own. At 25 fF each,
  # an SRAM's two pins on a BUFx8 leaf with nine registers took those
  # registers to 68 ps at TT on run 08.
  set sram_sinks {}
  set register_sinks {}
  foreach sink $sinks {
    if {[[[[lindex $sink 2] getInst] getMaster] isBlock]} {
      lappend sram_sinks $sink
    } else {
      lappend register_sinks $sink
    }
  }
  if {[llength $sram_sinks] && [llength $register_sinks]} {
    set parts [concat [split_sinks $register_sinks $leaf_span] [list $sram_sinks]]
  } else {
    set parts [split_sinks $sinks $leaf_span]
  }
  set index 0
  foreach part $parts {
    set x [expr {round([::tcl::mathop::+ {*}[lmap sink $part { lindex $sink 0 }]] / double([llength $part]))}]
    set y [expr {round([::tcl::mathop::+ {*}[lmap sink $part { lindex $sink 1 }]] / double([llength $part]))}]
    if {$index == 0} {
      lassign [pin_centre [$driver findITerm Y]] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > 5 * $dbu} {
        centre_on $driver $x $y
        foreach dummy $dummies { centre_on $dummy $x $y }
        incr moved
      }
    } else {
      set name "[$driver getName]_part$index"
      set master [$driver getMaster]
      if {[lindex $part 0] in $sram_sinks} { set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] }
      set copy [odb::dbInst_create $block $master $name]
      set part_net [odb::dbNet_create $block "[$net getName]_part$index"]
      $part_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $part_net
      foreach sink $part {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $part_net
      }
      centre_on $copy $x $y
      incr split
    }
    incr index
  }
}
puts "Moved $moved leaf buffers to their registers and added $split for spread leaves and SRAM clock pins"

# Legalize the clock buffers
detailed_placement
check_placement
global_connect

write_db $run/4_1_cts.odb

# Tree figures at the slow corner, from the placement estimate
estimate_parasitics -placement
set report $run/reports/cts.rpt
sta::redirect_file_begin $report
report_clock_skew
report_clock_latency
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
puts "Wrote $report"
report_clock_skew
report_design_area
