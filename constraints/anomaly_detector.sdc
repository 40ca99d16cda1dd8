# modes: func and scan_shift for sign-off, which sets SIGNOFF_MODE, and
# flow for the implementation stages, which times func with scan_en free
if {![info exists sdc_mode]} {
  set sdc_mode flow
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  }
}
set core_period [dict get {func 1000 flow 1000 scan_shift 10000} $sdc_mode]
set fabric_period [dict get {func 2500 flow 2500 scan_shift 10000} $sdc_mode]

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# fabric clock, asynchronous to the core clock
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable by mode
if {$sdc_mode eq "func"} {
  # functional timing: no flop shifts and every clock gate follows its enable
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "scan_shift"} {
  # shift timing: every scan flop takes SI; the case analysis goes on the
  # flops and not on scan_en, because OpenSTA passes no clock edge through an
  # ICG whose SE is held at 1, which would leave the gated registers untimed
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates, and 10% on the macros, whose Liberty is typical only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set fabric_arrival [at_mean_arrival fabric_clk]

# descriptors in, west edge
set_input_delay {*}$core_arrival -max 400 [get_ports {in_valid in_desc[*]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {in_valid in_desc[*]}]

# descriptors out, east edge
set_output_delay {*}$core_arrival -max 450 [get_ports {out_valid out_desc[*] out_alarm out_tracked}]
set_output_delay {*}$core_arrival -min 0 [get_ports {out_valid out_desc[*] out_alarm out_tracked}]

# window tick, south edge
set_input_delay {*}$core_arrival -max 500 [get_ports window_tick]
set_input_delay {*}$core_arrival -min 0 [get_ports window_tick]

# host fabric, south edge
set ahb_inputs [get_ports {ahb_sel ahb_write ahb_ready ahb_addr[*] ahb_trans[*] ahb_size[*] ahb_burst[*] ahb_prot[*] ahb_wdata[*]}]
set ahb_outputs [get_ports {ahb_readyout ahb_resp ahb_irq ahb_rdata[*]}]
set_input_delay {*}$fabric_arrival -max 1250 $ahb_inputs
set_input_delay {*}$fabric_arrival -min 0 $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1250 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0 $ahb_outputs

# scan, south edge: chains 0 to 19 shift on the core clock and chain 20 on
# the fabric clock; 200 ps outside in every mode, since the chains are wired
# in func too, and scan_en counts from the core clock alone, so that its
# paths into the fabric domain fall under the crossing bound
set core_chains {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_arrival -max 200 $core_scan_in
set_input_delay {*}$core_arrival -min 0 $core_scan_in
set_output_delay {*}$core_arrival -max 200 $core_scan_out
set_output_delay {*}$core_arrival -min 0 $core_scan_out
set_input_delay {*}$fabric_arrival -max 200 [get_ports {scan_in[20]}]
set_input_delay {*}$fabric_arrival -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric_arrival -max 200 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric_arrival -min 0 [get_ports {scan_out[20]}]
if {$sdc_mode eq "scan_shift"} {
  set_input_delay {*}$core_arrival -max 200 [get_ports scan_en]
  set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
} elseif {$sdc_mode eq "flow"} {
  # the flow times func with scan_en free, at the core period; scan_en itself
  # changes only between shift cycles, which come at the 10 ns shift period, so
  # here it keeps the 9.8 ns that scan_shift mode gives it and its tree is not
  # sized for a functional cycle
  set_input_delay {*}$core_arrival -max [expr {200 - 9000}] [get_ports scan_en]
  set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
}

# crossings end in a synchronizer or are held stable by the four-phase
# handshake, so only their skew is bounded, to one core period; hold has no
# meaning between asynchronous clocks
# core to fabric, skew bound
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# core to fabric, asynchronous
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# fabric to core, skew bound
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# fabric to core, asynchronous
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# the raw resets are asynchronous and reach only the first stage of their own
# synchronizer, so the wire is bounded to one core period, with no hold check
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock fabric_clk [get_ports fabric_rst_n]
# the reset wire bound
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# the resets are asynchronous
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# design rules
if {$sdc_mode eq "flow"} {
  # the stages repair slew to 10% under the 320 ps limit, because the routed top broke it
  # on 21 pins that global route parasitics had left within it
  set_max_transition 288 [current_design]
}
