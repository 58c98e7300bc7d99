# ==============================================================================
# drtx_common.toml  Settings shared by every drtx run
# ==============================================================================

include = "signoff/drtx.limits.toml"

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# The kit's lists with the pad ring's cells added
[platform]
lef     = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
           "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds     = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
           "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl",
           "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Pad views at the core supply of each corner
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/drtx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/drtx_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/drtx_bist.sdc"]

# ------------------------------------------------------------------------------
# Inserted logic
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
stage  = "layout"
reason = "scan flops and chain stitching are added after synthesis, at placement"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# In shift mode the reset pins bypass their synchronizers by design
[[crossing]]
scheme = "reset"
from   = ["adc_rst_n", "line_rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "each reset pin is asserted asynchronously and released through the two-stage reset synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["lane0_hold", "lane1_hold"]
reason = "protection-switch holds from the optical module, asynchronous to line_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_lane*.u_buffer.write_gray", "u_core.u_lane*.u_buffer.commit_gray"]
reason = "Gray-coded write pointer and committed group count of each lane buffer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_lane*.u_buffer.adc_ready", "u_core.u_lane*.u_buffer.line_ready"]
reason = "flush state of each side of a lane buffer, seen by the other side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_adc_reset_sync.stage2", "u_core.u_line_reset_sync.stage2"]
reason = "reset state of each data-path domain, watched by the ring to resend the configuration"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_cfg_*.request", "u_core.u_cfg_*.ack", "u_core.u_status_*.request", "u_core.u_status_*.ack"]
reason = "request and acknowledge toggles of the configuration and status handshakes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_bist_control.flush_request", "u_core.u_bist_control.start_*",
          "u_core.u_bist_engine_*.u_flush_sync.stage2", "u_core.u_bist_engine_*.done"]
reason = "BIST flush request, start and done toggles, and the flush acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_cfg_*.hold_data"]
reason = "configuration word held in the ring domain and captured only on a synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_status_*.snap_count", "u_core.u_status_*.snap_events"]
reason = "counter and event snapshot held in its domain and captured by the ring only on a synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_bist_control.run_index"]
reason = "lane select, held while the BIST engine runs and taken on its synchronized start toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_bist_engine_*.passed"]
reason = "BIST result, held once the engine stops and read on its synchronized done toggle"

# ------------------------------------------------------------------------------
# Timing cases
# ------------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_lane0_clk*/pad", "u_pad_lane1_clk*/pad", "u_pad_lane0_data_*/pad", "u_pad_lane1_data_*/pad", "u_pad_ring_sdo*/pad"]
reason = "the board's 5 pF load is above the 30 mA output pad's Liberty capacitance limit of 2.6 pF, though inside its delay tables"
