# CLONE NAMES
# Gate cloning in repair names a clone after its original, hierarchy separators included
# (clone_1_u_warp/u_warper/u_h_gate/u_icg), and a SPEF of the flow then names cells and nets
# that no reader finds. Clones and their nets are given flat names.
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[regexp {^clone_\d+_} $name] && [string first / $name] >= 0} {
    $inst rename [string map {/ _ [ _ ] _ . _ \\ {}} $name]
    incr renamed
  }
}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[regexp {^clonenet_\d+_} $name] && [string first / $name] >= 0} {
    $net rename [string map {/ _ [ _ ] _ . _ \\ {}} $name]
    incr renamed
  }
}
utl::report "Clone names: $renamed cells and nets renamed"
