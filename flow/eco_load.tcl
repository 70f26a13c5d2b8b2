# ECO DATABASE
# The patched DEF with the changed nets' new wiring, read back as the routed database from which
# the flow's fill, final report and GDS steps go on.
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/fakeregfile_128x64.lef
read_def $::env(SPLICED_DEF)
check_placement
check_antennas -report_file $::env(REPORTS)/eco_antennas.log
write_db $::env(END_ODB)
