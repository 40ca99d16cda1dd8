source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/check_latency.tcl
source [file dirname [info script]]/../pdn/check_supply.tcl
source [file dirname [info script]]/../report/stage_metrics.tcl
source [file dirname [info script]]/balance_sinks.tcl
source [file dirname [info script]]/scan_order.tcl
source [file dirname [info script]]/tree_repair.tcl

read_db $::env(INPUT)
read_corners {SS FF}
set block [ord::get_db_block]

# the tree builder would give the SRAMs a macro tree of their own, clocked well ahead of their
# registers, so their clock pins leave the clock net until the register tree stands
set macro_clocks {}
foreach pin [macro_clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  lappend macro_clocks [list $iterm [expr {[llength [$net getBTerms]] ? [[lindex [$net getBTerms] 0] getName] : ""}]]
  $iterm disconnect
}
puts "[llength $macro_clocks] macro clock pins off the clock net"

# register tree; the builder stops with CTS-0118 on its dummy loads, so it goes without them
file mkdir $::env(REPORTS)
# a level may bound the leaves' clusters, which the builder otherwise sizes by the buffers' load limit
set clustering {}
if {[info exists ::env(CTS_CLUSTER_SIZE)]} {
  lappend clustering -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
clock_tree_synthesis -buf_list $::clock_buffers -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable {*}$clustering -repair_clock_nets -dont_use_dummy_load

# the free leaves: clock buffers that drive flops and have only buffers between them and a clock port
proc ungated {inst} {
  while {1} {
    set net [[input_term $inst] getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_master [$driver getInst] $::clock_buffers]} {
      return ""
    }
    set inst [$driver getInst]
  }
}

set flops [concat $::scan_flops $::synthesis_flops]
set leaves {}
foreach inst [$block getInsts] {
  if {![is_master $inst $::clock_buffers]} {
    continue
  }
  set output [output_term $inst]
  set sinks 0
  foreach term [[$output getNet] getITerms] {
    if {[lsearch -exact $flops [[[$term getInst] getMaster] getName]] >= 0} {
      incr sinks
    }
  }
  set port [ungated $inst]
  if {$sinks && $port ne ""} {
    lappend leaves [list $output $port]
  }
}
puts "[llength $leaves] ungated leaf buffers"
macro_clock_leaves $macro_clocks $leaves

set_propagated_clock [all_clocks]

# registers on repair buffers, slow upper nets and wide leaves of the tree, where the level asks for it
if {[info exists ::env(CTS_NET_SLEW)]} {
  rehome_repair_sinks $leaves $::env(CTS_CLUSTER_DIAMETER)
  split_slow_clock_nets $::env(CTS_NET_SLEW) $::env(CTS_GROUP_GAP)
  split_wide_leaves $::env(CTS_LEAF_SPAN)
}

# gated registers, SRAMs and blocks to the registers' mean, by placement parasitics
estimate_parasitics -placement
report_clock_spread "4_cts before balancing" SS
balance_clock_sinks 4_cts SS $::env(CTS_BALANCE_ROUNDS) {estimate_parasitics -placement}

# the tree builder stacks its delay buffers at one point, where the legalizer's default search
# window can be full (DPL-0036 at the top), so a level can set a wider one
set displacement {}
if {[info exists ::env(CTS_DETAIL_DISPLACEMENT)]} {
  set displacement [list -max_displacement $::env(CTS_DETAIL_DISPLACEMENT)]
}
set_placement_padding -global -left $::env(DETAIL_PADDING) -right $::env(DETAIL_PADDING)
detailed_placement {*}$displacement

# chains again on the tree's leaves, before any hold repair
order_scan_chains $::env(SCAN_STRIP) $::env(SYNC_FIRST_STAGE) $::env(SCAN_CHAINS)
detailed_placement {*}$displacement

# the port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_spread 4_cts SS
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF
report_clock_latency -scenes SS
check_latency $::env(CLOCK) SS $::env(CLOCK_LATENCY_TARGET)
report_corners "after the tree"

# setup at SS with the stage margin, then hold at FF with the listed hold cells
repair_timing -setup -setup_margin $::setup_margin(cts) -verbose
repair_hold $::scan_hold_margin(cts) $::hold_margin(cts) $::setup_margin(cts) hold_cts {} {estimate_parasitics -placement}

detailed_placement {*}$displacement
check_placement -verbose
global_connect
check_supply

estimate_parasitics -placement
report_corners "after repair"
write_stage_metrics 4_cts $::setup_margin(cts) [corner_slack SS max] [corner_tns SS max] \
  [corner_slack FF min] [corner_tns FF min]
puts [format "setup WNS %.1f ps at SS after the clock tree margin of %s ps" \
  [expr {[corner_slack SS max] - $::setup_margin(cts)}] $::setup_margin(cts)]
report_clock_skew -setup -scenes SS
report_clock_skew -hold -scenes FF
report_clock_spread "4_cts after repair" SS
report_clock_latency -scenes SS > $::env(REPORTS)/4_cts_latency_SS.rpt
report_clock_latency -scenes FF > $::env(REPORTS)/4_cts_latency_FF.rpt
check_latency $::env(CLOCK) SS $::env(CLOCK_LATENCY_TARGET)
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS)/4_cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  > $::env(REPORTS)/4_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
report_cell_usage
write_db $::env(OUTPUT)
