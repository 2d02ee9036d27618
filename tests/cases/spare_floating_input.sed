# Input A of cluster 0's first NAND2 leaves the cluster's tie net.
s/ [(] spare_[a-z0-9]*_0_nand2_0 A [)]//
