# deliberate test bug: RMW_EN kept through ahb_hresetn, on the patched register block
s/^      ctrl_rmw <= 1'b0;$/      ctrl_rmw <= ctrl_rmw;/
