# Self-test of eco/spares.tcl on a database of the build, with the bad
# inputs that the library must refuse. The database is only read.

source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. eco spares.tcl]
source [file join [file dirname [info script]] check.tcl]

set stage [setting SPARES_STAGE 7_detail_place]
read_db $::env(FLOW_BUILD)/$stage.odb
set block [ord::get_db_block]
puts "INFO database $stage, [llength [$block getInsts]] instances"

proc same {first second} {
    expr {[$first getId] == [$second getId]}
}

# registers, drivers and loads
foreach name {u_csr.read_pending u_csr.read_data[0] u_tport.edge_count[4]} {
    set flop [eco::register $name]
    check [[$flop getMaster] isSequential] "$name is [$flop getName], a [[$flop getMaster] getName]"

    set data [eco::pin_net $flop D]
    set source [eco::driver $data]
    check [expr {$source ne "NULL" && ![same [$source getInst] $flop]}] \
        "$name: D net [$data getName] is driven by [expr {$source eq {NULL} ? {nothing} : [[$source getInst] getName]}]"
    set found 0
    foreach iterm [eco::loads $data] {
        if {[same [$iterm getInst] $flop]} {
            incr found
        }
    }
    check [expr {$found == 1}] "$name: the register is a load of its D net"

    set output [eco::pin_net $flop QN]
    check [same [[eco::driver $output] getInst] $flop] "$name: QN net [$output getName] is driven by the register"
    check [same [[eco::output_pin $flop] getNet] $output] "$name: QN is its output pin"
}

# spares by type, against the clusters that the placement stage built
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
        dict set clusters $cluster 1
    }
}
set cluster_count [dict size $clusters]
check [expr {$cluster_count > 0}] "$cluster_count spare clusters"
set counts [eco::spare_counts]
set gated [expr {($cluster_count + 1) / 2}]
foreach {type master count} [concat $spare_cells $spare_gate_cells] {
    set expected [expr {$type eq [lindex $spare_gate_cells 0] ? $gated * $count : $cluster_count * $count}]
    lassign [expr {[dict exists $counts $type] ? [dict get $counts $type] : {0 0}}] free used
    check [expr {$free + $used == $expected}] "$type: $free free and $used used of $expected"
}

# nearest free spare of each type to a register, taken twice
set point [eco::centre [eco::register u_csr.read_pending]]
set taken {}
foreach {type master count} [concat $spare_cells $spare_gate_cells] {
    set first [eco::take_spare $type $point]
    set distance [eco::distance $first $point]
    set nearer {}
    foreach inst [$block getInsts] {
        if {[string match spare_*_${type}_* [$inst getName]] && [eco::spare_free $inst]
                && [eco::distance $inst $point] < $distance} {
            lappend nearer [$inst getName]
        }
    }
    check [expr {[[$first getMaster] getName] eq $master && [llength $nearer] == 0}] \
        "$type: [$first getName] taken at [format %.2f [expr {$distance / double([$block getDbUnitsPerMicron])}]] um, no free spare nearer"
    check [expr {![eco::spare_free $first]}] "$type: [$first getName] is used once taken"
    set second [eco::take_spare $type $point]
    check [expr {![same $first $second] && [eco::distance $second $point] >= $distance}] \
        "$type: [$second getName] taken next, no nearer"
    dict set taken $type $first
}

# bad inputs
refused {eco::register u_csr.no_such_register} "eco: 0 registers named u_csr.no_such_register" \
    "unknown register name"
refused {eco::take_named_spare [[dict get $taken nand2] getName]} "eco: spare * is in use" \
    "spare already in use"
lassign [dict get [eco::spare_counts] icg] free
for {set index 0} {$index < $free} {incr index} {
    eco::take_spare icg $point
}
refused {eco::take_spare icg $point} "eco: no free spare icg" \
    "no free spare of that type, after the other $free were taken"
refused {eco::take_spare nand9 $point} "eco: no spare of type nand9" "unknown spare type"
refused {eco::take_named_spare spare_9999_nand2_0} "eco: no spare named spare_9999_nand2_0" "unknown spare name"
# A spare that a change has wired is in use without being taken here.
set wired ""
foreach inst [$block getInsts] {
    if {[regexp {^spare_[0-9]+_[a-z0-9]+_[0-9]+$} [$inst getName]] && ![string match *_tielo_* [$inst getName]]
            && ![dict exists $eco::taken [$inst getName]] && ![eco::spare_free $inst]} {
        set wired [$inst getName]
        break
    }
}
if {$wired eq ""} {
    puts "INFO no spare of the database is wired"
} else {
    refused {eco::take_named_spare $wired} "eco: spare $wired is in use" "spare wired in the database"
}
refused {eco::pin_net [eco::register u_csr.read_pending] NO_PIN} "eco: * has no pin NO_PIN" "unknown pin"

verdict "spares test"
