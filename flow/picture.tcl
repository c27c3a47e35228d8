# Picture of a level at one stage, from its DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  set lef $platform/$macro.lef
  if {![file exists $lef]} { set lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef }
  read_lef $lef
}
if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
  foreach lef $::env(FLOW_BLOCK_LEFS) { read_lef $lef }
}
set stage place
if {[info exists ::env(FLOW_STAGE)]} { set stage $::env(FLOW_STAGE) }
read_def $::env(FLOW_BUILD)/$stage.def

save_image -width 480 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_BUILD)/$stage.full.png
