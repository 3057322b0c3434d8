# usage: openroad -exit scripts/layout_picture.tcl, with DEF, LEFS, IMAGE and WIDTH in the environment
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and signal wiring, with the supply straps hidden
set options {}
foreach control {"Nets/Power" "Nets/Ground"} {
  lappend options -display_option [list $control false]
}
save_image -width $::env(WIDTH) {*}$options $::env(IMAGE)
