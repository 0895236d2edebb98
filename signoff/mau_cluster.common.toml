# ==============================================================================
# mau_cluster.common.toml : sign-off settings of every level of the cluster
# ==============================================================================

patience = 3

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Power is taken over steady traffic alone. The workload begins with the
# BIST and the schedule and table loading, which its whole-run average would
# take in. Sign-off runs the bench in Verilator in 1 ps steps, where its clk
# period is 0.834 ns. In that run hdr_in_valid is high from 10,350.8 to
# 12,353.2 ns, and every match and action bank is read in every cycle from
# 10,357.0 to 12,357.8 ns. The window leaves 93 ns after the first bank read
# and 108 ns before the last. make power-window checks it on the RTL and the
# final netlist, and the functional drop check takes the same window.
[power]
from_ns = 10450
to_ns   = 12250

# SRAM read power, each macro read every cycle at 1.2 GHz. The energy per
# read (4.0, 2.5 and 1.5 pJ) is the specification's 4.0, 2.5 and 1.5 mW at
# 1.0 GHz, and the power scales with the clock.
macro_mw.fakeram_256x128 = 4.8
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram7_128x64 = 1.8

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bist.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The scan enables of the stitched flops are the RTL's scan_en copies gated
# with test_mode, so both are held for the functional comparison.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after placement"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot"]
reason = "the slave takes single transfers only and ignores the burst type and protection, as the specification states"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "IDLE and BUSY both end with OKAY and no wait, and NONSEQ and SEQ are both taken as single transfers, so only HTRANS[1] decides"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["rst_n"]
to     = ["u_clock_reset.u_reset_sync.g_bit[*].u_first"]
reason = "the core reset asserts and is released through its two-flop synchronizer; rst_n also gates the two header handshake outputs, which no flop takes"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["ahb_hresetn"]
to     = ["u_ahb_slave.u_fabric_reset_sync.g_bit[*].u_first"]
reason = "the fabric reset reaches the core clock only through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes  = ["func", "bist"]
from   = ["u_clock_reset.u_reset_sync.g_bit[*].u_second"]
reason = "the released core reset reaches the fabric clock only through its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_slave.acknowledge", "u_ahb_slave.request", "u_register_block.irq"]
reason = "request and acknowledge toggles of the bus handshake and the interrupt level, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_slave.hold_word", "u_ahb_slave.hold_write", "u_ahb_slave.hold_wdata"]
reason = "address, direction and write data of a transfer, held from the request toggle until the acknowledge and taken by the core on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_block.core_rdata", "u_ahb_slave.response_error"]
reason = "read data and error flag, held from the acknowledge until the next request and taken by the fabric on the synchronized acknowledge"

[[crossing]]
scheme = "other"
modes  = ["shift", "capture"]
from   = ["rst_n", "ahb_hresetn"]
reason = "in test mode both resets come straight from their ports as synchronous resets, and the tester holds them steady around every scan clock edge"
