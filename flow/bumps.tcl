# PCC bump sites of the chip's array over the block
# Each rail has a bump every bump_pitch um in x and y, and VSS sits half a pitch from VDD in both
# directions, so the two rails together form a lattice of half a pitch. The array is centred on the
# die: its first VDD bump lies as far inside the lower-left corner as the last bump lies inside the
# upper-right one. Centred, each rail gets the same count on a die whose side is an odd multiple of half
# a pitch plus less than one; an array started a quarter pitch in from the corner lost the VSS row and
# column beyond the 336 um die (runs/floorplan_r3.rst).
proc bump_offset {side pitch} {
    set step [expr {$pitch / 2.0}]
    set steps [expr {int(floor($side / $step))}]
    return [expr {($side - $steps * $step) / 2.0}]
}

# Return a dict from rail to its list of bump centres {x y} in um
proc bump_sites {die_w die_h pitch} {
    set x0 [bump_offset $die_w $pitch]
    set y0 [bump_offset $die_h $pitch]
    set sites [dict create]
    foreach {net shift} [list VDD 0.0 VSS [expr {$pitch / 2.0}]] {
        set points {}
        for {set x [expr {$x0 + $shift}]} {$x < $die_w} {set x [expr {$x + $pitch}]} {
            for {set y [expr {$y0 + $shift}]} {$y < $die_h} {set y [expr {$y + $pitch}]} {
                lappend points [list $x $y]
            }
        }
        dict set sites $net $points
    }
    return $sites
}
