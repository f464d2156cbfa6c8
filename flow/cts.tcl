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

# Drive each tree from its pin on the west edge. The tree builder puts the
# root buffer at the centre of the sinks, and on run 08 the wire from the clk
# pin to it, 150 um long and driven only by the port's BUFx4, reached the
# root buffer at 369 ps at SS against the 120 ps limit. A BUFx12 beside the
# pin and repeaters at most 40 um apart now carry the clock to the root. The
# pin's other loads, delay buffers that the tree builder chained from the pin
# to branches that would otherwise be clocked early, move behind the trunk
# too, so that every branch keeps the delay of the same trunk. Each such
# chain is laid out again between the trunk's end and the sink that it feeds.
set trunk_step [expr {40 * $dbu}]
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend pins $iterm }
  }
  return $pins
}
# Place an instance with its centre on a point
proc centre_on {inst x y} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
  $inst setPlacementStatus PLACED
}
foreach clock {clk cfg_clk} {
  set bterm [$block findBTerm $clock]
  set net [$bterm getNet]
  set pin_box [$bterm getBBox]
  set pin_x [$pin_box xMax]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  # The root buffers, and the delay chains that start at the pin
  set roots {}
  set chains {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match delaybuf_* [$inst getName]]} {
      set chain [list $inst]
      while 1 {
        set loads [input_pins [[[lindex $chain end] findITerm Y] getNet]]
        if {[llength $loads] != 1 || ![string match delaybuf_* [[[lindex $loads 0] getInst] getName]]} break
        lappend chain [[lindex $loads 0] getInst]
      }
      if {![llength $loads]} { error "delay chain from [$inst getName] ends without a load" }
      lassign [centre_of [[lindex $loads 0] getInst]] sink_x sink_y
      lappend chains [list $chain $sink_x $sink_y]
    } else {
      lappend roots $inst
    }
  }
  set root_x [expr {round([::tcl::mathop::+ {*}[lmap inst $roots { lindex [centre_of $inst] 0 }]] / double([llength $roots]))}]
  set root_y [expr {round([::tcl::mathop::+ {*}[lmap inst $roots { lindex [centre_of $inst] 1 }]] / double([llength $roots]))}]

  # The trunk: a buffer beside the pin, then repeaters towards the root
  set length [expr {abs($root_x - $pin_x) + abs($root_y - $pin_y)}]
  set count [expr {max(1, int(ceil($length / double($trunk_step))))}]
  set start_x [expr {$pin_x + 2 * $dbu}]
  set loads [input_pins $net]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $trunk_master "${clock}_trunk_$index"]
    set output [odb::dbNet_create $block "${clock}_trunk_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set fraction [expr {$index / double($count)}]
    centre_on $buffer [expr {$start_x + $fraction * ($root_x - $start_x)}] [expr {$pin_y + $fraction * ($root_y - $pin_y)}]
    set input $output
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  lassign [centre_of $buffer] trunk_x trunk_y
  foreach entry $chains {
    lassign $entry chain sink_x sink_y
    set steps [expr {[llength $chain] + 1}]
    set index 0
    foreach inst $chain {
      incr index
      set fraction [expr {$index / double($steps)}]
      centre_on $inst [expr {$trunk_x + $fraction * ($sink_x - $trunk_x)}] [expr {$trunk_y + $fraction * ($sink_y - $trunk_y)}]
    }
  }
  puts [format "%s: trunk of %d BUFx12 over %.1f um to %d root buffers, %d delay chains laid out behind it" \
    $clock $count [expr {$length / double($dbu)}] [llength $roots] [llength $chains]]
}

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
