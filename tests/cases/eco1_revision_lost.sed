# deliberate test bug: the revision bit of identity takes the read of scratch instead of the read of 0x00
s/\.C1(eco1_net_read0)/.C1(eco1_net_read5)/
