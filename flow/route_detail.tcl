# Detailed route and the antenna check
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl

load_corners
set out $::env(STAGE_OUT)

detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ASAP7's technology LEF has no antenna rules, so this check can only come out clean. It is
# kept so that the stage reports the same on a kit that has them.
check_antennas -report_file $out/antenna.rpt

save_stage route_detail
