# Scan clock lookup

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  global clock_of
  set name [$net getName]
  if {[info exists clock_of($name)]} {
    return $clock_of($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  set clock_of($name) $source
  return $source
}
