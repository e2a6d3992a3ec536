foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# cells and macros, without the supply grid
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" || [$layer getType] eq "CUT"} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image -resolution 0.25 {*}$options $::env(PICTURE)
