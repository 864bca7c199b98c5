include = "signoff/pt_tile.limits.toml"
design = "designs/pt_tile.json"

[files]
synth = "build/pt_tile/1_synth.v"
odb = "build/pt_tile/6_final.odb"
gds = "build/pt_tile/6_final.gds"

# The kit's density rules on the GDS with its fill (flow/fill.sh)
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/pt_tile_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/pt_tile_scan.sdc"]

# The change of the scan enable between shift and capture, at the shift rate
[[mode]]
name = "scan_enable"
sdc = ["constraints/pt_tile_scan_enable.sdc"]

# Tile pins face registers of the top on both sides, so each side gets half the period
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout flow; the RTL has the scan ports only"

[power]
workload = "test=workload"

[[allow]]
what = "constant_output"
names = ["cand_data[29]", "cand_data[30]", "cand_data[31]"]
reason = "reserved bits of the candidate word, 0 by the interface"

# Release 1.2 targets on the level's own timing: setup at slow, hold at fast
[[goal]]
figure = "setup_slack_ns"
min = 0.20

[[goal]]
figure = "hold_slack_ns"
min = 0.05
