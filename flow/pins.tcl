# Pin placement

source flow/setup.tcl
read_stage 2_4_grid

set block [ord::get_db_block]
set core [$block getCoreArea]

# Collect the ports that match each pattern, in port order, each bus from
# bit 0 up, leaving out those named in skip
proc ports_of {block patterns {skip {}}} {
  set ordered {}
  foreach pattern $patterns {
    set bases {}
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name in $skip || ![string match $pattern $name]} continue
      if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set base $name
        set bit 0
      }
      if {$base ni $bases} { lappend bases $base }
      dict lappend bits $base [list $bit $name]
    }
    foreach base $bases {
      foreach entry [lsort -integer -index 0 [dict get $bits $base]] {
        lappend ordered [lindex $entry 1]
      }
    }
  }
  return $ordered
}

# Tracks of a layer across one axis, less those that a supply strap takes
proc free_tracks {block layer_name axis low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {$axis eq "x"} {
          lappend straps [list [expr {[$wire xMin] - $reach}] [expr {[$wire xMax] + $reach}]]
        } else {
          lappend straps [list [expr {[$wire yMin] - $reach}] [expr {[$wire yMax] + $reach}]]
        }
      }
    }
  }
  set free {}
  foreach position $positions {
    if {$position < $low || $position > $high} continue
    set taken 0
    foreach strap $straps {
      if {$position >= [lindex $strap 0] && $position <= [lindex $strap 1]} { set taken 1; break }
    }
    if {!$taken} { lappend free $position }
  }
  return $free
}

# Spread the pins evenly along one edge from low to high, alternating between
# two layers, each on the first free track of its layer at or past its share
proc place_edge {block names edge layers low high} {
  set axis [expr {$edge eq "top" ? "x" : "y"}]
  set die [$block getDieArea]
  foreach layer $layers {
    dict set tracks $layer [free_tracks $block $layer $axis $low $high]
    dict set next $layer 0
  }

  # Spread only between free tracks of every layer, since a strap at either
  # end of the range would leave the last pins of a layer without a track
  foreach layer $layers {
    set choices [dict get $tracks $layer]
    if {![llength $choices]} { error "no free $layer track on the $edge edge" }
    set low [expr {max($low, [lindex $choices 0])}]
    set high [expr {min($high, [lindex $choices end])}]
  }
  set count [llength $names]
  set step [expr {double($high - $low) / $count}]
  set index 0
  set last $low
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set share [expr {max($low + ($index + 0.5) * $step, $last + 1)}]
    set choices [dict get $tracks $layer]
    set pick [dict get $next $layer]
    while {$pick < [llength $choices] && [lindex $choices $pick] < $share} { incr pick }
    if {$pick >= [llength $choices]} { error "no free $layer track left for $name" }
    dict set next $layer [expr {$pick + 1}]
    set last [lindex $choices $pick]

    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set depth [expr {8 * $width}]
    set along [ord::dbu_to_microns [lindex $choices $pick]]
    if {$edge eq "top"} {
      set location [list $along [expr {[ord::dbu_to_microns [$die yMax]] - $depth / 2}]]
      set size [list $width $depth]
    } else {
      set location [list [expr {[ord::dbu_to_microns [$die xMin]] + $depth / 2}] $along]
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
    incr index
  }
  puts "Placed $count pins on the $edge edge, [join $layers { and }]"
}

# North edge: the wide interfaces in the neighbor's order, west to east,
# 0.5 um in from each corner (database units are nanometres)
set north [ports_of $block {
  s0_ar_* m0_ar_* s0_aw_* m0_aw_* s1_ar_* m1_ar_* s1_aw_* m1_aw_*
  rsp0_* rsp1_* ltx_* lrx_*
}]
place_edge $block $north top {M5 M7} [expr {[$core xMin] + 500}] [expr {[$core xMax] - 500}]

# West edge from 4 um above the SRAMs, north to south: register port,
# clocks, resets, test
set macro_top [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set macro_top [expr {max($macro_top, [[$inst getBBox] yMax])}] }
}
set clocks {clk cfg_clk}
set resets {rst_n cfg_rst_n}
set west [concat \
  [ports_of $block {cfg_*} [concat $clocks $resets]] \
  $clocks $resets \
  [ports_of $block {scan_en test_mode scan_in* scan_out*}]]
place_edge $block [lreverse $west] left {M4 M6} [expr {$macro_top + 4000}] [expr {[$core yMax] - 500}]

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no pin" }
}

write_db $run/2_5_pins.odb
