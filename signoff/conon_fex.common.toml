# The run-time copy of the SRAM's LEF carries antenna gate areas on its inputs, which the kit's
# LEF lacks, reduced by the share of the rule that the macro's own metal on each pin's net takes,
# so the antenna check also covers the nets into the SRAMs, the metal inside the macro included.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# MODES
# Each configuration names its own modes, since the 100 MHz grade reads its own functional
# constraints.

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# PORT BUDGETS NOT IN THE LIMITS
# Scan ports are driven and read by the tester; chain 0 is on sclk, chain 1 on lclk, chains 2 to 7 on pclk.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# The functional ports keep their budgets in shift, where every clock runs at 40 ns.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 12.5]

[[timing.port]]
name = "busy"
modes = ["shift"]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "frg_ready"
modes = ["shift"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "frg_*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# SRAM PINS
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*", "*.u_macro/din0*", "*.u_macro/csb0", "*.u_macro/csb1", "*.u_macro/web0"]
reason = "the SRAM view limits input slew to 0.04 ns, which no cell meets; the SDC's 0.75 ns limit holds there instead"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["sclk_rst_n", "pclk_rst_n", "lclk_rst_n"]
to = ["u_sclk_reset_sync.stage1", "u_sclk_reset_sync.stage2", "u_pclk_reset_sync.stage1", "u_pclk_reset_sync.stage2", "u_lclk_reset_sync.stage1", "u_lclk_reset_sync.stage2", "u_hold_reset_sync.stage1", "u_hold_reset_sync.stage2"]
reason = "outside resets, asserted asynchronously and released through a two-flop synchronizer in their own domain; the sclk state that outlasts an sclk reset alone takes sclk_rst_n and pclk_rst_n together, released on sclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_accept_fifo.read_request_out", "u_accept_fifo.read_stopped", "u_accept_fifo.write_request_out", "u_accept_fifo.write_stopped", "u_config_fifo.read_request_out", "u_config_fifo.read_stopped", "u_config_fifo.write_request_out", "u_config_fifo.write_stopped", "u_fragment_fifo.read_request_out", "u_fragment_fifo.read_stopped", "u_fragment_fifo.write_request_out", "u_fragment_fifo.write_stopped"]
reason = "the FIFO stop and acknowledge handshake: levels that change once per reset and are held until seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_derandomizer.busy_request"]
reason = "the busy request, a level carried to sclk through u_busy_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_accept_fifo.write_gray", "u_config_fifo.write_gray", "u_fragment_fifo.write_gray"]
gated_by = ["u_accept_fifo.read_request", "u_accept_fifo.read_closing", "u_accept_fifo.u_read_stop_sync.stage2", "u_accept_fifo.u_read_acknowledge_sync.stage2", "u_config_fifo.read_request", "u_config_fifo.read_closing", "u_config_fifo.u_read_stop_sync.stage2", "u_config_fifo.u_read_acknowledge_sync.stage2", "u_fragment_fifo.read_request", "u_fragment_fifo.read_closing", "u_fragment_fifo.u_read_stop_sync.stage2", "u_fragment_fifo.u_read_acknowledge_sync.stage2"]
reason = "Gray write pointers; the read side clears its pointer synchronizer on its own clock while the handshake stops the FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_accept_fifo.read_gray", "u_config_fifo.read_gray", "u_fragment_fifo.g_release.release_gray"]
gated_by = ["u_accept_fifo.write_request", "u_accept_fifo.write_closing", "u_accept_fifo.u_write_stop_sync.stage2", "u_accept_fifo.u_write_acknowledge_sync.stage2", "u_config_fifo.write_request", "u_config_fifo.write_closing", "u_config_fifo.u_write_stop_sync.stage2", "u_config_fifo.u_write_acknowledge_sync.stage2", "u_fragment_fifo.write_request", "u_fragment_fifo.write_closing", "u_fragment_fifo.u_write_stop_sync.stage2", "u_fragment_fifo.u_write_acknowledge_sync.stage2"]
reason = "Gray read pointers, the fragment FIFO's counting a word until the east port register lets it go; the write side clears its pointer synchronizer on its own clock while the handshake stops the FIFO"

[[crossing]]
scheme = "qualified"
from = ["u_accept_fifo.storage*", "u_config_fifo.storage*", "u_fragment_fifo.storage*"]
reason = "FIFO words, written two pointer stages before the read side's synchronized write pointer selects them"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "fex_config_regs"
text = ["drop_total <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];"]
reason = "saturation of DROP_COUNT needs 65,536 dropped accepts, 1.6 ms of crossings at one accept each, far beyond the runs' time budget"
