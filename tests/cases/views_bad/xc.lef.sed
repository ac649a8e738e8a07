s/^\(  PIN\|  END\) ln_w_rx_data\[7\]$/\1 ln_w_rx_data[77]/
