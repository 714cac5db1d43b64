# Scan settings

set scan_chains 16
set scan_enable scan_en

# the flop with a scan twin, and the twin
set plain_flop_pattern {^DFFHQN(x\d+_ASAP7_75t_\w+)$}
set scan_flop_prefix SDFH

# scan ports and the clock that each chain takes: chain 0 the configuration clock
set scan_in_port scan_in
set scan_out_port scan_out
set chain_clocks {axil_clk core_clk}

# chains are ordered in bands of this height, alternating direction, from the south up
set scan_band 10.0
