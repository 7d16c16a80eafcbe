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

set out_dir $root/build/unit_cells
if {[info exists ::env(SYNTH_OUT)]} { set out_dir [file normalize $::env(SYNTH_OUT)] }
file mkdir $out_dir/lib

# LIBERTY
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
read_slang -j 2 -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$sources
setattr -unset init
hierarchy -check -top $top

# UNITS
# Slang elaborates every instance as a module of its own, named after its
# path (lane$gmm_top.u_score_engine.g_lane[0].u_lane). The instances of the
# top and of the score engine keep their boundary, and all below them is
# flattened into them as in the flow.
set unit_pattern [string map [list TOP $top] {^(\S+)\$TOP\.(?:u_[^.]+|u_score_engine\.(?:u_[^.]+|g_lane\[\d+\]\.u_lane))$}]
set units {}
foreach line [split [tee -q -s result.string ls] "\n"] {
  if {[regexp $unit_pattern [string trim $line] name type]} {
    dict set units $name $type
    setattr -mod -set keep_hierarchy 1 [string map [list "\[" ? "\]" ?] $name]
  }
}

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
abc -D 600 -constr $constraints {*}$liberty_args {*}$dont_use_args \
  -script {+strash;dch;map,{D};topo;stime,-c;buffer,-c;upsize,-c,{D};dnsize,-c,{D}}

# CLEANUP
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# CELLS BY MODULE
set macro_libs_args {}
foreach lib $macro_libs {
  lappend macro_libs_args -liberty $lib
}
tee -q -o $out_dir/unit_cells_stat.txt stat -top $top {*}$liberty_args {*}$macro_libs_args
tee -q -o $out_dir/unit_cells_stat.json stat -json {*}$liberty_args {*}$macro_libs_args
set channel [open $out_dir/unit_cells_stat.json]
set stat [json::json2dict [read $channel]]
close $channel

# Clock gates, buffers and ties count as logic.
set rows {}
dict for {module figures} [dict get $stat modules] {
  set name [string trimleft $module "\\"]
  if {$name eq $top} {
    set type $top
  } elseif {[dict exists $units $name]} {
    set type [dict get $units $name]
  } else {
    continue
  }
  set flops 0
  set logic 0
  set macros 0
  dict for {cell number} [dict get $figures num_cells_by_type] {
    set cell [string trimleft $cell "\\"]
    if {[dict exists $units $cell]} {
      continue
    } elseif {[string match DFF* $cell]} {
      incr flops $number
    } elseif {$cell in [dict get $design macros]} {
      incr macros $number
    } else {
      incr logic $number
    }
  }
  if {![dict exists $rows $type]} {
    dict set rows $type {copies 0 flops 0 logic 0 macros 0}
  }
  foreach {key value} [list copies 1 flops $flops logic $logic macros $macros] {
    dict set rows $type $key [expr {[dict get $rows $type $key] + $value}]
  }
}

# TABLE
set order [lsort -integer -decreasing -index 1 [lmap {type row} $rows {
  list $type [expr {[dict get $row flops] + [dict get $row logic]}]
}]]
set sums {flops 0 logic 0 macros 0}
set lines [list [format "%-14s %6s %11s %9s %9s %7s" unit copies flip-flops logic cells macros]]
set table {}
foreach entry $order {
  set type [lindex $entry 0]
  set row [dict get $rows $type]
  dict with row {
    lappend lines [format "%-14s %6d %11d %9d %9d %7d" $type $copies $flops $logic [expr {$flops + $logic}] $macros]
    lappend table [list "``$type``" $copies $flops $logic [expr {$flops + $logic}]]
  }
  foreach key {flops logic macros} {
    dict incr sums $key [dict get $row $key]
  }
}
dict with sums {
  set cells [expr {$flops + $logic}]
  lappend lines [format "%-14s %6s %11d %9d %9d %7d" total "" $flops $logic $cells $macros]
  lappend table [list total "" $flops $logic $cells]
}

set channel [open $out_dir/unit_cells.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]

set channel [open $out_dir/unit_cells.rst w]
puts $channel ".. list-table:: Synthesized cells by unit\n   :header-rows: 1\n"
foreach row [linsert $table 0 {unit copies flip-flops logic cells}] {
  set marker "   * -"
  foreach value $row {
    regsub -all {\d(?=(\d{3})+$)} $value {&,} value
    puts $channel [string trimright "$marker $value"]
    set marker "     -"
  }
}
close $channel
