# ppmd detailed routing

source flow/common.tcl

read_db $build_dir/6_1_grt.odb
set_routing_layers -signal M2-M7 -clock M4-M7

file mkdir $build_dir/reports
detailed_route \
  -output_drc $build_dir/reports/6_2_route_drc.rpt \
  -output_maze $build_dir/reports/6_2_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $build_dir/reports/6_2_antennas.rpt
write_db $build_dir/6_2_route.odb
