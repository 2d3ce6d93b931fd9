# Parasitic extraction of one stage of xpic_tx
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] names.tcl]
set stage $::env(STAGE)
read_stage $stage
rename_nets_apart extract
read_corner_libs [lmap {corner lib rc} $corners { set corner }]

# Extract each corner with the kit's rules of that corner and the kit's via resistances, as
# sign-off does. The extraction encodes every wire again and drops the router's patches
# (run 18: 5,580 patches in routed.odb, none in repaired.odb), so this session writes SPEF
# and never a database.
set_via_resistances
foreach corner $loaded_corners {
  step "extract $corner"
  extract_parasitics -ext_model_file [corner_rules $corner]
  write_spef $build_dir/${stage}_$corner.spef.tmp
  file rename -force $build_dir/${stage}_$corner.spef.tmp $build_dir/${stage}_$corner.spef
}
