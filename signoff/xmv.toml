include = "signoff/xmv.limits.toml"
design = "design.json"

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
from = ["u_ahb_slave.req", "u_regs.hs_ack", "u_reset_sync.rst"]
reason = "request and acknowledge of the four-phase register handshake, and the clk-domain reset seen by the AHB-Lite slave"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.req_addr", "u_ahb_slave.req_write", "u_ahb_slave.req_wdata"]
reason = "held from a cycle before the request rises until the acknowledge falls, and taken only on the access that the synchronized request starts"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hs_rdata"]
reason = "held while the acknowledge is high, and taken only when the synchronized acknowledge rises"

# scan ports stand in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["haddr[1:0]", "htrans[0]"]
reason = "only word transfers are taken, and NONSEQ and SEQ transfers are handled alike"
