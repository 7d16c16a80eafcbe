#!/usr/bin/env tclsh
# Usage: tclsh scripts/scan_shift.tcl NETLIST [WORK_DIR]

package require json

set root [file normalize [file join [file dirname [info script]] ..]]
set netlist [file normalize [lindex $argv 0]]
set work [file normalize [expr {[llength $argv] > 1 ? [lindex $argv 1] : "$root/build/gmm/scan_shift"}]]
if {![file exists $netlist]} {
  puts stderr "scan_shift: no netlist $netlist"
  exit 1
}
file mkdir $work
set platform $::env(FLOW_HOME)/platforms/asap7

# NETLIST
set channel [open $netlist]
set text [read $channel]
close $channel
regsub -all {//[^\n]*} $text {} text

set loads {}
set cells {}
set inputs {}
set outputs {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^(input|output)\s+(\[\d+:\d+\]\s+)?(\S+)$} $statement -> direction range name]} {
    lappend [expr {$direction eq "input" ? "inputs" : "outputs"}] [list $name [string trim $range]]
  } elseif {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> left right]} {
    dict lappend loads $right [list assign $left]
  } elseif {[regexp {^(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell inst pins]} {
    if {$cell in {module wire}} continue
    dict set cells $inst cell $cell
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)} $pins] {
      dict set cells $inst pins $pin $net
      dict lappend loads $net [list $inst $pin]
    }
  }
}

# The next scan element behind a net, through buffers and inverters:
# {kind name parity}, with kind flop, latch or port.
proc next_element {net loads cells} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {![dict exists $loads $net]} continue
    foreach load [dict get $loads $net] {
      lassign $load inst pin
      if {$inst eq "assign"} {
        if {[string match scan_out* $pin]} {
          lappend found [list port $pin $parity]
        } else {
          lappend queue [list $pin $parity]
        }
        continue
      }
      set cell [dict get $cells $inst cell]
      if {[string match SDFH* $cell] && $pin eq "SI"} {
        lappend found [list flop $inst [expr {!$parity}]]
      } elseif {[string match DLL* $cell] && $pin eq "D"} {
        lappend found [list latch $inst $parity]
      } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "A"} {
        lappend queue [list [dict get $cells $inst pins Y] $parity]
      } elseif {[string match INV* $cell] && $pin eq "A"} {
        lappend queue [list [dict get $cells $inst pins Y] [expr {!$parity}]]
      }
    }
    if {[string match scan_out* $net]} {
      lappend found [list port $net $parity]
    }
  }
  if {[llength $found] != 1} {
    error "scan_shift: net $net leads to [llength $found] scan elements: $found"
  }
  return [lindex $found 0]
}

# CHAINS
set lengths {}
set parities {}
set chain 0
while {[dict exists $loads "scan_in\[$chain\]"]} {
  set net "scan_in\[$chain\]"
  set length 0
  set parity 0
  set seen {}
  while {1} {
    lassign [next_element $net $loads $cells] kind name step
    set parity [expr {$parity ^ $step}]
    if {$kind eq "port"} {
      if {$name ne "scan_out\[$chain\]"} {
        error "scan_shift: scan_in\[$chain\] ends at $name"
      }
      break
    }
    if {[dict exists $seen $name]} {
      error "scan_shift: chain $chain loops at $name"
    }
    dict set seen $name 1
    if {$kind eq "flop"} {
      incr length
      set net [dict get $cells $name pins QN]
    } else {
      set net [dict get $cells $name pins Q]
    }
  }
  lappend lengths $length
  lappend parities $parity
  puts "scan_shift: chain $chain has $length flops"
  incr chain
}
if {$chain == 0} {
  puts stderr "scan_shift: no scan_in port drives a chain"
  exit 1
}
set flops 0
dict for {inst data} $cells {
  if {[string match SDFH* [dict get $data cell]]} {
    incr flops
  }
}
if {[tcl::mathop::+ {*}$lengths] != $flops} {
  puts stderr "scan_shift: the chains hold [tcl::mathop::+ {*}$lengths] of $flops scan flops"
  exit 1
}

