# gatesyn script: gatesyn tools/synth.tcl TOP OUT_DIR SDC FILELIST [BOX_LIB ...]
lassign $argv top out_dir sdc file_list
set box_libs [lrange $argv 4 end]

set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Views from the flow's platform, which the layout and sign-off read too, else from the kit
proc view {kind name} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/$kind/$name
  if {[file exists $platform]} { return $platform }
  return $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/$kind/$name
}

# Libraries, cells first because the first file sets the units
read_liberty [view lib sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macros {
  read_liberty [view lib ${macro}_slow_1p08V_125C.lib]
}
foreach lib $box_libs {
  read_liberty $lib
}
read_lef -tech [view lef sg13g2_tech.lef]
read_lef -library [view lef sg13g2_stdcell.lef]
foreach macro $macros {
  read_lef -library [view lef $macro.lef]
}

# Scan flops are swapped in after the floorplan, and the clock gates come from the RTL only
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_antennanp sg13g2_fill* sg13g2_decap*}

# Registers keep their names and are neither dropped nor merged, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 4

# A hardened partition whose views exist is read as a macro, otherwise it stays a black box
set sources {}
set handle [open $file_list]
foreach line [split [read $handle] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $handle
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} { set boxes $::env(SYNTH_BLACKBOXES) }
set options {}
foreach box $boxes { lappend options -blackbox $box }
# The partition is read as the sign-off's RTL reader takes it: bits of unpacked arrays named as there,
# and values that the language leaves open (a read past the end of the ingress queue's read-out buffer)
# given as there. With the defaults, the sign-off's check of the netlist against the RTL found 1,426
# ingress registers whose next states it could not match. At the top these options join the rows of
# the meter's update queue, which that reader keeps apart, so the top keeps the defaults.
set read_options {}
if {$top eq "tsn_port"} { set read_options {-arrays bits -undefined yosys68} }
read_rtl -top $top {*}$read_options {*}$options {*}$sources

if {[info exists ::env(SYNTH_RESETS)]} { set_reset_inputs $::env(SYNTH_RESETS) }
read_sdc -read_dir /opt/signoff $sdc

file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages -removed $out_dir/synth.removed.txt

report_results > $out_dir/synth.results.txt
report_cell_usage > $out_dir/synth.cells.txt
report_design_area > $out_dir/synth.area.txt
report_checks -path_count 10 > $out_dir/synth.paths.txt
write_netlist $out_dir/synth.v
