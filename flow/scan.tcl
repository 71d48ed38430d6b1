# Scan flop substitution

source flow/platform.tcl
set design $::env(DESIGN)
set out $::env(OUT_DIR)
read_verilog $out/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net in $design"
}

# Collect the plain flops
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_} [[$inst getMaster] getName] -> drive]} {
    lappend flops [list $inst $drive]
  }
}

# Swap each for the LVT scan flop of its drive
# SI takes the flop's own D until the chains are stitched, so the mux passes D in either mode and no tie cell is added.
set swapped 0
foreach entry $flops {
  lassign $entry inst drive
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  if {[dict get $nets D] ne "NULL"} {
    [$scan findITerm SI] connect [dict get $nets D]
  }
  incr swapped
}
puts "scan: swapped $swapped flops for SDFH"

# Report what stays without a scan twin
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|ASYNC|DHL|DLL)} $master]} {
    puts "scan: no scan twin for [$inst getName] ($master)"
    incr plain
  }
}
puts "scan: $plain flops or latches left without scan"

write_db $out/2_1_scan.odb
