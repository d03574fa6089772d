# Reset crossings of releases 1.5 and 1.6: each reset is asserted
# asynchronously and released through reset_sync in each domain. The grid
# reset's copy on clk_core passes u_grid_rst_core_sync before any clk_core
# logic or the clk_grid synchronizer u_grid_rst_back reads it.

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_grid_n", "u_core_rst_sync.stage2", "u_grid_rst_sync.stage2", "u_grid_if.u_grid_rst_core_sync.stage2*"]
modes = ["func"]
reason = "each reset reaches the other domain only through the asynchronous clear of a reset_sync there; that the logic behind a reset copy sees it only at a clock edge is the project's own reset reach check"
