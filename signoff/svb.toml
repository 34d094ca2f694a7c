# rhubarb-svb top level sign-off configuration

include = "signoff/svb.limits.toml"
design = "design.json"
patience = 3

# The top's build folder; another run's folder is taken with
# -D top=FOLDER -D views=FOLDER/views.
[vars]
top = "build/svb"
views = "build/svb/views"

[files]
synth = "$top/synth/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/svb.sdc"]
vars = { SVB_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/svb.sdc"]
vars = { SVB_MODE = "shift" }

# Shift mode keeps the functional budgets, and every scan port and, in
# shift, each reset leaves a fifth of the core_clk period outside.
[[timing.port]]
name = "*_rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1886]

[[timing.port]]
name = "weight_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "act_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "accept_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "svb_tile"
lef = "$views/svb_tile.lef"
gds = "build/svb_tile/6_final.gds"
lib = { slow = "$views/svb_tile_slow.lib", typical = "$views/svb_tile_typ.lib", fast = "$views/svb_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps every flop for its scan twin and placement stitches the top's own chains by location"

[[allow]]
what = "constant_output"
names = ["accept_data[24]", "accept_data[29]", "accept_data[30]", "accept_data[31]", "accept_data[48]", "accept_data[49]", "accept_data[50]", "accept_data[51]", "accept_data[52]", "accept_data[53]", "accept_data[54]", "accept_data[55]", "accept_data[56]", "accept_data[57]", "accept_data[58]", "accept_data[59]", "accept_data[60]", "accept_data[61]", "accept_data[62]", "accept_data[63]", "accept_data[64]", "accept_data[80]", "accept_data[81]", "accept_data[82]", "accept_data[83]", "accept_data[84]", "accept_data[85]", "accept_data[86]", "accept_data[87]", "accept_data[88]", "accept_data[89]", "accept_data[90]", "accept_data[91]", "accept_data[92]", "accept_data[93]", "accept_data[94]", "accept_data[95]"]
reason = "the record's unused bits are zero, depth and node index never reach 16, and the root is always accepted"

[[allow]]
what = "constant_output"
names = ["apb_prdata[21]", "apb_prdata[23]", "apb_prdata[29]", "apb_prdata[31]"]
reason = "no register has a field in these bits, and they are zero in ID"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB addresses are word aligned, and no writable field lies in these bits"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_reset.core_rst_low"]
modes = ["func"]
reason = "u_reset.core_rst_low samples the raw core reset for one edge and only gates res_tvalid and accept_valid low. It can be metastable only after an edge near a fall or a rise of core_rst_n; in the cycle after such an edge the same gate is held low by core_rst_n itself (after a fall) or by the synchronised reset (after a rise, since a reset held for two cycles reaches u_reset.u_core_sync by then), so its state reaches no port and no other register. Its path is bounded to one core_clk period with the synchroniser's"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous core reset at its port, taken through the two-flop synchroniser u_reset.u_core_sync"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
modes = ["func"]
reason = "asynchronous APB reset at its port, taken through the two-flop synchroniser u_reset.u_apb_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_commit_sync.request", "u_commit_sync.acknowledge"]
reason = "four-phase commit handshake, request into core_clk and acknowledge into apb_clk, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.published_kchunks*", "u_apb.published_key_limit*", "u_apb.published_node_count*", "u_apb.published_load*", "u_apb.published_parent*", "u_apb.published_draft*"]
reason = "the published configuration changes only while the request and its synchronised acknowledge are low, and the core takes it only while the synchronised request is high"

[[crossing]]
scheme = "synchroniser"
from = ["u_loader.banks_valid*", "u_feeder.busy"]
reason = "level status for STATUS.BANKS_VALID and STATUS.BUSY, read in apb_clk through u_apb.u_status_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_feeder.pass_count*", "u_feeder.pass_total[7]"]
reason = "PASS_COUNT crosses in Gray code through u_apb.u_pass_count_sync. The Gray code's top bit equals the binary count's, so synthesis keeps one register for both and it carries the name u_feeder.pass_total[7]. A count changes one bit at a time, so a read returns the old or the new count. A core reset clears the register in one step and can change several bits at once, so a read that completes in the first five apb_clk cycles after core_rst_n falls can return any value, as the interface guide states; no stream data crosses here"

[[crossing]]
scheme = "synchroniser"
from = ["u_bad_mode_event.request", "u_bad_mode_event.acknowledge", "u_framing_event.request", "u_framing_event.acknowledge"]
reason = "ERROR.BAD_MODE and ERROR.FRAMING each cross as a four-phase handshake of their own, each way through a two-flop synchroniser"
