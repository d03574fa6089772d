# Reset crossings of the releases up to 1.3: each reset is asserted
# asynchronously and released through reset_sync in each domain

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_grid_n", "u_core_rst_sync.stage2", "u_grid_rst_sync.stage2", "u_grid_if.u_grid_rst_to_core.stage2"]
modes = ["func"]
reason = "each reset reaches the other domain only through the asynchronous clear of a reset_sync there"
