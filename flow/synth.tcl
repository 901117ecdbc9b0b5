yosys -import
source flow/settings.tcl

set clock_period 941
set libs [cell_libs SS]
set seq_lib $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# cells and macros as black boxes
foreach lib [concat $libs [macro_libs]] {
  read_liberty -lib -overwrite $lib
}

# read the design
set slang_args [list --top $design --ignore-assertions \
  --blackboxed-module llr_clock_gate --blackboxed-module llr_clock_mux]
if {[info exists ::env(NUM_VC)] && $::env(NUM_VC) ne ""} {
  lappend slang_args -G NUM_VC=$::env(NUM_VC)
}
read_slang {*}$slang_args {*}$::env(FLOW_RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# root clock cells keep the wrapper instance names
techmap -map flow/clock_cells.v t:llr_clock_gate t:llr_clock_mux
hierarchy -top $design

# generic synthesis
# arrays become word registers first, with no widened words and no register moved into a read port,
# so that each flip-flop of an array is named after its word as in the RTL
memory -nordff -nowiden
synth -top $design -flatten -noabc

# register names
# flip-flops are named before the purge, which keeps one name for each net and often picks a top-level wire or port
yosys rename -wire -move-to-cell t:*DFF*
opt_clean -purge
splitnets

# clock gating on registers that share an enable
# a synchronous reset joins the enable and the data, because the kit has no flop with a reset and clockgate takes only plain enables
techmap -map flow/reset_enable.v
techmap
opt_merge
opt_clean
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_registers
yosys cd $design
foreach gate [tee -q -s result.string select -list t:$clock_gate_cell] {
  connect -port [lindex [split $gate /] 1] SE scan_en
}
yosys cd

# registers, then logic
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D $clock_period -constr $constraints -script flow/abc.script {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge

# constants and feed-throughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# checks and reports
tee -o $build/synth_check.txt check -mapped
check -assert -mapped
set stat_args {}
foreach lib [concat $libs [macro_libs]] {
  lappend stat_args -liberty $lib
}
tee -q -o $build/synth_stat.json stat -json {*}$stat_args
tee -o $build/synth_stat.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