# CELL MODELS
# Yosys writes the cells' Liberty functions as Verilog, with every flop on a
# nonblocking assignment, so gated and buffered clocks cause no race. It has
# no model for a clock gate's statetable, which is written here.
set design [json::json2dict [read [set channel [open $root/design.json]]]]
close $channel
set script {}
foreach flavour {LVT SLVT} {
  foreach name [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavour}_SS_nldm_*.lib*] {
    if {[string match *FAKE* $name]} continue
    lappend script "read_liberty -ignore_miss_func $name"
  }
}
foreach macro [dict get $design macros] {
  lappend script "read_liberty -lib $platform/lib/NLDM/$macro.lib"
}
lappend script "write_verilog -noattr $work/cells.v" "write_verilog -noattr -blackboxes $work/macros.v"
set ::env(TMPDIR) /tmp
exec yosys -q -p [join $script "; "] >@ stdout 2>@ stderr

set channel [open $work/clock_gates.v w]
foreach cell [lsort -unique [lmap {inst data} $cells {dict get $data cell}]] {
  if {![string match ICG* $cell]} continue
  puts $channel "module $cell (output GCLK, input ENA, input SE, input CLK);"
  puts $channel "  reg enable;"
  puts $channel "  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE;"
  puts $channel "  assign GCLK = CLK & enable;"
  puts $channel "endmodule"
}
close $channel

# TESTBENCH
set cycles [expr {[tcl::mathfunc::max {*}$lengths] + 256}]
set channel [open $work/scan_shift_tb.sv w]
puts $channel "`timescale 1ns/1ps"
puts $channel "module scan_shift_tb;"
foreach port [concat $inputs $outputs] {
  lassign $port name range
  puts $channel "  logic $range $name;"
}
puts $channel "  localparam int CHAINS = $chain;"
puts $channel "  localparam int CYCLES = $cycles;"
puts $channel {
  gmm_top dut (.*);

  int length [CHAINS];
  bit inverts [CHAINS];
  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];
  int failed;

  initial begin}
for {set index 0} {$index < $chain} {incr index} {
  puts $channel "    length\[$index\] = [lindex $lengths $index];"
  puts $channel "    inverts\[$index\] = [lindex $parities $index];"
}
foreach port $inputs {
  lassign $port name range
  puts $channel "    $name = '0;"
}
puts $channel {
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      for (int t = 0; t < CYCLES; t++) begin
        pattern[c][t] = $urandom % 2;
      end
      scan_in[c] = pattern[c][0];
    end

    // Both clocks rise together. Scan_out is read and scan_in changes 2.5 ns
    // after the falling edge, once the lockup latches have opened.
    for (int edges = 1; edges < CYCLES; edges++) begin
      #2.5 clk = 1'b1; lite_clk = 1'b1;
      #5 clk = 1'b0; lite_clk = 1'b0;
      #2.5;
      for (int c = 0; c < CHAINS; c++) begin
        if (edges >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== (pattern[c][edges - length[c]] ^ inverts[c])) begin
            errors[c]++;
          end
        end
        scan_in[c] = pattern[c][edges];
      end
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", c, length[c], checked[c], errors[c]);
      if (errors[c] != 0 || checked[c] == 0) failed++;
    end
    if (failed == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d chains", failed);
    $finish;
  end

endmodule}
close $channel

# SIMULATION
exec iverilog -g2012 -o $work/scan_shift.vvp -s scan_shift_tb \
  $work/cells.v $work/macros.v $work/clock_gates.v $netlist $work/scan_shift_tb.sv >@ stdout 2>@ stderr
set log [exec vvp -n $work/scan_shift.vvp 2>@ stderr]
puts $log
if {![string match "*SCAN SHIFT PASS*" $log]} {
  exit 1
}
