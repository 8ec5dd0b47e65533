# Modes, port budgets, crossings and allowances, shared with the sign-off configuration of a functional ECO.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# cfg_clk_out is the generated clock at the forwarded port, cfg_clk in the functional mode and scan_clk in shift.
[[timing.clock]]
name = "cfg_clk_out"
modes = ["func"]
period_ns = 26.6667
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "cfg_clk_out"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "axi_*"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = ["g_stream*.u_fifo.u_ram.u_sram_*/addr0*", "g_stream*.u_fifo.u_ram.u_sram_*/addr1*", "g_stream*.u_fifo.u_ram.u_sram_*/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no cell meets, so they are held to the 1.0 ns limit of the SDC"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.write_gray", "u_ingress.read_gray"]
reason = "Gray pointers of the ingress FIFO, each bit into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_deskew.aligned"]
reason = "lane alignment, a level that the core side takes through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.memory"]
reason = "ingress FIFO words, read only after their write pointer has passed its synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n"]
to = ["u_clocks.core_hold_meta"]
modes = ["func"]
reason = "the gate enables and the cfg divider take the core reset on clock edges, through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through a reset synchronizer in each domain that they clear"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_clocks.u_cfg_reset.meta", "u_clocks.u_cfg_reset.stable"]
modes = ["func"]
reason = "asynchronous reset of the AXI readys, released through its own reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_rst_n"]
to = ["u_clocks.cfg_clear_meta"]
modes = ["func"]
reason = "the cfg reset is also synchronized at assertion and release, so that the configuration clears on a core clock edge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32 bits wide and the specification ignores the byte address bits"

[[allow]]
what = "unread_input"
names = ["axi_wdata[7]", "axi_wdata[15]", "axi_wdata[19]", "axi_wdata[23]", "axi_wdata[27]", "axi_wdata[31]"]
reason = "no writable register field holds these bits, which read 0"
