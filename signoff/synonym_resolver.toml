include = "signoff/synonym_resolver.limits.toml"
design = "design.json"
patience = 3

# The final database's folder can be pointed elsewhere for a trial run (-D final=...)
[vars]
final = "build/flow"

[files]
synth = "build/flow/1_synth.v"
odb = "$final/6_final.odb"
gds = "$final/6_final.gds"

# Scan chains are stitched after global placement
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the eight chains by placement and ties them to the scan ports, which the RTL leaves open"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_latch_*"]
reason = "the chain that passes from hclk flops to core_clk flops holds its bit for half a cycle in a latch on hclk"

# Own simulation models: the kit's model ORs a write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Port drivers and loads: an adjacent block's BUFx4 output and one of its inputs plus wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports in the functional modes: half a core_clk period on each side, so that the live
# chains leave no port without a budget; nothing samples them at speed
[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]

# hresetn is the AHB-Lite reset (HRESETn), released synchronously to hclk, and is the hclk logic's
# synchronous reset: it takes the budget of the other AHB-Lite inputs
[[timing.port]]
name = "hresetn"
modes = ["func", "mbist"]
input_ns = [0.0, 1.25]

# Scan shift at 10 ns: the tester's budget on every port
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]


# Clock-domain crossings
# The register crossing is a request and acknowledge handshake, and the reset sweep's end reaches
# the AHB-Lite side as the ready level.
[[crossing]]
scheme = "synchroniser"
from = ["u_register_cdc.req", "u_register_cdc.ack", "u_mbist.sweep_done"]
reason = "two-flop synchronizers on the handshake's request and acknowledge, and on the level that ends the reset sweep"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.first_stage"]
reason = "the core reset pin passes its own two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_register_cdc.request_word"]
to = ["u_register_cdc.dst_request"]
reason = "the request word is held while req is high, and the core side captures it once the synchronized req rises"

[[crossing]]
scheme = "qualified"
from = ["u_register_cdc.response_word"]
to = ["u_register_cdc.src_response"]
reason = "the response word is held while ack is high, and the AHB-Lite side captures it once the synchronized ack rises"

# Reserved and unused input bits
[[allow]]
what = "unread_input"
names = ["l1_req_data[44]", "l1_req_data[45]", "l1_req_data[46]", "l1_req_data[47]", "l1_req_data[48]", "l1_req_data[49]",
         "l1_req_data[50]", "l1_req_data[51]", "l1_req_data[52]", "l1_req_data[53]", "l1_req_data[54]", "l1_req_data[55]"]
reason = "reserved bits of the L1 request, which the interface defines as ignored"

[[allow]]
what = "unread_input"
names = ["ms_snp_data[45]"]
reason = "the fill states 1 to 3 need only the low two bits of the state field"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "every AHB-Lite transfer is a single one, so a sequential transfer is taken like a non-sequential one"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[9]",
         "ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
         "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]",
         "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]",
         "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "write data bits that no register holds; the configuration register keeps bits 0 to 2, 8 and 16"

# Reserved outputs
[[allow]]
what = "constant_output"
names = ["l1_binv_data[45]", "l1_binv_data[46]", "l1_binv_data[47]"]
reason = "reserved bits of the back-invalidate, which the interface defines as zero"
