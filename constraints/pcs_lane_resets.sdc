# reset inputs
# the receive and transmit resets are asserted asynchronously and enter only reset synchronizers, so they get a bound and no removal check
set_max_delay 700 -ignore_clock_latency -from [get_ports {rx_rst_n tx_rst_n}]
set_false_path -hold -from [get_ports {rx_rst_n tx_rst_n}]
