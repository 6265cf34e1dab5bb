# Move pin lk_flit_valid 0.144 um east in the abstract
/^[[:space:]]*PIN lk_flit_valid[[:space:]]*$/,/^[[:space:]]*END lk_flit_valid[[:space:]]*$/s/RECT  93\.744 133\.566 93\.768 133\.65 ;/RECT  93.888 133.566 93.912 133.65 ;/
