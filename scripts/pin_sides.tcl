# Pin edges of the block (specification, "Floorplan"), shared by the floorplan and views checks

# The edge that a pin shape's centre lies on, within 0.5 um of the outline, or "inside",
# with the centre in um
proc box_side {box width height} {
    set x [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2}]
    set y [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2}]
    if {$x < 0.5} {
        set side left
    } elseif {$x > $width - 0.5} {
        set side right
    } elseif {$y < 0.5} {
        set side bottom
    } elseif {$y > $height - 0.5} {
        set side top
    } else {
        set side inside
    }
    return [list $side $x $y]
}

# The edge that the specification gives a port: events west, updates east, register port,
# clock and resets north, test ports south
proc expected_side {name} {
    switch -glob -- $name {
        event_* {return left}
        upd_* {return right}
        s_axi_* - clk - rst_n - axi_phase {return top}
        scan_en - test_mode - scan_in* - scan_out* {return bottom}
        default {return unknown}
    }
}
