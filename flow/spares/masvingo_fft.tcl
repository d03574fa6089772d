# Top spare cells

set spare_clock_ports {clk_core clk_grid}

# Groups within the capacity reach of the drop counters, or within the
# reach of the receive counters, take the weighted kinds
set spare_capacity_registers {u_cfg.drop_dup* u_cfg.drop_range* u_cfg.drop_bad* u_cfg.drop_status*}
set spare_receive_registers {u_net_rx.count* u_rx_steer.cnt_*}

# Weighted groups whole within the capacity reach of the drop counters. ECO
# 1's 61 AND2 take the ten AND2 of six weighted groups and one more; a
# seventh group keeps the mapping closed where a plain group falls short of
# the reach. Reach alone can give fewer, as the counters move with each
# placement, and the stage then adds weighted groups beside them.
set spare_capacity_groups 7
