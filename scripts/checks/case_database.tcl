# Database of a self-test case, from its DEF and the kit's LEFs
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_256x256.lef
foreach lef [split [expr {[info exists ::env(CASE_LEFS)] ? $::env(CASE_LEFS) : ""}]] {
  read_lef $lef
}
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
