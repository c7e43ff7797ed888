# deliberate test bug: the geometry load no longer sees the lock, because the or2 in front of it takes
# its second input from the island's tie net
s/\.B(eco2_net_lock)/.B(spare_ring_02_lo)/
