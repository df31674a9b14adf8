# SAFRANBOLU-OFS sign-off configuration, following the implementation
include = "signoff/safranbolu_ofs.limits.toml"
design = "design.json"
# At 24 clients the design has about three times the planned cells, so every tool gets
# three times its usual time-out.
patience = 3

# The build folder of the flow, which make sets with BUILD_DIR
[vars]
build = "build/safranbolu_ofs"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit ships no usable models for these macros, so the project's own are named.
[[macro]]
name = "fakeram_256x128"
model = ["memory/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["memory/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["memory/fakeregfile_64x64.v"]

# In shift the tester drives and strobes the functional ports against scan_clk
# with the scan budget.
[[timing.port]]
name = "ing_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# In func the tester holds the scan inputs, which then reach chain heads of every domain
# within the crossing bound, and the scan outputs keep the shift budget.
[[timing.port]]
name = "dft_si*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "dft_so*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { dft_se = 0 }
ports = ["dft_si*", "dft_so*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched after global placement"

# Hand-off views, committed from make views on the final database
[[rebuilt]]
committed = "views/safranbolu_ofs.lef"
built = "$build/views/safranbolu_ofs.lef"

[[rebuilt]]
committed = "views/safranbolu_ofs_ss.lib"
built = "$build/views/safranbolu_ofs_ss.lib"

[[rebuilt]]
committed = "views/safranbolu_ofs_tt.lib"
built = "$build/views/safranbolu_ofs_tt.lib"

[[rebuilt]]
committed = "views/safranbolu_ofs_ff.lib"
built = "$build/views/safranbolu_ofs_ff.lib"

[[rebuilt]]
committed = "views/safranbolu_ofs_func.sdc"
built = "$build/views/safranbolu_ofs_func.sdc"

[[rebuilt]]
committed = "views/safranbolu_ofs_shift.sdc"
built = "$build/views/safranbolu_ofs_shift.sdc"

# Ports that the interface sizes for the largest configuration
[[allow]]
what = "constant_output"
names = ["egr_cm[9]", "egr_cm[10]", "egr_cm[11]", "egr_cm[12]", "egr_cm[13]"]
reason = "Cm of a frame is 0 to 256, so bits 13:9 of the 14-bit field are always 0, as the interface specification gives them"

[[allow]]
what = "constant_output"
names = ["egr_tag[5]", "ing_crd_client[5]"]
reason = "client numbers take six bits for up to 40 clients; at 24 clients the top bit is always 0"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "the register map is word-aligned and the interface specification has byte-address bits 1:0 ignored"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]"]
reason = "no register of the map has a writable field in bits 30:25"

# Reset synchronizers. Shift mode only shifts the chains and is not searched, so the
# reset bypass of test mode needs no entry of its own.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "odu_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through the two-stage synchronizers in ofs_clock_reset"

# Egress FIFO pointers and flush handshake, core_clk and odu_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.write_gray[*]_reg", "u_egress_fifo.read_gray[*]_reg"]
reason = "Gray-coded FIFO pointers (write_gray and read_gray)"

[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.write_flush_reg", "u_egress_fifo.u_write_state_sync.q_reg", "u_egress_fifo.read_reset_pending_reg"]
reason = "flush handshake levels (write_flush, write_flush_seen and read_reset_pending)"

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.side_entry[*][*]_reg"]
reason = "tag, start of frame and Cm of a FIFO entry are read only once the synchronized write pointer has passed the entry"

# Ramp tick, odu_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tick_sync.tick_toggle_reg"]
reason = "the tick is carried as a toggle and edge-detected in the core domain"

# Register port request and acknowledge, reg_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request_level_reg", "u_cfg_port.ack_level_reg"]
reason = "four-phase handshake levels"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.address_input[*]_reg", "u_cfg_port.wdata_input[*]_reg", "u_cfg_port.write_input_reg"]
reason = "address, write data and direction are held until the synchronized request has been taken"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.access_rdata[*]_reg"]
reason = "read data is written on the core edge that raises the acknowledge and no reset clears it, and reg_clk captures it only while the synchronized acknowledge is high"

# In func the scan outputs follow the last flop of each chain, whatever its domain, and the
# tester reads them only while shifting.
[[crossing]]
scheme = "static"
from = ["*"]
to = ["dft_so*"]
modes = ["func"]
reason = "scan outputs are read only in shift mode"

# The bench takes twelve runs from design.json, and these run beside them
[[extra_bench]]
top = "safranbolu_ofs_tb"
files = ["model/ofs_model_pkg.sv", "tb/ofs_tb_queue_manager.sv", "tb/ofs_tb_framer.sv", "tb/ofs_tb_management.sv", "tb/safranbolu_ofs_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=fill_runs +seed=13", "+test=quota_one +seed=14", "+test=quota_move +seed=15", "+test=reset_cfg_access +seed=16", "+test=stage_runs +seed=1", "+test=reset_config +seed=18", "+test=client_rates +seed=19"]

# Bumps on a 50 um pitch for each rail, VDD and VSS offset by 25 um in both axes. Each bump
# feeds its M9 strap at nine points across its 16 um width.
[power]
# Begin of the bump feed points, generated by flow/pdn.tcl from the die outline
sources.VDD = [
  ["M9", 25.000, 17.000], ["M9", 25.000, 19.000], ["M9", 25.000, 21.000], ["M9", 25.000, 23.000], ["M9", 25.000, 25.000], ["M9", 25.000, 27.000], ["M9", 25.000, 29.000], ["M9", 25.000, 31.000], ["M9", 25.000, 33.000],
  ["M9", 25.000, 67.000], ["M9", 25.000, 69.000], ["M9", 25.000, 71.000], ["M9", 25.000, 73.000], ["M9", 25.000, 75.000], ["M9", 25.000, 77.000], ["M9", 25.000, 79.000], ["M9", 25.000, 81.000], ["M9", 25.000, 83.000],
  ["M9", 25.000, 117.000], ["M9", 25.000, 119.000], ["M9", 25.000, 121.000], ["M9", 25.000, 123.000], ["M9", 25.000, 125.000], ["M9", 25.000, 127.000], ["M9", 25.000, 129.000], ["M9", 25.000, 131.000], ["M9", 25.000, 133.000],
  ["M9", 25.000, 167.000], ["M9", 25.000, 169.000], ["M9", 25.000, 171.000], ["M9", 25.000, 173.000], ["M9", 25.000, 175.000], ["M9", 25.000, 177.000], ["M9", 25.000, 179.000], ["M9", 25.000, 181.000], ["M9", 25.000, 183.000],
  ["M9", 75.000, 17.000], ["M9", 75.000, 19.000], ["M9", 75.000, 21.000], ["M9", 75.000, 23.000], ["M9", 75.000, 25.000], ["M9", 75.000, 27.000], ["M9", 75.000, 29.000], ["M9", 75.000, 31.000], ["M9", 75.000, 33.000],
  ["M9", 75.000, 67.000], ["M9", 75.000, 69.000], ["M9", 75.000, 71.000], ["M9", 75.000, 73.000], ["M9", 75.000, 75.000], ["M9", 75.000, 77.000], ["M9", 75.000, 79.000], ["M9", 75.000, 81.000], ["M9", 75.000, 83.000],
  ["M9", 75.000, 117.000], ["M9", 75.000, 119.000], ["M9", 75.000, 121.000], ["M9", 75.000, 123.000], ["M9", 75.000, 125.000], ["M9", 75.000, 127.000], ["M9", 75.000, 129.000], ["M9", 75.000, 131.000], ["M9", 75.000, 133.000],
  ["M9", 75.000, 167.000], ["M9", 75.000, 169.000], ["M9", 75.000, 171.000], ["M9", 75.000, 173.000], ["M9", 75.000, 175.000], ["M9", 75.000, 177.000], ["M9", 75.000, 179.000], ["M9", 75.000, 181.000], ["M9", 75.000, 183.000],
  ["M9", 125.000, 17.000], ["M9", 125.000, 19.000], ["M9", 125.000, 21.000], ["M9", 125.000, 23.000], ["M9", 125.000, 25.000], ["M9", 125.000, 27.000], ["M9", 125.000, 29.000], ["M9", 125.000, 31.000], ["M9", 125.000, 33.000],
  ["M9", 125.000, 67.000], ["M9", 125.000, 69.000], ["M9", 125.000, 71.000], ["M9", 125.000, 73.000], ["M9", 125.000, 75.000], ["M9", 125.000, 77.000], ["M9", 125.000, 79.000], ["M9", 125.000, 81.000], ["M9", 125.000, 83.000],
  ["M9", 125.000, 117.000], ["M9", 125.000, 119.000], ["M9", 125.000, 121.000], ["M9", 125.000, 123.000], ["M9", 125.000, 125.000], ["M9", 125.000, 127.000], ["M9", 125.000, 129.000], ["M9", 125.000, 131.000], ["M9", 125.000, 133.000],
  ["M9", 125.000, 167.000], ["M9", 125.000, 169.000], ["M9", 125.000, 171.000], ["M9", 125.000, 173.000], ["M9", 125.000, 175.000], ["M9", 125.000, 177.000], ["M9", 125.000, 179.000], ["M9", 125.000, 181.000], ["M9", 125.000, 183.000],
  ["M9", 175.000, 17.000], ["M9", 175.000, 19.000], ["M9", 175.000, 21.000], ["M9", 175.000, 23.000], ["M9", 175.000, 25.000], ["M9", 175.000, 27.000], ["M9", 175.000, 29.000], ["M9", 175.000, 31.000], ["M9", 175.000, 33.000],
  ["M9", 175.000, 67.000], ["M9", 175.000, 69.000], ["M9", 175.000, 71.000], ["M9", 175.000, 73.000], ["M9", 175.000, 75.000], ["M9", 175.000, 77.000], ["M9", 175.000, 79.000], ["M9", 175.000, 81.000], ["M9", 175.000, 83.000],
  ["M9", 175.000, 117.000], ["M9", 175.000, 119.000], ["M9", 175.000, 121.000], ["M9", 175.000, 123.000], ["M9", 175.000, 125.000], ["M9", 175.000, 127.000], ["M9", 175.000, 129.000], ["M9", 175.000, 131.000], ["M9", 175.000, 133.000],
  ["M9", 175.000, 167.000], ["M9", 175.000, 169.000], ["M9", 175.000, 171.000], ["M9", 175.000, 173.000], ["M9", 175.000, 175.000], ["M9", 175.000, 177.000], ["M9", 175.000, 179.000], ["M9", 175.000, 181.000], ["M9", 175.000, 183.000],
  ["M9", 225.000, 17.000], ["M9", 225.000, 19.000], ["M9", 225.000, 21.000], ["M9", 225.000, 23.000], ["M9", 225.000, 25.000], ["M9", 225.000, 27.000], ["M9", 225.000, 29.000], ["M9", 225.000, 31.000], ["M9", 225.000, 33.000],
  ["M9", 225.000, 67.000], ["M9", 225.000, 69.000], ["M9", 225.000, 71.000], ["M9", 225.000, 73.000], ["M9", 225.000, 75.000], ["M9", 225.000, 77.000], ["M9", 225.000, 79.000], ["M9", 225.000, 81.000], ["M9", 225.000, 83.000],
  ["M9", 225.000, 117.000], ["M9", 225.000, 119.000], ["M9", 225.000, 121.000], ["M9", 225.000, 123.000], ["M9", 225.000, 125.000], ["M9", 225.000, 127.000], ["M9", 225.000, 129.000], ["M9", 225.000, 131.000], ["M9", 225.000, 133.000],
  ["M9", 225.000, 167.000], ["M9", 225.000, 169.000], ["M9", 225.000, 171.000], ["M9", 225.000, 173.000], ["M9", 225.000, 175.000], ["M9", 225.000, 177.000], ["M9", 225.000, 179.000], ["M9", 225.000, 181.000], ["M9", 225.000, 183.000],
  ["M9", 275.000, 17.000], ["M9", 275.000, 19.000], ["M9", 275.000, 21.000], ["M9", 275.000, 23.000], ["M9", 275.000, 25.000], ["M9", 275.000, 27.000], ["M9", 275.000, 29.000], ["M9", 275.000, 31.000], ["M9", 275.000, 33.000],
  ["M9", 275.000, 67.000], ["M9", 275.000, 69.000], ["M9", 275.000, 71.000], ["M9", 275.000, 73.000], ["M9", 275.000, 75.000], ["M9", 275.000, 77.000], ["M9", 275.000, 79.000], ["M9", 275.000, 81.000], ["M9", 275.000, 83.000],
  ["M9", 275.000, 117.000], ["M9", 275.000, 119.000], ["M9", 275.000, 121.000], ["M9", 275.000, 123.000], ["M9", 275.000, 125.000], ["M9", 275.000, 127.000], ["M9", 275.000, 129.000], ["M9", 275.000, 131.000], ["M9", 275.000, 133.000],
  ["M9", 275.000, 167.000], ["M9", 275.000, 169.000], ["M9", 275.000, 171.000], ["M9", 275.000, 173.000], ["M9", 275.000, 175.000], ["M9", 275.000, 177.000], ["M9", 275.000, 179.000], ["M9", 275.000, 181.000], ["M9", 275.000, 183.000],
  ["M9", 325.000, 17.000], ["M9", 325.000, 19.000], ["M9", 325.000, 21.000], ["M9", 325.000, 23.000], ["M9", 325.000, 25.000], ["M9", 325.000, 27.000], ["M9", 325.000, 29.000], ["M9", 325.000, 31.000], ["M9", 325.000, 33.000],
  ["M9", 325.000, 67.000], ["M9", 325.000, 69.000], ["M9", 325.000, 71.000], ["M9", 325.000, 73.000], ["M9", 325.000, 75.000], ["M9", 325.000, 77.000], ["M9", 325.000, 79.000], ["M9", 325.000, 81.000], ["M9", 325.000, 83.000],
  ["M9", 325.000, 117.000], ["M9", 325.000, 119.000], ["M9", 325.000, 121.000], ["M9", 325.000, 123.000], ["M9", 325.000, 125.000], ["M9", 325.000, 127.000], ["M9", 325.000, 129.000], ["M9", 325.000, 131.000], ["M9", 325.000, 133.000],
  ["M9", 325.000, 167.000], ["M9", 325.000, 169.000], ["M9", 325.000, 171.000], ["M9", 325.000, 173.000], ["M9", 325.000, 175.000], ["M9", 325.000, 177.000], ["M9", 325.000, 179.000], ["M9", 325.000, 181.000], ["M9", 325.000, 183.000]
]
sources.VSS = [
  ["M9", 50.000, 42.000], ["M9", 50.000, 44.000], ["M9", 50.000, 46.000], ["M9", 50.000, 48.000], ["M9", 50.000, 50.000], ["M9", 50.000, 52.000], ["M9", 50.000, 54.000], ["M9", 50.000, 56.000], ["M9", 50.000, 58.000],
  ["M9", 50.000, 92.000], ["M9", 50.000, 94.000], ["M9", 50.000, 96.000], ["M9", 50.000, 98.000], ["M9", 50.000, 100.000], ["M9", 50.000, 102.000], ["M9", 50.000, 104.000], ["M9", 50.000, 106.000], ["M9", 50.000, 108.000],
  ["M9", 50.000, 142.000], ["M9", 50.000, 144.000], ["M9", 50.000, 146.000], ["M9", 50.000, 148.000], ["M9", 50.000, 150.000], ["M9", 50.000, 152.000], ["M9", 50.000, 154.000], ["M9", 50.000, 156.000], ["M9", 50.000, 158.000],
  ["M9", 50.000, 192.000], ["M9", 50.000, 194.000], ["M9", 50.000, 196.000], ["M9", 50.000, 198.000], ["M9", 50.000, 200.000], ["M9", 50.000, 202.000], ["M9", 50.000, 204.000], ["M9", 50.000, 206.000], ["M9", 50.000, 208.000],
  ["M9", 100.000, 42.000], ["M9", 100.000, 44.000], ["M9", 100.000, 46.000], ["M9", 100.000, 48.000], ["M9", 100.000, 50.000], ["M9", 100.000, 52.000], ["M9", 100.000, 54.000], ["M9", 100.000, 56.000], ["M9", 100.000, 58.000],
  ["M9", 100.000, 92.000], ["M9", 100.000, 94.000], ["M9", 100.000, 96.000], ["M9", 100.000, 98.000], ["M9", 100.000, 100.000], ["M9", 100.000, 102.000], ["M9", 100.000, 104.000], ["M9", 100.000, 106.000], ["M9", 100.000, 108.000],
  ["M9", 100.000, 142.000], ["M9", 100.000, 144.000], ["M9", 100.000, 146.000], ["M9", 100.000, 148.000], ["M9", 100.000, 150.000], ["M9", 100.000, 152.000], ["M9", 100.000, 154.000], ["M9", 100.000, 156.000], ["M9", 100.000, 158.000],
  ["M9", 100.000, 192.000], ["M9", 100.000, 194.000], ["M9", 100.000, 196.000], ["M9", 100.000, 198.000], ["M9", 100.000, 200.000], ["M9", 100.000, 202.000], ["M9", 100.000, 204.000], ["M9", 100.000, 206.000], ["M9", 100.000, 208.000],
  ["M9", 150.000, 42.000], ["M9", 150.000, 44.000], ["M9", 150.000, 46.000], ["M9", 150.000, 48.000], ["M9", 150.000, 50.000], ["M9", 150.000, 52.000], ["M9", 150.000, 54.000], ["M9", 150.000, 56.000], ["M9", 150.000, 58.000],
  ["M9", 150.000, 92.000], ["M9", 150.000, 94.000], ["M9", 150.000, 96.000], ["M9", 150.000, 98.000], ["M9", 150.000, 100.000], ["M9", 150.000, 102.000], ["M9", 150.000, 104.000], ["M9", 150.000, 106.000], ["M9", 150.000, 108.000],
  ["M9", 150.000, 142.000], ["M9", 150.000, 144.000], ["M9", 150.000, 146.000], ["M9", 150.000, 148.000], ["M9", 150.000, 150.000], ["M9", 150.000, 152.000], ["M9", 150.000, 154.000], ["M9", 150.000, 156.000], ["M9", 150.000, 158.000],
  ["M9", 150.000, 192.000], ["M9", 150.000, 194.000], ["M9", 150.000, 196.000], ["M9", 150.000, 198.000], ["M9", 150.000, 200.000], ["M9", 150.000, 202.000], ["M9", 150.000, 204.000], ["M9", 150.000, 206.000], ["M9", 150.000, 208.000],
  ["M9", 200.000, 42.000], ["M9", 200.000, 44.000], ["M9", 200.000, 46.000], ["M9", 200.000, 48.000], ["M9", 200.000, 50.000], ["M9", 200.000, 52.000], ["M9", 200.000, 54.000], ["M9", 200.000, 56.000], ["M9", 200.000, 58.000],
  ["M9", 200.000, 92.000], ["M9", 200.000, 94.000], ["M9", 200.000, 96.000], ["M9", 200.000, 98.000], ["M9", 200.000, 100.000], ["M9", 200.000, 102.000], ["M9", 200.000, 104.000], ["M9", 200.000, 106.000], ["M9", 200.000, 108.000],
  ["M9", 200.000, 142.000], ["M9", 200.000, 144.000], ["M9", 200.000, 146.000], ["M9", 200.000, 148.000], ["M9", 200.000, 150.000], ["M9", 200.000, 152.000], ["M9", 200.000, 154.000], ["M9", 200.000, 156.000], ["M9", 200.000, 158.000],
  ["M9", 200.000, 192.000], ["M9", 200.000, 194.000], ["M9", 200.000, 196.000], ["M9", 200.000, 198.000], ["M9", 200.000, 200.000], ["M9", 200.000, 202.000], ["M9", 200.000, 204.000], ["M9", 200.000, 206.000], ["M9", 200.000, 208.000],
  ["M9", 250.000, 42.000], ["M9", 250.000, 44.000], ["M9", 250.000, 46.000], ["M9", 250.000, 48.000], ["M9", 250.000, 50.000], ["M9", 250.000, 52.000], ["M9", 250.000, 54.000], ["M9", 250.000, 56.000], ["M9", 250.000, 58.000],
  ["M9", 250.000, 92.000], ["M9", 250.000, 94.000], ["M9", 250.000, 96.000], ["M9", 250.000, 98.000], ["M9", 250.000, 100.000], ["M9", 250.000, 102.000], ["M9", 250.000, 104.000], ["M9", 250.000, 106.000], ["M9", 250.000, 108.000],
  ["M9", 250.000, 142.000], ["M9", 250.000, 144.000], ["M9", 250.000, 146.000], ["M9", 250.000, 148.000], ["M9", 250.000, 150.000], ["M9", 250.000, 152.000], ["M9", 250.000, 154.000], ["M9", 250.000, 156.000], ["M9", 250.000, 158.000],
  ["M9", 250.000, 192.000], ["M9", 250.000, 194.000], ["M9", 250.000, 196.000], ["M9", 250.000, 198.000], ["M9", 250.000, 200.000], ["M9", 250.000, 202.000], ["M9", 250.000, 204.000], ["M9", 250.000, 206.000], ["M9", 250.000, 208.000],
  ["M9", 300.000, 42.000], ["M9", 300.000, 44.000], ["M9", 300.000, 46.000], ["M9", 300.000, 48.000], ["M9", 300.000, 50.000], ["M9", 300.000, 52.000], ["M9", 300.000, 54.000], ["M9", 300.000, 56.000], ["M9", 300.000, 58.000],
  ["M9", 300.000, 92.000], ["M9", 300.000, 94.000], ["M9", 300.000, 96.000], ["M9", 300.000, 98.000], ["M9", 300.000, 100.000], ["M9", 300.000, 102.000], ["M9", 300.000, 104.000], ["M9", 300.000, 106.000], ["M9", 300.000, 108.000],
  ["M9", 300.000, 142.000], ["M9", 300.000, 144.000], ["M9", 300.000, 146.000], ["M9", 300.000, 148.000], ["M9", 300.000, 150.000], ["M9", 300.000, 152.000], ["M9", 300.000, 154.000], ["M9", 300.000, 156.000], ["M9", 300.000, 158.000],
  ["M9", 300.000, 192.000], ["M9", 300.000, 194.000], ["M9", 300.000, 196.000], ["M9", 300.000, 198.000], ["M9", 300.000, 200.000], ["M9", 300.000, 202.000], ["M9", 300.000, 204.000], ["M9", 300.000, 206.000], ["M9", 300.000, 208.000],
  ["M9", 350.000, 42.000], ["M9", 350.000, 44.000], ["M9", 350.000, 46.000], ["M9", 350.000, 48.000], ["M9", 350.000, 50.000], ["M9", 350.000, 52.000], ["M9", 350.000, 54.000], ["M9", 350.000, 56.000], ["M9", 350.000, 58.000],
  ["M9", 350.000, 92.000], ["M9", 350.000, 94.000], ["M9", 350.000, 96.000], ["M9", 350.000, 98.000], ["M9", 350.000, 100.000], ["M9", 350.000, 102.000], ["M9", 350.000, 104.000], ["M9", 350.000, 106.000], ["M9", 350.000, 108.000],
  ["M9", 350.000, 142.000], ["M9", 350.000, 144.000], ["M9", 350.000, 146.000], ["M9", 350.000, 148.000], ["M9", 350.000, 150.000], ["M9", 350.000, 152.000], ["M9", 350.000, 154.000], ["M9", 350.000, 156.000], ["M9", 350.000, 158.000],
  ["M9", 350.000, 192.000], ["M9", 350.000, 194.000], ["M9", 350.000, 196.000], ["M9", 350.000, 198.000], ["M9", 350.000, 200.000], ["M9", 350.000, 202.000], ["M9", 350.000, 204.000], ["M9", 350.000, 206.000], ["M9", 350.000, 208.000]
]
# End of the generated bump feed points
