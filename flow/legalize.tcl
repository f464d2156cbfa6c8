# Placement repair, legalization and timing

source flow/setup.tcl
read_stage 3_1_place
read_constraints

set block [ord::get_db_block]

# Registers whose data pin is within one gate of a port net, such as a
# buffer, an inverter or the enable mux of a flop
proc registers_near {net direction} {
  set pin [expr {$direction eq "load" ? "D" : "QN"}]
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      if {[[$iterm getMTerm] getName] eq $pin} { lappend found $inst }
    } elseif {![[$inst getMaster] isBlock] && [$iterm isInputSignal] == ($direction eq "load")} {
      foreach other [$inst getITerms] {
        if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL" || $other eq $iterm} continue
        foreach next [[$other getNet] getITerms] {
          set register [$next getInst]
          if {[regexp {^(SDF|DFF)} [[$register getMaster] getName]] && [[$next getMTerm] getName] eq $pin} {
            lappend found $register
          }
        }
      }
    }
  }
  return $found
}

# Leave room beside the port registers and the cells that drive the SRAM
# inputs, for the hold and transition repairs of revision B0
set roomy {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} continue
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "load" : "driver"}]
  foreach inst [registers_near $net $direction] { dict set roomy $inst 1 }
}
set port_registers [dict size $roomy]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { dict set roomy [$other getInst] 1 }
    }
  }
}
puts "Padding $port_registers port registers and [expr {[dict size $roomy] - $port_registers}] SRAM input drivers"
foreach inst [dict keys $roomy] {
  dpl::set_padding_inst $inst 4 4
}


# Give each SRAM's tied write mask its own tie cells
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# Put a buffer at each port, then buffer the long and high-fanout nets
buffer_ports -inputs -outputs
estimate_parasitics -placement

# Free test mode while repairing, since the flow holds it at 0 and repair
# skips the nets that it makes constant. The reset bypass then kept a
# 721 ps transition through every stage of run 05.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
global_connect

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $run/3_2_legal.odb

# Placed timing at the slow corner, ideal clocks
set report $run/reports/placed_timing.rpt
sta::redirect_file_begin $report
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
sta::redirect_file_end
puts "Wrote $report"
report_tns
report_wns
report_worst_slack -min

# Fail on an endpoint that no constraint reaches, other than the scan inputs
# that stay open until the chains are stitched
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set listing [sta::redirect_string_end]
set unconstrained {}
foreach line [split $listing "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Warning* $pin] || [string match */SI $pin]} continue
  lappend unconstrained $pin
}
if {[llength $unconstrained]} {
  error "[llength $unconstrained] unconstrained endpoints, [lindex $unconstrained 0] first"
}
puts "Every endpoint is constrained, scan inputs aside"
