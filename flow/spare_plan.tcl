# ============================================================================
# spare_plan.tcl
# Spare cluster points and cell mix
# ============================================================================

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------

# Each type in a lower and a higher drive. OA21 and OA22 come in x2 only,
# so a dense cluster holds two of each. A grid cluster holds one drive of
# each type, alternating between neighbours, and a dense cluster holds both.
set ::spare_types {
    NAND2 NAND2xp5  NAND2x1
    NOR2  NOR2xp67  NOR2x1
    AND2  AND2x2    AND2x4
    OR2   OR2x2     OR2x4
    AOI21 AOI21xp5  AOI21x1
    AOI22 AOI22xp5  AOI22x1
    OAI21 OAI21xp5  OAI21x1
    OAI22 OAI22xp5  OAI22x1
    AO21  AO21x1    AO21x2
    AO22  AO22x1    AO22x2
    OA21  OA21x2    OA21x2
    OA22  OA22x2    OA22x2
    XOR2  XOR2xp5   XOR2x1
    INV   INVx1     INVx2
    BUF   BUFx2     BUFx4
}
set ::spare_flavour  L
set ::spare_flop     SDFHx1_ASAP7_75t_R
set ::spare_tie_cell TIELOx1_ASAP7_75t_L
set ::spare_tie_pin  L

# Flops by cluster kind
array set ::spare_flop_count {grid 1 stitch 2 register 4}

# ----------------------------------------------------------------------------
# Cluster points
# ----------------------------------------------------------------------------

# A grid of 5 by 7 points at 29.6 um pitch, one in the middle of each tile
# of the core. The two tiles over banks 3 and 7 of the west column hold no
# rows and get none. Points inside a macro's keep-out are legalized to the
# nearest free rows.
set ::spare_core  {2.16 2.16 150.228 209.52}
set ::spare_grid  {5 7}
set ::spare_empty {g16 g10}

# Dense clusters: at the stitch decision's compare (grid point g01) and at
# its final gate, and around the register block
set ::spare_dense {
    g01 grid     stitch
    s1  {22 88}  stitch
    g26 grid     register
    r1  {71 187} register
    r2  {83 187} register
}

proc spare_clusters {} {
    lassign $::spare_core x0 y0 x1 y1
    lassign $::spare_grid columns rows
    set pitch_x [expr {($x1 - $x0) / $columns}]
    set pitch_y [expr {($y1 - $y0) / $rows}]
    array set dense {}
    foreach {name place kind} $::spare_dense { set dense($name) [list $place $kind] }

    set clusters {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set name "g$column$row"
            if {$name in $::spare_empty} continue
            set kind grid
            if {[info exists dense($name)]} { set kind [lindex $dense($name) 1] }
            lappend clusters $name [expr {$x0 + ($column + 0.5) * $pitch_x}] \
                [expr {$y0 + ($row + 0.5) * $pitch_y}] $kind
        }
    }
    foreach {name place kind} $::spare_dense {
        if {$place ne "grid"} { lappend clusters $name {*}$place $kind }
    }
    return $clusters
}

# Grid clusters alternate between the lower and the higher drive
proc spare_phase {cluster} {
    if {[regexp {^g(\d)(\d)$} $cluster -> column row]} { return [expr {($column + $row) % 2}] }
    return both
}

proc spare_mix {kind phase} {
    set cells {}
    foreach {type lower higher} $::spare_types {
        if {$kind ne "grid"} {
            set drives [list $lower $higher]
        } elseif {$phase} {
            set drives [list $higher]
        } else {
            set drives [list $lower]
        }
        foreach drive $drives { lappend cells ${drive}_ASAP7_75t_$::spare_flavour }
    }
    for {set flop 0} {$flop < $::spare_flop_count($kind)} {incr flop} { lappend cells $::spare_flop }
    return $cells
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# West edges of the floorplan's regions in um, from west to east
set ::spare_regions {
    0       {west port band}
    17.3    {fetch control}
    50.868  {west bank column}
    67.588  {bank channel}
    87.858  {east bank column}
    104.578 {decode}
    144.0   {east port band}
}

proc spare_region {x} {
    set found ""
    foreach {edge name} $::spare_regions {
        if {$x >= $edge} { set found $name }
    }
    return $found
}
