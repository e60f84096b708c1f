# ============================================================================
# repair.tcl : port buffers, electrical and setup repair of the top
# ============================================================================

source flow/common/platform.tcl
source flow/slioch_cpr/settings.tcl
thread_setting

open_top_stage $build_dir/scan_stitch.odb
read_sdc $sdc_file
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
estimate_parasitics -placement

# Every switching port gets its own buffer beside the pin, an LVT one, since
# 1,200 port buffers would spend much of the SLVT share. scan_en is held at 0
# in the functional mode, and repair leaves a constant net as it is: lift the
# case analysis so that the enable gets its port buffer and tree.
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell $port_buffer
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin

report_wns
report_tns
report_design_area

save_stage $build_dir/repair
