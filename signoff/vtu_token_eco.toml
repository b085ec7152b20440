# Vector translation unit sign-off after the reset-token ECO
# The functional ECO adds the reset token to vtu_eco's routed layout, the frozen design after the kit update. The
# level has no limits of its own.

include = "signoff/vtu.limits.toml"
name = "vtu_token_eco"
design = "designs/vtu_token_eco.json"

# ECO build and the kit-update ECO's build that it starts from
[vars]
flow = "build/vtu_token_eco/eco"
frozen = "build/eco"
kit = "build/eco/kit"

# The ECO changes the function, so the reference is the patched RTL synthesized anew, which the layout does not use
[files]
synth = "build/vtu_token_eco/flow/vtu.synth.v"
def = "$flow/6_final.def"
gds = "$flow/6_final.gds"

# Extraction rules of the kit update
[[corner]]
name = "SS"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx = "$kit/rcx_patterns.rules"

# Frozen layout
# The ECO places the cells that it adds in free sites beside the miss table's cells. No frozen cell moves or goes.
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "the reset token is taken as a functional ECO on vtu_eco's signed-off layout, which keeps its outline, macros, pins and cell places"

# Share of vtu_eco's cells that the ECO adds, resizes or removes
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_resized + cells_removed) / (placed_cells - cells_added + cells_removed)"
max = 15

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/vtu_func.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/vtu_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# APB slave without wait states
[[allow]]
what = "constant_output"
names = ["apb_pready"]
reason = "the APB slave has no wait states, so pready is tied high"

# Reserved descriptor bits
[[allow]]
what = "unread_input"
names = ["req_data[163]", "req_data[164]", "req_data[165]", "req_data[166]", "req_data[167]", "req_data[168]", "req_data[169]", "req_data[170]", "req_data[171]", "req_data[172]", "req_data[173]", "req_data[174]", "req_data[175]", "req_data[176]", "req_data[177]", "req_data[178]", "req_data[179]", "req_data[180]", "req_data[181]", "req_data[182]", "req_data[183]", "req_data[184]", "req_data[185]", "req_data[186]", "req_data[187]", "req_data[188]", "req_data[189]", "req_data[190]", "req_data[191]", "req_data[192]", "req_data[193]", "req_data[194]", "req_data[195]", "req_data[196]", "req_data[197]", "req_data[198]", "req_data[199]", "req_data[200]", "req_data[201]", "req_data[202]", "req_data[203]", "req_data[204]", "req_data[205]", "req_data[206]", "req_data[207]", "req_data[208]", "req_data[209]", "req_data[210]", "req_data[211]", "req_data[212]", "req_data[213]", "req_data[214]", "req_data[215]", "req_data[216]", "req_data[217]", "req_data[218]", "req_data[219]", "req_data[220]", "req_data[221]", "req_data[222]", "req_data[223]", "req_data[224]", "req_data[225]", "req_data[226]", "req_data[227]", "req_data[228]", "req_data[229]", "req_data[230]", "req_data[231]", "req_data[232]", "req_data[233]", "req_data[234]", "req_data[235]", "req_data[236]", "req_data[237]", "req_data[238]", "req_data[239]", "req_data[240]", "req_data[241]", "req_data[242]", "req_data[243]", "req_data[244]", "req_data[245]", "req_data[246]", "req_data[247]", "req_data[248]", "req_data[249]", "req_data[250]", "req_data[251]", "req_data[252]", "req_data[253]", "req_data[254]", "req_data[255]"]
reason = "bits 255 to 163 of a descriptor beat are reserved, and an index beat ignores bits 255 to 128, so these bits are read by no beat"

# scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched by location after global placement and ordered again along the built clock tree"

# APB to core handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.command_request*", "u_apb.u_in_reset_sync.second*"]
reason = "the request level and the echo of the core reset enter the core through the two-flop synchronizers u_ctrl.u_request_sync and u_ctrl.u_echo_sync"

# Core to APB handshake levels
[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.command_acknowledge*", "u_ctrl.core_busy*", "u_ctrl.core_in_reset*"]
reason = "acknowledge, busy and core-in-reset levels enter the APB domain through the two-flop synchronizers u_apb.u_acknowledge_sync, u_apb.u_busy_sync and u_apb.u_in_reset_sync"

# Command held while the request crosses
[[crossing]]
scheme = "qualified"
from = ["u_apb.command_code*", "u_apb.command_argument*", "u_apb.command_data*"]
reason = "held from the request until the acknowledge; the core copies them on u_ctrl.take, which follows the output of u_ctrl.u_request_sync"

# Result held while the acknowledge crosses
[[crossing]]
scheme = "qualified"
from = ["u_ctrl.result_data*", "u_ctrl.result_segment_valid*"]
reason = "held while the acknowledge is high; the APB side captures them on u_apb.result_capture, which follows the output of u_apb.u_acknowledge_sync"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset enters its domain only through a two-flop reset synchronizer, u_core_reset_sync and u_apb_reset_sync; the APB reset also enters the core clock's domain through u_apb_reset_core_sync, which only clears the miss table's reset token"
