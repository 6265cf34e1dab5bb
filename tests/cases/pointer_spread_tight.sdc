# Gray pointers held below their spread

source constraints/fup_func.sdc

# Tighten every pointer to 10 ps
# A later bound on the same registers and pins replaces the one of the common constraints.
foreach {pointer synchronizer} {
  cmd_wr_gray u_cmd_wr_sync
  cmd_rd_gray u_cmd_rd_sync
  drain_wr_gray u_drain_wr_sync
  drain_rd_gray u_drain_rd_sync
} {
  set_max_delay 10 -ignore_clock_latency -from [get_cells u_cmd_cdc.$pointer*] \
    -to [get_pins u_cmd_cdc.$synchronizer.sync1*/D]
}
