# Filler, netlist and parasitics

source flow/platform.tcl
source $::env(SETTINGS)
set design $::env(DESIGN)
set out $::env(OUT_DIR)
set reports $out/reports
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "5_3_eco"}]
read_db $out/$routed.odb

# Clock buffers and inverters stay in LVT, as the plan's threshold rule says. Repair before the tree can
# leave another flavour on a clock net; its LVT twin has the same footprint and pins, so the routing stands.
set block [ord::get_db_block]
set db [ord::get_db]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^((BUF|INV|CKINV)\S*_ASAP7_75t_)(R|SL)$} $name -> stem]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      $inst swapMaster [$db findMaster ${stem}L]
      puts "final: [$inst getName] $name to ${stem}L on clock net [$net getName]"
      break
    }
  }
}

# Fill the rows
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Write the layout first, because extraction drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $out/6_final.v

# Write the chains as routed
set block [ord::get_db_block]
source flow/scan_trace.tcl

# Extract, and time at the slow corner on the extracted wires
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/6_final.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1 > $reports/6_final.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final.drv.rpt
puts [format "final: setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
