# ---------------------------------------------------------------------------
# clock.tcl: core clock trunk, with macros held off the tree
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# Returns the iterms of an instance that sit on a given net
proc iterms_on {inst net} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $net} {
            lappend found $iterm
        }
    }
    return $found
}

set port      [$block findBTerm clk]
set clock_net [$port getNet]

# ===========================================================================
# Macros off the tree
# ===========================================================================
# The tree builder would put the banks on a macro tree of their own, ahead
# of the registers, and balance the PHY and the partitions' clock pins with
# the registers. All three leave the clock here and are hung on it again
# once the tree is built, each at the depth it needs.
set ::clock_held {}
foreach inst [concat [plan_instances $::plan(bank_master)] [plan_instances $::plan(phy_master)] \
        [plan_instances $::plan(corr_master)]] {
    foreach iterm [iterms_on $inst $clock_net] {
        lappend ::clock_held [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}

# ===========================================================================
# Trunk
# ===========================================================================
# A chain of large buffers carries the clock from its pin on the west edge
# east along the crossing to the middle of the die, below the PHY's clock
# pin. The tree is built from the last one, and the PHY and the partitions
# are tapped on the trunk once it is built.
set trunk_master [$db findMaster $::plan(trunk_master)]
set trunk_step   [ord::microns_to_dbu $::plan(trunk_step)]
set pin_box      [lindex [$port getBPins] 0]
set trunk_y      [[lindex [$pin_box getBoxes] 0] yMin]
set trunk_end    [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set stages       [expr {int(ceil(double($trunk_end) / $trunk_step))}]

set entry [odb::dbNet_create $block clk_trunk_0]
$entry setSigType CLOCK
$port disconnect
$port connect $entry
set previous $entry
for {set stage 1} {$stage <= $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $trunk_master clk_trunk_buffer_$stage]
    $buffer setLocation [expr {$trunk_end - ($stages - $stage) * $trunk_step}] $trunk_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    if {$stage == $stages} {
        set previous $clock_net
    } else {
        set previous [odb::dbNet_create $block clk_trunk_$stage]
        $previous setSigType CLOCK
    }
    [$buffer findITerm Y] connect $previous
    set_dont_touch [get_cells clk_trunk_buffer_$stage]
}
global_connect
set ::clock_trunk_net [$clock_net getName]

# ===========================================================================
# Tree
# ===========================================================================
# The builder takes the nets to build by name, so that it leaves the trunk
# alone: the trunk's last net, pclk's net, and every net behind a clock gate
# on either. It does not balance the gated nets against the rest, which is
# done once the tree is built.
set tree_nets {}
set pending [list $clock_net [[$block findBTerm pclk] getNet]]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets [$net getName]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
puts "Clock trunk: $stages buffers to [ord::dbu_to_microns $trunk_end] um, tree on [llength $tree_nets] nets"
