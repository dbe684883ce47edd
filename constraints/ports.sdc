# Port delays, drivers and loads. The mode's top file sets the outside
# share of each interface in the array budget (ps).

# Electrical environment. The block's timing views are written with ideal
# input drivers (constraints/groundsel_views.sdc).
if {![info exists ::ideal_input_drivers] || !$::ideal_input_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# Brick fill and drain
set brick_inputs [get_ports {brick_in_valid brick_in_data[*] brick_out_ready}]
set brick_outputs [get_ports {brick_in_ready brick_out_valid brick_out_data[*]}]
set_input_delay {*}$core_outside -max $budget(brick) $brick_inputs
set_input_delay {*}$core_outside -min 0 $brick_inputs
set_output_delay {*}$core_outside -max $budget(brick) $brick_outputs
set_output_delay {*}$core_outside -min 0 $brick_outputs

# Ray descriptors
set desc_inputs [get_ports {desc_valid desc_data[*]}]
set desc_outputs [get_ports desc_ready]
set_input_delay {*}$core_outside -max $budget(desc) $desc_inputs
set_input_delay {*}$core_outside -min 0 $desc_inputs
set_output_delay {*}$core_outside -max $budget(desc) $desc_outputs
set_output_delay {*}$core_outside -min 0 $desc_outputs

# Projection samples out, corrections in
set proj_inputs [get_ports {proj_out_ready proj_in_valid proj_in_data[*]}]
set proj_outputs [get_ports {proj_out_valid proj_out_data[*] proj_in_ready}]
set_input_delay {*}$core_outside -max $budget(proj) $proj_inputs
set_input_delay {*}$core_outside -min 0 $proj_inputs
set_output_delay {*}$core_outside -max $budget(proj) $proj_outputs
set_output_delay {*}$core_outside -min 0 $proj_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $budget(apb) $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $budget(apb) $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Scan. Chain 15 runs on pclk, so its two pins are timed against pclk.
set scan_core_inputs {scan_en}
set scan_core_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_core_inputs "scan_in\[$chain\]"
    lappend scan_core_outputs "scan_out\[$chain\]"
}
set scan_core_delay [expr {$budget(scan) * $core_period}]
set scan_apb_delay [expr {$budget(scan) * $apb_period}]
set_input_delay {*}$core_outside -max $scan_core_delay [get_ports $scan_core_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $scan_core_inputs]
set_output_delay {*}$core_outside -max $scan_core_delay [get_ports $scan_core_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $scan_core_outputs]
set_input_delay {*}$apb_outside -max $scan_apb_delay [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max $scan_apb_delay [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Resets, bounded in exceptions.sdc
set_input_delay {*}$core_outside -max $budget(reset) [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$apb_outside -max $budget(reset) [get_ports presetn]
set_input_delay {*}$apb_outside -min 0 [get_ports presetn]
