# Wire parasitics of the estimates, by corner

# Set the wire capacitance of each signal layer from a fit to extraction, scaled for each corner as sign-off's
# parasitics are. The fit takes the extracted capacitance of 1,370 routed nets of run r15 against their length on
# each layer (record r16). The kit's values give Metal5 0.086 fF/um, where its routed wires carried 0.194, so
# long nets were estimated 11% light before the slow corner's 12%. Resistance stays at the kit's values.
set estimate_tech [[ord::get_db] getTech]
foreach {corner scale} [list slow $::env(ECO_RC_SCALE_SLOW) fast $::env(ECO_RC_SCALE_FAST)] {
    set scene [sta::find_scene $corner]
    foreach {layer fitted} {Metal2 0.145 Metal3 0.173 Metal4 0.181 Metal5 0.194} {
        set db_layer [$estimate_tech findLayer $layer]
        est::set_layer_rc_cmd $db_layer $scene [est::layer_resistance $db_layer $scene] [expr {$fitted * $scale * 1e-9}]
    }

    # Give placement estimates the length-weighted mean of the fit, 0.175 fF/um
    set resistance [est::wire_signal_resistance $scene]
    est::set_h_wire_signal_rc_cmd $scene $resistance [expr {0.175 * $scale * 1e-9}]
    est::set_v_wire_signal_rc_cmd $scene $resistance [expr {0.175 * $scale * 1e-9}]
    set_wire_rc -clock -corner $corner -layer $::env(CLOCK_WIRE_LAYER)
    puts [format "\[flow\] %s estimates: Metal5 %.3f fF/um, signal wires %.3f fF/um, clock wires on %s" $corner \
        [expr {[est::layer_capacitance [$estimate_tech findLayer Metal5] $scene] * 1e9}] \
        [expr {[est::wire_signal_capacitance $scene] * 1e9}] $::env(CLOCK_WIRE_LAYER)]
}
