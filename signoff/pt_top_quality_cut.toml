include = "signoff/pt_top.limits.toml"
name = "pt_top_quality_cut"
design = "designs/pt_top_quality_cut.json"
patience = 3

# Release 1.1: release 1.0's top with the segment quality cut, made as an ECO on its
# routed database. The tile's views are the routed tile's; CI points this at the placed
# tile's early abstract.
[vars]
tile_views = "build/pt_tile/views"

[files]
synth = "build/quality_cut/pt_top/1_synth.v"
odb = "build/quality_cut/pt_top/6_final.odb"
gds = "build/quality_cut/pt_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pt_top_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/pt_top_scan.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "pt_tile"
lef = "$tile_views/pt_tile.lef"
gds = "build/pt_tile/6_final.gds"
lib = { slow = "$tile_views/pt_tile_slow.lib", typical = "$tile_views/pt_tile_typ.lib", fast = "$tile_views/pt_tile_fast.lib" }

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

# The patch may add, remove and rewire logic and add sinks to the clock leaves; the
# released cells stay where they are
[frozen]
start = "build/pt_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "*.in_quality*", "*.quality_min*",
  "_17545_", "_17552_", "_17559_", "_17591_", "_17592_", "_17593_", "_17595_", "_17596_",
  "_17597_", "_17598_", "_17650_", "_17653_", "_17654_", "_17661_", "_17663_", "_17666_",
  "_17667_", "_17674_", "_17675_", "_17678_", "_17679_", "_17686_", "_17687_", "_17688_",
  "_17689_", "_17690_", "_17691_", "_17698_", "_17758_", "_17766_", "_17773_", "_17775_",
  "_17776_", "_17777_", "_17778_", "_17779_", "_17780_", "_17781_", "_17788_", "_17789_",
  "_17790_", "_17799_", "_17806_", "_17807_", "_17808_", "_17809_", "_17810_", "_17811_",
  "_17812_", "_17813_", "_17814_", "_17815_", "_17822_", "_23520_", "_23521_", "_23522_",
  "_23928_", "_23929_", "_23931_", "_23932_"
]
reason = "the 24 flops of the quality cut are new sinks of the clock tree, and the 60 released gates that the cut leaves driving nothing are removed (the list that flow/eco_quality_cut.py reports)"

# Size of the change, set from the first patch of the synthesized netlists: 178 gates
# copied and 24 flops, 12 tie cells, 12 port buffers and 12 edge diodes added (238), and
# 170 gates removed. A quarter more covers the repair buffers.
[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_removed"
max = 215

[[goal]]
figure = "cells_moved"
max = 0

# Each added cell has about three nets; twice that covers the neighbours that detailed
# routing moves
[[goal]]
figure = "nets_rerouted"
max = 1800
