# Revision 3, the ECO of revision 2's routed block that adds the spare cell islands and sets the ID
# register's revision field from two tie nets
include = "signoff/xmv.limits.toml"
design = "build/rev3/design.json"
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

# The chip feeds each rail through straps above M9, 44 um apart, the two rails alternating
# every 22 um, each joined to every M9 strap of its rail that it crosses. The sources below are
# those crossings, written by flow/feed_points.py. The integration notes give the pattern.
[power]
sources.VDD = [
    ["M9", 9.68, 11.0], ["M9", 16.88, 11.0], ["M9", 24.08, 11.0], ["M9", 31.28, 11.0], ["M9", 38.48, 11.0], ["M9", 45.68, 11.0], ["M9", 52.88, 11.0], ["M9", 60.08, 11.0], ["M9", 67.28, 11.0],
    ["M9", 74.48, 11.0], ["M9", 81.68, 11.0], ["M9", 88.88, 11.0], ["M9", 96.08, 11.0], ["M9", 103.28, 11.0], ["M9", 110.48, 11.0], ["M9", 117.68, 11.0], ["M9", 124.88, 11.0], ["M9", 132.08, 11.0],
    ["M9", 139.28, 11.0], ["M9", 146.48, 11.0], ["M9", 153.68, 11.0], ["M9", 160.88, 11.0], ["M9", 168.08, 11.0], ["M9", 175.28, 11.0], ["M9", 182.48, 11.0], ["M9", 189.68, 11.0], ["M9", 196.88, 11.0],
    ["M9", 204.08, 11.0], ["M9", 211.28, 11.0], ["M9", 218.48, 11.0], ["M9", 225.68, 11.0], ["M9", 232.88, 11.0], ["M9", 240.08, 11.0], ["M9", 247.28, 11.0], ["M9", 254.48, 11.0], ["M9", 261.68, 11.0],
    ["M9", 268.88, 11.0], ["M9", 276.08, 11.0], ["M9", 283.28, 11.0], ["M9", 290.48, 11.0], ["M9", 297.68, 11.0], ["M9", 304.88, 11.0], ["M9", 312.08, 11.0], ["M9", 319.28, 11.0], ["M9", 326.48, 11.0],
    ["M9", 9.68, 55.0], ["M9", 16.88, 55.0], ["M9", 24.08, 55.0], ["M9", 31.28, 55.0], ["M9", 38.48, 55.0], ["M9", 45.68, 55.0], ["M9", 52.88, 55.0], ["M9", 60.08, 55.0], ["M9", 67.28, 55.0],
    ["M9", 74.48, 55.0], ["M9", 81.68, 55.0], ["M9", 88.88, 55.0], ["M9", 96.08, 55.0], ["M9", 103.28, 55.0], ["M9", 110.48, 55.0], ["M9", 117.68, 55.0], ["M9", 124.88, 55.0], ["M9", 132.08, 55.0],
    ["M9", 139.28, 55.0], ["M9", 146.48, 55.0], ["M9", 153.68, 55.0], ["M9", 160.88, 55.0], ["M9", 168.08, 55.0], ["M9", 175.28, 55.0], ["M9", 182.48, 55.0], ["M9", 189.68, 55.0], ["M9", 196.88, 55.0],
    ["M9", 204.08, 55.0], ["M9", 211.28, 55.0], ["M9", 218.48, 55.0], ["M9", 225.68, 55.0], ["M9", 232.88, 55.0], ["M9", 240.08, 55.0], ["M9", 247.28, 55.0], ["M9", 254.48, 55.0], ["M9", 261.68, 55.0],
    ["M9", 268.88, 55.0], ["M9", 276.08, 55.0], ["M9", 283.28, 55.0], ["M9", 290.48, 55.0], ["M9", 297.68, 55.0], ["M9", 304.88, 55.0], ["M9", 312.08, 55.0], ["M9", 319.28, 55.0], ["M9", 326.48, 55.0],
    ["M9", 9.68, 99.0], ["M9", 16.88, 99.0], ["M9", 24.08, 99.0], ["M9", 31.28, 99.0], ["M9", 38.48, 99.0], ["M9", 45.68, 99.0], ["M9", 52.88, 99.0], ["M9", 60.08, 99.0], ["M9", 67.28, 99.0],
    ["M9", 74.48, 99.0], ["M9", 81.68, 99.0], ["M9", 88.88, 99.0], ["M9", 96.08, 99.0], ["M9", 103.28, 99.0], ["M9", 110.48, 99.0], ["M9", 117.68, 99.0], ["M9", 124.88, 99.0], ["M9", 132.08, 99.0],
    ["M9", 139.28, 99.0], ["M9", 146.48, 99.0], ["M9", 153.68, 99.0], ["M9", 160.88, 99.0], ["M9", 168.08, 99.0], ["M9", 175.28, 99.0], ["M9", 182.48, 99.0], ["M9", 189.68, 99.0], ["M9", 196.88, 99.0],
    ["M9", 204.08, 99.0], ["M9", 211.28, 99.0], ["M9", 218.48, 99.0], ["M9", 225.68, 99.0], ["M9", 232.88, 99.0], ["M9", 240.08, 99.0], ["M9", 247.28, 99.0], ["M9", 254.48, 99.0], ["M9", 261.68, 99.0],
    ["M9", 268.88, 99.0], ["M9", 276.08, 99.0], ["M9", 283.28, 99.0], ["M9", 290.48, 99.0], ["M9", 297.68, 99.0], ["M9", 304.88, 99.0], ["M9", 312.08, 99.0], ["M9", 319.28, 99.0], ["M9", 326.48, 99.0],
]
sources.VSS = [
    ["M9", 6.08, 33.0], ["M9", 13.28, 33.0], ["M9", 20.48, 33.0], ["M9", 27.68, 33.0], ["M9", 34.88, 33.0], ["M9", 42.08, 33.0], ["M9", 49.28, 33.0], ["M9", 56.48, 33.0], ["M9", 63.68, 33.0],
    ["M9", 70.88, 33.0], ["M9", 78.08, 33.0], ["M9", 85.28, 33.0], ["M9", 92.48, 33.0], ["M9", 99.68, 33.0], ["M9", 106.88, 33.0], ["M9", 114.08, 33.0], ["M9", 121.28, 33.0], ["M9", 128.48, 33.0],
    ["M9", 135.68, 33.0], ["M9", 142.88, 33.0], ["M9", 150.08, 33.0], ["M9", 157.28, 33.0], ["M9", 164.48, 33.0], ["M9", 171.68, 33.0], ["M9", 178.88, 33.0], ["M9", 186.08, 33.0], ["M9", 193.28, 33.0],
    ["M9", 200.48, 33.0], ["M9", 207.68, 33.0], ["M9", 214.88, 33.0], ["M9", 222.08, 33.0], ["M9", 229.28, 33.0], ["M9", 236.48, 33.0], ["M9", 243.68, 33.0], ["M9", 250.88, 33.0], ["M9", 258.08, 33.0],
    ["M9", 265.28, 33.0], ["M9", 272.48, 33.0], ["M9", 279.68, 33.0], ["M9", 286.88, 33.0], ["M9", 294.08, 33.0], ["M9", 301.28, 33.0], ["M9", 308.48, 33.0], ["M9", 315.68, 33.0], ["M9", 322.88, 33.0],
    ["M9", 6.08, 77.0], ["M9", 13.28, 77.0], ["M9", 20.48, 77.0], ["M9", 27.68, 77.0], ["M9", 34.88, 77.0], ["M9", 42.08, 77.0], ["M9", 49.28, 77.0], ["M9", 56.48, 77.0], ["M9", 63.68, 77.0],
    ["M9", 70.88, 77.0], ["M9", 78.08, 77.0], ["M9", 85.28, 77.0], ["M9", 92.48, 77.0], ["M9", 99.68, 77.0], ["M9", 106.88, 77.0], ["M9", 114.08, 77.0], ["M9", 121.28, 77.0], ["M9", 128.48, 77.0],
    ["M9", 135.68, 77.0], ["M9", 142.88, 77.0], ["M9", 150.08, 77.0], ["M9", 157.28, 77.0], ["M9", 164.48, 77.0], ["M9", 171.68, 77.0], ["M9", 178.88, 77.0], ["M9", 186.08, 77.0], ["M9", 193.28, 77.0],
    ["M9", 200.48, 77.0], ["M9", 207.68, 77.0], ["M9", 214.88, 77.0], ["M9", 222.08, 77.0], ["M9", 229.28, 77.0], ["M9", 236.48, 77.0], ["M9", 243.68, 77.0], ["M9", 250.88, 77.0], ["M9", 258.08, 77.0],
    ["M9", 265.28, 77.0], ["M9", 272.48, 77.0], ["M9", 279.68, 77.0], ["M9", 286.88, 77.0], ["M9", 294.08, 77.0], ["M9", 301.28, 77.0], ["M9", 308.48, 77.0], ["M9", 315.68, 77.0], ["M9", 322.88, 77.0],
    ["M9", 6.08, 121.0], ["M9", 13.28, 121.0], ["M9", 20.48, 121.0], ["M9", 27.68, 121.0], ["M9", 34.88, 121.0], ["M9", 42.08, 121.0], ["M9", 49.28, 121.0], ["M9", 56.48, 121.0], ["M9", 63.68, 121.0],
    ["M9", 70.88, 121.0], ["M9", 78.08, 121.0], ["M9", 85.28, 121.0], ["M9", 92.48, 121.0], ["M9", 99.68, 121.0], ["M9", 106.88, 121.0], ["M9", 114.08, 121.0], ["M9", 121.28, 121.0], ["M9", 128.48, 121.0],
    ["M9", 135.68, 121.0], ["M9", 142.88, 121.0], ["M9", 150.08, 121.0], ["M9", 157.28, 121.0], ["M9", 164.48, 121.0], ["M9", 171.68, 121.0], ["M9", 178.88, 121.0], ["M9", 186.08, 121.0], ["M9", 193.28, 121.0],
    ["M9", 200.48, 121.0], ["M9", 207.68, 121.0], ["M9", 214.88, 121.0], ["M9", 222.08, 121.0], ["M9", 229.28, 121.0], ["M9", 236.48, 121.0], ["M9", 243.68, 121.0], ["M9", 250.88, 121.0], ["M9", 258.08, 121.0],
    ["M9", 265.28, 121.0], ["M9", 272.48, 121.0], ["M9", 279.68, 121.0], ["M9", 286.88, 121.0], ["M9", 294.08, 121.0], ["M9", 301.28, 121.0], ["M9", 308.48, 121.0], ["M9", 315.68, 121.0], ["M9", 322.88, 121.0],
]

