# ---------------------------------------------------------------------------
# vdda_drop.tcl: PHY analog supply drop at its specified current
# ---------------------------------------------------------------------------

set volts     0.7
set current   [expr {$::env(VDDA_CURRENT_MA) * 1e-3}]
set limit_pct $::env(VDDA_LIMIT_PCT)

foreach lef $::env(VDDA_LEFS) {
    read_lef $lef
}
read_def $::env(VDDA_DEF)
set block [ord::get_db_block]

# Layer resistances
# The solver takes each layer's sheet resistance and each cut's resistance
# from the technology. They are derived from the platform's wire figures
# (kohm/um at the layer's minimum width, kohm a cut). M8 and M9 have none in
# the kit, so they take M7's sheet resistance (0.401 ohm a square), which is
# above the extraction rules' figures that the flow uses for the mesh.
set tech [ord::get_db_tech]
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set sheet {}
while {[gets $handle line] >= 0} {
    if {[regexp {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} $line -> kind name value]} {
        set layer [$tech findLayer $name]
        if {$kind eq "layer"} {
            set ohms [expr {1000.0 * $value * [ord::dbu_to_microns [$layer getWidth]]}]
        } else {
            set ohms [expr {1000.0 * $value}]
        }
        $layer setResistance $ohms
        dict set sheet $name $ohms
    }
}
close $handle
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance [dict get $sheet M7]
}
puts [format "sheet resistance M7 %.3f, M9 %.3f ohm; V8 %.1f ohm a cut" [dict get $sheet M7] \
    [[$tech findLayer M9] getResistance] [dict get $sheet V8]]

# Load
# The PHY draws its whole analog current from VDDA; VDDA has no other load.
set phy [$block findInst $::env(VDDA_INSTANCE)]
if {$phy eq "NULL"} {
    puts "FAIL no instance $::env(VDDA_INSTANCE)"
    exit 1
}
set loads 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "VDDA"} {
            incr loads
        }
    }
}
set_pdnsim_net_voltage -net VDDA -voltage $volts
set_pdnsim_inst_power -inst [$phy getName] -power [expr {$current * $volts}]

# Sources
# The bumps are the net's block pins, each on the strap under its pad, so
# the solver feeds the net over them and nowhere else.
set vdda [$block findNet VDDA]
set bumps 0
foreach bterm [$vdda getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts [format "bump %.3f %.3f to %.3f %.3f um on %s" \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] [[$box getTechLayer] getName]]
            incr bumps
        }
    }
}
if {$bumps == 0} {
    puts "FAIL no VDDA bump"
    exit 1
}

analyze_power_grid -net VDDA -enable_em \
    -voltage_file [file join $::env(VDDA_OUT) vdda_voltage.csv] \
    -em_outfile [file join $::env(VDDA_OUT) vdda_current.csv]

# Worst pin voltage
set worst $volts
set handle [open [file join $::env(VDDA_OUT) vdda_voltage.csv]]
gets $handle
while {[gets $handle line] >= 0} {
    set voltage [lindex [split $line ,] end]
    if {[string is double -strict $voltage]} {
        set worst [expr {min($worst, $voltage)}]
    }
}
close $handle
set drop_pct [expr {100.0 * ($volts - $worst) / $volts}]
puts [format "vdda drop  %.2f mV, %.3f%% at %.1f mA from %d bumps, %d loads (limit %.1f%%)" \
    [expr {1000.0 * ($volts - $worst)}] $drop_pct [expr {$current * 1000}] $bumps $loads $limit_pct]
if {$worst >= $volts} {
    puts "FAIL no pin of VDDA was solved"
    exit 1
}
if {$drop_pct > $limit_pct} {
    puts "vdda drop: FAIL"
    exit 1
}
puts "vdda drop: PASS"
