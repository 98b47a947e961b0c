yosys -import

set root  [file normalize [file join [file dirname [info script]] .. ..]]
set out   $::env(FE_SYNTH_OUT)
set vt    $::env(FE_VT)
set tag   [dict get {LVT L RVT R SLVT SL} $vt]
set nldm  [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set yosys_dir [file join $::env(FLOW_HOME) platforms asap7 yoSys]

# LIBRARIES AT SS
set seq_lib [file join $nldm asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
set libs [list $seq_lib]
foreach group {AO INVBUF OA SIMPLE} {
  lappend libs {*}[glob [file join $nldm asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]]
}
foreach lib $libs {
  read_liberty -lib $lib
}
# The clock gate wrapper instantiates the RVT cell
if {$vt ne "RVT"} {
  read_liberty -lib [file join $nldm asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
}

# DESIGN
set sources {}
foreach name {rast_front_end rast_ingress rast_parser rast_warp rast_fe_arith rast_multiplier rast_divider
              rast_clipper rast_splitter rast_fe_command} {
  lappend sources [file join $root rtl top $name.sv]
}
lappend sources {*}[glob [file join $root rtl common *.sv]]
read_slang --keep-hierarchy --top rast_front_end {*}$sources

# COARSE AND FINE SYNTHESIS, ONE MODULE AT A TIME
# Each submodule is mapped on its own, as with the flow's kept modules, so that ABC keeps the parallel-prefix
# adders that a flattened run of the whole front end turns into slow carry chains.
set lcu [file join $::env(FLOW_HOME) platforms common lcu_kogge_stone.v]
synth -top rast_front_end -run :fine -extra-map $lcu
synth -top rast_front_end -run fine: -extra-map $lcu
opt -purge
techmap -map [file join $yosys_dir cells_latch_${tag}.v]
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}
dfflibmap -liberty $seq_lib {*}$dont_use
opt
setundef -zero

# MAPPING WITH THE FLOW'S SPEED SCRIPT
set constr [open $out.constr w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_$tag"
puts $constr "set_load 3.898"
close $constr
set abc_args [list -script [file join $::env(FLOW_HOME) scripts abc_speed.script] -constr $out.constr -D 889]
foreach lib $libs {
  lappend abc_args -liberty $lib
}
abc {*}$abc_args {*}$dont_use
splitnets
opt_clean -purge
flatten
autoname
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
opt_clean -purge

set stat_args {}
foreach lib $libs {
  lappend stat_args -liberty $lib
}
tee -o $out.cells stat {*}$stat_args
write_verilog -noattr -noexpr $out.v
