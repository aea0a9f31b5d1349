# reset inputs
# every reset is asserted asynchronously and enters only reset synchronizers, at the top or in the lanes, so it gets a bound and no removal check
set resets [get_ports {core_rst_n cfg_rst_n rx_rst_n* tx_rst_n*}]
set_max_delay 700 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
