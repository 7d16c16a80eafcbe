package require json
yosys -import

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(TMPDIR) /tmp

# DESIGN
set design_file $root/design.json
if {[info exists ::env(DESIGN_JSON)]} { set design_file [file normalize $::env(DESIGN_JSON)] }
set channel [open $design_file]
set design [json::json2dict [read $channel]]
close $channel
set top [dict get $design top]

set out_dir $root/build/gmm
if {[info exists ::env(SYNTH_OUT)]} { set out_dir [file normalize $::env(SYNTH_OUT)] }
file mkdir $out_dir/lib

# LIBERTY
# ABC reads no gzip, so the SS views are unpacked into the build folder. Each
# is renamed into place whole, so that a run beside this one never reads half.
set std_libs {}
foreach name {
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
  asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
  asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
} {
  set target $out_dir/lib/[regsub {\.gz$} $name {}]
  exec gzip -dcf $platform/lib/NLDM/$name > $target.[pid]
  file rename -force $target.[pid] $target
  lappend std_libs $target
}
set seq_lib [lindex $std_libs end]

set macro_libs {}
foreach macro [dict get $design macros] {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}

foreach lib [concat $std_libs $macro_libs] {
  read_liberty -lib $lib
}

# Fractional drives are barred as on the platform, DFFHQx4 because it has no
# scan twin, and asynchronous flops because none of them can be scanned.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# RTL
set sources {}
foreach file [dict get $design files] {
  lappend sources [file join $root $file]
}
read_slang -j 4 -D SYNTHESIS --ignore-assertions --top $top {*}$sources
# An ASIC flop has no initial value, so any that the RTL gives is dropped.
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -flatten -top $top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# FLIP-FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC MAPPING
set constraints $out_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

set liberty_args {}
foreach lib $std_libs {
  lappend liberty_args -liberty $lib
}
# ABC's gain-based mapper (map) is aimed at 600 ps, which leaves the rest of
# the period for clock-to-output, setup, uncertainty, derates and wires. The
# default &nf script mapped the scheduler and lanes about 280 ps slower for
# 2% less area.
abc -D 600 -constr $constraints {*}$liberty_args {*}$dont_use_args \
  -script {+strash;dch;map,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}}

# CLEANUP
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# NETLIST
write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v

# CELL COUNT
set macro_libs_args {}
foreach lib $macro_libs {
  lappend macro_libs_args -liberty $lib
}
tee -q -o $out_dir/1_synth_stat.txt stat {*}$liberty_args {*}$macro_libs_args

proc count {selection} {
  return [llength [split [string trim [tee -q -s result.string select -list $selection]] "\n"]]
}

set total [count $top/c:*]
set buffers [count $top/t:BUF*]
set ties [count $top/t:TIE*]
set flops [count $top/t:DFF*]
set gates [count $top/t:ICG*]
set macros 0
foreach macro [dict get $design macros] {
  incr macros [count $top/t:$macro]
}
set logic [expr {$total - $buffers - $ties}]

set channel [open $out_dir/1_synth_stat.txt a]
puts $channel "\nCell counts of $top"
puts $channel [format "  %-28s %8d" "all cells" $total]
puts $channel [format "  %-28s %8d" "logic cells (no buffer, tie)" $logic]
puts $channel [format "  %-28s %8d" "buffers" $buffers]
puts $channel [format "  %-28s %8d" "ties" $ties]
puts $channel [format "  %-28s %8d" "flip-flops" $flops]
puts $channel [format "  %-28s %8d" "clock gates" $gates]
puts $channel [format "  %-28s %8d" "macros" $macros]
close $channel
puts "logic_cells $logic synth_cells $total flops $flops"
