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

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "llc_bank"
lef = "build/bank/views/llc_bank.lef"
gds = "build/bank/final.gds"
lib = { slow = "build/bank/views/llc_bank_slow.lib", typical = "build/bank/views/llc_bank_typical.lib", fast = "build/bank/views/llc_bank_fast.lib" }
