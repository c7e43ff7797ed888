s/(ring_out_data\[0\])/(ring_out_data_swap)/
s/(ring_out_data\[1\])/(ring_out_data[0])/
s/(ring_out_data_swap)/(ring_out_data[1])/
