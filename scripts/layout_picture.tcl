foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# VIEW
# The supply grid would cover the strips, so cells, blocks and pins are drawn without it.
set view {}
foreach group {Nets/Power Nets/Ground Instances/Physical/*} {
  lappend view -display_option [list $group false]
}

# IMAGE
# At 0.25 um a pixel the standard cells still show in the strips and channels. Without a display the
# session needs QT_QPA_PLATFORM=offscreen to draw.
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.25}]
save_image -resolution $resolution {*}$view $::env(PNG)
