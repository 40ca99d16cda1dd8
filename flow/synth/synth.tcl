yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set here [file dirname [info script]]
source [file join $::env(TECH_DIR) tech.tcl]

# cells and macros as black boxes
foreach lib [concat $lib_files(SS) $macro_libs] {
  read_liberty -lib $lib
}

# rtl, with the hardened blocks as black boxes
set blackboxes {}
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  lappend blackboxes --blackboxed-module $module
}
read_slang --threads $::env(YOSYS_MAX_THREADS) --top $top --keep-hierarchy --ignore-assertions {*}$blackboxes {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# the rtl's clock gate becomes the kit's ICG, with its test enable on SE;
# read_slang gives each instance a module of its own, named after its path
chtype -set clock_gate t:clock_gate\$*
techmap -map [file join $here clock_gate.v] t:clock_gate
hierarchy -top $top
select -assert-none t:clock_gate

# generic synthesis, one module at a time, so that each block keeps its own structure
synth -top $top -booth -noabc -extra-map +/choices/kogge-stone.v
select -assert-none t:\$_DLATCH*

# name every register after its output bit
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# plain flops first, so that abc sees the inverter on QN
set seq_lib [lsearch -inline -glob $lib_files(SS) *SEQ_LVT_SS.lib]
set flop_cell [lindex $synthesis_flops 0]
set keep_out {}
foreach cell [concat $scan_flops $clock_gates] {
  lappend keep_out -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$keep_out
select -assert-none t:\$_*DFF*

# logic mapping for delay against the core period; abc's own script with
# -D sizes without end on paths that cannot meet it, so ours stops after one pass
set flavours [split [string trim $::env(SYNTH_FLAVOURS)]]
set libs {}
foreach lib $lib_files(SS) {
  foreach flavour $flavours {
    if {[string match *_${flavour}_SS.lib $lib] && ![string match *SEQ* $lib]} {
      lappend libs -liberty $lib
    }
  }
}
set no_map {}
foreach cell [concat $tie_cells $clock_inverters $hold_cells] {
  lappend no_map -dont_use $cell
}
set constraints [file join $out abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx4_ASAP7_75t_L"
# about three cell inputs and a short wire
puts $handle "set_load 2.0"
close $handle
abc -D 1000 -constr $constraints -script [file join $here abc_delay.script] {*}$libs {*}$no_map
opt_clean -purge

# flat from here on, and no merging, so that duplicated registers and the
# synchronizers stay as the rtl has them
flatten
opt_clean -purge
yosys cd $top

# every flop a scan flop, SE on scan_en, SI low until the chains are stitched
set scan_cell [lindex $scan_flops 0]
set flops [tee -q -s result.string select -list t:$flop_cell]
chtype -set $scan_cell t:$flop_cell
foreach flop $flops {
  set name [lindex [split $flop /] end]
  tee -q connect -port $name SE scan_en
  tee -q connect -port $name SI 1'b0
}
yosys cd ..

# hardened blocks keep their own defaults, since the rtl overrides none, and
# the netlist readers of the back end take no parameters
foreach module [split [string trim $::env(SYNTH_BLACKBOXES)]] {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

# ties and feedthroughs
hilomap -singleton -hicell [lsearch -inline $tie_cells TIEHI*] H -locell [lsearch -inline $tie_cells TIELO*] L
opt_clean -purge
insbuf -buf [lsearch -inline $signal_cells BUFx2_*] A Y
splitnets
opt_clean -purge

# reports and netlist
tee -o [file join $out synth_check.txt] check -assert -mapped
set stat_libs {}
foreach lib [concat $lib_files(SS) $macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -q -o [file join $out synth_stat.json] stat -json {*}$stat_libs
tee -o [file join $out synth_stat.txt] stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
