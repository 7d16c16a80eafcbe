set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# LIBERTY AT SS
foreach flavour $::env(VT_FLAVOURS) {
  foreach name [list \
    asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib] {
    read_liberty $lib_dir/$name
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

# CELLS FOR REPAIR
# The platform's own bar on fractional drives stands. Scan flops and clock
# gates come only from the scan step and synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DLL* DHL*}

# PARASITICS
source $platform_dir/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
