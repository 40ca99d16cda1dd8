# modes: func and scan_shift for sign-off, which sets SIGNOFF_MODE, and
# flow for the implementation stages, which times func with scan_en free
if {![info exists sdc_mode]} {
  set sdc_mode flow
  if {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
  }
}
set core_period [dict get {func 1000 flow 1000 scan_shift 10000} $sdc_mode]

# core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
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

# port environment; the timing views keep the clock's transition from this
# driving cell but not its delay, which write_timing_model counts into every arc
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates, and 10% on the macros, whose Liberty is typical only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]

# every port group (desc, mark, host, record, status, window, reset, scan):
# 0.50 ns outside, which leaves 0.40 ns inside after uncertainty and the
# 70 ps kept for skew and OCV between the levels
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 500 [all_inputs -no_clocks]
set_input_delay {*}$core_arrival -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core_arrival -max 500 [all_outputs]
set_output_delay {*}$core_arrival -min 0 [all_outputs]
if {$sdc_mode eq "flow"} {
  # the flow times func with scan_en free, at the core period; scan_en itself
  # changes only between shift cycles, which come at the 10 ns shift period, so
  # here it keeps the 9.5 ns that scan_shift mode gives it and its tree is not
  # sized for a functional cycle
  set_input_delay {*}$core_arrival -max [expr {500 - 9000}] [get_ports scan_en]
}
