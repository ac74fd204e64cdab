# BIST mode: functional clocks, with BIST driving every macro input

set sae_bist_owns_macros 1
source [file join [file dirname [info script]] func.sdc]
