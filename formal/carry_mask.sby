[tasks]
prove
pdr
cover
bad
bad_read
last_data
last_data_bad

[options]
prove: mode prove
prove: depth 4
pdr: mode prove
cover: mode cover
cover: depth 16
bad: mode prove
bad: depth 4
bad_read: mode bmc
bad_read: depth 8
last_data: mode prove
last_data_bad: mode prove
timeout 300

[engines]
prove: smtbmc yices
pdr: abc pdr
cover: smtbmc yices
bad: smtbmc yices
bad_read: smtbmc yices
last_data: abc pdr
last_data_bad: abc pdr

[script]
read_slang --top carry_mask fup_extractor.v carry_mask.sv
prep -top carry_mask
pdr: chformal -assert -remove carry_mask/t:$check carry_mask/*.mask_clean carry_mask/*.no_pair_after_write %u %d
bad_read: chformal -assert -remove carry_mask/t:$check carry_mask/*.mask_clean %d
prove: chformal -assert -remove carry_mask/*.last_data_carried
last_data: chformal -assert -remove carry_mask/t:$check carry_mask/*.last_data_carried %d
last_data_bad: chformal -assert -remove carry_mask/t:$check carry_mask/*.last_data_carried %d

[files]
carry_mask.sv
prove: fup_extractor.v ../rtl/fup_extractor.v
pdr: fup_extractor.v ../rtl/fup_extractor.v
cover: fup_extractor.v ../rtl/fup_extractor.v
bad: fup_extractor.v $FUP_BAD_EXTRACTOR
bad_read: fup_extractor.v $FUP_BAD_EXTRACTOR
last_data: fup_extractor.v ../rtl/fup_extractor.v
last_data_bad: fup_extractor.v $FUP_BAD_EXTRACTOR
