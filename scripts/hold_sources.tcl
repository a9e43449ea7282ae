# ============================================================================
# hold_sources.tcl : hold buffers by the register pin they serve
# ============================================================================

set database $::env(HOLD_DB)
read_db $database
set block [ord::get_db_block]

# The clock gate or port above a clock pin, through the tree's buffers
proc gate_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return "unknown"
        }
        set net [$input getNet]
    }
    error "clock path deeper than 40 cells at [[$iterm getInst] getName]"
}

# ----------------------------------------------------------------------------
# Chains of hold buffers ahead of each scan flop pin
# ----------------------------------------------------------------------------

set rows [dict create]
set flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    incr flops
    foreach pin {SI D} {
        set net [[$inst findITerm $pin] getNet]
        set buffers 0
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
                break
            }
            incr buffers
            set net [[[$driver getInst] findITerm A] getNet]
        }
        if {$buffers == 0} {
            continue
        }
        set source "logic or port"
        set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
        if {$driver ne "NULL" && [string match SDFH* [[[$driver getInst] getMaster] getName]]} {
            if {[gate_above [[$driver getInst] findITerm CLK]] eq [gate_above [$inst findITerm CLK]]} {
                set source "flop under the same gate"
            } else {
                set source "flop under another gate"
            }
        }
        set key [list $pin $source]
        lassign [expr {[dict exists $rows $key] ? [dict get $rows $key] : {0 0}}] pins count
        dict set rows $key [list [incr pins] [expr {$count + $buffers}]]
    }
}

set all 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr all
    }
}

puts [format "%-4s %-26s %8s %8s" pin source pins buffers]
dict for {key value} [lsort -stride 2 -index 0 $rows] {
    puts [format "%-4s %-26s %8d %8d" {*}$key {*}$value]
}
puts [format "hold buffers in %s: %d, scan flops %d" [file tail $database] $all $flops]
