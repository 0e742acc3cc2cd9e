# gsu_top sign-off configuration
include = ["signoff/gsu_top.limits.toml", "signoff/gsu_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/gsu_top/synth.v"
odb = "build/gsu_top/final.odb"
gds = "build/gsu_top/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/gsu_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsu_top/shift.sdc"]

[[mode]]
name = "loc"
sdc = ["constraints/gsu_top/loc.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/gsu_top/bist.sdc"]

# hardened partition
[[macro]]
name = "beam_partition"
lef = "build/beam_partition/views/beam_partition.lef"
gds = "build/beam_partition/final.gds"
lib = { slow = "build/beam_partition/views/beam_partition_slow.lib", typical = "build/beam_partition/views/beam_partition_typical.lib", fast = "build/beam_partition/views/beam_partition_fast.lib" }
report = "build/signoff/beam_partition/report.json"

# memories inside the partitions
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched by placement after global placement, and lockup latches are added with them"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "lockup latches at every change of clock domain and partition boundary in the chains"

[[allow]]
what = "constant_output"
names = ["result_tdata[56]", "result_tdata[57]", "result_tdata[58]", "result_tdata[59]", "result_tdata[60]", "result_tdata[61]", "result_tdata[62]"]
reason = "bits 62 to 56 of a result beat are zero in the interface specification (Result beat)"

# clock and reset crossings, as the specification's crossing table gives them (Clocks, resets and modes)
[[crossing]]
scheme = "synchroniser"
from = ["u_distributor.core_busy", "u_mbist.done", "u_mbist.running", "u_ring.acknowledge_q", "u_ring.control_q", "u_ring.request_q", "u_tap.bist_start"]
reason = "cdc_sync two-flop synchronizers: core busy, BIST done and running into tck; the ring's snapshot request and acknowledge toggles and CONTROL bit 0 between clk_ring and clk_core; the BIST start toggle into clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage_one", "u_core_reset.stage_two", "u_hbm_port_reset.stage_one", "u_hbm_port_reset.stage_two", "u_stream_port_reset.stage_one", "u_stream_port_reset.stage_two"]
modes = ["func", "bist"]
reason = "core reset, asserted asynchronously and released through reset synchronizers in clk_core: one for the core and separate copies for the HBM and stream pin gates"

[[crossing]]
scheme = "reset"
from = ["rst_ring_n"]
to = ["u_ring_reset.stage_one", "u_ring_reset.stage_two"]
modes = ["func", "bist"]
reason = "ring reset, asserted asynchronously and released through a reset synchronizer in clk_ring"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_tap.dr_shift"]
reason = "the 48 BIST fail bits are held once BIST is done and are read by the TAP only behind the synchronized done"

[[crossing]]
scheme = "qualified"
from = ["u_ring.holding"]
to = ["u_ring.copy"]
reason = "counter snapshot: the clk_core holding registers are loaded before the request toggle is answered and copied in clk_ring only on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous clear of the TAP with no release synchronizer (design review case of the TAP's first TMS bits): tms is held high while trst_n rises, so the TAP stays in Test-Logic-Reset on the first edges, as IEEE 1149.1 expects"

[[crossing]]
scheme = "other"
from = ["u_ring.ring_out_data"]
to = ["scan_out"]
reason = "a ring output register that ends one of the top's own scan chains (which bit follows from the stitch by placement); scan_out is read only while chains shift, and carries no data in the functional and BIST modes"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n", "trst_n"]
modes = ["shift", "loc"]
reason = "in test_mode a multiplexer after each reset synchronizer passes the reset pin straight through, so that the tester controls the resets as static levels during scan"

# port budgets in shift, where the specification gives none for these
[[timing.port]]
name = ["hbm*"]
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["query_*", "result_*"]
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# scan ports: 40% of the shift cycle, and 10% in other modes
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "loc", "bist"]
input_pct = [0, 10]
output_pct = [0, 10]
