# ---------------------------------------------------------------------------
# patch.tcl: applies a netlist patch to the routed database
# ---------------------------------------------------------------------------
# Sourced by eco.tcl with ECO_PATCH naming the patch that make_patch.py wrote.
# Objects are found by name: registers by their RTL name, ports, and macro
# pins. New cells and nets take the prefix eco11_. eco_sweep, which
# place.tcl calls once new inputs have taken their nearest signals, removes
# the cells that only fed the replaced next states.

set block [ord::get_db_block]
set db [ord::get_db]
set eco_touched {}
set eco_added {}
set eco_swept {}

# Registers by RTL name. The database keeps the brackets of escaped names
# escaped.
proc eco_rtl_name {name} {
    lindex [split [string map {"\\" ""} $name] \$] 0
}

set eco_registers {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        dict set eco_registers [eco_rtl_name [$inst getName]] $inst
    }
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco patch: no cell $name"
    }
    return $master
}

proc eco_output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "eco11_net_[regsub -all {[^A-Za-z0-9_]} [eco_rtl_name [$inst getName]] _]_$pin"]
        $term connect $net
        lappend ::eco_touched [$net getName]
    }
    return $net
}

# The net of a reference: {port NAME}, {register NAME}, {pin INST PIN} or
# {new NAME}
proc eco_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        port {
            set port [$block findBTerm $name]
            if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                error "eco patch: no port $name"
            }
            return [$port getNet]
        }
        register {
            if {![dict exists $::eco_registers $name]} {
                error "eco patch: no register $name"
            }
            return [eco_output_net [dict get $::eco_registers $name] QN]
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco patch: no instance $name"
            }
            return [eco_output_net $inst $pin]
        }
        new {
            set net [$block findNet "eco11_net$name"]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco11_net$name"]
            }
            return $net
        }
    }
    error "eco patch: unknown reference $reference"
}

proc eco_connect {inst pin net} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "eco patch: [$inst getName] has no pin $pin"
    }
    if {[$term getNet] ne "NULL"} {
        lappend ::eco_touched [[$term getNet] getName]
        $term disconnect
    }
    $term connect $net
    lappend ::eco_touched [$net getName]
}

proc eco_create {name master} {
    set inst [odb::dbInst_create [ord::get_db_block] [eco_master $master] $name]
    if {$inst eq "NULL"} {
        error "eco patch: could not create $name"
    }
    lappend ::eco_added $inst
    return $inst
}

# Patch commands
proc eco_cell {name master connections} {
    set inst [eco_create "eco11_$name" $master]
    foreach {pin reference} $connections {
        eco_connect $inst $pin [eco_net $reference]
    }
}

# A new register becomes the scan twin of its flop, and eco_next_state gives
# it D. Its clock and shift enable join the ports for now; placement moves them to the nearest leaf
# and shift-enable buffer, and the chain stitch gives it SI.
proc eco_register {name master clock output} {
    if {![regsub {^DFFHQN} $master SDFH master]} {
        error "eco patch: no scan twin of $master for $name"
    }
    set inst [eco_create [string map {"[" "\\[" "]" "\\]"} $name] $master]
    eco_connect $inst CLK [eco_net [list port $clock]]
    eco_connect $inst QN [eco_net $output]
    eco_connect $inst SE [eco_net {port scan_en}]
    dict set ::eco_registers [eco_rtl_name $name] $inst
}

proc eco_register_inst {name} {
    if {![dict exists $::eco_registers $name]} {
        error "eco patch: no register $name"
    }
    return [dict get $::eco_registers $name]
}

proc eco_next_state {register data} {
    eco_connect [eco_register_inst $register] D [eco_net $data]
}

# Where SELECT is 1 the register takes SOURCE, else its old next state:
# D = ~(selectN | sourceN) | (selectN & old), on QN outputs. The selects of
# one register share a buffer of their own, so that the old select net
# gains a single load.
set eco_selects 0
set eco_anchors {}
set eco_select_nets {}
proc eco_select_net {select register} {
    if {![dict exists $::eco_select_nets $select]} {
        set name "eco11_select_[regsub -all {[^A-Za-z0-9_]} $select _]"
        set buffer [eco_create $name BUFx4_ASAP7_75t_R]
        set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
        eco_connect $buffer A [eco_net [list register $select]]
        eco_connect $buffer Y $net
        dict set ::eco_anchors $buffer $register
        dict set ::eco_select_nets $select $net
    }
    return [dict get $::eco_select_nets $select]
}

proc eco_select {register select source} {
    set inst [eco_register_inst $register]
    set old [[$inst findITerm D] getNet]
    set select_n [eco_select_net $select $inst]
    set source_n [eco_net [list register $source]]
    set index [incr ::eco_selects]
    set block [ord::get_db_block]

    set nor [eco_create "eco11_select${index}_nor" NOR2x1_ASAP7_75t_R]
    set both [odb::dbNet_create $block "eco11_select${index}_source_net"]
    eco_connect $nor A $select_n
    eco_connect $nor B $source_n
    eco_connect $nor Y $both

    set mux [eco_create "eco11_select${index}_ao" AO21x1_ASAP7_75t_R]
    set next [odb::dbNet_create $block "eco11_select${index}_next_net"]
    eco_connect $mux A1 $select_n
    eco_connect $mux A2 $old
    eco_connect $mux B $both
    eco_connect $mux Y $next
    eco_connect $inst D $next
    dict set ::eco_anchors $nor $inst
    dict set ::eco_anchors $mux $inst
}

# Sweep
# A cell whose outputs nothing reads is removed, and so on up its inputs.
# Registers, macros and cells without outputs stay.
proc eco_sweep {names} {
    set block [ord::get_db_block]
    set swept {}
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set driver ""
        set loads 0
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq ""} {
            continue
        }
        set master [[$driver getMaster] getName]
        if {![string match *_ASAP7_75t_* $master] || [regexp {^(SDF|DFF|ICG|TAP|FILL|DECAP)} $master]} {
            continue
        }
        set busy 0
        foreach term [$driver getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} {
                foreach other [[$term getNet] getITerms] {
                    if {![$other isOutputSignal]} {
                        set busy 1
                    }
                }
            }
        }
        if {$busy} {
            continue
        }
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                lappend names [[$term getNet] getName]
                lappend ::eco_touched [[$term getNet] getName]
            }
        }
        lappend swept [$driver getName]
        odb::dbInst_destroy $driver
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
    return $swept
}

source $::env(ECO_PATCH)

set flops 0
foreach inst $eco_added {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        incr flops
    }
}
puts "eco patch: [llength $eco_added] cells added ($flops flops)"
