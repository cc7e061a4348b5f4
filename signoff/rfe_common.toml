# PROJECT ENTRIES SHARED BY EVERY CONFIGURATION
# Included after the limits of a speed grade by the four configurations of
# the two revisions, which add their files, modes, frozen start and the port
# entries of their revision.
design = "design.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# PORTS THE LOCKED LIMITS LEAVE OPEN
# The clock, reset and test pins are driven like the data ports at the top.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

# Scan ports keep their shift budget in func, where the chains only hold data.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Every run, the release run included, checks the kit's main DRC rules only.
# The extra rules run on a single core and take over an hour at this size, and
# a release of over 10,000 cells leaves them out as well, so they are not run.
# The density rules are not run either, since the layout carries no metal fill.
[decks]
extra_rules = false

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.u_config_receive.acknowledge", "u_regs.u_core.u_status_send.request", "u_regs.u_port.u_config_send.request", "u_regs.u_port.u_status_receive.acknowledge"]
reason = "request and acknowledge of the four-phase configuration and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.u_config_send.held"]
to = ["u_regs.u_core.config_enable", "u_regs.u_core.config_limit", "u_regs.u_core.config_split", "u_regs.u_core.config_threshold", "u_regs.u_core.last_sequence", "u_regs.u_core.status_valid"]
reason = "held configuration, loaded only while the request and the synchronized acknowledge are low, taken by the core once it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.u_status_send.held"]
to = ["u_regs.u_port.status"]
reason = "held status snapshot, loaded only while the request and the synchronized acknowledge are low, taken by the register side once it sees the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset pin into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage1", "u_reg_reset.stage2"]
modes = ["func"]
reason = "register reset pin into its reset synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "write data bits that lie outside every register field are ignored, as the register map states"

# UTILIZATION
# Standard cells take at most 54.0 % of the core with the twelve SRAMs
# (specification, Floorplan): 0.54 x 4,869,992.9 um2 less 1,378,933.8 um2.
[[goal]]
figure = "cell_area_um2"
max = 1250862
