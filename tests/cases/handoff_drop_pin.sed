# Remove pin lk_flit_last from the abstract
/^[[:space:]]*PIN lk_flit_last[[:space:]]*$/,/^[[:space:]]*END lk_flit_last[[:space:]]*$/d
