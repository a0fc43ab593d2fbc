# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 27 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_clk}]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM macros have only a typical view, so they carry 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# SCAN ENABLE
# scan_en is high while the chains shift, so every scan flop takes SI and the clock gates are forced open.
# It is set after the reference pins are chosen: with the kit's clock-gate view, OpenSTA passes no rising
# edge through a gate whose SE is held at 1, so the registers behind the gates would drop out of the mean
# arrival. Chosen first, the reference pins are those of the func mode, where the gates pass the clock.
set_case_analysis 1 [get_ports scan_en]

# CORE CLOCK PORTS
set core_inputs [get_ports {npu_tvalid npu_tdata[*] npu_tlast cdr_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {npu_tready cdr_valid cdr_data[*] cdr_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# APB CLOCK PORTS
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[7]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[7]}]
set_input_delay {*}$apb_outside -max 4000 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 4000 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# RESETS
# Both resets are asynchronous at the pins and reach only the first stage of their two-flop
# synchronizers. The zero input delay only anchors the pin for the timer. The bounds below
# replace the clock relation and keep the pin-to-flop delay within one core period.
set core_reset_stage [get_pins {u_core_reset.u_sync.stage1_q*/D}]
set apb_reset_stage [get_pins {u_apb_reset.u_sync.stage1_q*/D}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock apb_clk [get_ports apb_rst_n]

# Asynchronous core reset into u_core_reset.u_sync
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_stage
# No hold relation exists for an asynchronous pin
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_stage

# Asynchronous APB reset into u_apb_reset.u_sync
set_max_delay 909 -ignore_clock_latency -from [get_ports apb_rst_n] -to $apb_reset_stage
# No hold relation exists for an asynchronous pin
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_stage

# APB TO CORE
# The request (u_apb_slave.req_q) enters u_regfile.u_req_sync. Address, direction and write
# data are held while the request is high and are loaded into u_regfile.access_*_q only on
# the synchronized request, two core edges or more after they settled. Each bound keeps the
# skew to the request within one core period, and hold is cut because the clocks are
# unrelated. The synchronizer and the qualification are held by the sign-off crossings check.
set request_stage [get_pins {u_regfile.u_req_sync.stage1_q*/D}]
set request_capture [get_pins {u_regfile.access_addr_q*/D u_regfile.access_write_q*/D u_regfile.access_wdata_q*/D}]

# Request into its synchronizer
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to $request_stage
# No hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks apb_clk] -to $request_stage

# Held request fields, qualified by the synchronized request
set_max_delay 909 -ignore_clock_latency -from [get_clocks apb_clk] -to $request_capture
# No hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks apb_clk] -to $request_capture

# CORE TO APB
# The acknowledge (u_regfile.ack_q) enters u_apb_slave.u_ack_sync. The response
# (u_regfile.ack_rdata_q, ack_err_q) is loaded at the edge where the acknowledge rises and is
# held until the next request, and u_apb_slave loads prdata_q and pslverr_q from it only on
# the synchronized acknowledge. The interrupt level (u_regfile.irq_core_q) enters
# u_apb_slave.u_irq_sync. Bounds and hold cuts follow the request side, and the sign-off
# crossings check holds this side too.
set acknowledge_stage [get_pins {u_apb_slave.u_ack_sync.stage1_q*/D}]
set response_capture [get_pins {u_apb_slave.prdata*/D u_apb_slave.pslverr*/D}]
set interrupt_stage [get_pins {u_apb_slave.u_irq_sync.stage1_q*/D}]

# Acknowledge into its synchronizer
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_stage
# No hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_stage

# Held response, qualified by the synchronized acknowledge
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to $response_capture
# No hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to $response_capture

# Interrupt level into its synchronizer
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to $interrupt_stage
# No hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to $interrupt_stage
