# ------------------------------------------------------------------------------
# redbox.common.toml  Platform, modes, macros and exceptions of every release
# ------------------------------------------------------------------------------

# The kit's cell views with the pad ring's added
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
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Pad Liberty at the core voltage of each corner and a 3.3 V I/O supply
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
# Macros
# ------------------------------------------------------------------------------

# The kit characterizes its SRAMs fast at -55 C, not at the -40 C of the cells,
# so the fast corner times them slightly faster than the standard cells.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.*.wr_gray", "u_core.*.rd_gray"]
reason = "Gray pointers of the asynchronous FIFOs, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.*_toggle", "u_core.u_port_c.monitor_count[2]"]
reason = "toggle flops of the PHY clock domains, watched on the core clock through two-flop synchronizers"

[[crossing]]
scheme   = "qualified"
from     = ["u_core.*.storage"]
gated_by = ["u_core.*.wr_gray", "u_core.*.rd_gray"]
reason   = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous board reset, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_config.u_registers.port_reset_*", "u_core.u_clocks.u_rst_core_*.stage2"]
modes  = ["func"]
reason = "port resets and the core reset, released into the PHY clock domains through their reset synchronizers"

# In shift mode the synchronizers are bypassed, so that the tester resets
# every flop from the pin.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "reset synchronizers are bypassed by rst_n in test mode"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Scan chains cross between clock trees through lockup latches.
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another, added with the chains in layout"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout, and the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Board drivers on every input, clocks included
[[timing.port]]
name   = ["*"]
driver = "sg13g2_buf_4"

# Tester in shift mode: inputs change 2 to 20 ns after the shift clock at its
# pin, and outputs are strobed 20 ns before the next one.
[[timing.port]]
name     = ["scan_in*", "mii_a_rxd*", "mii_a_rx_dv", "mii_a_rx_er", "mii_b_rxd*", "mii_b_rx_dv", "mii_b_rx_er",
            "rmii_c_rxd*", "rmii_c_crs_dv", "rmii_c_rx_er"]
modes    = ["shift"]
input_ns = [2.0, 20.0]

[[timing.port]]
name      = ["scan_out*", "mii_a_txd*", "mii_a_tx_en", "mii_a_tx_er", "mii_b_txd*", "mii_b_tx_en", "mii_b_tx_er",
             "rmii_c_txd*", "rmii_c_tx_en"]
modes     = ["shift"]
output_ns = [0.0, 20.0]

[[timing.macro_pin]]
name = [
    "pad_mii_a_txd0/pad", "pad_mii_a_txd1/pad", "pad_mii_a_txd2/pad", "pad_mii_a_txd3/pad",
    "pad_mii_a_tx_en/pad", "pad_mii_a_tx_er/pad",
    "pad_mii_b_txd0/pad", "pad_mii_b_txd1/pad", "pad_mii_b_txd2/pad", "pad_mii_b_txd3/pad",
    "pad_mii_b_tx_en/pad", "pad_mii_b_tx_er/pad",
    "pad_rmii_c_txd0/pad", "pad_rmii_c_txd1/pad", "pad_rmii_c_tx_en/pad",
    "pad_scan_out0/pad", "pad_scan_out1/pad", "pad_scan_out2/pad", "pad_scan_out3/pad",
]
reason = "the 10 pF board load lies above the output pad's Liberty limit of about 2 pF but inside its delay tables"

