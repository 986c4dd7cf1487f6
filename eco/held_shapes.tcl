# WIRING OF A LAYOUT
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(HELD_DEF)
source eco/held_dump.tcl
held_dump [ord::get_db_block] $::env(HELD_SHAPES)
