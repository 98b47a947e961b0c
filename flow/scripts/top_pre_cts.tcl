# The clock port behind a net, through buffers and inverters, or "" behind a
# clock gate or any other cell.
proc ungated_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The clock port behind a net, through buffers, inverters and clock gates.
proc any_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# MACRO CLOCK PINS OFF THE TREE
# The tree builder puts the macros and the clock gates on one tree and the
# registers on another, and balances them on its own delay estimates, which
# left the top's registers 190 ps apart at SS. The SRAM and tile clock pins are
# taken off here, the tree is built for the registers and clock gates alone,
# and the macros are clocked afterwards (top_post_cts.tcl): each SRAM from its
# own buffer off the tree beside its feeder, each tile from its own feed from
# the clock port, timed so that its flops meet the registers' mean arrival.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x128 rast_tile}} {
    continue
  }
  set iterm [$inst findITerm clk]
  set port [ungated_clock_port [$iterm getNet]]
  if {$port eq ""} {
    error "pre cts: [$inst getName] is not clocked from a port"
  }
  $iterm disconnect
  lappend ::macro_clock_pins [list $iterm $port $master]
}
puts "pre cts: [llength $::macro_clock_pins] macro clock pins held back"

# PORT REGISTERS
# Port budgets count from the registers' mean arrival, and the registers on
# port paths must stay within 5% of the period of it. On the shared tree the
# ungated ones at the foot of the spine hung from its longest branches, up to
# 77 ps late at SS (r11). The ungated port registers of each clock named in
# RAST_PORT_CLOCKS are noted here, and those that the tree leaves too far from
# the mean are fed apart after it (top_post_cts.tcl). A tree of their own, built
# by the tree builder, was no better, since an H-tree over a few groups spread
# down the spine left them 230 ps apart.
set ::port_clock_pins {}
if {[info exists ::env(RAST_PORT_CLOCKS)]} {
  source [file join [file dirname [info script]] port_registers.tcl]
  set registers [port_registers 0]
  foreach port $::env(RAST_PORT_CLOCKS) {
    set pins {}
    foreach inst $registers {
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL" && [ungated_clock_port [$clock_pin getNet]] eq $port} {
        lappend pins $clock_pin
      }
    }
    if {![llength $pins]} {
      error "pre cts: no ungated port register on $port"
    }
    dict set ::port_clock_pins $port $pins
    puts "pre cts: [llength $pins] ungated port registers of $port"
  }
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M4 and M5 (19 ohm/um on M5).
set_wire_rc -clock -layer M5
