# ---------------------------------------------------------------------------
# swap_gate_final.tcl: final database with one AND2 gate turned into an OR2
# ---------------------------------------------------------------------------
# Deliberate test bug for the proof of the partition's final netlist. As in
# swap_gate.tcl, an AND2 becomes the OR2 of the same size and threshold,
# whose pins have the same names, and the gate feeds a register that drives
# an accumulator macro's input, so that the change reaches a compare point
# one cycle later. After the tree, repair and hold buffering, such a gate
# may reach the register's D pin through buffers or delay cells, and may
# have any drive strength, so both are followed here.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

proc is_buffer {cell} {
    foreach prefix {BUF HB} {
        if {[string match ${prefix}* $cell]} {
            return 1
        }
    }
    return 0
}

# Sinks of an instance's signal outputs
proc sinks {inst} {
    set result {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$output getNet] getITerms] {
            if {[$sink getInst] ne $inst} {
                lappend result $sink
            }
        }
    }
    return $result
}

# Returns 1 when an instance's output reaches a macro pin, directly or
# through buffers and inverters, at most three deep
proc feeds_macro {inst depth} {
    foreach sink [sinks $inst] {
        set cell [[$sink getInst] getMaster]
        if {[$cell isBlock]} {
            return 1
        }
        if {$depth < 3 && ([is_buffer [$cell getName]] || [string match INV* [$cell getName]])} {
            if {[feeds_macro [$sink getInst] [expr {$depth + 1}]]} {
                return 1
            }
        }
    }
    return 0
}

# Returns 1 when an instance's output reaches the D pin of a register that
# feeds a macro, directly or through buffers, at most three deep
proc feeds_macro_register {inst depth} {
    foreach sink [sinks $inst] {
        set next [$sink getInst]
        set cell [[$next getMaster] getName]
        if {[[$sink getMTerm] getName] eq "D" && [feeds_macro $next 0]} {
            return 1
        }
        if {$depth < 3 && [is_buffer $cell] && [feeds_macro_register $next [expr {$depth + 1}]]} {
            return 1
        }
    }
    return 0
}

set gates {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match AND2x*_ASAP7_75t_* $cell]} {
        continue
    }
    set to [string map {AND2x OR2x} $cell]
    if {[[ord::get_db] findMaster $to] eq "NULL"} {
        continue
    }
    if {[feeds_macro_register $inst 0]} {
        lappend gates [list [$inst getName] $inst]
    }
}
if {![llength $gates]} {
    puts "fault: no AND2 gate before a macro's input register"
    exit 1
}
set inst [lindex [lsort -index 0 $gates] 0 1]
set from [[$inst getMaster] getName]
set to   [string map {AND2x OR2x} $from]
$inst swapMaster [[ord::get_db] findMaster $to]
puts "fault: [$inst getName] changed from $from to $to, one of [llength $gates] candidates"

write_db $::env(FAULT_OUTPUT)
