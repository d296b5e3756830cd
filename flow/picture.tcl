# Layout picture of a stage
source flow/common.tcl

read_stage $::env(PICTURE_STAGE)

# Draw cells, macros and signal wires, without supply straps and tracks
set options {}
foreach {control value} {Nets/Power false Nets/Ground false Tracks/Pref false Tracks/Non\ Pref false Misc/Regions false} {
    lappend options -display_option [list $control $value]
}
save_image -resolution 2.0 {*}$options $::env(PICTURE_FILE)
puts "\[picture\] wrote $::env(PICTURE_FILE)"