[files]
synth = "build/rev3/results/synth.v"
odb = "build/rev3/results/final.odb"
gds = "build/rev3/results/final.gds"

# The ECO replaces revision 2's three gates of the revision field, adds the field's selection and
# tie cells and the spare islands, and reroutes only the nets whose pins changed. Its start is
# revision 2's final database, whose filler cells the ECO takes out and puts back.
[frozen]
start = "build/rev2/results/final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["eco_rev2_select", "eco_rev2_bit0", "eco_rev2_bit1", "spare_*_sdfh_*"]
reason = "eco_rev2_select, eco_rev2_bit0 and eco_rev2_bit1 are revision 2's gates of the revision field, which the eight-bit selection from the tie nets revision_one and revision_zero replaces; spare_*_sdfh_* are the islands' spare scan flip-flops, whose clock, scan enable and scan input are tied low, so that they are no sinks of a clock tree although they have a clock pin"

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
reason = "the clk-domain reset (u_reset_sync.rst), taken by the AHB-Lite slave through its own two-flop synchronizer; a reset shorter than an hclk cycle can pass unseen, which revision 4 mends (Hulun-XMV specification, Layout revisions)"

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


# revision field changed in the RTL patch alone
[[fault]]
patch = "tests/cases/id_revision_fault_rev3.patch"
build = "make rev3-sources"
fails = "bench"
