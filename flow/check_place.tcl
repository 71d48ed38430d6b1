# Placement check

source flow/platform.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "check_place: pass: $text"
  } else {
    puts "check_place: FAIL: $text"
    incr failures
  }
}

# Read the placed design and the fault of a test case, if one is given
set placed [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out/3_place.odb"}]
read_db $placed
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_place: $design from $placed"
if {[info exists ::env(CHECK_FAULT)]} {
  puts "check_place: applying $::env(CHECK_FAULT)"
  source $::env(CHECK_FAULT)
}

# Read the functional SDC, keeping its messages
# OpenSTA only warns when a pattern matches nothing and the command then acts on an empty list, so every such warning
# is counted as a failure here.
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$design.func.sdc"}]
set sdc_error [catch {tee -variable sdc_messages [list read_sdc $sdc]} sdc_result]
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {not found} $line]} {
    lappend unmatched [string trim $line]
  }
}
if {$sdc_error} {
  result 0 "$sdc stopped: $sdc_result"
} elseif {[info exists unmatched]} {
  result 0 "$sdc has [llength $unmatched] objects that match nothing: [lrange $unmatched 0 3]"
} else {
  result 1 "$sdc read, every object found"
}

# Look for unclocked registers, unconstrained endpoints, loops and generated clocks without a source
if {!$sdc_error} {
  tee -variable setup_messages {check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks}
  set setup_lines [lsearch -all -inline -not -regexp [split $setup_messages "\n"] {^\s*$}]
  result [expr {[llength $setup_lines] == 0}] "check_setup in func mode: [llength $setup_lines] lines [lrange $setup_lines 0 5]"
}

# Look for inputs without a delay
# An input without a delay is accepted when a set_max_delay from it bounds its paths, as on the cluster's resets.
if {!$sdc_error} {
  tee -variable input_messages {check_setup -verbose -no_input_delay}
  set open_inputs {}
  foreach line [split $input_messages "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name]} continue
    if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]] == 0} {
      lappend open_inputs $name
    }
  }
  result [expr {[llength $open_inputs] == 0}] "[llength $open_inputs] inputs without a delay or a bound [lrange $open_inputs 0 5]"
}

# Look for outputs without a delay
# check_setup does not report an output that lacks a delay, so every output with a path to it must have a constrained
# one. Outputs that nothing drives yet, such as unstitched scan outputs, have no path and are only counted.
if {!$sdc_error} {
  set open_outputs {}
  set undriven 0
  foreach port [get_ports -filter "direction == output" *] {
    if {[llength [find_timing_paths -to $port -path_delay max]]} continue
    if {[llength [find_timing_paths -to $port -path_delay max -unconstrained]]} {
      lappend open_outputs [get_full_name $port]
    } else {
      incr undriven
    }
  }
  result [expr {[llength $open_outputs] == 0}] \
    "[llength $open_outputs] outputs without a delay or a bound, $undriven without a path [lrange $open_outputs 0 5]"
}

# Check that every macro is fixed, inside the core, on both grids and clear of the other macros' keep-outs
set core [$block getCoreArea]
set grid [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
set site_width 0
set row_height 0
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  break
}
set halo_dbu [expr {round($halo * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set status [$macro getPlacementStatus]
  if {$status ni {FIRM LOCKED}} {
    lappend bad_macros "$name is $status"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros "$name outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend bad_macros "$name off the manufacturing grid"
  }
  if {$site_width == 0 || ([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend bad_macros "$name off the row grid"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set near [$other getBBox]
    if {[$box xMin] < [$near xMax] + $halo_dbu && [$box xMax] > [$near xMin] - $halo_dbu &&
        [$box yMin] < [$near yMax] + $halo_dbu && [$box yMax] > [$near yMin] - $halo_dbu} {
      lappend bad_macros "$name inside the keep-out of [$other getName]"
    }
  }
}
result [expr {[llength $macros] > 0 && [llength $bad_macros] == 0}] \
  "[llength $macros] macros, [llength $bad_macros] faults [lrange $bad_macros 0 3]"

# Check that every supply pin is on VDD or VSS
set supply_net {POWER VDD GROUND VSS}
set loose 0
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {![dict exists $supply_net $type]} continue
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne [dict get $supply_net $type]} {
      incr loose
      if {$loose <= 4} {
        lappend loose_names "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
result [expr {$pins > 0 && $loose == 0}] "$pins supply pins, $loose off VDD or VSS [expr {$loose ? $loose_names : {}}]"

# Check that every shape and pin of each supply net reaches the grid and its terminals
foreach net {VDD VSS} {
  set grid_error [catch {check_power_grid -net $net} grid_result]
  result [expr {!$grid_error && $grid_result == 1}] "$net grid connected[expr {$grid_error ? ": $grid_result" : ""}]"
}

if {$failures} {
  puts "check_place: $design: $failures failed"
  exit 1
}
puts "check_place: $design: all passed"
