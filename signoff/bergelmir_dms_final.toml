include = "signoff/bergelmir_dms.limits.toml"
design = "$design_json"
patience = 3

[vars]
design_json = "build/final/design.json"
layout = "eco"
base_layout = "build/flow/results/asap7/bergelmir_dms/eco/6_final.odb"

[files]
synth = "build/final/flow/results/asap7/bergelmir_dms/base/1_2_yosys.v"
odb = "build/final/flow/results/asap7/bergelmir_dms/$layout/6_final.odb"
gds = "build/final/flow/results/asap7/bergelmir_dms/$layout/6_final.gds"

[frozen]
start = "$base_layout"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the final revision is built in the base revision's outline, with its ports, pins and power grid, as the Bergelmir-DMS requirements (Final RTL drop) demand; signal routing stops at M7, so the layers above it hold only the grid's straps and vias"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after global placement and the chains are stitched by location, so the synthesized netlist has neither"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset, released through the two flops of bdms_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives reset through the synchronizer bypass and holds it while the chains shift"
