# Sign-off of one way, hardened once and placed eight times
include = "signoff/bank.limits.toml"
design = "designs/bank.json"

[files]
synth = "build/bank/1_synth.v"
odb = "build/bank/final.odb"
gds = "build/bank/final.gds"

[[mode]]
name = "func"
sdc = ["sdc/bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["sdc/bank.sdc"]
vars = { MODE = "shift" }

# Scan is stitched in the layout: the flops' scan inputs and the clock gates'
# test enables take scan_en, and the chains run from scan_in to scan_out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the RTL ties scan_out low and leaves scan_in and scan_en unread, and the flow swaps every flop for a scan flop and stitches the chains after global placement"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# Port budgets from the spine plan, counted from the mean clock arrival
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
input_pct = [0, 40]
output_pct = [0, 40]

# Commands, din beats, reset and enable leave controller or spine registers and cross wire and OR merges
[[timing.port]]
name = ["cmd_*", "din_*", "rst_n", "way_en"]
input_pct = [0, 60]

# Status feeds the controller's grant logic in the same cycle
[[timing.port]]
name = ["sts_*"]
output_pct = [0, 70]

# Beats enter the chain merges and the next spine stage
[[timing.port]]
name = ["dout_*"]
output_pct = [0, 60]
