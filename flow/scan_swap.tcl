# ============================================================================
# scan_swap.tcl : every plain flop becomes its scan twin
# ============================================================================

# DFFHQNxN becomes SDFHxN of the same drive and Vt, under the same name, so
# that equivalence pairs the registers. The kit has no scan flop with an
# asynchronous clear, so the reset synchronizers stay out of the chains.

set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

set plain_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} {
        lappend plain_flops $inst
    }
}

set swapped 0
foreach inst $plain_flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan twin for [[$inst getMaster] getName]"
    }

    set name  [$inst getName]
    set nets  {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en
    $scan_flop setDoNotTouch $dont_touch
    incr swapped
}

set left_out 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        puts "scan: [$inst getName] ($master) stays out of the chains"
        incr left_out
    }
}
puts [format "scan: %d flops swapped for scan flops, %d left out" $swapped $left_out]

global_connect
