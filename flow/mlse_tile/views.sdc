# mlse_tile clock for the abstract timing views (ps)

# No driving cell and no load here. write_timing_model would count a port's
# driving cell into every arc, and the top times the tile with its own
# drivers and loads.
create_clock -name core_clk -period 903.5 [get_ports core_clk]
