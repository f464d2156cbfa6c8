# Filler of revision B0's start, taken out before the repair and put back
# after it
#
# The repair (flow/eco.tcl) estimates every net before it reads the start's
# extraction. Removing the filler after those estimates leaves the estimator
# in an inconsistent state, and repair_design then stops with EST-0104, as it
# did on the first B0 repair from run 18's final A0 database. The A0 repairs
# start from routed databases that have no filler yet. So B0 starts from a
# copy of the final A0 database without its filler (step strip), which
# records each filler cell by place, master and orientation, and the filler
# goes back on the repaired database (step restore), where a cell of the same
# master in the same place as one of the start takes that one's name, so that
# only the gaps that changed have new filler.
#
# FILLER_STEP strip:   FILLER_IN (final A0 database) -> FILLER_OUT, FILLER_LIST
# FILLER_STEP restore: FILLER_IN (repaired database), FILLER_LIST -> FILLER_OUT
#                      and its DEF beside it

source flow/setup.tcl
set step $::env(FILLER_STEP)
set list_file $::env(FILLER_LIST)
set output $::env(FILLER_OUT)
read_db $::env(FILLER_IN)
set block [ord::get_db_block]
file mkdir [file dirname $output]

proc filler_key {inst} {
  return [join [list {*}[$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]] ,]
}
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

if {$step eq "strip"} {
  set channel [open $list_file w]
  set count 0
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} continue
    puts $channel "[filler_key $inst] [$inst getName]"
    incr count
  }
  close $channel
  if {$count == 0} { error "$::env(FILLER_IN) has no filler to take out" }
  remove_fillers
  write_db $output
  puts "Filler cells taken out: $count, listed in $list_file"
  exit
}

if {$step ne "restore"} { error "FILLER_STEP is strip or restore, not $step" }

set channel [open $list_file]
set listed 0
foreach line [split [string trim [read $channel]] \n] {
  lassign $line key name
  set filler($key) $name
  incr listed
}
close $channel
foreach inst [$block getInsts] {
  if {[is_filler $inst]} { error "$::env(FILLER_IN) already has filler: [$inst getName]" }
}

# Fill with both flavours, as the final stage does
filler_placement -prefix FILLER_B0_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set kept 0
set new 0
foreach inst [$block getInsts] {
  if {![string match FILLER_B0_* [$inst getName]]} continue
  set key [filler_key $inst]
  if {[info exists filler($key)]} {
    $inst rename $filler($key)
    incr kept
  } else {
    incr new
  }
}
global_connect
check_placement
write_db $output
write_def [file rootname $output].def
set report [file rootname $output].filler.rpt
set channel [open $report w]
puts $channel "Filler cells of the start: $listed"
puts $channel "Filler cells kept:         $kept"
puts $channel "Filler cells new:          $new"
close $channel
puts "Filler cells kept $kept, new $new, of $listed in the start ($report)"
