set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# LIBERTY BY CORNER
# CORNERS names the sessions' corners, slow and fast for repair, one at a time
# for the hand-off views.
set corner_process {slow SS typical TT fast FF}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set process [dict get $corner_process $corner]
  foreach flavour $::env(VT_FLAVOURS) {
    foreach name [list \
      asap7sc7p5t_AO_${flavour}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${flavour}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SIMPLE_${flavour}_${process}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $lib_dir/$name
    }
  }
  # The fakeram views are typical only, so every corner reads the same file
  # and the SDC derates it.
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# CELLS FOR REPAIR
# The same bar as in placement.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DLL* DHL*}

# PARASITICS AND LAYERS
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M4 to M7 with M5 (19 ohm/um) as its typical layer.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# SCAN PINS IN THE STAGES
# The stages time functional mode with both scan pins free, so that hold
# repair also sees the shift paths. scan_mode holds one value in each sign-off
# mode, so its paths are cut. scan_en is timed from its port in sign-off's
# shift mode, at the 10 ns shift clock with no exception, where its 2 ns
# input delay leaves about 8 ns for a tree of well under one, so the stages
# cut only its setup, which the 1 ns functional clock would otherwise judge. Its hold here is the same check as
# in shift mode: both clocks rise at time zero in both modes, and the port's
# earliest change is the mean clock arrival in both SDCs.
proc cut_scan_pins {} {
  set_false_path -from [get_ports scan_mode]
  set_false_path -setup -from [get_ports scan_en]
}
