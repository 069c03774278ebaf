# ============================================================================
# bank_select_inverted.sed  Bank read select inverted alone
# ============================================================================
s/assign read_data = read_select ? half_read_data\[127:64\] : half_read_data\[63:0\];/assign read_data = read_select ? half_read_data[63:0] : half_read_data[127:64];/
