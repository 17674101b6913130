# ---------------------------------------------------------------------------
# unread_station_bit.tcl: xeng_top DEF with apb_pwdata[6] unread
# ---------------------------------------------------------------------------
# Deliberate test bug: every load of the net on port apb_pwdata[6], which
# STATION reads, is disconnected, so the port is unread. Sign-off's
# structure check must fail its unread-input item on it.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set bterm [$block findBTerm {apb_pwdata[6]}]
if {$bterm eq "NULL"} {
    puts "fault: no port apb_pwdata\[6\]"
    exit 1
}
set net [$bterm getNet]

set loads 0
foreach iterm [$net getITerms] {
    $iterm disconnect
    incr loads
}
if {$loads == 0} {
    puts "fault: apb_pwdata\[6\] has no load to disconnect"
    exit 1
}
puts "fault: $loads load(s) of apb_pwdata\[6\] disconnected"

write_def $::env(FAULT_OUTPUT)
