include = "signoff/lpcb.limits.toml"
design = "build/eco/src/design.json"

# the ECO's resynthesized netlist and the database patched from the frozen one
[files]
synth = "build/eco/synth/lpcb.v"
odb = "build/eco/flow/final/lpcb.odb"
gds = "build/eco/flow/final/lpcb.gds"

# feed points at the chip's bump sites over the frozen outline, one on each
# site's M9 strap; the sites are listed in the integration notes
[power]
sources.VDD = [["M9", 5.0, 5.0], ["M9", 55.0, 5.0], ["M9", 105.0, 5.0], ["M9", 155.0, 5.0], ["M9", 5.0, 55.0], ["M9", 55.0, 55.0], ["M9", 105.0, 55.0], ["M9", 155.0, 55.0], ["M9", 5.0, 105.0], ["M9", 55.0, 105.0], ["M9", 5.0, 155.0], ["M9", 55.0, 155.0]]
sources.VSS = [["M9", 30.0, 30.0], ["M9", 80.0, 30.0], ["M9", 130.0, 30.0], ["M9", 30.0, 80.0], ["M9", 80.0, 80.0], ["M9", 130.0, 80.0], ["M9", 30.0, 130.0], ["M9", 80.0, 130.0]]


# the frozen layout is the start; the cells of the old credit logic that the
# patched cones replace are removed, and two spare flops take the new registers' names
[frozen]
start = "build/flow/final/lpcb.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = ["_92020_", "place11838", "_80389_", "_80388_", "place11829", "_80387_", "_80386_", "place11797", "_80385_", "_80384_", "_92027_", "_92026_", "_80383_", "_80382_", "_80381_", "_80380_", "_80379_", "place11879", "_80378_", "spare_line_buffer_sdfhx1_0", "spare_line_buffer_sdfhx1_1"]
reason = "the old next-state logic of tl_cmd_credit and u_credit.cmd_initial, which the ECO's cones replace, with the placement buffers on its nets, and the two spare scan flops of the line-buffer group, which stay in place and on their chain and are renamed cmd_landed and u_merge.first_half_partial"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/eco/src/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/eco/src/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awid[0]", "axi_awid[1]", "axi_awid[2]", "axi_awid[3]", "axi_awid[4]", "axi_awid[5]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]", "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "tl_rsp_flit[3]", "tl_rsp_flit[4]", "tl_rsp_flit[5]", "tl_rsp_flit[6]", "tl_rsp_flit[7]", "tl_rsp_flit[30]", "tl_rsp_flit[31]", "tl_rsp_flit[32]", "tl_rsp_flit[33]", "tl_rsp_flit[34]", "tl_rsp_flit[35]", "tl_rsp_flit[36]", "tl_rsp_flit[37]", "tl_rsp_flit[38]", "tl_rsp_flit[39]", "tl_rsp_flit[40]", "tl_rsp_flit[41]", "tl_rsp_flit[42]", "tl_rsp_flit[43]", "tl_rsp_flit[44]", "tl_rsp_flit[45]", "tl_rsp_flit[46]", "tl_rsp_flit[47]", "tl_rsp_flit[48]", "tl_rsp_flit[49]", "tl_rsp_flit[50]", "tl_rsp_flit[51]", "tl_rsp_flit[52]", "tl_rsp_flit[53]", "tl_rsp_flit[54]", "tl_rsp_flit[55]", "tl_rsp_flit[56]", "tl_rsp_flit[57]", "tl_rsp_flit[58]", "tl_rsp_flit[59]", "tl_rsp_flit[60]", "tl_rsp_flit[61]", "tl_rsp_flit[62]", "tl_rsp_flit[63]"]
reason = "fields the design fixes: 32-byte aligned AXI4 addresses, write ID 0 so that writes stay in order, bursts of one or two beats, and the response opcode's upper bits and reserved response bits, which the interface document defines as zero"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "tl_cmd_flit[158]", "tl_cmd_flit[159]", "tl_cmd_flit[160]", "tl_cmd_flit[161]", "tl_cmd_flit[162]", "tl_cmd_flit[163]", "tl_cmd_flit[164]", "tl_cmd_flit[165]", "tl_cmd_flit[166]", "tl_cmd_flit[167]"]
reason = "the command flit's flag, os and reserved fields carry nothing the bridge uses, and AHB-Lite needs only htrans[1] to tell a transfer from IDLE or BUSY"

[[crossing]]
scheme = "synchroniser"
from = ["ack_toggle", "irq_level", "req_toggle"]
reason = "register handshake toggles and the interrupt level enter two-stage synchronizers in the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["axi_bready", "hclk_ready"]
reason = "each domain's out-of-reset status enters a two-stage synchronizer in the other clock; synthesis merged the clk status with the equal axi_bready register"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.meta", "u_reset_sync.sync"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hrst_n"]
to = ["u_hreset_sync.meta", "u_hreset_sync.sync"]
modes = ["func"]
reason = "hrst_n is asserted asynchronously and released through the hclk reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ack_rdata"]
to = ["ahb_hrdata"]
reason = "read data held stable in the clk domain until the acknowledge toggle, received through its synchronizer, lets the AHB slave load it"

[[crossing]]
scheme = "qualified"
from = ["req_address", "req_wdata", "req_write"]
reason = "address and data held stable in the hclk domain while the request toggle is pending; the clk side uses them only after the toggle has passed its synchronizer"
