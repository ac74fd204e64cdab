# Scan flip-flops: every flop becomes its scan twin, enables on scan_en

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan 0

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan: no net scan_en"
}

# The twins keep D, CLK and QN, and add SI and SE, so each flop is made
# anew under its own name. Until the chains are stitched after the first
# global placement, SI is tied to scan_en as well, which keeps every scan
# input driven and constant in each mode.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $name -> drive vt]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $name]} {
            lappend kept $name
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set flop [$inst getName]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    [$inst findITerm SI] connect $scan_enable
    incr swapped
}
if {[llength $kept]} {
    error "scan: flops without a scan twin: [lsort -unique $kept]"
}
puts "scan: $swapped flops swapped to scan flops"

save_stage 2_scan
