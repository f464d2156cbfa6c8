# Kept wires that stop the detailed router of a repair
# List the routed nets whose kept wires the detailed router cannot take up
# again. A worker of the router collects a net's pins at the ends of the
# wire segments inside its box, and stops the whole route with DRT-1231 when
# such a pin has no access point inside the box. The pins of the routed
# layout's wires that it can meet so are pin shapes on a routing layer (the
# M2 pins of the scan flops) in which a segment ends on a global-routing
# cell line, the line being a boundary of the router's workers in some pass,
# while the pin's preferred access points all lie across that line. On run
# 22's routed layout the three pins at which the first repair's route
# stopped are of this kind. Return those nets, each with one such pin.
proc nets_cut_at_pins {block} {
  set grid [$block getGCellGrid]
  foreach x [$grid getGridX] { set line(x,$x) 1 }
  foreach y [$grid getGridY] { set line(y,$y) 1 }

  # Pin shapes on routing layers above M1, by master and pin, in the
  # master's coordinates
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set key [[$mterm getMaster] getName]/[$mterm getName]
      if {![info exists shapes($key)]} {
        set shapes($key) {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
            lappend shapes($key) [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
      if {![llength $shapes($key)]} continue
      # Place the shapes: the standard cells here are R0, MX, MY or R180
      set inst [$iterm getInst]
      lassign [$inst getLocation] ox oy
      set master [$inst getMaster]
      set w [$master getWidth]
      set h [$master getHeight]
      set orient [$inst getOrient]
      set placed {}
      foreach shape $shapes($key) {
        lassign $shape layer x0 y0 x1 y1
        switch $orient {
          R0   { set r [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
          MX   { set r [list [expr {$ox + $x0}] [expr {$oy + $h - $y1}] [expr {$ox + $x1}] [expr {$oy + $h - $y0}]] }
          MY   { set r [list [expr {$ox + $w - $x1}] [expr {$oy + $y0}] [expr {$ox + $w - $x0}] [expr {$oy + $y1}]] }
          R180 { set r [list [expr {$ox + $w - $x1}] [expr {$oy + $h - $y1}] [expr {$ox + $w - $x0}] [expr {$oy + $h - $y0}]] }
          default { error "nets_cut_at_pins: [$inst getName] has orientation $orient" }
        }
        lappend placed [list $layer {*}$r]
      }
      # The access points are kept relative to the origin, already oriented
      set points [lmap ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] px py
        list [expr {$ox + $px}] [expr {$oy + $py}]
      }]
      lappend pins [list [$inst getName]/[$mterm getName] $placed $points]
    }
    if {[llength $pins]} { lappend candidates [list $net $pins] }
  }

  # Walk each candidate net's wire segment by segment
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach candidate $candidates {
    lassign $candidate net pins
    $decoder begin [$net getWire]
    set layer ""
    set previous {}
    set hit ""
    while {$hit eq ""} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [[$decoder getLayer] getName]
        set previous {}
        continue
      }
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[[$decoder getTechVia] getTopLayer] getName]
        continue
      }
      if {$op == $odb::dbWireDecoder_VIA} {
        set layer [[[$decoder getVia] getTopLayer] getName]
        continue
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous]} {
        lassign $previous xa ya
        lassign $point xb yb
        # Along the segment: a (low end), b (high end), the fixed coordinate,
        # and which lines cut it
        if {$ya == $yb && $xa != $xb} {
          set axis x
          set lo [expr {min($xa, $xb)}]
          set hi [expr {max($xa, $xb)}]
          set at $ya
        } elseif {$xa == $xb && $ya != $yb} {
          set axis y
          set lo [expr {min($ya, $yb)}]
          set hi [expr {max($ya, $yb)}]
          set at $xa
        } else {
          set axis ""
        }
        if {$axis ne ""} {
          foreach pin $pins {
            lassign $pin name placed points
            foreach shape $placed {
              lassign $shape shape_layer x0 y0 x1 y1
              if {$shape_layer ne $layer} continue
              if {$axis eq "x"} {
                set across_lo $y0; set across_hi $y1; set along_lo $x0; set along_hi $x1; set index 0
              } else {
                set across_lo $x0; set across_hi $x1; set along_lo $y0; set along_hi $y1; set index 1
              }
              if {$at < $across_lo || $at > $across_hi} continue
              set coords [lmap p $points {lindex $p $index}]
              # The segment's high end on a line inside the pin, and every
              # access point beyond it; or its low end, and every access
              # point below it
              foreach {end other direction} [list $hi $lo 1 $lo $hi -1] {
                if {![info exists line($axis,$end)] || $end < $along_lo || $end > $along_hi} continue
                set beyond 1
                foreach c $coords {
                  if {($c - $end) * $direction <= 0} { set beyond 0 }
                }
                if {$beyond} {
                  set hit [list [$net getName] $name $axis $end]
                  break
                }
              }
              if {$hit ne ""} break
            }
            if {$hit ne ""} break
          }
        }
      }
      set previous $point
    }
    if {$hit ne ""} { lappend found $hit }
  }
  return $found
}
