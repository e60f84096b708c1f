# ============================================================================
# repair.tcl : electrical and setup repair after the stitch
# ============================================================================

source flow/common/platform.tcl
source flow/cpr_subcarrier/settings.tcl
thread_setting

open_stage $build_dir/scan_stitch.odb
read_sdc $sdc_file
set_routing_layers -signal $min_signal_layer-$max_routing_layer
estimate_parasitics -placement

# scan_en is held at 0 in the functional mode, and repair leaves a constant
# net as it is: lift the case analysis so that the enable gets its port
# buffer and its tree.
unset_case_analysis [get_ports scan_en]
buffer_ports
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin

report_wns
report_tns
report_design_area

save_stage $build_dir/repair
