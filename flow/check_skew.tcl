# Clock skew across both levels

set check skew
source flow/check_common.tcl
set limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 100.0}]
set clock_name clk_l2

# Skew needs the built tree
if {$clocks ne "propagated"} {
  stop "clocks are ideal, so the tree has no skew to measure"
}

# Give the latency of the clock's rising edge at a pin, early or late
# A register behind an inverting gate sees that edge as a fall, so both pin edges are searched for the source's rise.
proc rise_latency {pin side} {
  global clock_name
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL"} continue
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock_name} {
      return [sta::time_sta_ui [$path arrival]]
    }
  }
  return ""
}

# Find the registers of the clock, with the SRAMs apart
# all_registers counts the SRAMs too, because their Liberty models hold setup checks. They are reported but not
# judged, since the limit is between registers.
set registers {}
set sram_pins {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $sram_masters} {
    lappend sram_pins $pin
  } else {
    lappend registers $pin
  }
}
progress "found [llength $registers] register clock pins and [llength $sram_pins] SRAM clock pins on $clock_name"
if {![llength $registers]} {
  stop "no register is clocked by $clock_name"
}

# Update the arrivals, then take each pin's arrival midway between early and late, so that the derates do not count as skew
sta::worst_slack_cmd max
set arrivals {}
set missing {}
foreach pin $registers {
  set early [rise_latency $pin min]
  set late [rise_latency $pin max]
  if {$early eq "" || $late eq ""} {
    lappend missing [get_full_name $pin]
    continue
  }
  lappend arrivals [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
}
result [expr {[llength $missing] == 0}] "[llength $missing] register clock pins without a rising $clock_name [lrange $missing 0 3]"
if {![llength $arrivals]} {
  stop "no register clock pin has an arrival"
}
progress "measured [llength $arrivals] arrivals"

# Group the arrivals by level
set groups {}
foreach entry $arrivals {
  lassign $entry time name
  set group spine
  regexp {^(g_tile\\?\[\d+\\?\]\.u_tile)/} $name -> group
  dict lappend groups $group $time
}
puts [format "%s %-20s %8s %10s %10s %10s" $session level pins earliest latest spread]
foreach group [lsort [dict keys $groups]] {
  set times [dict get $groups $group]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "%s %-20s %8d %10.1f %10.1f %10.1f" $session $group [llength $times] $earliest $latest [expr {$latest - $earliest}]]
}

# Report the SRAMs
foreach pin $sram_pins {
  set early [rise_latency $pin min]
  set late [rise_latency $pin max]
  if {$early ne "" && $late ne ""} {
    lappend sram_times [expr {($early + $late) / 2.0}]
  }
}
if {[info exists sram_times]} {
  puts [format "%s %-20s %8d %10.1f %10.1f %10s" $session SRAMs [llength $sram_times] \
    [tcl::mathfunc::min {*}$sram_times] [tcl::mathfunc::max {*}$sram_times] "not judged"]
}

# Judge the spread over every register of both levels
set sorted [lsort -real -index 0 $arrivals]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "%s earliest %.1f ps at %s" $session $earliest $earliest_pin]
puts [format "%s latest %.1f ps at %s" $session $latest $latest_pin]
result [expr {$skew <= $limit}] [format "skew %.1f ps over %d registers, limit %.1f ps" $skew [llength $arrivals] $limit]

puts [format "%s row %s %.1f %.1f %.1f %d" $session $corner $earliest $latest $skew [llength $arrivals]]
if {$failures} {
  puts "$session $failures failed"
  exit 1
}
puts "$session all passed"
