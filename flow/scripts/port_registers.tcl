# Registers on port paths: those that a data input reaches, and those that
# launch into an output. Scan inputs are left out, since functional sign-off
# holds them or times no check behind them. Scan outputs count only where
# scan_outputs is 1. Returns the instances.
proc port_registers {scan_outputs} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {$scan_outputs || ![string match scan_* [get_name $port]]} {
      lappend outputs $port
    }
  }

  set registers {}
  foreach pin [get_fanout -from $inputs -flat -endpoints_only] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] ni {SI SE}} {
      dict set registers [$iterm getInst] 1
    }
  }
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set registers [$iterm getInst] 1
    }
  }

  set result {}
  foreach inst [dict keys $registers] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend result $inst
    }
  }
  return $result
}
