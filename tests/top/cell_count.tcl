yosys -import

set root    [file normalize [file join [file dirname [info script]] .. ..]]
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

# LIBRARIES AT SS
set seq_lib [file join $lib_dir asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set comb_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend comb_libs {*}[glob [file join $lib_dir asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz]]
}
read_liberty -lib $seq_lib
foreach lib $comb_libs {
  read_liberty -lib $lib
}
read_liberty -lib [file join $lib_dir fakeram_256x128.lib]

# DESIGN, WITH THE TILES AND THE FRONT END AS BLACK BOXES
set sources {}
foreach name {rast_bin_pkg rast_sram rast_feeder rast_binner rast_frame_sequencer rast_row_join rast_status rast_tile_reset rast_top} {
  lappend sources [file join $root rtl top $name.sv]
}
lappend sources {*}[glob [file join $root rtl common *.sv]]
lappend sources [file join $root tests top synth_stub_tile.sv] [file join $root tests top synth_stub_front_end.sv]
read_slang {*}$sources --top rast_top

# MAPPING
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}
synth -top rast_top -flatten
dfflibmap -liberty $seq_lib {*}$dont_use
set liberty_args [list -liberty $seq_lib]
foreach lib $comb_libs {
  lappend liberty_args -liberty $lib
}
abc -D 889 {*}$liberty_args {*}$dont_use
opt_clean -purge
tee -o [file join $root build top synth rast_top_cells.txt] stat {*}$liberty_args
