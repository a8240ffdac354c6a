read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $::env(SRAM_LIB)
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# A first global route of the placed cells, with the stock capacity cut, shows where the
# channels and the centre column run short of tracks before the tree adds to them.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1-met4 0.2
global_route -allow_congestion -congestion_iterations 30 -congestion_report_file $::env(REPORT).rpt -verbose
