source [file join [file dirname [info script]] setup.tcl]

# release the trunk anchors
foreach inst $::trunk_anchors {
    $inst setPlacementStatus PLACED
}

# the top's four chains, after the tiles' 32
scan_stitch_from 32 4 {scan_in[%d]} {scan_out[%d]} BUFx2_ASAP7_75t_L
