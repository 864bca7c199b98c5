include = "signoff/pt_top.limits.toml"
design = "designs/pt_top.json"
patience = 3

# The routed tile's views; CI points this at the placed tile's early abstract
[vars]
tile_views = "build/pt_tile/views"

[files]
synth = "build/pt_top/1_synth.v"
odb = "build/pt_top/6_final.odb"
gds = "build/pt_top/6_final.gds"

# The kit's density rules on the GDS with its fill (flow/fill.sh)
[decks]
density = true

[[mode]]
name = "func"
sdc = ["constraints/pt_top_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/pt_top_scan.sdc"]

# The change of the scan enable between shift and capture, at the shift rate
[[mode]]
name = "scan_enable"
sdc = ["constraints/pt_top_scan_enable.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "pt_tile"
lef = "$tile_views/pt_tile.lef"
gds = "build/pt_tile/6_final.gds"
lib = { slow = "$tile_views/pt_tile_slow.lib", typical = "$tile_views/pt_tile_typ.lib", fast = "$tile_views/pt_tile_fast.lib" }
# The tile's own sign-off, as make signoff-tile writes it, so that a run of the top with
# its --out anywhere finds it
report = "build/signoff_pt_tile/report.json"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "reset ports, each released through a two-stage synchronizer in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout flow; the RTL has the scan ports only"

[power]
workload = "test=workload"
from_ns = "traffic_from_ns"
to_ns = "traffic_to_ns"

[[allow]]
what = "constant_output"
names = ["trk_data[30]"]
reason = "reserved bit of the track word, 0 by the interface"

[[allow]]
what = "unread_input"
names = ["seg_inner_data[24]", "seg_inner_data[30]", "seg_inner_data[31]", "seg_middle_data[24]", "seg_middle_data[30]", "seg_middle_data[31]", "seg_outer_data[24]", "seg_outer_data[30]", "seg_outer_data[31]"]
reason = "the left-right bit and the reserved bits of the segment word are carried by the finders but not used by the momentum stage"

[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge"]
reason = "four-phase handshake of the register port; each level enters a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "qualified"
from = ["acknowledge_data"]
to = ["reg_rdata"]
reason = "read data is held stable while the acknowledge is up, and the port side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["request_write_data", "request_write", "request_address"]
reason = "the command is held stable while the request is up, and the core side loads it on the synchronized request"

# Release 1.2 targets on the level's own timing: setup at slow, hold at fast
[[goal]]
figure = "setup_slack_ns"
min = 0.20

[[goal]]
figure = "hold_slack_ns"
min = 0.05
