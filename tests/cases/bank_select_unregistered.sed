# ============================================================================
# bank_select_unregistered.sed  Bank read select from the present address
# ============================================================================
/^    reg read_select;/,/^    end$/d
s/assign read_data = read_select ?/assign read_data = read_address[6] ?/
