# ---------------------------------------------------------------------------
# scan_swap.tcl: replaces every DFFHQN flop by its SDFH scan twin
# ---------------------------------------------------------------------------
# Runs after the floorplan. Each flop keeps its name and its CLK, D and QN
# nets; SE joins scan_en, and SI stays open until the chains are stitched
# after global placement.

set db [ord::get_db]
set block [ord::get_db_block]

# Shift enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan swap: the design has no scan_en port"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    $enable_port connect $enable
}

# Swap
set swapped 0
foreach flop [$block getInsts] {
    set master [[$flop getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "scan swap: no SDFHx${drive}_ASAP7_75t_$vt for [$flop getName]"
    }

    set name [$flop getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop

    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $enable
    incr swapped
}

# Flops that no scan twin replaces
set left {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
        lappend left "[$inst getName] ($master)"
    }
}
global_connect
puts "scan swap: $swapped flops now scan flops; [llength $left] other sequential cells"
foreach line [lrange $left 0 19] {
    puts "scan swap: not swapped $line"
}
