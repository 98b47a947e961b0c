# Scan twin of a flop master, or NULL: DFFHQNx2 becomes SDFHx2 of the same Vt.
# DFFHQx4 is barred in synthesis, because it has no twin.
proc scan_twin {master} {
  if {![regsub {^DFF([HL])QN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [$master getName] {SDF\1\2} name]} {
    return NULL
  }
  return [[ord::get_db] findMaster $name]
}
