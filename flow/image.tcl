# Layout picture from a DEF: openroad with QT_QPA_PLATFORM=offscreen

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set hidden {Nets/Power Nets/Ground}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE)
