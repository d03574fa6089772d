# Top spare cells

set spare_clock_ports {clk_core clk_grid}

# Groups within the capacity reach of the drop counters, or within the
# reach of the receive counters, take the weighted kinds
set spare_capacity_registers {u_cfg.drop_dup* u_cfg.drop_range* u_cfg.drop_bad* u_cfg.drop_status*}
set spare_receive_registers {u_net_rx.count* u_rx_steer.cnt_*}
