# LAYOUT PICTURE
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Supply straps hide the placement, so the picture shows cells, macros and pins only.
set options {}
foreach control {"Nets/Power" "Nets/Ground"} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.1 {*}$options $::env(PICTURE_PNG)
exit
