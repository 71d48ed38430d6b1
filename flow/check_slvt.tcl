# SLVT share at each level

set limit [expr {[info exists ::env(SLVT_LIMIT)] ? $::env(SLVT_LIMIT) : 25.0}]
set failures 0

proc result {ok text} {
  global failures
  if {$ok} {
    puts "slvt: pass: $text"
  } else {
    puts "slvt: FAIL: $text"
    incr failures
  }
}

proc stop {text} {
  puts "slvt: FAIL: $text"
  puts "slvt: stopped"
  exit 1
}

# Check the inputs before any is read
set levels {}
foreach {level variable} {l2c_tile TILE_DB l2c_cluster CLUSTER_DB} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    stop "no $variable given"
  }
  if {![file readable $::env($variable)]} {
    stop "$variable $::env($variable) is missing"
  }
  lappend levels $level $::env($variable)
}

# Count and judge each level
puts [format "slvt: %-12s %8s %8s %8s %8s %7s" level LVT RVT SLVT cells SLVT%]
foreach {level database} $levels {
  read_db $database
  if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    puts "slvt: applying $::env(FAULT) to $level"
    source $::env(FAULT)
  }
  set block [ord::get_db_block]

  # Count standard cells by threshold voltage, leaving out physical cells and macros
  set counts {LVT 0 RVT 0 SLVT 0}
  set unknown {}
  set slow_sequential {}
  set slow_clock {}
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} continue
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
      lappend unknown $name
      continue
    }
    set vt [dict get {L LVT R RVT SL SLVT} $suffix]
    dict incr counts $vt

    # Flip-flops, latches, clock gates and clock buffers stay in LVT
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] && $vt ne "LVT"} {
      lappend slow_sequential "[$inst getName] $name"
    }
    if {[regexp {^(BUF|INV|CKINV)} $name]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          incr clock_buffers
          if {$vt ne "LVT"} {
            lappend slow_clock "[$inst getName] $name"
          }
          break
        }
      }
    }
  }
  set cells [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
  if {$cells == 0} {
    stop "$database holds no standard cell"
  }
  set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
  puts [format "slvt: %-12s %8d %8d %8d %8d %6.2f%%" $level [dict get $counts LVT] [dict get $counts RVT] \
    [dict get $counts SLVT] $cells $share]
  result [expr {[llength $unknown] == 0}] "$level: [llength $unknown] cells of no known flavour [lrange [lsort -unique $unknown] 0 3]"
  result [expr {$share <= $limit}] [format "%s: SLVT %.2f%% of %d cells in %s, limit %.1f%%" $level $share $cells $database $limit]
  result [expr {[llength $slow_sequential] == 0}] "$level: [llength $slow_sequential] flip-flops, latches or clock gates not in LVT [lrange $slow_sequential 0 1]"
  result [expr {[llength $slow_clock] == 0}] "$level: $clock_buffers clock buffers, [llength $slow_clock] not in LVT [lrange $slow_clock 0 1]"
  odb::dbChip_destroy [[ord::get_db] getChip]
}

if {$failures} {
  puts "slvt: $failures failed"
  exit 1
}
puts "slvt: all passed"
