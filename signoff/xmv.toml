include = "signoff/xmv.limits.toml"
design = "design.json"
# 49,000 cells and 20 macros: every tool gets three times its usual time
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/xmv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xmv_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# The chip feeds each rail on every sixth M9 strap, 43.2 um apart, and every 44 um along it.
# The integration notes ask for at least this density of feeds; the drop is judged at them.
[power]
sources.VDD = [
    ["M9", 16.88, 22.0], ["M9", 60.08, 22.0], ["M9", 103.28, 22.0], ["M9", 146.48, 22.0], ["M9", 189.68, 22.0], ["M9", 232.88, 22.0], ["M9", 276.08, 22.0], ["M9", 319.28, 22.0],
    ["M9", 16.88, 66.0], ["M9", 60.08, 66.0], ["M9", 103.28, 66.0], ["M9", 146.48, 66.0], ["M9", 189.68, 66.0], ["M9", 232.88, 66.0], ["M9", 276.08, 66.0], ["M9", 319.28, 66.0],
    ["M9", 16.88, 110.0], ["M9", 60.08, 110.0], ["M9", 103.28, 110.0], ["M9", 146.48, 110.0], ["M9", 189.68, 110.0], ["M9", 232.88, 110.0], ["M9", 276.08, 110.0], ["M9", 319.28, 110.0],
]
sources.VSS = [
    ["M9", 6.08, 22.0], ["M9", 49.28, 22.0], ["M9", 92.48, 22.0], ["M9", 135.68, 22.0], ["M9", 178.88, 22.0], ["M9", 222.08, 22.0], ["M9", 265.28, 22.0], ["M9", 308.48, 22.0],
    ["M9", 6.08, 66.0], ["M9", 49.28, 66.0], ["M9", 92.48, 66.0], ["M9", 135.68, 66.0], ["M9", 178.88, 66.0], ["M9", 222.08, 66.0], ["M9", 265.28, 66.0], ["M9", 308.48, 66.0],
    ["M9", 6.08, 110.0], ["M9", 49.28, 110.0], ["M9", 92.48, 110.0], ["M9", 135.68, 110.0], ["M9", 178.88, 110.0], ["M9", 222.08, 110.0], ["M9", 265.28, 110.0], ["M9", 308.48, 110.0],
]

[files]
synth = "build/flow/results/synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken only by the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["req_reg", "ack_reg"]
reason = "request and acknowledge of the four-phase register handshake (u_ahb_slave.req and u_regs.hs_ack in the RTL), each taken by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg"]
reason = "the clk-domain reset (u_reset_sync.rst), seen by the AHB-Lite slave through its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["req_addr[*]_reg", "req_write_reg", "req_wdata[*]_reg"]
reason = "handshake address, write flag and data (u_ahb_slave.req_addr, req_write, req_wdata): held from a cycle before the request rises until the acknowledge falls, and taken only on the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["ack_rdata[*]_reg"]
reason = "read data of the handshake (u_regs.hs_rdata): held while the acknowledge is high, and taken only when the synchronized acknowledge rises"

# scan ports stand in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "only word transfers are taken, and NONSEQ and SEQ transfers are handled alike"
