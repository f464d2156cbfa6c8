# Routing of a repair on a routed database

set corners {SS FF}
source flow/setup.tcl

set output $::env(ECO_OUT)
set extra_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : ""}]
set base [file rootname $output]

# Time each step
set step_times {}
proc timed {label script} {
  set begin [clock milliseconds]
  uplevel 1 $script
  set seconds [expr {([clock milliseconds] - $begin) / 1000.0}]
  lappend ::step_times [list $label $seconds]
  puts [format "Step %-16s %8.1f s" $label $seconds]
}

# Read the repaired database with its guides
timed read {
  set run [file dirname $output]
  read_db $base.gr.odb
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  source $platform/setRC.tcl
  set block [ord::get_db_block]
}

set_routing_layers -signal M2-M7 -clock M4-M7
timed detail_route {
  detailed_route \
    -output_drc $base.route_drc.rpt \
    -drc_report_iter_step 5 \
    -droute_end_iter $::env(DRT_END_ITER) \
    -verbose 1
}

# Fill again with both flavours, as the final stage does. A filler cell of
# the same master in the same place as one of the start takes that one's
# name, so that only the gaps that changed have new filler.
set fill_file [open $base.fillers.txt]
foreach line [split [string trim [read $fill_file]] "\n"] {
  if {$line eq ""} continue
  set filler([lindex $line 0]) [lindex $line 1]
}
close $fill_file
set filled [array size filler]
set fill_kept 0
set fill_new 0
if {$filled} {
  filler_placement -prefix FILLER_B0_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  foreach inst [$block getInsts] {
    if {![string match FILLER_B0_* [$inst getName]]} continue
    set key [join [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ,]
    if {[info exists filler($key)]} {
      $inst rename $filler($key)
      incr fill_kept
    } else {
      incr fill_new
    }
  }
}
puts "Filler cells kept $fill_kept, new $fill_new, of $filled in the start"
global_connect
check_placement
set antennas [check_antennas]
puts "Antenna violations: $antennas"

# Write the database and the DEF before extraction, which drops the
# router's patches
timed write {
  write_db $output
  write_def $base.def
  write_verilog $base.v
}

# Extract the new routes and time both corners on them
set ::clock_tree_built 1
read_constraints
foreach sdc $extra_sdc {
  puts "Reading $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
timed extract {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $base.spef
  foreach corner $corners { read_spef -corner $corner $base.spef }
}
slack_line "Extracted result:"

# Add the routing figures and the timing to the change report
set report $base.eco.rpt
set out [open $report a]
puts $out [format "%-22s %10s" "antenna violations" $antennas]
puts $out [format "%-22s %10s" "filler cells kept" $fill_kept]
puts $out [format "%-22s %10s" "filler cells new" $fill_new]
foreach step $step_times { puts $out [format "step %-16s %8.1f s" {*}$step] }
close $out
sta::redirect_file_append_begin $report
timing_report
sta::redirect_file_end
puts "Wrote $report"
