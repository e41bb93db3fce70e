source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(KMC_NETLIST)
link_design -hier $::env(DESIGN_NAME)

proc count_cells {module} {
  set count [llength [$module getInsts]]
  foreach child [$module getChildren] {
    incr count [count_cells [$child getMaster]]
  }
  return $count
}

# Instance names lose their escapes and module names their parameter suffix.
proc plain {name} {
  return [lindex [split [string map {\\ {}} $name] {$}] 0]
}

set top [[ord::get_db_block] getTopModule]
set total [count_cells $top]
set report [open $::env(KMC_REPORT) w]
puts $report [format "%-44s %-28s %8s %6s" instance module cells share]
foreach child [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$top getChildren]] {
  set module [$child getMaster]
  set cells [count_cells $module]
  puts $report [format "%-44s %-28s %8d %5.1f%%" [plain [$child getName]] [plain [$module getName]] $cells \
    [expr {100.0 * $cells / $total}]]
  # Parts below 100 cells, such as clock gates, are left out.
  foreach part [$module getChildren] {
    set part_cells [count_cells [$part getMaster]]
    if {$part_cells < 100} continue
    puts $report [format "  %-42s %-28s %8d %5.1f%%" [plain [$part getName]] [plain [[$part getMaster] getName]] \
      $part_cells [expr {100.0 * $part_cells / $total}]]
  }
}
puts $report [format "%-44s %-28s %8d %5.1f%%" "(top level)" $::env(DESIGN_NAME) [llength [$top getInsts]] \
  [expr {100.0 * [llength [$top getInsts]] / $total}]]
puts $report [format "%-44s %-28s %8d" total "" $total]
close $report
puts "Cells by unit: $::env(KMC_REPORT)"
