# ---------------------------------------------------------------------------
# abstract.sdc: xeng_top constraints for its timing views
# ---------------------------------------------------------------------------

set abstract_view 1

source [file join [file dirname [file normalize [info script]]] func.sdc]
