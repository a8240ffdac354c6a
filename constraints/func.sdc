# CLOCKS
create_clock -name sclk -period 24.950 [get_ports sclk]
create_clock -name pclk -period 11.764 [get_ports pclk]
create_clock -name lclk -period 12.475 [get_ports lclk]
set_clock_uncertainty -setup 0.749 [get_clocks sclk]
set_clock_uncertainty -setup 0.353 [get_clocks pclk]
set_clock_uncertainty -setup 0.375 [get_clocks lclk]
set_clock_uncertainty -hold 0.050 [all_clocks]

# TEST ENABLE
# Held low at sign-off only. In the flow scan_en stays free, so that the shift paths into the
# scan inputs of the flops are timed and get hold repair with the functional ones.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [concat [all_inputs] [all_outputs]]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# SLEW
# The SRAMs' own 0.04 ns limit on address and mask pins is beyond any cell, so the flow reads a
# copy of their view without it. This limit, which no pin-level limit can narrow in the timer,
# holds for their pins instead.
set_max_transition 0.75 [current_design]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set sclk_outside [at_mean_arrival sclk]
set pclk_outside [at_mean_arrival pclk]
set lclk_outside [at_mean_arrival lclk]

# west samples, from the adjacent deserializer
set_input_delay {*}$sclk_outside -max 10.0 [get_ports smp_*]
set_input_delay {*}$sclk_outside -min 0.0 [get_ports smp_*]

# west commands, from the decoder across the die
set_input_delay {*}$sclk_outside -max 12.5 [get_ports cmd_*]
set_input_delay {*}$sclk_outside -min 0.0 [get_ports cmd_*]
set_output_delay {*}$sclk_outside -max 12.5 [get_ports busy]
set_output_delay {*}$sclk_outside -min 0.0 [get_ports busy]

# east fragments, to the link framer
set_output_delay {*}$lclk_outside -max 5.0 [get_ports {frg_data[*] frg_valid}]
set_output_delay {*}$lclk_outside -min 0.0 [get_ports {frg_data[*] frg_valid}]
set_input_delay {*}$lclk_outside -max 5.6 [get_ports frg_ready]
set_input_delay {*}$lclk_outside -min 0.0 [get_ports frg_ready]

# scan chains, 0 on sclk, 1 on lclk, 2 to 7 on pclk, wired in this mode too
set_input_delay {*}$sclk_outside -max 5.0 [get_ports {scan_in[0]}]
set_input_delay {*}$sclk_outside -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$sclk_outside -max 5.0 [get_ports {scan_out[0]}]
set_output_delay {*}$sclk_outside -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$lclk_outside -max 5.0 [get_ports {scan_in[1]}]
set_input_delay {*}$lclk_outside -min 0.0 [get_ports {scan_in[1]}]
set_output_delay {*}$lclk_outside -max 5.0 [get_ports {scan_out[1]}]
set_output_delay {*}$lclk_outside -min 0.0 [get_ports {scan_out[1]}]
set_input_delay {*}$pclk_outside -max 5.0 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$pclk_outside -min 0.0 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$pclk_outside -max 5.0 [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$pclk_outside -min 0.0 [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# RESETS
set reset_ports [get_ports {sclk_rst_n pclk_rst_n lclk_rst_n}]
# Asserted asynchronously and released through the reset synchronizer of each domain.
set_max_delay 10.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports -comment "asynchronous input, no hold relation"

# CROSSING FIFOS
# The accept and configuration FIFOs are written on sclk and read on pclk, the fragment FIFO is
# written on pclk and read on lclk. Their pointer stages also load a clear from their own clock,
# so the bounds name the clock they come from.
set accept_pointer [get_pins {u_accept_fifo.write_gray_stage1*/D}]
set pointers_from_sclk [get_pins {u_config_fifo.write_gray_stage1*/D}]
set pointers_from_pclk [get_pins {u_accept_fifo.read_gray_stage1*/D u_config_fifo.read_gray_stage1*/D u_fragment_fifo.write_gray_stage1*/D}]
set pointers_from_lclk [get_pins {u_fragment_fifo.read_gray_stage1*/D}]
set pclk_storage [get_cells {u_accept_fifo.storage* u_config_fifo.storage*}]
set lclk_storage [get_cells {u_fragment_fifo.storage*}]

# The fixed window latency counts on the accept write pointer reaching its first pclk stage early.
set_max_delay 2.0 -ignore_clock_latency -from [get_clocks sclk] -to $accept_pointer
set_false_path -hold -from [get_clocks sclk] -to $accept_pointer -comment "Gray pointer between asynchronous clocks"
# Gray pointers change one bit at a time, so a bound well under one period keeps them coherent.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks sclk] -to $pointers_from_sclk
set_false_path -hold -from [get_clocks sclk] -to $pointers_from_sclk -comment "Gray pointer between asynchronous clocks"
# Gray pointers change one bit at a time, so a bound well under one period keeps them coherent.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks pclk] -to $pointers_from_pclk
set_false_path -hold -from [get_clocks pclk] -to $pointers_from_pclk -comment "Gray pointers between asynchronous clocks"
# Gray pointers change one bit at a time, so a bound well under one period keeps them coherent.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks lclk] -to $pointers_from_lclk
set_false_path -hold -from [get_clocks lclk] -to $pointers_from_lclk -comment "Gray pointer between asynchronous clocks"
# A storage word is written two pointer stages before the reading side can select it.
set_max_delay 11.764 -ignore_clock_latency -from $pclk_storage -to [get_clocks pclk]
set_false_path -hold -from $pclk_storage -to [get_clocks pclk] -comment "read on the other clock"
# A storage word is written two pointer stages before the reading side can select it.
set_max_delay 12.475 -ignore_clock_latency -from $lclk_storage -to [get_clocks lclk]
set_false_path -hold -from $lclk_storage -to [get_clocks lclk] -comment "read on the other clock"

# SYNCHRONIZERS
# Every first stage of a level synchronizer, the handshakes of the FIFOs included. The reset
# synchronizers are left out because their first stage loads a constant.
set sync_inputs {}
foreach pin [get_pins {*.stage1*/D}] {
  if {![string match *reset* [get_full_name $pin]]} {
    lappend sync_inputs $pin
  }
}
# A level crosses through two stages, so its wire only has to settle well within one period.
set_max_delay 5.0 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs -comment "asynchronous level into a synchronizer"

# The pipeline SRAMs are written on sclk and read on pclk. Their two ports have no timing arc
# between them, so they need no exception, and the offset range keeps the ports on different rows.
