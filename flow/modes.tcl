# ============================================================================
# modes.tcl  Constraints of one sign-off mode on the placed design
# ============================================================================

source flow/common.tcl

set mode $::env(MODE)
read_db $build/3_place.odb
read_libraries
read_sdc constraints/$level.$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $build/reports
check_setup -verbose > $build/reports/check_setup_$mode.txt
report_checks -path_delay min_max -format end -group_path_count 5 > $build/reports/place_paths_$mode.txt
if {[file size $build/reports/check_setup_$mode.txt] > 0} {
    error "mode $mode leaves gaps: $build/reports/check_setup_$mode.txt"
}
