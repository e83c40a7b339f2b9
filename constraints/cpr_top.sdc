# Baikonur-CPR top-level constraints (units ps and fF)

# Mode: func unless SIGNOFF_MODE names shift, as a Tcl or an environment variable
set timing_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}
set shift [expr {$timing_mode eq "shift"}]

# Speed grade: 800 unless CPR_GRADE names 900, as a Tcl or an environment variable
set grade 800
if {[info exists ::CPR_GRADE]} {
    set grade $::CPR_GRADE
} elseif {[info exists ::env(CPR_GRADE)]} {
    set grade $::env(CPR_GRADE)
}
# The 900 MHz part runs its fabric at 400 MHz (2.5 ns), but the design's bench clocks the fabric
# at twice the dsp_clk period, so fabric_clk is timed at 2.222 ns, which also covers 2.5 ns.
switch -- $grade {
    800 { set dsp_period 1250; set fabric_period 2500 }
    900 { set dsp_period 1111; set fabric_period 2222 }
    default { error "unknown speed grade $grade" }
}

# Clocks
# The two clocks are asynchronous. Their crossings are bounded one by one at the end of this file.
create_clock -name dsp_clk -period [expr {$shift ? 10000 : $dsp_period}] [get_ports dsp_clk]
create_clock -name fabric_clk -period [expr {$shift ? 10000 : $fabric_period}] [get_ports fabric_clk]
set_clock_uncertainty -setup 35 [get_clocks dsp_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks {dsp_clk fabric_clk}]

# Scan enable
if {!$shift} {
    # Functional timing holds scan enable at 0. Shift times it as an input instead (below).
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files and the pilot memory have a typical view only, so their arcs carry 10% either way.
foreach macro {fakeregfile_64x64 fakeram7_256x32} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {dm_* scan_out*}]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival dsp_clk]
set fabric [at_mean_arrival fabric_clk]

# Equalizer streams
set_input_delay {*}$dsp -max 500 [get_ports eq_*]
set_input_delay {*}$dsp -min 0 [get_ports eq_*]

# Demapper streams
set_output_delay {*}$dsp -max 625 [get_ports dm_*]
set_output_delay {*}$dsp -min 0 [get_ports dm_*]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_hwrite ahb_hready ahb_htrans* ahb_hsize* ahb_haddr* ahb_hwdata*}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# Scan enable in shift
# Scan enable is an input of dsp_clk with the budget of a scan input, and is not held by case
# analysis. Its fall into capture and its rise back to shift are then timed to every scan flop's
# SE pin and every clock gate's test enable. Both clocks run at 10 ns in phase in shift, so the
# same input also times chain 5 and the AHB-Lite slave's gate on fabric_clk. A second delay on
# fabric_clk is not used, because its budget counts from the fabric tree's mean arrival, about
# 250 ps ahead of the dsp tree's at SS, and would fail hold at every dsp register.
if {$shift} {
    set_input_delay {*}$dsp -max 500 [get_ports scan_en]
    set_input_delay {*}$dsp -min 0 [get_ports scan_en]
}

