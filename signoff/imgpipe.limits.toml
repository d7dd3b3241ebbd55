# image pipeline: the specification's limits

kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 0.99

[[timing.clock]]
name = "core_clk"
period_ns = 0.975
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "pixel_clk"
period_ns = 0.99
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "bus_clk"
period_ns = 0.7
uncertainty_ns = [0.01, 0.02]

[[timing.clock]]
name = "core_gclk"
period_ns = 0.99
uncertainty_ns = [0.01, 0.02]
modes = ["pixel"]

[[timing.port]]
name = "*"
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "synchroniser"
from = ["*input_fifo.wr_gray_q*", "*input_fifo.wr_bin_q[4]", "*input_fifo.rd_gray_q*", "*input_fifo.rd_bin_q[4]", "*registers.apply_req", "*core_copy.apply_ack"]
reason = "Gray FIFO pointers, whose top bit synthesis keeps under the binary count's name (wr_bin_q[4], rd_bin_q[4]), and the four-phase APPLY handshake"

[[crossing]]
scheme = "qualified"
from = ["*input_fifo.storage_q*", "*registers.held"]
reason = "FIFO words qualified by the synchronised write pointer; settings held from the request until the core acknowledges, because an APPLY is only taken while the handshake is idle"

[[crossing]]
scheme = "reset"
from = ["pixel_rst_n", "core_rst_n", "bus_rst_n"]
reason = "raw resets, each released through its own reset synchronisers"

[[allow]]
what = "constant_output"
names = ["bus_rdata[11]", "bus_rdata[12]", "bus_rdata[13]", "bus_rdata[14]", "bus_rdata[15]"]
reason = "the register bus is 16 bits wide and the widest register has 11 bits, so these read 0"

[[allow]]
what = "unread_input"
names = ["bus_wdata[11]", "bus_wdata[12]", "bus_wdata[13]", "bus_wdata[14]", "bus_wdata[15]"]
reason = "the register bus is 16 bits wide and the widest register has 11 bits, so these bits are ignored"
