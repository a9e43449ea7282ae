# ============================================================================
# scan_stitch.tcl : chains by clock domain and location
# ============================================================================

# Follows a clock pin back through buffers, inverters and clock gates to
# the port that drives it
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set next ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
                set next $input
            }
        }
        if {$next eq ""} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set domain_flops [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domain_flops $port]} {
        error "scan flop [$inst getName] is clocked from '$port', neither clk nor hclk"
    }
    dict lappend domain_flops $port $inst
}

# The first stage of a synchronizer takes data from the other clock. It
# must never end a chain, where its output would reach a scan port.
proc first_stage {inst port} {
    if {[string first first_stage [$inst getName]] >= 0} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    set source [$driver getInst]
    if {![regexp {^(SDFH|DFF)} [[$source getMaster] getName]]} {
        return 0
    }
    return [expr {[clock_port [$source findITerm CLK]] ne $port}]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# A chain runs north through the west half of its share of flops and back
# south through the east half, row band by row band, so that it starts
# and ends near the scan pins on the south edge
set band [dbu 2.16]

proc band_order {flops band ascending} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        set along [expr {($row % 2) ? -$x : $x}]
        lappend keyed [list [expr {$ascending ? $row : -$row}] $along $inst]
    }
    set ordered {}
    foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

proc chain_order {flops band} {
    set by_x {}
    foreach inst $flops {
        lappend by_x [list [lindex [centre $inst] 0] $inst]
    }
    set sorted [lmap item [lsort -index 0 -real $by_x] {lindex $item 1}]
    set half [expr {[llength $sorted] / 2}]
    set west [lrange $sorted 0 [expr {$half - 1}]]
    set east [lrange $sorted $half end]
    return [concat [band_order $west $band 1] [band_order $east $band 0]]
}

# Flops that share a clock gate follow one another when SCAN_ORDER is
# gate. A link between two gates' branches needs hold buffers for the
# skew between them, and those buffers switch with the functional data.
proc clock_driver {inst} {
    set net [[$inst findITerm CLK] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return [$net getName]
    }
    return [[$driver getInst] getName]
}

proc gate_order {flops band} {
    set groups [dict create]
    foreach inst $flops {
        dict lappend groups [clock_driver $inst] $inst
    }
    set keyed {}
    dict for {driver members} $groups {
        set sum 0
        foreach inst $members {
            incr sum [lindex [centre $inst] 0]
        }
        lappend keyed [list [expr {double($sum) / [llength $members]}] $members]
    }
    set ordered {}
    foreach item [lsort -index 0 -real $keyed] {
        lappend ordered {*}[band_order [lindex $item 1] $band 1]
    }
    puts "scan: [dict size $groups] clock gate groups in the core domain"
    return $ordered
}

# Otherwise the core domain is cut into equal shares by x, one chain each
set chains {}
set core_chains $::env(SCAN_CORE_CHAINS)
if {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "gate"} {
    set core_flops [gate_order [dict get $domain_flops clk] $band]
    set total [llength $core_flops]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set from [expr {$chain * $total / $core_chains}]
        set to   [expr {($chain + 1) * $total / $core_chains - 1}]
        lappend chains [list clk [lrange $core_flops $from $to]]
    }
} else {
    set core_flops {}
    foreach inst [dict get $domain_flops clk] {
        lappend core_flops [list [lindex [centre $inst] 0] $inst]
    }
    set core_flops [lmap item [lsort -index 0 -real $core_flops] {lindex $item 1}]
    set total [llength $core_flops]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set from [expr {$chain * $total / $core_chains}]
        set to   [expr {($chain + 1) * $total / $core_chains - 1}]
        lappend chains [list clk [chain_order [lrange $core_flops $from $to] $band]]
    }
}
lappend chains [list hclk [chain_order [dict get $domain_flops hclk] $band]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# A chain ends on a flop whose output reaches no port, and never on a
# synchronizer's first stage, whose output would then reach scan_out
proc can_end {block inst domain} {
    set net [[$inst findITerm QN] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
        return 0
    }
    return [expr {![first_stage $inst $domain]}]
}

# Tie cells and buffers left without loads once scan_out is taken from
# its constant driver
proc sweep_dead_cells {block} {
    set swept 1
    while {$swept} {
        set swept 0
        foreach inst [$block getInsts] {
            if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
                continue
            }
            set loaded 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {[$iterm isOutputSignal] && $net ne "NULL" &&
                    ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
                    set loaded 1
                }
            }
            if {$loaded} {
                continue
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} {
                    continue
                }
                $iterm disconnect
                if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                    odb::dbNet_destroy $net
                }
            }
            odb::dbInst_destroy $inst
            set swept 1
        }
    }
}

set index 0
foreach item $chains {
    lassign $item domain flops
    set position [expr {[llength $flops] - 1}]
    while {$position >= 0 && ![can_end $block [lindex $flops $position] $domain]} {
        incr position -1
    }
    if {$position < 1} {
        error "scan chain $index has no flop that may end it"
    }
    set flops [concat [lreplace $flops $position $position] [list [lindex $flops $position]]]

    set bterm [$block findBTerm "scan_in\[$index\]"]
    set previous [$bterm getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $bterm connect $previous
    }
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    set bterm [$block findBTerm "scan_out\[$index\]"]
    $bterm disconnect
    $bterm connect $previous

    puts [format "scan: chain %d (%s) %d flops, %s to %s" $index $domain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    incr index
}

sweep_dead_cells $block
