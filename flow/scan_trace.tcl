# Scan chain trace

# Follow each chain from its scan_in port through buffers and scan flops to its scan_out port, and write the chains
# as built. An inverter on a chain would flip the shifted data, so it stops the trace. Needs out, block and
# scan_ports set.
source flow/scan_clock.tcl

proc scan_next {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [scan_next $output]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  return ""
}

set handle [open $out/scan_chains.tsv w]
puts $handle "chain\tposition\tinstance\tclock"
foreach port $scan_ports {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set position 0
  while 1 {
    set found [scan_next $net]
    if {$found eq ""} {
      error "scan: chain $port breaks after $position flops at net [$net getName]"
    }
    lassign $found kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$port\]"} {
        error "scan: chain $port ends at [$object getName]"
      }
      break
    }
    set clock [clock_source [[$object findITerm CLK] getNet]]
    puts $handle "$port\t$position\t[$object getName]\t$clock"
    incr position
    set net [[$object findITerm QN] getNet]
  }
  puts "scan: chain $port traced, $position flops"
}
close $handle
