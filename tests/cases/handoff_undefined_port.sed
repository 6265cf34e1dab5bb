# Budget a port that the block does not have
$a\
set_input_delay 100 -clock lclk [get_ports lk_flit_pause]
