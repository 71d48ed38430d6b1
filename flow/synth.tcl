# Synthesis
yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set lib_dir $::env(KIT_LIB)
set kit_lib $::env(KIT)/lib/NLDM
file mkdir $out

# Read the slow-corner cells and the SRAMs as blackboxes
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib]
  }
}
foreach lib $cell_libs {
  read_liberty -lib $lib
}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  read_liberty -lib $kit_lib/$sram.lib
}


# Read hardened blocks as blackboxes from their timing views
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
foreach lib $block_libs {
  read_liberty -lib $lib
}

# Elaborate
set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
set blackboxes [expr {[info exists ::env(BLACKBOXES)] ? $::env(BLACKBOXES) : ""}]
foreach name $blackboxes {
  lappend slang_args --blackboxed-module $name
}
set params [expr {[info exists ::env(PARAMS)] ? $::env(PARAMS) : ""}]
foreach param $params {
  lappend slang_args -G $param
}
read_slang {*}$slang_args {*}$::env(RTL)
setattr -unset init
hierarchy -check -top $design

# Keep the units whole and flatten everything below them
foreach module [tee -q -s result.string select -list-mod $design/t:* %M] {
  if {[rtlil::has_attr -mod $module blackbox]} continue
  setattr -mod -set keep_hierarchy 1 $module
}
synth -top $design -flatten -noabc
opt -purge
renames -wire

# Map flops to LVT, leaving out DFFHQx4, which has no scan twin
set seq_lib [lindex [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_*.lib] 0]
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4*}
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

# Map logic for delay at the clk_l2 period, in ps
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
abc -D 1176 -constr $constraints {*}$abc_libs {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Report and write
tee -o $out/synth_check.rpt check -assert -mapped
set stat_libs {}
foreach lib $cell_libs {
  lappend stat_libs -liberty $lib
}
foreach lib [concat [glob $kit_lib/fakeram_256x128.lib $kit_lib/fakeram_256x64.lib $kit_lib/fakeram7_64x256.lib] $block_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $out/synth_stat.rpt stat -top $design {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
