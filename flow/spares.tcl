# ============================================================================
# spares.tcl : spare cell groups for the held-entry ECO
# ============================================================================

# Each group sits at the centre of the flops that the change will touch.
# Gate inputs are tied low and the gates are kept from repair. The flops
# stay free, because the tree builder stops on a kept flop, and are clocked
# from clk so that they get leaves of the tree.

set spare_cells {
    SDFHx1_ASAP7_75t_L   8
    NAND2x1_ASAP7_75t_L  6
    NOR2x1_ASAP7_75t_L   6
    INVx1_ASAP7_75t_L    4
    AOI22x1_ASAP7_75t_L  4
    OAI21x1_ASAP7_75t_L  4
    XOR2x1_ASAP7_75t_L   4
    MAJx2_ASAP7_75t_L    2
    AO22x1_ASAP7_75t_L   2
    BUFx2_ASAP7_75t_L    2
}

set db       [ord::get_db]
set clock    [[$block findBTerm clk] getNet]
set tie_low  [$db findMaster TIELOx1_ASAP7_75t_L]

foreach {group pattern} $::env(SPARE_ANCHORS) {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern $name]} {
            set box [$inst getBBox]
            incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
            incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        error "spares: no flop matches $pattern for group $group"
    }
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]

    set tie [odb::dbInst_create $block $tie_low "spare_${group}_tie"]
    set low [odb::dbNet_create $block "spare_${group}_low"]
    [$tie findITerm L] connect $low
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1

    set made 0
    foreach {master_name number} $spare_cells {
        set master [$db findMaster $master_name]
        for {set i 0} {$i < $number} {incr i} {
            set spare [odb::dbInst_create $block $master "spare_${group}_$made"]
            foreach iterm [$spare getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock
                } else {
                    $iterm connect $low
                }
            }
            $spare setLocation $x $y
            $spare setPlacementStatus PLACED
            if {![string match SDFH* $master_name]} {
                $spare setDoNotTouch 1
            }
            incr made
        }
    }
    puts [format "spares: group %s, %d cells at (%.1f, %.1f) um beside %d flops" \
        $group $made [um $x] [um $y] $count]
}

global_connect
