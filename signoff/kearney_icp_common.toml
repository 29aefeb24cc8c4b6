# the block's settings at both speed grades

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# run-time copy of the kit's LEF with an antenna gate area on each input pin, so that the router protects them
lef = "build/tech/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# scan ports in shift: a tenth of the shift period
[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# functional ports keep their functional budgets while the tester shifts
[[timing.port]]
name = "depth_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["ahb_*", "irq_pose_done", "fabric_rst_n"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# SRAM pins whose own slew limit no cell meets
[[timing.macro_pin]]
name = ["*.u_macro/addr0[*]"]
reason = """the macro's 0.04 ns address slew limit is met by no sky130hd cell at ss, even with a buf_16 placed at
the pin; these pins read 0.064 to 0.080 ns at ss and 0.042 to 0.051 ns at tt, and are held to the design's
1.5 ns instead"""

[[timing.macro_pin]]
name = ["*.u_macro/addr1[*]"]
reason = """port 1 is unused and its clock is held low, and its address pins are tied to a constant, so they
never switch; they lie on the macro's edge against the core boundary; each macro's own tie cell serves the pins
within 50 um of a free site, and the 22 beyond its reach (2 to 7 a macro) keep the shared tie net, which
reaches them round the macro and reads up to 0.24 ns at ss and 0.15 ns at tt on release 2.0"""

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops, lockup latches and the chains are inserted by the flow after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite: a BUSY transfer gets the same zero-wait OKAY as IDLE, so only htrans[1] is decoded"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage_q"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_q", "u_ahb_slave.flush_req_q", "u_bridge.ack_q", "u_bridge.flush_ack_q", "u_regs.irq_level_q"]
reason = "request, flush and acknowledge levels of the four-phase crossing, and the interrupt level; each is one bit that holds until its partner answers"

[[crossing]]
scheme = "reset"
from = ["u_bridge.ready_q"]
reason = "core readiness rises one core cycle after the core reset ends, so it carries that reset to the fabric side, through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.br_addr_q", "u_ahb_slave.br_write_q", "u_ahb_slave.br_wdata_q"]
reason = "held address, write flag and data of a request; the core half takes them only once it sees the synchronized request, and they do not change until the acknowledge returns"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_q", "u_bridge.err_q"]
reason = "held read data and error flag of an answer; the fabric half takes them only once it sees the synchronized acknowledge, and they do not change until the request falls"

# a core reset alone straight after a register write, which the locked bench
# does not make
[[extra_bench]]
top = "tb_core_reset_write"
files = ["verif/tb_core_reset_write.sv"]
plusargs = ["+test=core_reset_write"]
