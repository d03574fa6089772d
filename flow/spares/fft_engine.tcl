# Engine spare cells

# Spare flip-flops hang on the clock port's net, ahead of the datapath gate
set spare_clock_ports {clk_core}
set spare_capacity_registers {}
set spare_receive_registers {}

# The engine holds no register of ECO 1's capacity target
set spare_capacity_groups 0
