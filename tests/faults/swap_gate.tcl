# ---------------------------------------------------------------------------
# swap_gate.tcl: database with one AND2 gate turned into an OR2
# ---------------------------------------------------------------------------
# Deliberate test bug: an AND2x2 becomes the OR2x2 of the same threshold,
# whose pins have the same names. The gate is the first by name that feeds a
# register driving an accumulator macro's input, so that the change reaches
# a compare point of the proof (the macro's pins) one cycle later; a change
# deep in a shift register left the proof without an answer. The proof must
# tell the netlist written from it apart from the RTL.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# Returns 1 when a register's output reaches a macro pin, directly or
# through one buffer or inverter
proc feeds_macro {register} {
    foreach output [$register getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$output getNet] getITerms] {
            set cell [[$sink getInst] getMaster]
            if {[$cell isBlock]} {
                return 1
            }
            if {[string match BUF* [$cell getName]] || [string match HB* [$cell getName]] || [string match INV* [$cell getName]]} {
                foreach next [[$sink getInst] getITerms] {
                    if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
                        foreach far [[$next getNet] getITerms] {
                            if {[[[$far getInst] getMaster] isBlock]} {
                                return 1
                            }
                        }
                    }
                }
            }
        }
    }
    return 0
}

set gates {}
foreach inst [$block getInsts] {
    if {![string match AND2x2_ASAP7_75t_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach sink [[$output getNet] getITerms] {
            if {[[$sink getMTerm] getName] eq "D" && [feeds_macro [$sink getInst]]} {
                lappend gates [list [$inst getName] $inst]
            }
        }
    }
}
if {![llength $gates]} {
    puts "fault: no AND2x2 gate before a macro's input register"
    exit 1
}
set inst [lindex [lsort -index 0 $gates] 0 1]
set from [[$inst getMaster] getName]
set to   [string map {AND2x2_ OR2x2_} $from]
$inst swapMaster [[ord::get_db] findMaster $to]
puts "fault: [$inst getName] changed from $from to $to"

write_db $::env(FAULT_OUTPUT)
