# ---------------------------------------------------------------------------
# vdda_one_bump.tcl: xeng_top DEF with one VDDA bump of four
# ---------------------------------------------------------------------------
# Deliberate test bug: three of the PHY's four VDDA bumps are removed, so
# its 60 mA comes over one strap. The analog supply check must fail on it.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set vdda  [$block findNet VDDA]

set kept 0
foreach bterm [$vdda getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {$kept} {
            odb::dbBPin_destroy $bpin
        } else {
            set kept 1
        }
    }
}
puts "fault: one VDDA bump left"

write_def $::env(FAULT_OUTPUT)
