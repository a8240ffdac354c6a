set out_dir $::env(SYNTH_DIR)
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
file mkdir $out_dir

# LIBRARIES
# The SRAM view comes last, since the first library sets the units.
read_liberty $cell_libs/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_port_buffer sky130_fd_sc_hd__buf_4
set_thread_count $::env(NUM_CORES)

# REGISTERS
# Registers keep their polarity and their names, and equal or constant ones stay, so that the
# sign-off register check and the equivalence proof pair them one to one with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top conon_fex {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The always-enabled gate would be dropped as a constant clock path.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_4"]

# BUILD
synthesize -stages $out_dir/stages
write_netlist $out_dir/conon_fex.v

# REPORTS
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
