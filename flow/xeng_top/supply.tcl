# ---------------------------------------------------------------------------
# supply.tcl: PHY supply columns, VDDA straps and bumps
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block   [ord::get_db_block]
set m9      [[[ord::get_db] getTech] findLayer M9]
set phy     [lindex [plan_instances $::plan(phy_master)] 0]
set phy_box [$phy getBBox]
set overlap [ord::microns_to_dbu 0.1]

# Returns the PHY's M9 pin shapes of one supply as odb rectangles
proc phy_columns {phy pin_name layer} {
    set rects {}
    foreach iterm [$phy getITerms] {
        if {[[$iterm getMTerm] getName] ne $pin_name} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape shape_layer rect
            if {$shape_layer eq $layer} {
                lappend rects $rect
            }
        }
    }
    return $rects
}

# Core supply
# The mesh's M9 straps stop short of the PHY, whose obstructions lie closer
# to its pin columns than a wide strap may run beside them. Each strap that
# lines up with a VDD or VSS column is continued to the PHY's south edge and
# just into the pin, where the two join without running alongside.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach pin [phy_columns $phy $net_name $m9] {
        set reach 0
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox getTechLayer] eq $m9 && [$sbox xMin] == [$pin xMin] &&
                    [$sbox xMax] == [$pin xMax] && [$sbox yMax] <= [$phy_box yMin]} {
                    set reach [expr {max($reach, [$sbox yMax])}]
                }
            }
        }
        if {$reach == 0} {
            error "no $net_name strap on M9 lines up with the PHY column at x [ord::dbu_to_microns [$pin xMin]]"
        }
        set swire [odb::dbSWire_create $net ROUTED]
        odb::dbSBox_create $swire $m9 [$pin xMin] [expr {$reach - $overlap}] \
            [$pin xMax] [expr {[$phy_box yMin] + $overlap}] STRIPE
    }
}

# Analog supply
# VDDA straps on M9 over the PHY's own VDDA columns, where its four bumps
# land. VDDA has no other wire and is never joined to VDD.
set vdda [$block findNet VDDA]
set swire [odb::dbSWire_create $vdda ROUTED]
foreach pin [phy_columns $phy VDDA $m9] {
    odb::dbSBox_create $swire $m9 [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax] STRIPE
}

# ===========================================================================
# Bumps
# ===========================================================================
# Each bump is a block pin on the M9 strap under its pad, so that the grid
# is fed there and nowhere else.
#
# Bump pitch. On this kit, at 1.6 W/mm2 and one bump of each rail per
# 50 x 50 um (2,500 um2), the core drop was 2.7% with one feed point a bump
# and 1.3% with the strap under a 16 um pad. Static drop grows with the
# current of a bump, which is the power density times the area it serves.
# At 5 W/mm2 the same bumps would give 1.3% x 5 / 1.6 = 4.1%, over the 2%
# that the top has of the 3% budget. Each rail's bumps therefore stand on
# every M9 strap of the rail (19.2 um apart, set by the PHY's columns). At
# 48 um along the strap (921.6 um2 a bump, an estimated 1.5%) the sign-off
# drop came out at 2.05% on VDD and 2.38% on VSS, worst over the partitions,
# so the bumps now stand every 28.8 um: 553 um2 a bump, or 1.3% x (5 / 1.6)
# x (553 / 2,500) = 0.9% with 16 um pads. The pads are 20 um long on the
# strap, which only lowers that figure. VDD and VSS rows alternate every
# 14.4 um on straps of their own.
set bump_row   [ord::microns_to_dbu 28.8]
set bump_pad   [ord::microns_to_dbu 20.0]
set core       [$block getCoreArea]

# Adds one block pin on M9 under a pad centred at y on a strap's box
proc add_bump {bterm strap y pad layer} {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [$strap xMin] [expr {$y - $pad / 2}] [$strap xMax] [expr {$y + $pad / 2}]
    $bpin setPlacementStatus FIRM
}

proc supply_bterm {net} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    return $bterm
}

# Core rails: on every full-height strap, VSS rows half a row after VDD
set phase 0
foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set bterm [supply_bterm $net]
    set count 0
    foreach swire [$net getSWires] {
        foreach strap [$swire getWires] {
            if {[$strap isVia] || [$strap getTechLayer] ne $m9 || [$strap getDY] < $bump_row} {
                continue
            }
            set y [expr {[$core yMin] + $bump_row / 2 + $phase}]
            while {$y + $bump_pad / 2 <= [$strap yMax]} {
                if {$y - $bump_pad / 2 >= [$strap yMin]} {
                    add_bump $bterm $strap $y $bump_pad $m9
                    incr count
                }
                set y [expr {$y + $bump_row}]
            }
        }
    }
    puts "Bumps: $count on $net_name"
    set phase [expr {$bump_row / 2}]
}

# PHY analog supply: two bumps on each VDDA strap, one bump row apart and
# centred on the PHY. The PHY's 60 mA is drawn at its middle, so the strap
# from the pads to there carries it all; with the pads a quarter of the
# height from the ends the drop was 3.4%, over the 2% of the specification.
set bterm [supply_bterm $vdda]
foreach swire [$vdda getSWires] {
    foreach strap [$swire getWires] {
        set middle [expr {([$strap yMin] + [$strap yMax]) / 2}]
        foreach offset [list [expr {-$bump_row / 2}] [expr {$bump_row / 2}]] {
            add_bump $bterm $strap [expr {$middle + $offset}] $bump_pad $m9
        }
    }
}
