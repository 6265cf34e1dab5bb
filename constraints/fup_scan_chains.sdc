# Scan chains by clock

# Chains never mix clocks, so every scan port belongs to one clock. Each clock gets a share of
# the 16 chains near its share of the scan flip-flops. The stitching reads this table too.
set scan_chain_clock {
  lclk {0 1 2 3 4 5 6 7 8 9 10}
  mclk {11 12 13 14}
  hclk {15}
}

proc scan_ports {direction chains} {
  get_ports [lmap chain $chains { format "scan_%s\[%d\]" $direction $chain }]
}
