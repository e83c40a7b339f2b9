# Baikonur-CPR partition constraints (units ps and fF)

# Mode: func unless SIGNOFF_MODE names shift, as a Tcl or an environment variable
set timing_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set timing_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set timing_mode $::env(SIGNOFF_MODE)
}

# Speed grade: 800 unless CPR_GRADE names 900, as a Tcl or an environment variable
set grade 800
if {[info exists ::CPR_GRADE]} {
    set grade $::CPR_GRADE
} elseif {[info exists ::env(CPR_GRADE)]} {
    set grade $::env(CPR_GRADE)
}
switch -- $grade {
    800 { set dsp_period 1250 }
    900 { set dsp_period 1111 }
    default { error "unknown speed grade $grade" }
}

# dsp_clk
set shift [expr {$timing_mode eq "shift"}]
create_clock -name dsp_clk -period [expr {$shift ? 10000 : $dsp_period}] [get_ports dsp_clk]
set_clock_uncertainty -setup 35 [get_clocks dsp_clk]
set_clock_uncertainty -hold 8 [get_clocks dsp_clk]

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

# The register files have a typical view only, so their arcs carry 10% either way.
foreach macro {fakeregfile_64x64 fakeregfile_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Drivers and loads at the partition edge
# The timing views for the top are written from a copy without the driver line, because the
# model would otherwise fold the driver into every arc of the block.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set dsp [at_mean_arrival dsp_clk]

# Port budgets
# Every partition port meets a top register, which keeps 40% of the dsp_clk cycle for its side
# and the wire between them (500 ps at 800 MHz, 445 ps at 900 MHz). That leaves 60% inside the
# partition for an input and for the clock-to-output and buffering of an output.
set outside [expr {$grade == 900 ? 445 : 500}]
# in_* come from the top's input registers, phase_* from its broadcast registers, cfg_* and
# dsp_rst_n from a configuration and reset register kept for each partition.
set_input_delay {*}$dsp -max $outside [get_ports {dsp_rst_n in_* phase_* cfg_*}]
set_input_delay {*}$dsp -min 0 [get_ports {dsp_rst_n in_* phase_* cfg_*}]

# out_* go to the top's output registers, pilot_* to its demodulator, stat_* to the status registers.
set_output_delay {*}$dsp -max $outside [get_ports {out_* pilot_* stat_*}]
set_output_delay {*}$dsp -min 0 [get_ports {out_* pilot_* stat_*}]

# Scan chains
# In shift, scan enable is an input of the shift clock with the budget of a scan input, and is
# not held by case analysis. Its fall into capture and its rise back to shift are then timed to
# every scan flop's SE pin and every clock gate's test enable, which decides in capture whether
# the gated registers load.
if {$shift} {
    set_input_delay {*}$dsp -max $outside [get_ports scan_en]
    set_input_delay {*}$dsp -min 0 [get_ports scan_en]
}
set_input_delay {*}$dsp -max $outside [get_ports scan_in*]
set_input_delay {*}$dsp -min 0 [get_ports scan_in*]
set_output_delay {*}$dsp -max $outside [get_ports scan_out*]
set_output_delay {*}$dsp -min 0 [get_ports scan_out*]
