# ---------------------------------------------------------------------------
# clock.tcl: macros held off the core clock tree
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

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

set clock_net [[$block findBTerm clk] getNet]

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
# Tree
# ===========================================================================
# The builder takes every register of both clocks, those behind the clock
# gates included, and balances the gated branches against the rest. The
# trunk that taps the PHY and the partitions early is added once the tree
# is built.