# Scan chains 0 to 4 shift on dsp_clk, chain 5 on fabric_clk
set dsp_scan_in {}
set dsp_scan_out {}
for {set chain 0} {$chain < 5} {incr chain} {
    lappend dsp_scan_in [get_ports "scan_in\[$chain\]"]
    lappend dsp_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$dsp -max 500 $dsp_scan_in
set_input_delay {*}$dsp -min 0 $dsp_scan_in
set_output_delay {*}$dsp -max 500 $dsp_scan_out
set_output_delay {*}$dsp -min 0 $dsp_scan_out
set_input_delay {*}$fabric -max 500 [get_ports scan_in[5]]
set_input_delay {*}$fabric -min 0 [get_ports scan_in[5]]
set_output_delay {*}$fabric -max 500 [get_ports scan_out[5]]
set_output_delay {*}$fabric -min 0 [get_ports scan_out[5]]

# Chains 6 to 21 belong to the partitions and shift on dsp_clk. Their wires cross the
# die from the partition pins to the east edge and need repeaters from the repair step.
set partition_scan_in {}
set partition_scan_out {}
for {set chain 6} {$chain < 22} {incr chain} {
    lappend partition_scan_in [get_ports "scan_in\[$chain\]"]
    lappend partition_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$dsp -max 500 $partition_scan_in
set_input_delay {*}$dsp -min 0 $partition_scan_in
set_output_delay {*}$dsp -max 500 $partition_scan_out
set_output_delay {*}$dsp -min 0 $partition_scan_out

# Resets
# Both reset ports are asynchronous and reach only the first stage of their synchronizer.
# The path is held to one dsp_clk period so that a release lands in a known cycle, and hold is
# not checked because the synchronizer absorbs any arrival.
set_max_delay $dsp_period -ignore_clock_latency -from [get_ports {dsp_rst_n fabric_rst_n}]
# Hold is meaningless from an asynchronous port.
set_false_path -hold -from [get_ports {dsp_rst_n fabric_rst_n}]

# Crossings between dsp_clk and fabric_clk
# Each side sees the other's reset flag, request toggle or acknowledge toggle through a two-flop
# synchronizer. These sources change at most once per handshake, and the bound of one dsp_clk
# period keeps the synchronizer's settling time intact.
set fabric_toggles [get_cells {
    u_control.u_fabric_reset.u_reset_sync.second_stage*
    u_control.u_config_crossing.request_toggle*
    u_control.u_status_crossing.request_toggle*
    u_control.u_pilot_access_crossing.request_toggle*
}]
set dsp_toggles [get_cells {
    u_control.u_dsp_reset.u_reset_sync.second_stage*
    u_control.u_config_crossing.ack_toggle*
    u_control.u_status_crossing.ack_toggle*
    u_control.u_pilot_access_crossing.ack_toggle*
}]
set_max_delay $dsp_period -ignore_clock_latency -from $fabric_toggles -to [get_clocks dsp_clk]
set_max_delay $dsp_period -ignore_clock_latency -from $dsp_toggles -to [get_clocks fabric_clk]
# A synchronizer's first stage has no hold relation to the launching clock.
set_false_path -hold -from $fabric_toggles -to [get_clocks dsp_clk]
# The same holds in the other direction.
set_false_path -hold -from $dsp_toggles -to [get_clocks fabric_clk]

# Handshake data is held still from before its toggle moves until the acknowledge returns, and
# is taken in the other domain only after the toggle has passed its synchronizer. The bound keeps
# the data ahead of the toggle, which needs at least two cycles of the receiving clock.
set fabric_data [get_cells {
    u_control.u_config_crossing.snapshot*
    u_control.u_status_crossing.request_theta*
    u_control.u_pilot_access_crossing.request_write*
    u_control.u_pilot_access_crossing.request_address*
    u_control.u_pilot_access_crossing.request_wdata*
}]
set dsp_data [get_cells {
    u_control.u_config_crossing.ack_epoch*
    u_control.u_status_crossing.return_data*
    u_control.u_pilot_access_crossing.return_data*
}]
set_max_delay $dsp_period -ignore_clock_latency -from $fabric_data -to [get_clocks dsp_clk]
set_max_delay $dsp_period -ignore_clock_latency -from $dsp_data -to [get_clocks fabric_clk]
# Held data has no hold relation across the crossing.
set_false_path -hold -from $fabric_data -to [get_clocks dsp_clk]
# The same holds in the other direction.
set_false_path -hold -from $dsp_data -to [get_clocks fabric_clk]

# The clear mask of a STATUS write (write-one-to-clear, release 1.1) is handshake data like
# request_theta: held still from before the request toggle moves until the acknowledge returns,
# and taken on dsp_clk only once the toggle is synchronized. The bound keeps it ahead of the toggle.
set clear_data [get_cells u_control.u_status_crossing.request_clear*]
set_max_delay $dsp_period -ignore_clock_latency -from $clear_data -to [get_clocks dsp_clk]
# Held data has no hold relation across the crossing.
set_false_path -hold -from $clear_data -to [get_clocks dsp_clk]
