# FLOORPLAN
set core_aspect {0.90 1.10}
set utilization_range {0.40 0.68}
set macro_orients {}
set keepouts {}

# PINS
set pin_sides {
    bottom {rd_*}
    top {clk_core rst_n scan_* cfg_* tb_*}
    right {pil_* ds_*}
}
set pin_layers {Metal2 Metal3 Metal4 Metal5}
set supply_pin_layers {TopMetal1}

# LAYERS
set routing_layers {Metal2 Metal5}
set supply_layers {Metal1 TopMetal1}

# SCAN
set scan_chains 4
set scan_in scan_in
set scan_out scan_out
set scan_enable scan_en
set scan_spread 1
set scan_not_last {}
