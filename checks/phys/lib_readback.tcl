set side $::env(PHYS_SIDE)
set views $::env(PHYS_VIEWS)
set platform $::env(PLATFORM_DIR)

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

foreach path [list $views/rast_top.v $views/rast_top_slow.spef $views/rast_top_slow.lib $::env(PHYS_TILE_LIB)] {
  if {![file readable $path]} {
    stop "no file $path"
  }
}

# LIBRARIES
foreach vt {LVT RVT SLVT} {
  foreach {family stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_${stamp}.lib*]
    if {[llength $files] != 1} {
      stop "no single Liberty file for $family $vt SS"
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $::env(PHYS_TILE_LIB)

# DESIGN
# The netlist with its SPEF, or the top's timing view in a wrapper with the
# same ports. The wrapper is written from the netlist's port declarations.
if {$side eq "netlist"} {
  read_verilog $views/rast_top.v
  link_design rast_top
  read_spef $views/rast_top_slow.spef
} else {
  read_liberty $views/rast_top_slow.lib
  set stream [open $views/rast_top.v]
  set declarations {}
  set names {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction width name]} {
      lappend declarations "  $direction $width$name;"
      lappend names $name
    }
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
  }
  close $stream
  set wrapper $::env(PHYS_WORK)/rast_top_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module rast_top_wrapper ([join $names {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  rast_top u_model ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design rast_top_wrapper
}

# CONSTRAINTS
# The view gives the tree's insertion as clock tree path arcs, which count
# only for a propagated clock. write_timing_model leaves the derates out of
# the view's arcs, so both sides are timed without them.
create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]

# PORT TO REGISTER PATHS
set ports {
  s_axis_tdata[0] fab_clk
  s_axis_tvalid fab_clk
  s_axis_tlast fab_clk
  row_ready clk
  scan_in[64] clk
}
foreach {port clock} $ports {
  set_input_delay 0 -clock $clock [get_ports $port]
}

proc worst {delay port} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    stop "no $delay path from $port"
  }
  return [format %.2f [get_property [lindex $paths 0] slack]]
}

set stream [open $::env(PHYS_OUT) w]
foreach {port clock} $ports {
  set line "$port [worst max $port] [worst min $port]"
  puts $stream $line
  puts "lib readback: $side $line"
}
close $stream
