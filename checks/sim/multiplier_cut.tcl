yosys -import

set netlist $::env(CUT_NETLIST)
set models  $::env(CUT_MODELS)
set out     $::env(CUT_OUT)
set listing [file join [file dirname $out] cells.txt]
set prefix  u_front_end.u_arith.u_multiplier

proc listed {selection} {
  global listing
  select -write $listing {*}$selection
  set handle [open $listing]
  set names {}
  foreach line [split [read $handle] "\n"] {
    if {$line ne ""} {
      lappend names [lindex [split $line /] end]
    }
  }
  close $handle
  return $names
}

# CELLS AND NETLIST
read_verilog -lib $models
read_verilog $netlist

set handle [open $models]
set stop ""
foreach {line type} [regexp -all -inline -line {^module ((?:DFF|SDF|ICG|DHL|DLL)\w*)} [read $handle]] {
  append stop ":-$type"
}
close $handle

# DATA PATH REGISTERS AND THE LOGIC BETWEEN THEM
select -set operands c:$prefix.a_0* c:$prefix.b_0*
select -set stages c:$prefix.rows_1_q* c:$prefix.sum_2* c:$prefix.carry_2*
select -set registers @operands @stages %u
select -set sequential t:*DFF* t:SDF* t:ICG* t:DHL* t:DLL* %u
select -set logic @stages %ci1:+\[D\] %ci*$stop
select -assert-none @logic @sequential %i @registers %d
delete @logic @registers %u %n

# PORTS
add -input clk 1
add -input operand_a 33
add -input operand_b 33
foreach {name width} {a_0 33 b_0 33 rows_1_q 192 sum_2 64 carry_2 64} {
  add -output ${name}_n $width
  for {set bit 0} {$bit < $width} {incr bit} {
    set held($name,$bit) 0
  }
}

# The clock tree and the scan enable tree are cut away, so every register
# takes the port clock and a low scan enable.
foreach cell [listed @registers] {
  if {![regexp {^u_front_end\.u_arith\.u_multiplier\.(\w+)\[(\d+)\]\$} $cell -> name bit]} {
    error "multiplier cut: register $cell has no bit index"
  }
  set qn [listed "c:$cell %co1:+\[QN\] w:* %i"]
  if {[llength $qn] != 1} {
    error "multiplier cut: register $cell has no QN net"
  }
  connect -port $cell CLK clk
  if {[llength [listed "c:$cell t:SDF* %i"]] > 0} {
    connect -port $cell SE 1'b0
    connect -port $cell SI 1'b0
  }
  if {$name eq "a_0"} {
    connect -port $cell D operand_a\[$bit\]
  } elseif {$name eq "b_0"} {
    connect -port $cell D operand_b\[$bit\]
  }
  connect -set ${name}_n\[$bit\] [lindex $qn 0]
  set held($name,$bit) 1
}

# Synthesis drops the register bits that it finds constant. Each reads as
# zero here, so the comparison shows whether the RTL holds it at zero.
foreach key [array names held] {
  if {!$held($key)} {
    lassign [split $key ,] name bit
    connect -set ${name}_n\[$bit\] 1'b1
  }
}

# OUTPUT
opt_clean
select -assert-none i:* w:clk w:operand_a w:operand_b %u %u %d
check -assert
yosys rename -top rast_multiplier_cut
write_verilog -noattr $out
