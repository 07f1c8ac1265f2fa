# ============================================================================
# sacele_tmu.toml
# Top-level sign-off configuration
# ============================================================================

include  = "signoff/sacele_tmu.limits.toml"
design   = "design.json"
patience = 3

# The slice's committed hand-off views, which the top's flow reads too
[vars]
slice_views = "views/tmu_slice"

[files]
synth = "build/sacele_tmu/1_synth.v"
odb   = "build/sacele_tmu/final.odb"
gds   = "build/sacele_tmu/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/sacele_tmu.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/sacele_tmu.shift.sdc"]

# ----------------------------------------------------------------------------
# Hardened slice and macros
# ----------------------------------------------------------------------------
[[macro]]
name = "tmu_slice"
lef  = "$slice_views/tmu_slice.lef"
gds  = "build/tmu_slice/final.gds"
lib  = { slow = "$slice_views/tmu_slice_slow.lib", typical = "$slice_views/tmu_slice_typical.lib", fast = "$slice_views/tmu_slice_fast.lib" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Clock and reset crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["fabric_rst_n"]
to     = ["u_ahb_slave.phase_valid", "u_ahb_slave.state", "u_ahb_slave.reset_seen", "u_cdc_fabric.state", "u_cdc_fabric.request", "u_cdc_fabric.request_payload"]
modes  = ["func"]
reason = "the AHB-Lite reset rises on a fabric_clk edge and, as a synchronous input, clears the address-phase flag and gates the start of a core-register access (the slave's and the crossing's state, the request and its payload) and the STATUS clear, so that no write data sampled after its fall takes effect; a sample of its asynchronous fall at the edge only decides whether an access cut by the reset starts, while every bus master is in reset"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "each reset reaches its domain through the two-register synchronizer of that domain, on both edges"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_fabric.request"]
reason = "register access request level from the fabric side into the core side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_core.acknowledge"]
reason = "register access acknowledge level from the core side back to the fabric side"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_fabric.request_payload"]
reason = "access address and write data, held from before the request rises until the acknowledge has fallen"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_core.acknowledge_payload"]
reason = "read data and error flag, held from before the acknowledge rises until the request has fallen"

[[crossing]]
scheme = "synchroniser"
from   = ["core_ready"]
reason = "core ready level, which gives CORE_READY and sets CORE_RESET_SEEN in the fabric domain"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_slice*.scan_in"]
modes  = ["func"]
reason = "functional mode holds scan_en low, so each slice's scan muxes take their data inputs and the scan data into its chains is not captured; the scan ports' setup is false in this mode (the south slices' chains cross the die), and shift mode times them on their clocks"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["res_data[95]"]
reason = "status bit 3 of a result is set by no status code (codes 0 to 6), so the result carries it low (port interface, result status)"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "an access is taken on HTRANS[1] alone, so NONSEQ and SEQ are alike and BUSY is answered as IDLE (port interface, register port protocol)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the chains stitched after synthesis"

# ----------------------------------------------------------------------------
# Faults of the project's own checks
# ----------------------------------------------------------------------------
# The checks on the placed database run their scripts rather than their make
# targets. A fault's copy holds only the stage files that it needs, and make
# would rebuild the others.
[[fault]]
patch   = "tests/cases/faults/top_enable_reset.patch"
command = "make xcheck"
says    = "XCHECK FAIL sacele_tmu"

[[fault]]
name    = "top_clock_gate_enable"
build   = "openroad -exit -no_init -threads 1 tests/cases/faults/top_clock_gate_enable.tcl"
command = "python3 scripts/scan_shift/scan_shift.py sacele_tmu --work build/scan_shift"
says    = "of 20 chains wrong"
needs   = ["build/sacele_tmu/results/3_2_place.odb", "build/tmu_slice/results/3_2_place.odb"]

[[fault]]
name    = "top_slice_channel"
build   = "openroad -exit -no_init -threads 1 tests/cases/faults/top_slice_channel.tcl"
command = "python3 scripts/check_targets.py sacele_tmu build/sacele_tmu/results/3_2_place.odb"
says    = "FAIL  slice_channels"
needs   = ["build/sacele_tmu/results/3_2_place.odb"]

# Planted in the database of the detailed route, where every target
# passes with the planned trunk (T55), as on the final database (T57).
[[fault]]
name    = "top_clock_buffer"
build   = "openroad -exit -no_init -threads 1 tests/cases/faults/top_clock_buffer.tcl"
command = "make check-routed-top ROUTED_TOP_ODB=build/sacele_tmu/results/5_2_route.odb ROUTED_TOP_SPEF=build/sacele_tmu/results/5_2_route.spef"
says    = "FAIL  skew core_clk"
needs   = ["build/sacele_tmu/results/5_2_route.odb", "build/sacele_tmu/results/5_2_route.spef"]
