# Flat session of both levels

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set banks [expr {[info exists ::env(BANKS)] ? $::env(BANKS) : 8}]
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "build/checks"}]
set session "$check: $corner $mode:"
set started [clock seconds]
set failures 0

proc result {ok text} {
  global failures session
  if {$ok} {
    puts "$session pass: $text"
  } else {
    puts "$session FAIL: $text"
    incr failures
  }
}

proc progress {text} {
  global session started
  puts "$session $text ([expr {[clock seconds] - $started}] s)"
}

proc stop {text} {
  global session
  puts "$session FAIL: $text"
  puts "$session stopped"
  exit 1
}

# Count the loads on a driver's wire
proc wire_loads {pin} {
  set count 0
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      incr count
    }
  }
  $edges finish
  return $count
}

# Check the inputs before any is read
foreach variable {KIT KIT_LIB} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
if {$clocks ni {propagated ideal}} {
  stop "clocks must be propagated or ideal, not $clocks"
}
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/l2c_cluster.$mode.sdc"}]
set input_files {}
foreach {name variable} {"tile netlist" TILE_NETLIST "cluster netlist" CLUSTER_NETLIST \
    "tile SPEF" TILE_SPEF "cluster SPEF" CLUSTER_SPEF} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "no $name given ($variable)"
  }
  dict set input_files $variable $::env($variable)
}
dict set input_files SDC $sdc
dict for {variable path} $input_files {
  if {![file readable $path]} {
    stop "$variable $path is missing"
  }
}
file mkdir $reports
set kit $::env(KIT)
set kit_lib $::env(KIT_LIB)

# Read the kit's cells and SRAMs for the corner
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set libraries 0
foreach vt {LVT RVT SLVT} {
  set found [glob -nocomplain $kit_lib/asap7sc7p5t_*_${vt}_${corner}_*.lib]
  if {![llength $found]} {
    stop "no $vt Liberty for $corner in $kit_lib, run make kit-libs"
  }
  foreach lib $found {
    read_liberty $lib
    incr libraries
  }
}
foreach sram $sram_masters {
  read_liberty $kit/lib/NLDM/$sram.lib
  incr libraries
}
progress "read $libraries Liberty files"

# Link the cluster with the tile's netlist as the module of every tile
# The tile's Liberty view is never read, so a tile instance that the netlists leave undefined becomes a black box and
# is caught below.
if {[catch {
  read_verilog [dict get $input_files TILE_NETLIST]
  read_verilog [dict get $input_files CLUSTER_NETLIST]
  link_design l2c_cluster
} message]} {
  stop "linking stopped: $message"
}
set tiles [get_cells -quiet -hierarchical -filter "ref_name == l2c_tile" *]
set tile_names {}
set hollow {}
foreach tile $tiles {
  lappend tile_names [get_full_name $tile]
  if {![get_property $tile is_hierarchical]} {
    lappend hollow [get_full_name $tile]
  }
}
result [expr {[llength $tiles] == $banks && [llength $hollow] == 0}] \
  "[llength $tiles] tile instances of $banks, [llength $hollow] without the tile netlist $hollow"

# Look for cells without a Liberty view, apart from taps, fillers and decaps
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set masters {}
foreach leaf $leaves {
  dict incr masters [get_property $leaf ref_name]
}
set unknown {}
foreach master [dict keys $masters] {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  if {![llength [get_lib_cells -quiet */$master]]} {
    lappend unknown "$master ([dict get $masters $master])"
  }
}
result [expr {[llength $unknown] == 0}] "[llength $leaves] leaf cells, masters without Liberty: [llength $unknown] [lrange $unknown 0 5]"
progress "linked l2c_cluster"

# Read the cluster's parasitics, then the tile's into each copy
# OpenSTA joins a tile port's inner net to the cluster net at the pin, so a driver on either side sees both pieces.
if {[catch {
  read_spef [dict get $input_files CLUSTER_SPEF]
  foreach name $tile_names {
    read_spef -path $name [dict get $input_files TILE_SPEF]
  }
} message]} {
  stop "reading parasitics stopped: $message"
}
progress "read the cluster SPEF and the tile SPEF into [llength $tile_names] tiles"

# Count drivers left without parasitics
# A driver whose net has no load, such as an unused scan input, has nothing to time and is only listed.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no counts: [string range $annotation 0 200]"
}
set loaded {}
set unloaded {}
# Drivers stand one space in, and the unannotated loads of a partly annotated driver two spaces.
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set pin [sta::get_port_pin_arg driver $name warn]
  if {$pin eq "NULL"} {
    stop "report_parasitic_annotation names $name, which is neither a pin nor a port"
  }
  if {[wire_loads $pin]} {
    lappend loaded $name
  } else {
    lappend unloaded $name
  }
}
if {[llength $loaded] + [llength $unloaded] != $unannotated + $partial} {
  stop "report_parasitic_annotation counted [expr {$unannotated + $partial}] drivers and listed [expr {[llength $loaded] + [llength $unloaded]}]"
}
result [expr {[llength $loaded] == 0}] \
  "[llength $loaded] loaded drivers without parasitics [lrange $loaded 0 5], [llength $unloaded] without a load"
set unannotated_loaded [llength $loaded]

# Read the mode's constraints on the built tree
# at_mean_arrival in the SDC measures the tree only once clock_tree_built is set.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $sdc} message]} {
  stop "$sdc stopped: $message"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} else {
  puts "$session note: clocks are ideal, for a design without a clock tree"
}
progress "read $sdc"

# Apply the fault of a test case
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  puts "$session applying $::env(FAULT)"
  source $::env(FAULT)
}
