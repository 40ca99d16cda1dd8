source $::env(TECH)

read_db $::env(INPUT)
foreach lib [concat $::lib_files(SS) $::macro_libs] {
  read_liberty $lib
}
if {$::env(LEVEL) ne $::env(SLICE)} {
  read_liberty [file join $::env(SLICE_VIEWS) $::env(SLICE)_SS.lib]
}

# each stage's own view: ideal clocks at placement, placement wires after the tree,
# global routes after global route, and the extraction once routed
set stage $::env(STAGE)
set ::clock_tree_built [expr {$stage ne "3_place"}]
read_sdc $::env(SDC)
source $::env(LAYER_RC)
set_routing_layers -signal $::signal_layers($::env(LEVEL)) -clock $::clock_layers($::env(LEVEL))
switch $stage {
  3_place -
  4_cts {
    estimate_parasitics -placement
  }
  5_1_groute {
    estimate_parasitics -global_routing
  }
  6_final {
    read_spef $::env(SPEF)
  }
  default {
    error "no stage $stage"
  }
}

# the set-up's margins, or those of a file under trial
if {[info exists ::env(MARGINS)]} {
  source $::env(MARGINS)
}
set margin [dict get [dict create 3_place $::setup_margin(place) 4_cts $::setup_margin(cts) 5_1_groute $::setup_margin(grt) 6_final 0] \
  $stage]
file mkdir $::env(REPORTS)
set handle [open [file join $::env(REPORTS) ${stage}_metrics.json] w]
puts $handle [format {{"stage": "%s", "margin_ps": %s, "setup_wns_ps": %.2f, "setup_tns_ps": %.2f}} $stage $margin \
  [worst_slack -max] [total_negative_slack -max]]
close $handle
puts [format "%s: setup WNS %.1f ps at SS, margin %s ps" $stage [worst_slack -max] $margin]
