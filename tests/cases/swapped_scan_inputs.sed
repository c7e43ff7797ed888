s/(scan_in\[0\])/(scan_in_swap)/
s/(scan_in\[7\])/(scan_in[0])/
s/(scan_in_swap)/(scan_in[7])/
