# rst_n and reg_rst_n enter two-flop synchronizers of their own clock, and trst_n clears the tap directly
# and is synchronized into the core. All three are asserted asynchronously, and trst_n rises only while tms
# is 1 or tck is stopped (interface specification, Resets), when no tap flop changes at its release. Each
# is bounded to one core period with no hold or removal check.
set resets [get_ports {rst_n reg_rst_n trst_n}]
set_max_delay 937 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets
