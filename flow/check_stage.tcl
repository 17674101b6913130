# ---------------------------------------------------------------------------
# check_stage.tcl: fails a placed database on the flow's hard rules
# ---------------------------------------------------------------------------
# CHECK_STAGE names a database in RESULTS_DIR, and CHECK_SDC the constraints
# read against it. The run fails on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply. It writes
# the database as DEF (CHECK_DEF) and the worst paths (CHECK_REPORT).

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "check: $text"
}

# Libraries and database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $file
    }
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
if {[catch {with_output_to_variable sdc_log [list read_sdc $::env(CHECK_SDC)]} message]} {
    fault "the constraints do not read: $message"
    set sdc_log ""
}
foreach line [split $sdc_log "\n"] {
    if {[regexp -nocase {not found|no valid objects|matches no|empty list|does nothing} $line]} {
        fault "a constraint matches nothing: [string trim $line]"
    } elseif {[string length [string trim $line]]} {
        puts "constraints: $line"
    }
}

# A first timing pass links the libraries, whose own warnings stay outside.
report_worst_slack -max > /dev/null
with_output_to_variable setup_log [list check_setup -unconstrained_endpoints -no_clock -no_input_delay -multiple_clock -generated_clocks]
foreach line [split $setup_log "\n"] {
    if {[string length [string trim $line]]} {
        fault "check_setup: [string trim $line]"
    }
}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} {
        fault "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other ne $inst && [string compare $name [$other getName]] < 0} {
            set area [$other getBBox]
            if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
                fault "macros $name and [$other getName] overlap"
            }
        }
    }

    # Signal pins of a macro at the core's west or east edge face the core's
    # centre, where CHECK_PINS_INWARD asks it. Macros between the columns are
    # judged by the floorplan check's own targets.
    if {![info exists ::env(CHECK_PINS_INWARD)] || !$::env(CHECK_PINS_INWARD)} {
        continue
    }
    set edge_tolerance [ord::microns_to_dbu 0.1]
    if {[$box xMin] - [$core xMin] > $edge_tolerance && [$core xMax] - [$box xMax] > $edge_tolerance} {
        continue
    }
    set west 0
    set east 0
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set shape [$pin getBBox]
        if {[$shape xMin] - [$box xMin] < [$box xMax] - [$shape xMax]} {
            incr west
        } else {
            incr east
        }
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {($centre < $middle && $west > 0) || ($centre > $middle && $east > 0)} {
        fault "macro $name ([$inst getOrient]) has pins facing away from the core's centre"
    }
}
puts "check: [llength $macros] macros"

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$pin getMTerm] getSigType]} {
            if {[incr open] <= 10} {
                fault "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a supply net of its kind"
            }
        }
    }
}
if {$open > 10} {
    fault "[expr {$open - 10}] more supply pins are not on a supply net"
}
# Before detailed placement the cells are not on their rails yet, so only the
# grid and the macros are traced.
set legalized [regexp {^(3_5|3_place|[456]_)} $::env(CHECK_STAGE)]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        if {![llength [$net getBTerms]]} {
            fault "supply net [$net getName] has no pin"
        }
        if {[catch {check_power_grid -net [$net getName] {*}[expr {$legalized ? "" : "-floorplanning"}]} message]} {
            fault "supply net [$net getName]: $message"
        }
    }
}

# ---------------------------------------------------------------------------
# Timing at this stage, and the DEF for the constraint check
# ---------------------------------------------------------------------------
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $::env(CHECK_REPORT)
report_tns -max -digits 1 >> $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 >> $::env(CHECK_REPORT)
report_checks -path_delay max -group_path_count 500 -format end -digits 1 >> $::env(CHECK_REPORT)
write_def $::env(CHECK_DEF)

if {[llength $faults]} {
    error "check: [llength $faults] faults in $::env(CHECK_STAGE)"
}
puts "check: $::env(CHECK_STAGE) passes"
