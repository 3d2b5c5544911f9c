# FLOORPLAN
# 53% on the final layout; placement, before the tree and repair, sits a few points lower.
set core_aspect {0.99 1.01}
set utilization_range {0.45 0.56}
set macro_orients {
    u_smp_buf.u_bank*.u_macro {R0 MX}
    u_pilot_est.u_est_ram.u_macro {R0}
    u_combiner.u_deskew_ram.u_macro {R0}
    u_rake {R0}
}
set keepouts {}

# PINS
# The ports are the bond pads, on the side of their pad.
set pin_sides {
    left {clk_sample smp_data* smp_frame}
    right {sym_*}
    bottom {fb_*}
    top {clk_core rst_n spi_* slot_strobe irq test_mode scan_en}
}
set pin_layers {TopMetal2}
set supply_pin_layers {TopMetal2}

# LAYERS
set routing_layers {Metal2 Metal5}
set supply_layers {Metal1 Metal5 TopMetal1 TopMetal2}

# SCAN
set scan_chains 4
set scan_in smp_data
set scan_out sym_data
set scan_enable scan_en
set scan_spread 1
set scan_not_last {}
