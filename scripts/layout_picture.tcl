# Power straps and the upper metals are hidden so that cells and macros stay visible
read_db $::env(PICTURE_ODB)

set hidden {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
save_image -width 900 {*}$options $::env(PICTURE_PNG)
