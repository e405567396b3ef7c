include = ["signoff/join_engine.limits.toml", "signoff/join_engine.power.toml"]
design = "design.json"
# The SDC audit times every input port alone against the whole design, and took 34 to 40 minutes a mode
# at SS in route-engine-05 on a loaded machine of this kind. On another machine of the kind it was stopped
# by its time-out after 60 minutes at patience 3; patience 6 gives it about 120 minutes.
patience = 6

[vars]
start = "build/join_engine"
layout = "build/join_engine_eco"
partition_views = "build/join_partition_eco/views"

# The layout is built from the frozen RTL, and the ECO carries the changes after the freeze: its netlist is
# judged against synthesis of the RTL as it stands.
[files]
synth = "build/join_engine_rtl/synth/synth.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

# ECO
# The flow's routed top is the start. The ECO carries the RTL changes after the freeze, adds buffers and one
# copy of a gate, resizes cells, removes repeaters and builds the clock's branches anew where they were
# delayed. The one register whose logic changes is the one that the RTL change after the freeze names.
[frozen]
start = "$start/final.def"
keep = ["ports", "logic", "pin_order", "outline"]
except = ["u_egress.evt_out"]
reason = "the RTL change after the freeze: the egress's result event register follows the handshake in reset as well, so its input gate loses the datapath reset (eco/join_engine/after_freeze.patch)"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/join_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/join_engine/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/join_engine/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/join_engine/mbist.sdc"]

# PORT DRIVERS, LOADS AND SHIFT BUDGETS
# The specification's budgets bind in the functional modes. In shift the functional ports keep the same shares
# of the 5 ns period, and the scan ports get four tenths of it for the tester.
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "hclk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "tck"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = "in_*"
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "out_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "pass_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ahb_*"
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "hresetn"
input_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "jtag_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# rst_n and trst_n are asynchronous and bounded by their maximum delays.
[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "trst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Outside shift the scan ports are bounded by maximum delays of one shift period.
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv", "macros/sram_march_monitor.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "join_partition"
lef = "$partition_views/join_partition.lef"
gds = "$partition_views/join_partition.gds"
lib = { slow = "$partition_views/join_partition_slow.lib", typical = "$partition_views/join_partition_typical.lib", fast = "$partition_views/join_partition_fast.lib" }

# CROSSINGS
# Under test_mode the core reset bypasses its synchronizer, so that entry comes first in shift and capture.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "under test_mode the tester drives the core reset straight from the pin"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asynchronous at the pin, into the two-flop reset synchronizer of rst_ctrl"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous clear of the TAP flops, as IEEE 1149.1 requires, with its release bounded against tck"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.cfg_req_q*", "u_cfg_sync.snap_req_q*"]
reason = "configuration and snapshot requests from the fabric into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_sync.cfg_ack_q*", "u_cfg_sync.snap_ack_q*", "u_mbist_ctrl.running_q*", "u_rst_ctrl.in_reset_q*"]
reason = "acknowledges and status from the core into the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.transfer_*", "u_cfg_sync.snap_index_q*"]
reason = "held from before the request rises until the core acknowledges, and taken only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_sync.snapshot_q*"]
reason = "loaded a core cycle before the acknowledge and held until the request falls, and read only behind the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_jtag_tap.bist_req_q*"]
reason = "RUNBIST request from the TAP into mbist_ctrl"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_ctrl.done_q*"]
reason = "BIST done from the core into the TAP"

[[crossing]]
scheme = "qualified"
from = ["u_mbist_ctrl.fail_q*", "u_mbist_ctrl.fail_macro_q*"]
reason = "steady while done is set, and captured by the TAP only behind its synchronized done"

[[crossing]]
scheme = "static"
from = ["u_jtag_tap.test_mode_q*"]
reason = "changes only at Update-IR on entering or leaving INTSCAN, while the tester holds the core"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_partition_*.scan_in"]
reason = "the partitions' chain inputs carry data only while shifting, and outside shift they are bounded by the shift period"

# ALLOWED STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk tree to the hclk tree"

[[allow]]
what = "unread_input"
names = ["ahb_hsize", "ahb_hburst", "ahb_hprot", "ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "the slave takes every access as a 32-bit word access and needs only HTRANS[1] to tell a transfer from IDLE or BUSY"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by placement"

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "cfg_sync"
text = ["default: begin"]
reason = "the snapshot state register holds only its three named codes, since every branch loads one of them"

[[coverage.exclude]]
module = "match_buffer"
text = ["if (held_any[i] && count_entry[j] && !older_q[i][j]) begin"]
reason = "the branch records a broken age order for an assertion and is taken only if the select logic is wrong"

[[coverage.exclude]]
module = "mbist_ctrl"
text = ["if ((part_bist_busy == 4'd0) && (part_bist_done == 4'd0)) begin"]
reason = "a new run starts only after a whole instruction scan, at least eight TCK periods after the last request fell, or as an rst_n of at least 16 cycles ends, which holds every partition's start low as long, and a partition drops busy and done within three core cycles of its start falling, so the wait for them never lasts"

# POWER
# The bumps' feed points are written by scripts/bump_sources.py for the outline into the included power file.
