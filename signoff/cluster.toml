# Sign-off of the cluster top with its eight hardened ways
include = ["signoff/cluster.limits.toml", "signoff/cluster.power.toml"]
design = "designs/cluster.json"
patience = 4

[files]
synth = "build/cluster/1_synth.v"
odb = "build/cluster/final.odb"
gds = "build/cluster/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/cluster.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/cluster.sdc"]
vars = { MODE = "shift" }

# Scan is stitched in the layout: the top's flops become scan flops whose
# scan inputs and clock gate test enables take scan_en, the top's chains run
# from scan_in[105:80] to scan_out[105:80], and the ways' chains pass through
# the port stages that the RTL already holds
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the RTL ties the top chains' scan_out low and leaves their scan_in unread, and the flow swaps every top flop but the reset synchronizers' for a scan flop, stitches the top's chains after global placement and ties each port stage's scan input to its data input"

# Reserved and unchecked header bits, as the interface document's header
# tables give them
[[allow]]
what = "unread_input"
names = ["mreq_hdr[54]", "mreq_hdr[55]", "mreq_hdr[56]", "mreq_hdr[57]", "mreq_hdr[58]", "mreq_hdr[59]", "mreq_hdr[60]", "mreq_hdr[61]", "mreq_hdr[62]", "mreq_hdr[63]", "mreq_hdr[64]", "mreq_hdr[65]", "mreq_hdr[66]", "mreq_hdr[67]", "mreq_hdr[68]", "mreq_hdr[69]", "mreq_hdr[70]", "mreq_hdr[71]", "mreq_hdr[72]", "mreq_hdr[73]", "mreq_hdr[74]", "mreq_hdr[75]", "mreq_hdr[76]", "mreq_hdr[77]", "mreq_hdr[78]", "mreq_hdr[79]"]
reason = "bits 79 to 54 of a mesh request header are reserved and driven to 0 by the chip"

[[allow]]
what = "unread_input"
names = ["mreq_hdr[0]", "mreq_hdr[1]", "mreq_hdr[2]", "mreq_hdr[3]", "mreq_hdr[4]", "mreq_hdr[5]", "mreq_hdr[6]"]
reason = "bits 6 to 0 of a request's line address select the cluster, which the mesh has already done; the cluster does not check them and takes its own bits from cluster_id"

[[allow]]
what = "unread_input"
names = ["fill_hdr[7]", "fill_hdr[8]", "fill_hdr[9]", "fill_hdr[10]", "fill_hdr[11]", "fill_hdr[12]", "fill_hdr[13]", "fill_hdr[14]", "fill_hdr[15]"]
reason = "bits 15 to 7 of a fill header are reserved and driven to 0 by the memory side"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[23]", "cfg_wdata[31]"]
reason = "no register has a field in bits 23 or 31 of its write data; ECC_INJECT, the widest, uses bits 22 to 16 and 30 to 24"

[[allow]]
what = "constant_output"
names = ["evict_hdr[48]", "evict_hdr[49]", "evict_hdr[50]", "evict_hdr[51]", "evict_hdr[52]", "evict_hdr[53]", "evict_hdr[54]", "evict_hdr[55]", "evict_hdr[56]", "evict_hdr[57]", "evict_hdr[58]", "evict_hdr[59]", "evict_hdr[60]", "evict_hdr[61]", "evict_hdr[62]", "evict_hdr[63]", "mrsp_hdr[15]"]
reason = "bits 63 to 48 of a memory request header and bit 15 of a response header are reserved and always 0"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# The top is laid out with its own abstract of the way, which the top's flow
# writes from the bank's routed database. It obstructs M1 to M4 over the
# whole block and M5 only along the pin edge, and the top's floorplan blocks
# M5 over the rest of each way, because the global router halves M6 over a
# macro's own M5 obstruction. Its pins and size are the hand-off abstract's.
[[macro]]
name = "llc_bank"
lef = "build/cluster/bank_views/llc_bank.lef"
gds = "build/bank/final.gds"
lib = { slow = "build/bank/views/llc_bank_slow.lib", typical = "build/bank/views/llc_bank_typical.lib", fast = "build/bank/views/llc_bank_fast.lib" }

# Register port handshake: the request and served levels each cross in a
# two-flop synchronizer. The request passes a gate with the synchronized
# cfg_clk reset on its way, so that a request flop that kept its power-up
# value while cfg_clk was stopped never reaches the clk side.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_reg", "u_regs.served_reg"]
gated_by = ["u_cfg_reset_sync.u_second"]
reason = "the register port's request level crosses to clk and its served level back to cfg_clk, each in an llc_sync two-flop synchronizer, and the request is gated by the cfg_clk reset synchronizer's output, which falls at once and rises only after the request has been cleared"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n is an asynchronous input that asserts the clk domain's reset synchronizers at once and releases them on their second edge"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
reason = "cfg_rst_n is an asynchronous input that asserts the cfg_clk domain's reset synchronizer at once and releases it on its second edge"

# Synchronized cfg_clk reset into the request's synchronizer, through the
# gate on the request
[[crossing]]
scheme = "reset"
from = ["u_cfg_reset_sync.u_second"]
reason = "the cfg_clk reset synchronizer's output gates the request into its clk synchronizer; it falls at once with cfg_rst_n and rises two cfg_clk edges after the request flop has been cleared, so only a fall reaches the synchronizer"

# Captured access of the register port. The clk side reads these registers
# in the access cycle, and the register address also selects the read word
# and the written register, so the check cannot trace one qualifier and
# takes them on the reason.
[[crossing]]
scheme = "other"
from = ["u_regs.captured_write_reg", "u_regs.captured_address[*]_reg", "u_regs.captured_data[*]_reg"]
reason = "the write flag, address and write data are captured on the cfg_clk edge that registers a new request and hold until the next one, and the clk side reads them only in the access cycle, which follows from the request synchronizer's output"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_word[*]_reg"]
to = ["u_regs.cfg_rdata[*]_reg"]
reason = "the read word is written in the access cycle and held while served is high, and the cfg_clk side captures it only on the rising edge of the acknowledge synchronizer's output"

# Constant beat bit of the ways
[[crossing]]
scheme = "static"
from = ["u_way*.dout_beat[48]"]
reason = "bit 48 of a way's beat is the raw flag, which only the controller's write data sets; the way ties it low, so its view has no arc for it"
