# Scan swap: every DFFHQN becomes the SDFH of the same drive and flavour

source flow/setup.tcl
source flow/spare_cells.tcl

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
set others {}

# scan_replace fails on this kit, so each flop is rebuilt under its own name. SDFH has the
# flop's QN, so the function does not change. SDFL is never used, since it captures on the
# falling edge. Exceptions that name a rebuilt flop drop out of this session only, because every
# later stage reads the constraints again.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        if {[regexp {^(DFF|SDFL|DHL|DLL)} $master_name]} {
            lappend others "[$inst getName] ($master_name)"
        }
        continue
    }
    set twin [[ord::get_db] findMaster SDFH${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set orient [$inst getOrient]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    $scan_flop setOrient $orient
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
    incr swapped
}
if {[llength $others] > 0} {
    error "flops without a scan twin: [lrange $others 0 9]"
}
puts "scan swap: $swapped flops"

global_connect
check_supply_connections
save_stage
