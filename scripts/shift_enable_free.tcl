# Shift timing with scan enable free

set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set database $::env(DATABASE)
puts "Shift timing with scan_en free at $corner on $database"

# Read the corner's views
source $platform/liberty_suppressions.tcl
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $database

# Extract the routed wires, and time them from the SPEF written from that
# extraction, as the flow's own extraction and the views do. Timed straight
# after extraction, without the SPEF, run 18's final database read clock
# latencies about 65 ps short at FF (134.6 against 199.6 ps at a launching
# flop), and hold at FF 24.6 ps worse than from the SPEF on the same path.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $::env(SPEF_OUT)
write_spef $spef
read_spef $spef

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc constraints/shift_enable_free.sdc
read_sdc constraints/common.sdc
foreach sdc [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : {}}] {
  puts "Reading $sdc"
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Count the flops clocked through a clock gate, since the run exists for them.
# Walk from each gate's output through the clock buffers and inverters.
set gated 0
set front [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "direction == output"]
while {[llength $front]} {
  set next {}
  foreach load [get_pins -of_objects [get_nets -of_objects $front] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      incr gated
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      lappend next [get_pins -of_objects $cell -filter "direction == output"]
    }
  }
  set front $next
}
puts "Flops clocked through a clock gate: $gated"
if {$gated == 0} {
  puts "FAIL: no flop is clocked through a clock gate, so nothing was checked"
  exit 1
}

# Report the worst hold and setup paths
report_checks -path_delay min -group_path_count 5 -digits 1
report_checks -path_delay max -group_path_count 2 -digits 1
set hold [sta::worst_slack_cmd min]
set setup [sta::worst_slack_cmd max]
set hold_ps [format %.1f [expr {$hold * 1e12}]]
set setup_ps [format %.1f [expr {$setup * 1e12}]]
puts "Worst hold slack at $corner: $hold_ps ps"
puts "Worst setup slack at $corner: $setup_ps ps"
if {$hold < 0 || $setup < 0} {
  puts "FAIL: shift timing with scan_en free at $corner"
  exit 1
}
puts "PASS: shift timing with scan_en free at $corner"
