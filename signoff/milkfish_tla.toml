include = ["signoff/milkfish_tla.limits.toml", "signoff/milkfish_tla.sources.toml"]
design = "designs/milkfish_tla.json"

# The whole design is about 150,000 cells, so every tool gets three times
# its usual time.
patience = 3

[files]
synth = "build/milkfish_tla/synth.v"
odb = "build/milkfish_tla/final.odb"
gds = "build/milkfish_tla/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

# The partition's views from its routed database, a Liberty view a corner
[[macro]]
name = "milkfish_bank"
lef = "build/milkfish_bank/views/milkfish_bank.lef"
gds = "build/milkfish_bank/final.gds"
lib = { slow = "build/milkfish_bank/views/milkfish_bank_slow.lib", typical = "build/milkfish_bank/views/milkfish_bank_typical.lib", fast = "build/milkfish_bank/views/milkfish_bank_fast.lib" }
report = "build/signoff/milkfish_bank/report.json"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/milkfish_tla.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/milkfish_tla.shift.sdc"]

# Every port is driven by a BUFx4 and loaded with 10 fF. Ports without an
# entry of their own, and every port in shift mode, are held to the linear
# port's budget, the tightest of the three.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, "milkfish_bank/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped to scan flops after the floorplan and stitched into chains after global placement, replacing the RTL's tied scan outputs; the stitch also drives the partitions' scan inputs, which the RTL ties low, from the chains 0 to 7. A partition reads its scan inputs only while scan_en is high, so with scan_en held low they are held low as in the RTL"

# Fills read whole 4 KiB tiles, so their addresses are tile-aligned, and
# writebacks write whole 64 B blocks (the interface, Memory port).
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]", "m_axi_araddr[6]", "m_axi_araddr[7]", "m_axi_araddr[8]", "m_axi_araddr[9]", "m_axi_araddr[10]", "m_axi_araddr[11]"]
reason = "a fill reads one whole 4 KiB tile from its base address, so araddr[11:0] is zero"

[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "a writeback burst starts on a 64 B block, so awaddr[5:0] is zero"

# Only the error bit of a response and the burst's own beat count are used
[[allow]]
what = "unread_input"
names = ["m_axi_rresp[0]", "m_axi_bresp[0]"]
reason = "SLVERR and DECERR both set resp[1], which alone marks an error; EXOKAY is never requested, since the port issues no exclusive access"

[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "every fill is one burst of 128 beats, and the fill engine counts its beats by ARID"

# Clock-domain crossings between ring_clk and core_clk (the specification,
# Clocks and resets): a four-phase request and acknowledge, the request
# through three mf_sync stages into core_clk and the acknowledge through two
# into ring_clk. Address and data are registered before the request rises
# and held until the acknowledge falls.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.ring_request_reg", "u_ring_regs.core_acknowledge_reg"]
reason = "the ring request and the core acknowledge of the four-phase handshake, each through an mf_sync chain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["ring_rst_sync_n_reg", "u_ring_reset.stage[*]_reg"]
reason = "the ring reset, asserted asynchronously and released through the ring domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_rst_ring_n_reg", "core_rst_sync_n_reg", "u_core_reset.stage[*]_reg", "u_core_ring_reset.stage[*]_reg"]
reason = "the core reset, asserted asynchronously and released through a synchronizer in each domain"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.request_write_reg", "u_ring_regs.request_addr[*]_reg", "u_ring_regs.request_data[*]_reg"]
reason = "request fields held by the ring node from before the request rises until the acknowledge falls, taken in the core domain after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.response_error_reg", "u_ring_regs.response_data[*]_reg"]
reason = "response fields held by the register block from before the acknowledge rises until the request falls, taken in the ring domain after the synchronized acknowledge"

# The workload's fill rate with alternate blocks of each victim dirty, which
# the specification holds to the same 128 cycles a tile
[[goal]]
figure = "bench_fill_cycles_per_tile_alternate"
max = 128
