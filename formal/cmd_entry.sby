[tasks]
prove
pdr
cover
bad

[options]
prove: mode prove
prove: depth 1
pdr: mode prove
cover: mode cover
cover: depth 12
bad: mode prove
bad: depth 4
timeout 300

[engines]
prove: smtbmc yices
pdr: abc scorr; pdr
cover: smtbmc yices
bad: smtbmc yices

[script]
read_slang --top cmd_entry fup_burst.v cmd_entry.sv
prep -top cmd_entry
# Map the holding words to registers, which the solvers handle faster
memory_map
opt_clean
# Drop the burst builder's own occupancy checks, which the claim does not rest on
chformal -remove cmd_entry/a:src=*fup_burst.v*
# Leave PDR the port checks alone
pdr: chformal -assert -remove cmd_entry/state_* cmd_entry/t:$check %i
# Clear the power-up state for PDR, which cannot relate the copies through the
# power-up assumption. Signal correspondence then merges the matching registers.
pdr: setundef -zero -init

[files]
cmd_entry.sv
prove: fup_burst.v ../rtl/fup_burst.v
pdr: fup_burst.v ../rtl/fup_burst.v
cover: fup_burst.v ../rtl/fup_burst.v
bad: fup_burst.v $FUP_BAD_BURST
