# gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC [NAME=VALUE ..]

lassign $argv out_dir file_list sdc_file
set parameters [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count 8

# LIBRARIES
# SS at 0.63 V and 100 C in all three flavours, which gatesyn mixes by timing and leakage. The
# macro's view goes last, because the first file read sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
foreach vt {L R SL} {
  foreach group {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                 OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                 SEQ_${vt}VT_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group]
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef -library $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef -library $lef_dir/fakeregfile_128x64.lef

# CELLS
# DFFHQx4 has no scan twin, and every flop is swapped for SDFH after the floorplan, so only
# DFFHQN may stand. Tiny drive strengths are barred as in the platform, for routability.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF*}

# REGISTERS
# Registers keep their names, count and polarity, so that the sign-off RTL check and eqcheck
# pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources {}
set list_file [open $file_list]
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
  lappend sources $line
}
close $list_file
set options {}
foreach parameter $parameters { lappend options -parameter $parameter }
read_rtl -top prn_top {*}$options {*}$sources
link_design prn_top

# Clock gates are instantiated through their wrapper; keep every one, open or not.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/prn_top.v
